// Result FIFO. The output port registers are the head, and the storage behind
// them is a ring of ENTRIES beats. A beat that finds the storage empty and the
// port registers free goes straight into the port registers. The merge only
// writes beats it has reserved room for, so there is no full flag.
module dde_out_fifo #(
  parameter int ENTRIES = 9
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // merged beats
  input  logic         in_valid,
  input  logic [511:0] in_data,
  input  logic [7:0]   in_keep,
  input  logic         in_last,
  input  logic         in_user,

  // port registers
  output logic         out_valid,
  output logic [511:0] out_data,
  output logic [7:0]   out_keep,
  output logic         out_last,
  output logic         out_user,
  input  logic         out_ready,

  output logic         holds_beat
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [511:0] store_data [ENTRIES];
  logic [9:0]   store_side [ENTRIES];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;

  logic load_port;
  logic from_store;
  logic bypass;
  logic store_write;

  assign load_port = !out_valid || out_ready;
  assign from_store = load_port && count != '0;
  assign bypass = load_port && count == '0 && in_valid;
  assign store_write = in_valid && !bypass;

  // pointers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      if (store_write) begin
        write_index <= (write_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : write_index + 1'b1;
      end
      if (from_store) begin
        read_index <= (read_index == INDEX_BITS'(ENTRIES - 1)) ? '0 : read_index + 1'b1;
      end
      count <= count + COUNT_BITS'(store_write) - COUNT_BITS'(from_store);
    end
  end

  // storage
  always_ff @(posedge core_clk) begin
    if (store_write) begin
      store_data[write_index] <= in_data;
      store_side[write_index] <= {in_keep, in_last, in_user};
    end
  end

  // port registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_keep <= '0;
      out_last <= 1'b0;
      out_user <= 1'b0;
    end else begin
      if (load_port) begin
        out_valid <= from_store || bypass;
      end
      if (from_store) begin
        {out_keep, out_last, out_user} <= store_side[read_index];
      end else if (bypass) begin
        {out_keep, out_last, out_user} <= {in_keep, in_last, in_user};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (from_store) begin
      out_data <= store_data[read_index];
    end else if (bypass) begin
      out_data <= in_data;
    end
  end

  assign holds_beat = out_valid || count != '0;

  no_overflow: assert property (@(posedge core_clk) disable iff (rst_n !== 1'b1) !(store_write && !from_store && count == COUNT_BITS'(ENTRIES)));

endmodule
