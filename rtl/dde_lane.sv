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

  // scan
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

endmodule
