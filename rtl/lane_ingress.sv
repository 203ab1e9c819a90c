// Lane bus registers, miniblock buffer writes and descriptor queue
module lane_ingress
  import dde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // lane bus
  input  logic [255:0] in_wdata,
  input  logic         in_wvalid,
  input  logic         in_dvalid,
  input  logic [63:0]  in_dmin,
  input  logic [6:0]   in_dwidth,
  input  logic [5:0]   in_dcount,
  input  logic [4:0]   in_dstart,
  input  logic         in_dint64,
  input  logic         in_dfirst,
  output logic         in_wcredit,
  output logic         in_dcredit,

  // miniblock buffer write port
  output logic         buffer_write,
  output logic [5:0]   buffer_write_addr,
  output logic [255:0] buffer_write_data,
  output logic [6:0]   words_written,

  // descriptor queue head
  output logic         desc_valid,
  output logic [63:0]  desc_dmin,
  output logic [6:0]   desc_width,
  output logic [5:0]   desc_count,
  output logic [4:0]   desc_start,
  output logic         desc_int64,
  output logic         desc_first,
  output logic [3:0]   desc_span,
  input  logic         desc_take,

  // entries the unpacker has finished with
  input  logic [1:0]   words_freed
);

  localparam int DESC_BITS = $clog2(LANE_DESCS);

  // input registers
  logic [255:0] word_data;
  logic         word_valid;
  logic         desc_in_valid;
  logic [63:0]  dmin_in;
  logic [6:0]   width_in;
  logic [5:0]   count_in;
  logic [4:0]   start_in;
  logic         int64_in;
  logic         first_in;

  always_ff @(posedge clk) begin
    word_data <= in_wdata;
    dmin_in   <= in_dmin;
    width_in  <= in_dwidth;
    count_in  <= in_dcount;
    start_in  <= in_dstart;
    int64_in  <= in_dint64;
    first_in  <= in_dfirst;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid    <= 1'b0;
      desc_in_valid <= 1'b0;
    end else begin
      word_valid    <= in_wvalid;
      desc_in_valid <= in_dvalid;
    end
  end

  // buffer write
  logic [6:0] write_count;

  assign buffer_write      = word_valid;
  assign buffer_write_addr = write_count[5:0];
  assign buffer_write_data = word_data;
  assign words_written     = write_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
    end else if (word_valid) begin
      write_count <= write_count + 7'd1;
    end
  end

  // entries spanned by the miniblock
  logic [8:0] span_end;
  logic [3:0] span_in;

  assign span_end = {4'd0, start_in} + {width_in, 2'b00} + 9'd31;
  assign span_in  = (width_in == '0) ? 4'd0 : 4'(span_end >> 5);

  // descriptor queue
  logic [63:0]          queue_dmin  [LANE_DESCS];
  logic [6:0]           queue_width [LANE_DESCS];
  logic [5:0]           queue_count [LANE_DESCS];
  logic [4:0]           queue_start [LANE_DESCS];
  logic                 queue_int64 [LANE_DESCS];
  logic                 queue_first [LANE_DESCS];
  logic [3:0]           queue_span  [LANE_DESCS];
  logic [DESC_BITS-1:0] queue_head;
  logic [DESC_BITS-1:0] queue_tail;
  logic [DESC_BITS:0]   queue_used;

  always_ff @(posedge clk) begin
    if (desc_in_valid) begin
      queue_dmin[queue_tail]  <= dmin_in;
      queue_width[queue_tail] <= width_in;
      queue_count[queue_tail] <= count_in;
      queue_start[queue_tail] <= start_in;
      queue_int64[queue_tail] <= int64_in;
      queue_first[queue_tail] <= first_in;
      queue_span[queue_tail]  <= span_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_used <= '0;
    end else begin
      if (desc_in_valid) begin
        queue_tail <= (queue_tail == DESC_BITS'(LANE_DESCS - 1)) ? '0 : queue_tail + 1'b1;
      end
      if (desc_take) begin
        queue_head <= (queue_head == DESC_BITS'(LANE_DESCS - 1)) ? '0 : queue_head + 1'b1;
      end
      queue_used <= queue_used + (DESC_BITS + 1)'(desc_in_valid) - (DESC_BITS + 1)'(desc_take);
    end
  end

  assign desc_valid = queue_used != '0;
  assign desc_dmin  = queue_dmin[queue_head];
  assign desc_width = queue_width[queue_head];
  assign desc_count = queue_count[queue_head];
  assign desc_start = queue_start[queue_head];
  assign desc_int64 = queue_int64[queue_head];
  assign desc_first = queue_first[queue_head];
  assign desc_span  = queue_span[queue_head];

  // Up to two entries can be freed in a cycle but only one credit pulse goes
  // out, so the rest wait in a counter.
  logic [3:0] free_pending;
  logic       free_send;

  assign free_send = free_pending != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_pending <= '0;
      in_wcredit   <= 1'b0;
      in_dcredit   <= 1'b0;
    end else begin
      free_pending <= free_pending + {2'b00, words_freed} - {3'b000, free_send};
      in_wcredit   <= free_send;
      in_dcredit   <= desc_take;
    end
  end

endmodule
