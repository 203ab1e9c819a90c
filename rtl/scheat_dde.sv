// Scheat-DDE top level
module scheat_dde
  import dde_pkg::*;
(
  // clocks and resets
  input  logic         core_clk,
  input  logic         apb_clk,
  input  logic         core_rst_n,
  input  logic         apb_rst_n,

  // page input
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // result output
  output logic [511:0] m_axis_tdata,
  output logic [63:0]  m_axis_tkeep,
  output logic         m_axis_tuser,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,

  // configuration
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // pass-through
  input  logic [512:0] nbr_in,
  output logic [512:0] nbr_out,

  // test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // resets
  // The reset_sync outputs assert asynchronously and gate the port
  // handshakes at once. The page input and the result output are on opposite
  // edges, and each gets its own core reset synchronizer to stand by its
  // ports. Everything else takes the core reset from one more register, which
  // the partitions register again at their inputs. That register has a copy
  // for each block that it resets, so that each copy stands by its block's
  // registers: as one register it fanned out over the whole die, and its
  // buffer tree took a cycle (-228 ps at placement).
  logic core_rst_async_n;
  logic output_rst_async_n;
  logic apb_rst_async_n;
  // copies of the core reset register, one for each block it resets
  localparam int RST_FRONT = 0;
  localparam int RST_LANE  = 1;  // 1 to 4, one a lane
  localparam int RST_SCAN  = 5;
  localparam int RST_MERGE = 6;
  localparam int RST_APB   = 7;
  localparam int RST_REGS  = 8;
  localparam int RST_COPIES = 9;
  logic [RST_COPIES-1:0] core_rst_n_q;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_async_n)
  );

  reset_sync u_output_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (output_rst_async_n)
  );

  reset_sync u_apb_reset (
    .clk       (apb_clk),
    .rst_in_n  (apb_rst_n),
    .test_mode (test_mode),
    .rst_out_n (apb_rst_async_n)
  );

  always_ff @(posedge core_clk) begin
    core_rst_n_q <= {RST_COPIES{core_rst_async_n}};
  end

  // page input gating
  logic enable;
  logic front_tready;
  logic input_open;

  assign input_open = enable && core_rst_async_n;
  assign s_axis_tready = front_tready && input_open;

  // lane bus
  logic [255:0] lane_wdata;
  logic [3:0]   lane_wvalid;
  logic [3:0]   lane_dvalid;
  logic [63:0]  lane_dmin;
  logic [6:0]   lane_dwidth;
  logic [5:0]   lane_dcount;
  logic [4:0]   lane_dstart;
  logic         lane_dint64;
  logic         lane_dfirst;
  logic [3:0]   lane_wcredit;
  logic [3:0]   lane_dcredit;

  // page events
  logic         pg_valid;
  logic         pg_end;
  logic [63:0]  pg_first;
  logic [31:0]  pg_count;
  logic [1:0]   pg_err;
  logic [24:0]  pg_good;
  logic         pg_credit;
  logic         fv_valid;
  logic         fv_credit;

  // totals, bases and drains
  logic [3:0]        tot_valid;
  logic [3:0][63:0]  tot_sum;
  logic [3:0]        tot_first;
  logic              tot_credit;
  logic              base_valid;
  logic [3:0][63:0]  base_value;
  logic [3:0]        base_credit;
  logic [3:0]        drain_ready;
  logic [3:0]        drain_grant;
  logic [3:0]        drain_valid;
  logic [3:0][511:0] drain_data;

  // front end
  dde_front u_front (
    .core_clk      (core_clk),
    .rst_n         (core_rst_n_q[RST_FRONT]),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid && input_open),
    .s_axis_tready (front_tready),
    .lane_wdata    (lane_wdata),
    .lane_wvalid   (lane_wvalid),
    .lane_dvalid   (lane_dvalid),
    .lane_dmin     (lane_dmin),
    .lane_dwidth   (lane_dwidth),
    .lane_dcount   (lane_dcount),
    .lane_dstart   (lane_dstart),
    .lane_dint64   (lane_dint64),
    .lane_dfirst   (lane_dfirst),
    .lane_wcredit  (lane_wcredit),
    .lane_dcredit  (lane_dcredit),
    .pg_valid      (pg_valid),
    .pg_end        (pg_end),
    .pg_first      (pg_first),
    .pg_count      (pg_count),
    .pg_err        (pg_err),
    .pg_good       (pg_good),
    .pg_credit     (pg_credit),
    .fv_valid      (fv_valid),
    .fv_credit     (fv_credit),
    .scan_en       (scan_en),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8])
  );

  // lanes
  dde_lane u_lane0 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n_q[RST_LANE + 0]),
    .in_wdata    (lane_wdata),
    .in_wvalid   (lane_wvalid[0]),
    .in_dvalid   (lane_dvalid[0]),
    .in_dmin     (lane_dmin),
    .in_dwidth   (lane_dwidth),
    .in_dcount   (lane_dcount),
    .in_dstart   (lane_dstart),
    .in_dint64   (lane_dint64),
    .in_dfirst   (lane_dfirst),
    .in_wcredit  (lane_wcredit[0]),
    .in_dcredit  (lane_dcredit[0]),
    .tot_valid   (tot_valid[0]),
    .tot_sum     (tot_sum[0]),
    .tot_first   (tot_first[0]),
    .tot_credit  (tot_credit),
    .base_valid  (base_valid),
    .base_value  (base_value[0]),
    .base_credit (base_credit[0]),
    .drain_ready (drain_ready[0]),
    .drain_grant (drain_grant[0]),
    .drain_valid (drain_valid[0]),
    .drain_data  (drain_data[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[1:0]),
    .scan_out    (scan_out[1:0])
  );

  dde_lane u_lane1 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n_q[RST_LANE + 1]),
    .in_wdata    (lane_wdata),
    .in_wvalid   (lane_wvalid[1]),
    .in_dvalid   (lane_dvalid[1]),
    .in_dmin     (lane_dmin),
    .in_dwidth   (lane_dwidth),
    .in_dcount   (lane_dcount),
    .in_dstart   (lane_dstart),
    .in_dint64   (lane_dint64),
    .in_dfirst   (lane_dfirst),
    .in_wcredit  (lane_wcredit[1]),
    .in_dcredit  (lane_dcredit[1]),
    .tot_valid   (tot_valid[1]),
    .tot_sum     (tot_sum[1]),
    .tot_first   (tot_first[1]),
    .tot_credit  (tot_credit),
    .base_valid  (base_valid),
    .base_value  (base_value[1]),
    .base_credit (base_credit[1]),
    .drain_ready (drain_ready[1]),
    .drain_grant (drain_grant[1]),
    .drain_valid (drain_valid[1]),
    .drain_data  (drain_data[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:2]),
    .scan_out    (scan_out[3:2])
  );

  dde_lane u_lane2 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n_q[RST_LANE + 2]),
    .in_wdata    (lane_wdata),
    .in_wvalid   (lane_wvalid[2]),
    .in_dvalid   (lane_dvalid[2]),
    .in_dmin     (lane_dmin),
    .in_dwidth   (lane_dwidth),
    .in_dcount   (lane_dcount),
    .in_dstart   (lane_dstart),
    .in_dint64   (lane_dint64),
    .in_dfirst   (lane_dfirst),
    .in_wcredit  (lane_wcredit[2]),
    .in_dcredit  (lane_dcredit[2]),
    .tot_valid   (tot_valid[2]),
    .tot_sum     (tot_sum[2]),
    .tot_first   (tot_first[2]),
    .tot_credit  (tot_credit),
    .base_valid  (base_valid),
    .base_value  (base_value[2]),
    .base_credit (base_credit[2]),
    .drain_ready (drain_ready[2]),
    .drain_grant (drain_grant[2]),
    .drain_valid (drain_valid[2]),
    .drain_data  (drain_data[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[5:4]),
    .scan_out    (scan_out[5:4])
  );

  dde_lane u_lane3 (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n_q[RST_LANE + 3]),
    .in_wdata    (lane_wdata),
    .in_wvalid   (lane_wvalid[3]),
    .in_dvalid   (lane_dvalid[3]),
    .in_dmin     (lane_dmin),
    .in_dwidth   (lane_dwidth),
    .in_dcount   (lane_dcount),
    .in_dstart   (lane_dstart),
    .in_dint64   (lane_dint64),
    .in_dfirst   (lane_dfirst),
    .in_wcredit  (lane_wcredit[3]),
    .in_dcredit  (lane_dcredit[3]),
    .tot_valid   (tot_valid[3]),
    .tot_sum     (tot_sum[3]),
    .tot_first   (tot_first[3]),
    .tot_credit  (tot_credit),
    .base_valid  (base_valid),
    .base_value  (base_value[3]),
    .base_credit (base_credit[3]),
    .drain_ready (drain_ready[3]),
    .drain_grant (drain_grant[3]),
    .drain_valid (drain_valid[3]),
    .drain_data  (drain_data[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:6]),
    .scan_out    (scan_out[7:6])
  );

  // offset scan
  dde_scan u_scan (
    .core_clk    (core_clk),
    .rst_n       (core_rst_n_q[RST_SCAN]),
    .tot_valid   (tot_valid),
    .tot_sum     (tot_sum),
    .tot_first   (tot_first[0]),
    .tot_credit  (tot_credit),
    .base_valid  (base_valid),
    .base_value  (base_value),
    .base_credit (base_credit),
    .fv_valid    (fv_valid),
    .fv_value    (pg_first),
    .fv_credit   (fv_credit)
  );

  // merge and result output
  logic [7:0] out_keep;
  logic       out_valid;
  logic       count_page;
  logic       count_error;
  logic [3:0] count_values;
  logic [2:0] error_seen;
  logic       page_open;
  logic       holds_beat;

  dde_merge u_merge (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n_q[RST_MERGE]),
    .pg_valid     (pg_valid),
    .pg_end       (pg_end),
    .pg_first     (pg_first),
    .pg_count     (pg_count),
    .pg_err       (pg_err),
    .pg_good      (pg_good),
    .pg_credit    (pg_credit),
    .drain_ready  (drain_ready),
    .drain_grant  (drain_grant),
    .drain_valid  (drain_valid),
    .drain_data   (drain_data),
    .out_valid    (out_valid),
    .out_data     (m_axis_tdata),
    .out_keep     (out_keep),
    .out_last     (m_axis_tlast),
    .out_user     (m_axis_tuser),
    .out_ready    (m_axis_tready && output_rst_async_n),
    .count_page   (count_page),
    .count_error  (count_error),
    .count_values (count_values),
    .error_seen   (error_seen),
    .page_open    (page_open),
    .holds_beat   (holds_beat)
  );

  assign m_axis_tvalid = out_valid && output_rst_async_n;

  for (genvar slot = 0; slot < 8; slot++) begin : gen_tkeep
    assign m_axis_tkeep[8 * slot +: 8] = {8{out_keep[slot]}};
  end

  // configuration
  logic        reg_access;
  logic        reg_write;
  logic [2:0]  reg_index;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        bus_ready;

  apb_bridge u_apb (
    .apb_clk          (apb_clk),
    .apb_rst_n        (apb_rst_async_n),
    .psel             (apb_psel),
    .penable          (apb_penable),
    .pwrite           (apb_pwrite),
    .paddr            (apb_paddr),
    .pwdata           (apb_pwdata),
    .prdata           (apb_prdata),
    .pready           (bus_ready),
    .pslverr          (apb_pslverr),
    .core_rst_async_n (core_rst_async_n),
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n_q[RST_APB]),
    .reg_access       (reg_access),
    .reg_write        (reg_write),
    .reg_index        (reg_index),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata)
  );

  assign apb_pready = bus_ready && apb_rst_async_n;

  // Register the counter events once more on their way to the register file.
  // They cross the die from the output FIFO, and the counter adds need the
  // whole next cycle.
  logic       count_page_q;
  logic       count_error_q;
  logic [3:0] count_values_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n_q[RST_REGS]) begin
      count_page_q <= 1'b0;
      count_error_q <= 1'b0;
      count_values_q <= 4'd0;
    end else begin
      count_page_q <= count_page;
      count_error_q <= count_error;
      count_values_q <= count_values;
    end
  end

  dde_regs u_regs (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n_q[RST_REGS]),
    .access       (reg_access),
    .write        (reg_write),
    .index        (reg_index),
    .wdata        (reg_wdata),
    .rdata        (reg_rdata),
    .enable       (enable),
    .page_open    (page_open),
    .holds_beat   (holds_beat),
    .count_page   (count_page_q),
    .count_error  (count_error_q),
    .count_values (count_values_q),
    .error_seen   (error_seen)
  );

  // pass-through
  dde_passthru u_passthru (
    .core_clk (core_clk),
    .nbr_in   (nbr_in),
    .nbr_out  (nbr_out)
  );

  // the top's own chains (10 to 15) are stitched in the layout flow
  assign scan_out[15:10] = 6'd0;

endmodule
