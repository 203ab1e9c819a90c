// Lane partition: miniblock buffer, unpacker, accumulator, result buffer and fixup
module dde_lane
  import dde_pkg::*;
(
  input  logic         core_clk,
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

  // totals
  output logic         tot_valid,
  output logic [63:0]  tot_sum,
  output logic         tot_first,
  input  logic         tot_credit,

  // bases
  input  logic         base_valid,
  input  logic [63:0]  base_value,
  output logic         base_credit,

  // drain
  output logic         drain_ready,
  input  logic         drain_grant,
  output logic         drain_valid,
  output logic [511:0] drain_data,

  // scan, used once the chains are stitched
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]   scan_out
);

  // Result write buffer entries. The unpacker takes a credit for an entry when
  // it cuts a word's first value. About four words are on their way at a rate
  // of two, and two more wait out a drain's three reads and its read-ahead, so
  // six entries keep the unpacker from stalling.
  localparam int WRITE_SLOTS = 6;

  // LANE_RATE values of a four-value result word go together
  localparam int COLUMN_BITS = $clog2(4 / LANE_RATE);

  assign scan_out = '0;

  logic rst_q;

  always_ff @(posedge core_clk) begin
    rst_q <= rst_n;
  end

  // ingress
  logic         buffer_write;
  logic [5:0]   buffer_write_addr;
  logic [255:0] buffer_write_data;
  logic [6:0]   words_written;
  logic         desc_valid;
  logic [63:0]  desc_dmin;
  logic [6:0]   desc_width;
  logic [5:0]   desc_count;
  logic [4:0]   desc_start;
  logic         desc_int64;
  logic         desc_first;
  logic [3:0]   desc_span;
  logic         desc_take;
  logic [1:0]   words_freed;

  lane_ingress u_ingress (
    .clk               (core_clk),
    .rst_n             (rst_q),
    .in_wdata          (in_wdata),
    .in_wvalid         (in_wvalid),
    .in_dvalid         (in_dvalid),
    .in_dmin           (in_dmin),
    .in_dwidth         (in_dwidth),
    .in_dcount         (in_dcount),
    .in_dstart         (in_dstart),
    .in_dint64         (in_dint64),
    .in_dfirst         (in_dfirst),
    .in_wcredit        (in_wcredit),
    .in_dcredit        (in_dcredit),
    .buffer_write      (buffer_write),
    .buffer_write_addr (buffer_write_addr),
    .buffer_write_data (buffer_write_data),
    .words_written     (words_written),
    .desc_valid        (desc_valid),
    .desc_dmin         (desc_dmin),
    .desc_width        (desc_width),
    .desc_count        (desc_count),
    .desc_start        (desc_start),
    .desc_int64        (desc_int64),
    .desc_first        (desc_first),
    .desc_span         (desc_span),
    .desc_take         (desc_take),
    .words_freed       (words_freed)
  );

  // miniblock buffer, 64 entries of 256 bits
  if (LANE_WORDS != 64) begin : g_words_check
    $error("the miniblock buffer holds 64 entries");
  end

  logic         buffer_read;
  logic [5:0]   buffer_read_addr;
  logic [255:0] buffer_read_data;

  for (genvar i = 0; i < 4; i++) begin : g_buffer
    rf_64x64 u_rf (
      .clk          (core_clk),
      .read_enable  (buffer_read),
      .read_addr    (buffer_read_addr),
      .read_data    (buffer_read_data[64 * i +: 64]),
      .write_enable (buffer_write),
      .write_addr   (buffer_write_addr),
      .write_data   (buffer_write_data[64 * i +: 64])
    );
  end

  // unpacker
  logic                       write_done;
  logic                       value_valid;
  logic [LANE_RATE-1:0]       value_mask;
  logic                       value_last;
  logic [COLUMN_BITS-1:0]     value_column;
  logic [5:0]                 value_count;
  logic                       value_int64;
  logic                       value_first;
  logic [LANE_RATE-1:0][63:0] value_data;
  logic [LANE_RATE-1:0][63:0] value_dmin;

  lane_unpack #(
    .WRITE_SLOTS (WRITE_SLOTS)
  ) u_unpack (
    .clk              (core_clk),
    .rst_n            (rst_q),
    .desc_valid       (desc_valid),
    .desc_dmin        (desc_dmin),
    .desc_width       (desc_width),
    .desc_count       (desc_count),
    .desc_start       (desc_start),
    .desc_int64       (desc_int64),
    .desc_first       (desc_first),
    .desc_span        (desc_span),
    .desc_take        (desc_take),
    .words_written    (words_written),
    .buffer_read      (buffer_read),
    .buffer_read_addr (buffer_read_addr),
    .buffer_read_data (buffer_read_data),
    .words_freed      (words_freed),
    .tot_credit       (tot_credit),
    .write_done       (write_done),
    .value_valid      (value_valid),
    .value_mask       (value_mask),
    .value_last       (value_last),
    .value_column     (value_column),
    .value_count      (value_count),
    .value_int64      (value_int64),
    .value_first      (value_first),
    .value_data       (value_data),
    .value_dmin       (value_dmin)
  );

  // accumulator
  logic                       sum_valid;
  logic [LANE_RATE-1:0]       sum_mask;
  logic                       sum_end;
  logic [COLUMN_BITS-1:0]     sum_column;
  logic [5:0]                 sum_count;
  logic                       sum_int64;
  logic                       sum_first;
  logic [LANE_RATE-1:0][63:0] sum_data;

  lane_accum u_accum (
    .clk          (core_clk),
    .rst_n        (rst_q),
    .value_valid  (value_valid),
    .value_mask   (value_mask),
    .value_last   (value_last),
    .value_column (value_column),
    .value_count  (value_count),
    .value_int64  (value_int64),
    .value_first  (value_first),
    .value_data   (value_data),
    .value_dmin   (value_dmin),
    .sum_valid    (sum_valid),
    .sum_mask     (sum_mask),
    .sum_end      (sum_end),
    .sum_column   (sum_column),
    .sum_count    (sum_count),
    .sum_int64    (sum_int64),
    .sum_first    (sum_first),
    .sum_data     (sum_data)
  );

  // totals
  assign tot_valid = sum_end;
  assign tot_sum   = sum_data[LANE_RATE-1];
  assign tot_first = sum_first;

  // result buffer
  logic         read_enable;
  logic [5:0]   read_addr;
  logic [255:0] read_data_a;
  logic [255:0] read_data_b;
  logic         block_written;

  lane_result #(
    .WRITE_SLOTS (WRITE_SLOTS)
  ) u_result (
    .clk           (core_clk),
    .rst_n         (rst_q),
    .sum_valid     (sum_valid),
    .sum_mask      (sum_mask),
    .sum_end       (sum_end),
    .sum_column    (sum_column),
    .sum_data      (sum_data),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .read_data_a   (read_data_a),
    .read_data_b   (read_data_b),
    .write_done    (write_done),
    .block_written (block_written)
  );

  // fixup and drain
  lane_fixup u_fixup (
    .clk           (core_clk),
    .rst_n         (rst_q),
    .info_push     (sum_end),
    .info_count    (sum_count),
    .info_int64    (sum_int64),
    .block_written (block_written),
    .read_enable   (read_enable),
    .read_addr     (read_addr),
    .read_data_a   (read_data_a),
    .read_data_b   (read_data_b),
    .base_valid    (base_valid),
    .base_value    (base_value),
    .base_credit   (base_credit),
    .drain_ready   (drain_ready),
    .drain_grant   (drain_grant),
    .drain_valid   (drain_valid),
    .drain_data    (drain_data)
  );

endmodule
