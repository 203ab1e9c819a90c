// Result FIFO: a ring of ENTRIES beats, then a skid register and the port
// register. A beat leaves the ring whenever the skid register is empty, into
// the port register if that is free and into the skid register if not. The
// move depends on registers alone, and out_ready only decides whether the port
// register keeps its beat. The merge writes only beats it has reserved room
// for and frees the room as a beat leaves the ring, which is why there is no
// full flag.
module dde_out_fifo #(
  parameter int ENTRIES = 5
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

  output logic         room_freed,
  output logic         holds_beat
);

  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);

  logic [511:0] store_data [ENTRIES];
  logic [9:0]   store_side [ENTRIES];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;

  logic         skid_valid;
  logic [511:0] skid_data;
  logic [9:0]   skid_side;

  // ring head, an empty ring passes the incoming beat
  logic         stored;
  logic         head_valid;
  logic [511:0] head_data;
  logic [9:0]   head_side;

  assign stored = count != '0;
  assign head_valid = stored || in_valid;
  assign head_data = stored ? store_data[read_index] : in_data;
  assign head_side = stored ? store_side[read_index] : {in_keep, in_last, in_user};

  logic advance;
  logic from_store;
  logic store_write;
  logic port_free;

  assign advance = head_valid && !skid_valid;
  assign from_store = advance && stored;
  assign store_write = in_valid && !(advance && !stored);
  assign port_free = !out_valid || out_ready;
  assign room_freed = advance;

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

  // skid register
  // Load the data on every advance, even when the beat goes straight to the
  // port register, so that out_ready stays off these 522 enables.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || advance) && !port_free;
    end
  end

  always_ff @(posedge core_clk) begin
    if (advance) begin
      skid_data <= head_data;
      skid_side <= head_side;
    end
  end

  // port registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_keep <= '0;
      out_last <= 1'b0;
      out_user <= 1'b0;
    end else if (port_free) begin
      out_valid <= skid_valid || advance;
      if (skid_valid) begin
        {out_keep, out_last, out_user} <= skid_side;
      end else if (advance) begin
        {out_keep, out_last, out_user} <= head_side;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (port_free) begin
      if (skid_valid) begin
        out_data <= skid_data;
      end else if (advance) begin
        out_data <= head_data;
      end
    end
  end

  assign holds_beat = out_valid || skid_valid || stored;

endmodule
