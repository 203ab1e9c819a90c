module dde_front
  import dde_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  // page input
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // lane bus
  output logic [255:0] lane_wdata,
  output logic [3:0]   lane_wvalid,
  output logic [3:0]   lane_dvalid,
  output logic [63:0]  lane_dmin,
  output logic [6:0]   lane_dwidth,
  output logic [5:0]   lane_dcount,
  output logic [4:0]   lane_dstart,
  output logic         lane_dint64,
  output logic         lane_dfirst,
  input  logic [3:0]   lane_wcredit,
  input  logic [3:0]   lane_dcredit,

  // page events
  output logic         pg_valid,
  output logic         pg_end,
  output logic [63:0]  pg_first,
  output logic [31:0]  pg_count,
  output logic [1:0]   pg_err,
  output logic [24:0]  pg_good,
  input  logic         pg_credit,
  output logic         fv_valid,
  input  logic         fv_credit,

  // scan
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // reset, registered at the partition edge
  logic reset_n;

  always_ff @(posedge core_clk) begin
    reset_n <= rst_n;
  end

  // ingress and staging window
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [5:0]   beat_bytes;
  logic         beat_last;
  logic         beat_user;
  logic [9:0]   beat_word;
  logic         window_space;
  logic         beat_take;
  logic         beat_write;
  logic         read_request;
  logic [9:0]   read_word;
  logic         read_grant;
  logic         read_valid;
  logic [255:0] read_data;
  logic [9:0]   free_word;

  front_ingress u_ingress (
    .core_clk      (core_clk),
    .reset_n       (reset_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_bytes    (beat_bytes),
    .beat_last     (beat_last),
    .beat_user     (beat_user),
    .beat_word     (beat_word),
    .window_space  (window_space),
    .beat_take     (beat_take),
    .beat_write    (beat_write),
    .read_request  (read_request),
    .read_word     (read_word),
    .read_grant    (read_grant),
    .read_valid    (read_valid),
    .read_data     (read_data),
    .free_word     (free_word)
  );

  // header prescan
  logic         item_valid;
  logic         item_ready;
  logic [1:0]   item_kind;
  logic         item_int64;
  logic [63:0]  item_value;
  logic [31:0]  item_count;
  logic [1:0]   item_error;
  logic [24:0]  item_good;
  logic [14:0]  item_start;
  logic [10:0]  item_length;
  logic [9:0]   item_word;
  logic [27:0]  item_widths;
  logic [23:0]  item_deltas;
  logic         item_first;

  front_prescan u_prescan (
    .core_clk     (core_clk),
    .reset_n      (reset_n),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_bytes   (beat_bytes),
    .beat_last    (beat_last),
    .beat_user    (beat_user),
    .beat_word    (beat_word),
    .window_space (window_space),
    .beat_take    (beat_take),
    .beat_write   (beat_write),
    .item_valid   (item_valid),
    .item_ready   (item_ready),
    .item_kind    (item_kind),
    .item_int64   (item_int64),
    .item_value   (item_value),
    .item_count   (item_count),
    .item_error   (item_error),
    .item_good    (item_good),
    .item_start   (item_start),
    .item_length  (item_length),
    .item_word    (item_word),
    .item_widths  (item_widths),
    .item_deltas  (item_deltas),
    .item_first   (item_first)
  );

  // block mover
  front_mover u_mover (
    .core_clk     (core_clk),
    .reset_n      (reset_n),
    .item_valid   (item_valid),
    .item_ready   (item_ready),
    .item_kind    (item_kind),
    .item_int64   (item_int64),
    .item_value   (item_value),
    .item_count   (item_count),
    .item_error   (item_error),
    .item_good    (item_good),
    .item_start   (item_start),
    .item_length  (item_length),
    .item_word    (item_word),
    .item_widths  (item_widths),
    .item_deltas  (item_deltas),
    .item_first   (item_first),
    .read_request (read_request),
    .read_word    (read_word),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .free_word    (free_word),
    .lane_wdata   (lane_wdata),
    .lane_wvalid  (lane_wvalid),
    .lane_dvalid  (lane_dvalid),
    .lane_dmin    (lane_dmin),
    .lane_dwidth  (lane_dwidth),
    .lane_dcount  (lane_dcount),
    .lane_dstart  (lane_dstart),
    .lane_dint64  (lane_dint64),
    .lane_dfirst  (lane_dfirst),
    .lane_wcredit (lane_wcredit),
    .lane_dcredit (lane_dcredit),
    .pg_valid     (pg_valid),
    .pg_end       (pg_end),
    .pg_first     (pg_first),
    .pg_count     (pg_count),
    .pg_err       (pg_err),
    .pg_good      (pg_good),
    .pg_credit    (pg_credit),
    .fv_valid     (fv_valid),
    .fv_credit    (fv_credit)
  );

  assign scan_out = '0;

endmodule
