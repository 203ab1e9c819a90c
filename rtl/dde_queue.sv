// Small queue whose head is always entry 0, so the head is a plain register
module dde_queue #(
  parameter int DEPTH = 4,
  parameter int WIDTH = 64
) (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [WIDTH-1:0] entry [DEPTH];
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] write_index;

  assign write_index = count - COUNT_BITS'(pop);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  // shift toward the head on a pop, write behind the last live entry
  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic [WIDTH-1:0] behind;

    if (i < DEPTH - 1) begin : gen_inner
      assign behind = entry[i + 1];
    end else begin : gen_last
      assign behind = entry[i];
    end

    always_ff @(posedge core_clk) begin
      if (push && write_index == COUNT_BITS'(i)) begin
        entry[i] <= push_data;
      end else if (pop) begin
        entry[i] <= behind;
      end
    end
  end

  assign head_valid = count != '0;
  assign head_data = entry[0];

endmodule
