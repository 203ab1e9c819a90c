// Bench stand-in for the front end: page events and lane descriptors only
module dde_front
  import dde_pkg::*;
  import dde_top_tb_pkg::*;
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

  typedef enum {STEP_IDLE, STEP_START, STEP_DESC, STEP_END} step_t;

  step_t step;
  Page   page;
  int    page_credits;
  int    first_credits;
  int    desc_credits [4];
  int    part;
  int    gap;

  // beats offered while the top holds the input closed must not reach us
  int    beats_seen;

  assign lane_wdata = '0;
  assign lane_wvalid = '0;
  assign lane_dmin = '0;
  assign lane_dwidth = '0;
  assign lane_dstart = '0;
  assign scan_out = '0;

  always @(posedge core_clk) begin
    pg_valid <= 1'b0;
    fv_valid <= 1'b0;
    lane_dvalid <= '0;

    if (!rst_n) begin
      step = STEP_IDLE;
      page = null;
      page_credits = PAGE_QUEUE;
      first_credits = FIRST_QUEUE;
      foreach (desc_credits[i]) desc_credits[i] = LANE_DESCS;
      gap = 0;
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= 1'b1;
      if (s_axis_tvalid && s_axis_tready) begin
        beats_seen++;
      end

      page_credits += int'(pg_credit);
      first_credits += int'(fv_credit);
      foreach (desc_credits[i]) desc_credits[i] += int'(lane_dcredit[i]);
      if (page_credits > PAGE_QUEUE || first_credits > FIRST_QUEUE) begin
        fail("front stand-in: credit returned twice");
      end

      if (gap > 0) begin
        gap--;
      end else begin
        case (step)
          STEP_IDLE: begin
            if (front_pages.size() != 0) begin
              page = front_pages.pop_front();
              step = STEP_START;
            end
          end

          STEP_START: begin
            if (page_credits > 0) begin
              page_credits--;
              pg_valid <= 1'b1;
              pg_end <= 1'b0;
              pg_first <= page.first_value;
              pg_count <= (page.err == int'(ERR_PAGE_HEADER)) ? 32'd0 : page.count;
              part = 0;
              step = (page.blocks > 0) ? STEP_DESC : STEP_END;
              gap = front_gap;
            end
          end

          STEP_DESC: begin
            Miniblock mb;
            mb = page.parts[part];
            if (desc_credits[mb.lane] > 0 && (part != 0 || first_credits > 0)) begin
              desc_credits[mb.lane]--;
              lane_dvalid[mb.lane] <= 1'b1;
              lane_dcount <= 6'(mb.count);
              lane_dint64 <= mb.int64;
              lane_dfirst <= mb.first;
              lane_work[mb.lane].push_back(mb);
              if (part == 0) begin
                first_credits--;
                fv_valid <= 1'b1;
                pg_first <= page.first_value;
              end
              part++;
              if (part == page.parts.size()) begin
                step = STEP_END;
              end
            end
          end

          STEP_END: begin
            if (page_credits > 0) begin
              page_credits--;
              pg_valid <= 1'b1;
              pg_end <= 1'b1;
              pg_err <= 2'(page.err);
              pg_good <= 25'(page.blocks);
              step = STEP_IDLE;
              gap = front_gap;
            end
          end
        endcase
      end
    end
  end

endmodule
