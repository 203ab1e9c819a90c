// Scheat-DDE input pause testbench
`timescale 1ns/1ps

module input_pause_tb;
  import dde_pkg::*;

  localparam int IN_DEPTH = 1024;
  localparam int OUT_DEPTH = 1024;
  localparam int MAX_PAGES = 8;

  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h00C;

  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.3;

  localparam int IN_LAST = 288;
  localparam int OUT_LAST = 576;
  localparam int OUT_USER = 577;
  localparam int OUT_KEEP = 512;

  // A block's first value leaves about 70 cycles after its last byte, so
  // this leaves several times that for the taken beats to drain.
  localparam int PAUSE_CYCLES = 500;

  // The block of the latency pages ends at byte 41, in input beat 1. The
  // page with bytes after its block may be at most LATENCY_SLACK cycles
  // slower from that beat to its first and last output beats.
  localparam int LATENCY_BEAT = 1;
  localparam int LATENCY_SLACK = 2;

  // Block 1 of the cut page starts at byte 20 of input beat 4, so its
  // 14-byte header is cut short until beat 5 comes in. Its first value is
  // value 129, in output beat 16. Pauses of both parities are run because
  // the prescan may try the cut header again while the input stands, and
  // such a retry must not shift the page's output.
  localparam int CUT_TAKEN = 5;
  localparam int CUT_BEAT = 16;
  localparam int CUT_PAUSES [4] = '{40, 41, 120, 121};

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;

  initial begin
    #0.01;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
  end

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

  string test_name = "";
  string case_dir = "tests/cases/";
  real core_period_ns = 0.9091;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  int unsigned cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("BENCH FAIL %s (test %s, lane rate %0d, at %0t)", message, test_name, LANE_RATE, $time);
    $fatal(1, "bench check failed");
  endtask

  // ---------------------------------------------------------------------------
  // case files

  logic [291:0] in_mem [IN_DEPTH];
  logic [579:0] exp_mem [OUT_DEPTH];
  int in_page_start [MAX_PAGES + 1];
  int exp_page_start [MAX_PAGES + 1];
  int page_total = 0;

  task automatic load_case(input string name);
    string in_path;
    string exp_path;
    int fd;
    int index;
    int page;

    in_path = {case_dir, name, ".pages.hex"};
    exp_path = {case_dir, name, ".expect.hex"};
    foreach (in_mem[slot])
      in_mem[slot] = '1;
    foreach (exp_mem[slot])
      exp_mem[slot] = '1;
    for (int which = 0; which < 2; which++) begin
      fd = $fopen(which == 0 ? in_path : exp_path, "r");
      if (fd == 0)
        fail($sformatf("cannot read %s", which == 0 ? in_path : exp_path));
      $fclose(fd);
    end
    $readmemh(in_path, in_mem);
    $readmemh(exp_path, exp_mem);

    page = 0;
    index = 0;
    in_page_start[0] = 0;
    while (index < IN_DEPTH && in_mem[index] !== '1) begin
      if ($isunknown(in_mem[index]) || in_mem[index][291:290] != 2'b00)
        fail($sformatf("%s line %0d is not an input beat", in_path, index + 1));
      if (in_mem[index][IN_LAST]) begin
        page++;
        if (page > MAX_PAGES)
          fail($sformatf("%s has too many pages", in_path));
        in_page_start[page] = index + 1;
      end
      index++;
    end
    if (index == IN_DEPTH || in_page_start[page] != index || page == 0)
      fail($sformatf("%s is too long, ends inside a page or holds no page", in_path));
    page_total = page;

    page = 0;
    index = 0;
    exp_page_start[0] = 0;
    while (index < OUT_DEPTH && exp_mem[index] !== '1) begin
      if ($isunknown(exp_mem[index]) || exp_mem[index][579:578] != 2'b00)
        fail($sformatf("%s line %0d is not an output beat", exp_path, index + 1));
      if (exp_mem[index][OUT_LAST]) begin
        page++;
        if (page > MAX_PAGES)
          fail($sformatf("%s has too many pages", exp_path));
        exp_page_start[page] = index + 1;
      end
      index++;
    end
    if (index == OUT_DEPTH || exp_page_start[page] != index || page != page_total)
      fail($sformatf("%s does not hold one expected page for each of the %0d input pages", exp_path,
                     page_total));
    $display("case %s: %0d pages, %0d input beats, %0d output beats", name, page_total,
             in_page_start[page_total], exp_page_start[page_total]);
  endtask

  function automatic string values_of_beat(input int index);
    int first;
    int page;
    page = 0;
    while (page + 1 < page_total && exp_page_start[page + 1] <= index)
      page++;
    first = 8 * (index - exp_page_start[page]);
    if (exp_mem[index][OUT_KEEP +: 64] == 64'h0)
      return $sformatf("page %0d beat %0d, the end beat", page, index - exp_page_start[page]);
    if ($countones(exp_mem[index][OUT_KEEP +: 64]) == 8)
      return $sformatf("page %0d beat %0d, value %0d", page, index - exp_page_start[page], first);
    return $sformatf("page %0d beat %0d, values %0d to %0d", page, index - exp_page_start[page], first,
                     first + $countones(exp_mem[index][OUT_KEEP +: 64]) / 8 - 1);
  endfunction

  // ---------------------------------------------------------------------------
  // page source, one beat a cycle from src_idx up to src_to

  int src_idx = 0;
  int src_to = 0;
  int in_taken = 0;
  int in_hs_cycle [IN_DEPTH];
  bit input_closed = 1'b0;

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (input_closed)
        fail($sformatf("input beat %0d taken while CTRL.enable is 0", src_idx));
      in_hs_cycle[src_idx] = cycle;
      src_idx = src_idx + 1;
      in_taken = in_taken + 1;
    end
    if (input_closed && s_axis_tready !== 1'b0)
      fail("s_axis_tready high while CTRL.enable is 0");

    if (!(s_axis_tvalid && !s_axis_tready)) begin
      if (src_idx < src_to) begin
        {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= in_mem[src_idx][289:0];
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // result sink and scoreboard

  int snk_idx = 0;
  int snk_to = 0;
  int out_hs_cycle [OUT_DEPTH];

  always @(posedge core_clk) begin
    logic [577:0] got;
    logic [577:0] want;
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata}))
      fail("m_axis beat with unknown bits");
    if (m_axis_tvalid && m_axis_tready) begin
      got = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      if (snk_idx >= snk_to)
        fail($sformatf("output beat after the last expected one (%0d beats)", snk_to));
      want = exp_mem[snk_idx][577:0];
      if (got !== want) begin
        for (int slot = 0; slot < 8; slot++)
          if (got[64 * slot +: 64] !== want[64 * slot +: 64] || got[OUT_KEEP + 8 * slot +: 8] !== want[OUT_KEEP + 8 * slot +: 8])
            fail($sformatf("output %s: slot %0d expected %h keep %h, got %h keep %h", values_of_beat(snk_idx),
                           slot, want[64 * slot +: 64], want[OUT_KEEP + 8 * slot +: 8], got[64 * slot +: 64],
                           got[OUT_KEEP + 8 * slot +: 8]));
        fail($sformatf("output %s: tuser/tlast expected %b/%b, got %b/%b", values_of_beat(snk_idx),
                       want[OUT_USER], want[OUT_LAST], got[OUT_USER], got[OUT_LAST]));
      end
      out_hs_cycle[snk_idx] = cycle;
      snk_idx = snk_idx + 1;
    end
  end

  int core_live = 0;

  always @(posedge core_clk) begin
    if (core_live > 8 && $isunknown({s_axis_tready, m_axis_tvalid}))
      fail("s_axis_tready or m_axis_tvalid unknown after reset");
    if (!core_rst_n)
      core_live <= 0;
    else if (core_live < 1000)
      core_live <= core_live + 1;
  end

  // ---------------------------------------------------------------------------
  // APB master, inputs change on the falling apb_clk edge

  logic apb_done = 1'b0;
  logic [31:0] apb_read_data = '0;
  logic apb_read_error = 1'b0;

  always @(posedge apb_clk) begin
    apb_done <= apb_psel && apb_penable && apb_pready;
    apb_read_data <= apb_prdata;
    apb_read_error <= apb_pslverr;
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waited;
    @(negedge apb_clk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_done === 1'b1)
        break;
      waited++;
      if (waited > 200)
        fail($sformatf("APB %s of address %h not answered in 200 cycles", write ? "write" : "read", address));
    end
    if (apb_read_error !== 1'b0)
      fail($sformatf("APB %s of address %h ended with pslverr", write ? "write" : "read", address));
    read_data = apb_read_data;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_transfer(1'b1, address, data, ignored);
  endtask

  task automatic expect_reg(input string name, input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask, input string when);
    logic [31:0] data;
    apb_transfer(1'b0, address, 32'h0, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h %s, expected %h (mask %h)", name, data, when, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // sequencing, shared state changes on the falling core_clk edge

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic reset_both();
    @(negedge core_clk);
    src_idx = 0;
    src_to = 0;
    snk_idx = 0;
    snk_to = 0;
    input_closed = 1'b0;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(100.0);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(60.0);
    expect_reg("CTRL", ADDR_CTRL, 32'h1, 32'h1, "after reset");
    expect_reg("ERR_STATUS", ADDR_ERR_STATUS, 32'h0, 32'h7, "after reset");
  endtask

  task automatic wait_input(input int index, input int limit);
    int waited;
    waited = 0;
    while (src_idx < index) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("input stuck at beat %0d, waiting for beat %0d", src_idx, index));
    end
  endtask

  task automatic wait_done(input int idle_limit);
    int idle;
    int progress;
    int last_progress;
    idle = 0;
    last_progress = -1;
    while (src_idx < src_to || snk_idx < snk_to) begin
      @(negedge core_clk);
      progress = in_taken + snk_idx;
      idle = progress == last_progress ? idle + 1 : 0;
      if (idle > idle_limit)
        fail($sformatf("no progress for %0d cycles at input beat %0d of %0d, output beat %0d of %0d", idle_limit,
                       src_idx, src_to, snk_idx, snk_to));
      last_progress = progress;
    end
    core_cycles(40);
  endtask

  // ---------------------------------------------------------------------------
  // tests

  // An APB write lands in the core a fixed number of core cycles after
  // apb_psel rises, give or take a cycle of the two clocks' phase. The
  // delay is measured once with the input idle, so that the pause write can
  // be started ahead of the page and land a few cycles after its last
  // taken beat.
  localparam int CLOSE_GAP = 5;
  int write_delay = 0;
  bit write_done = 1'b0;

  task automatic start_ctrl_write(input logic [31:0] value);
    write_done = 1'b0;
    fork
      begin
        apb_write(ADDR_CTRL, value);
        write_done = 1'b1;
      end
    join_none
    wait (apb_psel === 1'b1);
  endtask

  task automatic measure_write_delay();
    @(negedge core_clk);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low with the input idle and CTRL.enable 1");
    start_ctrl_write(32'h0);
    write_delay = 0;
    while (s_axis_tready !== 1'b0) begin
      @(negedge core_clk);
      write_delay++;
      if (write_delay > 1000)
        fail("s_axis_tready still high 1000 cycles into a write of CTRL.enable 0");
    end
    wait (write_done);
    apb_write(ADDR_CTRL, 32'h1);
    core_cycles(4);
    if (s_axis_tready !== 1'b1)
      fail("s_axis_tready low after CTRL.enable was written 1");
  endtask

  // The first page is offered up to input beat `taken`, and the input then
  // stands for PAUSE_CYCLES, by CTRL.enable or by s_axis_tvalid held low.
  // Every output beat whose values lie in the beats taken, and the error
  // beat of a fault met in them, must leave while it stands.
  task automatic test_pause(input string name, input int taken, input bit by_enable, input int drained,
                            input logic [31:0] flags);
    int unsigned start;
    int unsigned closed_at;
    int held;
    string how;

    how = by_enable ? string'("CTRL.enable 0") : string'("s_axis_tvalid low");
    load_case(name);
    if (taken >= in_page_start[1] || drained > exp_page_start[1])
      fail($sformatf("case %s page 0 has %0d input and %0d output beats", name, in_page_start[1],
                     exp_page_start[1]));
    reset_both();
    if (by_enable) begin
      measure_write_delay();
      if (write_delay < CLOSE_GAP + taken + 4)
        fail($sformatf("a CTRL write lands %0d cycles after apb_psel, too soon to place", write_delay));
    end

    @(negedge core_clk);
    snk_to = exp_page_start[page_total];
    if (by_enable) begin
      // beat taken - 1 goes in about CLOSE_GAP cycles before the write lands
      start_ctrl_write(32'h0);
      core_cycles(write_delay - CLOSE_GAP - taken);
      src_to = taken;
      closed_at = 0;
      for (int count = 0; count < CLOSE_GAP + taken + 4; count++) begin
        @(negedge core_clk);
        if (closed_at == 0 && s_axis_tready === 1'b0 && src_idx == taken)
          closed_at = cycle;
      end
      if (src_idx != taken || closed_at == 0)
        fail($sformatf("the CTRL.enable write did not land after beat %0d (%0d beats in, s_axis_tready %b)",
                       taken - 1, src_idx, s_axis_tready));
      input_closed = 1'b1;
      src_to = in_page_start[page_total];
      wait (write_done);
      $display("%s: CTRL.enable 0 took effect %0d cycles after beat %0d was taken (writes land %0d cycles after apb_psel)",
               name, closed_at - in_hs_cycle[taken - 1], taken - 1, write_delay);
      start = closed_at;
    end else begin
      src_to = taken;
      wait_input(taken, 200);
      start = in_hs_cycle[taken - 1];
    end
    held = in_taken;
    core_cycles(PAUSE_CYCLES);

    if (in_taken != held)
      fail($sformatf("%0d input beats taken while the input stood", in_taken - held));
    if (snk_idx < drained)
      fail($sformatf("input stood after beat %0d with %s: %0d of %0d output beats left in %0d cycles, %s and later held",
                     taken - 1, how, snk_idx, drained, cycle - start, values_of_beat(snk_idx)));
    if (snk_idx > drained)
      fail($sformatf("%0d output beats left while the input stood, expected %0d", snk_idx, drained));
    $display("%s: input stood after beat %0d with %s, %0d output beats left, the last %0d cycles after beat %0d",
             name, taken - 1, how, snk_idx, out_hs_cycle[drained - 1] - in_hs_cycle[taken - 1], taken - 1);
    if (flags != 0)
      expect_reg("ERR_STATUS", ADDR_ERR_STATUS, flags, 32'h7, "while the input stands");

    // resume, then the rest of the page and the page behind it
    if (by_enable) begin
      @(negedge core_clk);
      input_closed = 1'b0;
      apb_write(ADDR_CTRL, 32'h1);
    end else begin
      @(negedge core_clk);
      src_to = in_page_start[page_total];
    end
    wait_done(2000);
    expect_reg("ERR_STATUS", ADDR_ERR_STATUS, flags, 32'h7, "after the pages");
    if (flags != 0) begin
      apb_write(ADDR_ERR_STATUS, flags);
      expect_reg("ERR_STATUS", ADDR_ERR_STATUS, 32'h0, 32'h7, "after its clear");
    end
    $display("%s: %0d pages decoded after the pause", name, page_total);
  endtask

  // cycles from the handshake of input beat LATENCY_BEAT of a page to its
  // first and last output beats, the page streamed alone after a reset
  task automatic page_latency(input int page, input int end_page, output int first, output int last);
    reset_both();
    @(negedge core_clk);
    src_idx = in_page_start[page];
    snk_idx = exp_page_start[page];
    src_to = in_page_start[end_page];
    snk_to = exp_page_start[end_page];
    wait_done(2000);
    first = out_hs_cycle[exp_page_start[page]] - in_hs_cycle[in_page_start[page] + LATENCY_BEAT];
    last = out_hs_cycle[exp_page_start[page + 1] - 1] - in_hs_cycle[in_page_start[page] + LATENCY_BEAT];
    $display("input_pause_latency page %0d: %0d input beats taken in %0d cycles", page, in_page_start[page + 1] - in_page_start[page],
             in_hs_cycle[in_page_start[page + 1] - 1] - in_hs_cycle[in_page_start[page]] + 1);
  endtask

  task automatic test_latency();
    int plain_first;
    int plain_last;
    int trailed_first;
    int trailed_last;

    load_case("input_pause_latency");
    if (page_total != 3 || in_page_start[1] != 2 || in_page_start[2] - in_page_start[1] != 96)
      fail("case input_pause_latency is not a 2-beat page, the same page in 96 beats and a third page");
    page_latency(0, 1, plain_first, plain_last);
    page_latency(1, 3, trailed_first, trailed_last);
    $display("FIGURE block_to_first_value_cycles %0d", plain_first);
    $display("FIGURE block_to_first_value_cycles_trailed %0d", trailed_first);
    $display("latency from the beat that ends the block: first value %0d cycles, last beat %0d, alone; %0d and %0d with 3000 bytes after the block",
             plain_first, plain_last, trailed_first, trailed_last);
    if (trailed_first > plain_first + LATENCY_SLACK || trailed_last > plain_last + LATENCY_SLACK)
      fail($sformatf("3000 bytes after the block delay its output: first value %0d cycles after the block's last beat against %0d without them, last beat %0d against %0d",
                     trailed_first, plain_first, trailed_last, plain_last));
  endtask

  // The input stands for each of CUT_PAUSES cycles after beat CUT_TAKEN - 1,
  // the page run anew from reset each time. Block 1's first value and the
  // page's last beat must leave the same number of cycles after the beat
  // that resumes the input, whatever the pause.
  task automatic test_cut(input string name);
    int unsigned resume;
    int held;
    int gap;
    int first [4];
    int last [4];

    load_case(name);
    if (in_page_start[1] <= CUT_TAKEN || exp_page_start[1] <= CUT_BEAT)
      fail($sformatf("case %s page 0 has %0d input and %0d output beats", name, in_page_start[1],
                     exp_page_start[1]));

    foreach (CUT_PAUSES[run]) begin
      reset_both();
      @(negedge core_clk);
      snk_to = exp_page_start[page_total];
      src_to = CUT_TAKEN;
      wait_input(CUT_TAKEN, 200);
      held = in_taken;

      // the beat offered at the next rising edge is taken one cycle later
      resume = in_hs_cycle[CUT_TAKEN - 1] + CUT_PAUSES[run];
      if (cycle > resume)
        fail($sformatf("input beat %0d seen too late to place a pause of %0d cycles", CUT_TAKEN - 1,
                       CUT_PAUSES[run]));
      while (cycle < resume)
        @(negedge core_clk);
      if (in_taken != held)
        fail($sformatf("%0d input beats taken while the input stood", in_taken - held));
      src_to = in_page_start[page_total];
      wait_done(2000);

      gap = in_hs_cycle[CUT_TAKEN] - in_hs_cycle[CUT_TAKEN - 1] - 1;
      if (gap != CUT_PAUSES[run])
        fail($sformatf("input stood %0d cycles after beat %0d, meant %0d (s_axis_tready low at the resume)",
                       gap, CUT_TAKEN - 1, CUT_PAUSES[run]));
      first[run] = out_hs_cycle[CUT_BEAT] - in_hs_cycle[CUT_TAKEN];
      last[run] = out_hs_cycle[exp_page_start[1] - 1] - in_hs_cycle[CUT_TAKEN];
      $display("%s: input stood %0d cycles after beat %0d, %s left %0d cycles and the page's last beat %0d cycles after the resume",
               name, gap, CUT_TAKEN - 1, values_of_beat(CUT_BEAT), first[run], last[run]);
    end

    foreach (CUT_PAUSES[run])
      if (first[run] != first[0] || last[run] != last[0])
        fail($sformatf("a pause of %0d cycles gives %0d and %0d cycles from the resume to output beats %0d and %0d, a pause of %0d gives %0d and %0d",
                       CUT_PAUSES[run], first[run], last[run], CUT_BEAT, exp_page_start[1] - 1, CUT_PAUSES[0],
                       first[0], last[0]));
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));

    fork
      begin
        #(50_000.0);
        fail("watchdog: test not finished after 50 us");
      end
    join_none

    case (test_name)
      "blocks_enable": test_pause("input_pause_blocks", 5, 1'b1, 32, 32'h0);
      "blocks_valid": test_pause("input_pause_blocks", 5, 1'b0, 32, 32'h0);
      "tail_enable": test_pause("input_pause_tail", 2, 1'b1, 5, 32'h0);
      "tail_valid": test_pause("input_pause_tail", 2, 1'b0, 5, 32'h0);
      "error_enable": test_pause("input_pause_error", 5, 1'b1, 18, 32'h2);
      "error_valid": test_pause("input_pause_error", 5, 1'b0, 18, 32'h2);
      "latency": test_latency();
      "cut_valid": test_cut("input_pause_cut");
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("BENCH PASS");
    $finish;
  end

endmodule
