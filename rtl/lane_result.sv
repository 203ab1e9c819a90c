// Result buffer. Sums are packed four to a 256-bit word in a small write
// buffer, and the buffer writes one word a cycle into macro A (values 0 to 3 of
// each group of eight) or macro B (values 4 to 7), 16 miniblock slots of four
// groups each. A drain read takes both macros, so writes wait in the buffer
// while the fixup reads. The unpacker holds one credit for each buffer entry.
module lane_result
  import dde_pkg::*;
#(
  parameter int WRITE_SLOTS = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // local prefix sums
  input  logic                             sum_valid,
  input  logic [LANE_RATE-1:0]             sum_mask,
  input  logic                             sum_end,
  input  logic [$clog2(4 / LANE_RATE)-1:0] sum_column,
  input  logic [LANE_RATE-1:0][63:0]       sum_data,

  // drain read port
  input  logic                             read_enable,
  input  logic [5:0]                       read_addr,
  output logic [255:0]                     read_data_a,
  output logic [255:0]                     read_data_b,

  // write progress
  output logic                             write_done,
  output logic                             block_written
);

  localparam int SLOT_BITS = $clog2(WRITE_SLOTS);

  // write buffer
  logic [255:0]         entry_data [WRITE_SLOTS];
  logic [5:0]           entry_addr [WRITE_SLOTS];
  logic                 entry_b    [WRITE_SLOTS];
  logic                 entry_end  [WRITE_SLOTS];
  logic [SLOT_BITS-1:0] head;
  logic [SLOT_BITS-1:0] tail;
  logic [SLOT_BITS:0]   used;

  // position of the next word
  logic [3:0] block_slot;
  logic [2:0] word;

  logic complete;

  assign complete = sum_valid && sum_mask != '0
                    && (sum_end || sum_column == '1);

  // word being packed
  logic [255:0] pack_word;
  logic [255:0] pack_next;

  always_comb begin
    pack_next = pack_word;
    for (int slot = 0; slot < 4; slot++) begin
      for (int j = 0; j < LANE_RATE; j++) begin
        if (sum_mask[j] && (int'(sum_column) * LANE_RATE + j) % 4 == slot) begin
          pack_next[64 * slot +: 64] = sum_data[j];
        end
      end
    end
  end

  // A word goes into the entry at the tail whole, once it is complete.
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      pack_word <= pack_next;
    end
    if (complete) begin
      entry_data[tail] <= pack_next;
      entry_addr[tail] <= {block_slot, word[2:1]};
      entry_b[tail]    <= word[0];
      entry_end[tail]  <= sum_end;
    end
  end

  // head entry
  logic [255:0] head_data;
  logic [5:0]   head_addr;
  logic         head_b;
  logic         head_end;

  always_comb begin
    head_data = '0;
    head_addr = '0;
    head_b    = 1'b0;
    head_end  = 1'b0;
    for (int i = 0; i < WRITE_SLOTS; i++) begin
      if (head == SLOT_BITS'(i)) begin
        head_data = entry_data[i];
        head_addr = entry_addr[i];
        head_b    = entry_b[i];
        head_end  = entry_end[i];
      end
    end
  end

  // Reads win, and a write waits for a cycle without one.
  logic write_go;

  assign write_go      = used != '0 && !read_enable;
  assign write_done    = write_go;
  assign block_written = write_go && head_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head       <= '0;
      tail       <= '0;
      used       <= '0;
      block_slot <= '0;
      word       <= '0;
    end else begin
      if (complete) begin
        tail <= (tail == SLOT_BITS'(WRITE_SLOTS - 1)) ? '0 : tail + 1'b1;
      end
      if (write_go) begin
        head <= (head == SLOT_BITS'(WRITE_SLOTS - 1)) ? '0 : head + 1'b1;
      end
      used <= used + (SLOT_BITS + 1)'(complete) - (SLOT_BITS + 1)'(write_go);
      if (sum_valid && sum_end) begin
        word <= '0;
      end else if (complete) begin
        word <= word + 3'd1;
      end
      if (complete && sum_end) begin
        block_slot <= block_slot + 4'd1;
      end
    end
  end

  // result macros
  logic       write_a;
  logic       write_b;
  logic [5:0] addr;

  assign write_a = write_go && !head_b;
  assign write_b = write_go && head_b;
  assign addr    = read_enable ? read_addr : head_addr;

  sram_64x256 u_sram_a (
    .clk          (clk),
    .enable       (read_enable || write_a),
    .write_enable (write_a),
    .addr         (addr),
    .write_data   (head_data),
    .read_data    (read_data_a)
  );

  sram_64x256 u_sram_b (
    .clk          (clk),
    .enable       (read_enable || write_b),
    .write_enable (write_b),
    .addr         (addr),
    .write_data   (head_data),
    .read_data    (read_data_b)
  );

endmodule
