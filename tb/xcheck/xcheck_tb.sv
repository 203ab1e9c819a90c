// Four-state check that no control output of the top is unknown after reset
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.9091;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.3;
  localparam real RESET_NS = 40.0;

  localparam int START_CYCLES = 8;
  localparam int IDLE_CYCLES = 1000;
  localparam int TAIL_CYCLES = 1000;
  localparam int FAILURE_LIMIT = 20;

  // first pages of the counts case, of 0, 0, 1, 1, 2 and 129 values
  localparam string CASE_PATH = "tests/cases/counts";
  localparam int PAGES = 6;
  localparam int IN_DEPTH = 2048;
  localparam int OUT_DEPTH = 4096;
  localparam int IN_LAST = 288;
  localparam int OUT_LAST = 576;
  localparam int OUT_KEEP = 512;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_PAGE_COUNT = 12'h010;
  localparam logic [11:0] ADDR_VALUE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_MISSING = 12'h020;
  localparam logic [31:0] ID_VALUE = 32'h0DDE0001;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '0;
  logic         s_axis_tuser = 1'b0;
  logic         s_axis_tlast = 1'b0;
  logic         s_axis_tvalid = 1'b0;
  logic         s_axis_tready;

  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic         m_axis_tready = 1'b1;

  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [512:0] nbr_in = '0;
  logic [512:0] nbr_out;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  scheat_dde dut (.*);

  // clocks
  initial begin
    forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  int unsigned core_cycle = 0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
  end

  // failures
  int unsigned failures = 0;

  task automatic complain(input string message);
    failures++;
    $error("%s at %t", message, $realtime);
    if (failures == FAILURE_LIMIT) begin
      $fatal(1, "stopped after %0d failures", FAILURE_LIMIT);
    end
  endtask

  // checked outputs
  //   every core cycle:          s_axis_tready, m_axis_tvalid, m_axis_tlast,
  //                              m_axis_tuser, m_axis_tkeep
  //   core, m_axis_tvalid high:  m_axis_tdata
  //   every APB cycle:           apb_pready, apb_pslverr
  //   APB, end of a transfer:    apb_prdata
  // The result sideband is held known on every cycle, not only with
  // m_axis_tvalid, because its port registers are reset. nbr_out is left out
  // because the pass-through has no reset, and scan_out because it carries
  // only the chains, which matter in shift alone.
  bit core_released = 1'b0;
  bit apb_released = 1'b0;
  int unsigned core_checked = 0;
  int unsigned apb_checked = 0;

  // Sample on the falling edges, half a cycle away from every register update.
  always @(negedge core_clk) begin
    if (!core_rst_n && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      complain($sformatf("s_axis_tready %b, m_axis_tvalid %b in core reset", s_axis_tready, m_axis_tvalid));
    end
    if (core_released) begin
      core_checked++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep})) begin
        complain($sformatf("core outputs unknown: s_axis_tready %b, m_axis tvalid %b tlast %b tuser %b tkeep %h",
                           s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, m_axis_tkeep));
      end
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) begin
        complain("m_axis_tdata unknown on an offered beat");
      end
    end
  end

  always @(negedge apb_clk) begin
    if (!apb_rst_n && apb_pready !== 1'b0) begin
      complain($sformatf("apb_pready %b in APB reset", apb_pready));
    end
    if (apb_released) begin
      apb_checked++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        complain($sformatf("APB outputs unknown: apb_pready %b, apb_pslverr %b", apb_pready, apb_pslverr));
      end
      if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        complain($sformatf("apb_prdata %h at the end of a transfer", apb_prdata));
      end
    end
  end

  // A port must be closed from the moment its reset pin falls, before any
  // clock edge, so look 1 ps after the fall as well.
  always @(negedge core_rst_n) begin
    #0.001;
    if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0) begin
      complain($sformatf("s_axis_tready %b, m_axis_tvalid %b as core_rst_n fell", s_axis_tready, m_axis_tvalid));
    end
  end

  always @(negedge apb_rst_n) begin
    #0.001;
    if (apb_pready !== 1'b0) begin
      complain($sformatf("apb_pready %b as apb_rst_n fell", apb_pready));
    end
  end

  // pages and expected beats
  logic [291:0] in_beats [IN_DEPTH];
  logic [579:0] out_beats [OUT_DEPTH];
  int in_end = 0;
  int out_end = 0;
  int values_expected = 0;

  task automatic load_pages();
    int pages;
    $readmemh({CASE_PATH, ".pages.hex"}, in_beats);
    $readmemh({CASE_PATH, ".expect.hex"}, out_beats);

    pages = 0;
    while (pages < PAGES) begin
      if (in_end == IN_DEPTH || $isunknown(in_beats[in_end]) || in_beats[in_end] === '1) begin
        $fatal(1, "%s.pages.hex holds fewer than %0d pages", CASE_PATH, PAGES);
      end
      if (in_beats[in_end][IN_LAST]) begin
        pages++;
      end
      in_end++;
    end

    pages = 0;
    while (pages < PAGES) begin
      if (out_end == OUT_DEPTH || $isunknown(out_beats[out_end]) || out_beats[out_end] === '1) begin
        $fatal(1, "%s.expect.hex holds fewer than %0d pages", CASE_PATH, PAGES);
      end
      values_expected += $countones(out_beats[out_end][OUT_KEEP +: 64]) / 8;
      if (out_beats[out_end][OUT_LAST]) begin
        pages++;
      end
      out_end++;
    end
  endtask

  // page source
  bit source_on = 1'b0;
  int in_next = 0;

  always @(posedge core_clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) begin
      in_next++;
    end
    if (source_on && in_next < in_end) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= in_beats[in_next][289:0];
      s_axis_tvalid <= 1'b1;
    end else begin
      {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= '0;
      s_axis_tvalid <= 1'b0;
    end
  end

  // result sink, ready low two cycles in nine
  int out_next = 0;
  int pages_out = 0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (out_next >= out_end) begin
        complain("m_axis beat after the last expected one");
      end else if ({m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== out_beats[out_next][577:0]) begin
        complain($sformatf("m_axis beat %0d differs from %s.expect.hex", out_next, CASE_PATH));
      end
      if (m_axis_tlast === 1'b1) begin
        pages_out++;
      end
      out_next++;
    end
    m_axis_tready <= core_cycle % 9 >= 2;
  end

  // APB master, inputs change on the falling edge
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic error);
    int waited;
    @(negedge apb_clk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = wdata;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
      if (waited > 100) begin
        $fatal(1, "APB access to %h not answered in 100 cycles", address);
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    error = apb_pslverr;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic error_expected);
    logic [31:0] data;
    logic error;
    apb_access(1'b0, address, '0, data, error);
    if (error !== error_expected || data !== expected) begin
      complain($sformatf("read of %h gave %h, pslverr %b, expected %h, pslverr %b", address, data, error, expected,
                         error_expected));
    end
  endtask

  // run
  initial begin
    logic [31:0] status;
    logic error;
    int polls;

    $timeformat(-9, 3, " ns", 0);
    load_pages();
    fork
      begin
        #20us;
        $fatal(1, "watchdog: run not finished after 20 us");
      end
    join_none

    // Let the clocks run with every register unknown, then drop both resets
    // between core edges for their minimum length.
    repeat (START_CYCLES) @(negedge core_clk);
    #(CORE_PERIOD_NS / 4.0);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    core_released = 1'b1;
    apb_released = 1'b1;
    $display("resets released at %t", $realtime);

    // idle
    repeat (IDLE_CYCLES) @(negedge core_clk);
    expect_read(ADDR_ID, ID_VALUE, 1'b0);
    expect_read(ADDR_MISSING, 32'h0, 1'b1);

    // traffic, with STATUS polled until the output is empty
    source_on = 1'b1;
    polls = 0;
    do begin
      apb_access(1'b0, ADDR_STATUS, '0, status, error);
      polls++;
      if (polls > 60) begin
        $fatal(1, "%0d of %0d pages out after %0d STATUS reads", pages_out, PAGES, polls);
      end
    end while (pages_out < PAGES || status[1:0] !== 2'b00);
    if (in_next != in_end || out_next != out_end) begin
      complain($sformatf("%0d of %0d input beats taken, %0d of %0d output beats seen", in_next, in_end, out_next,
                         out_end));
    end
    expect_read(ADDR_PAGE_COUNT, PAGES, 1'b0);
    expect_read(ADDR_VALUE_COUNT, values_expected, 1'b0);

    // idle again
    repeat (TAIL_CYCLES) @(negedge core_clk);

    $display("%0d core cycles and %0d APB cycles checked", core_checked, apb_checked);
    $display("%0d input beats, %0d output beats, %0d pages, %0d STATUS reads", in_next, out_next, pages_out, polls);
    if (failures != 0) begin
      $fatal(1, "XCHECK FAIL, %0d failures", failures);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
