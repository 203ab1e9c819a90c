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

endmodule
