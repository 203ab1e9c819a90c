// Exact handshake timing while lane 0 drains one page and unpacks the next
`timescale 1ns/1ps

module drain_overlap_tb;
  import dde_pkg::*;

  localparam real CORE_PERIOD_NS = 0.9091;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;

  localparam int IN_DEPTH = 256;
  localparam int OUT_DEPTH = 1024;
  localparam int PAGES = 12;
  localparam int RUN_LIMIT = 5000;

  localparam int IN_LAST = 288;
  localparam int OUT_LAST = 576;

  // Cycle in which each page's last beat leaves m_axis, and the cycle in
  // which the last input beat is taken, both counted from the cycle in which
  // the first input beat is taken. The input offers a beat in every cycle and
  // m_axis_tready stays high. These are the counts of the E0 RTL at a lane
  // rate of 1 and of its rate-2 build, not limits from the specification.
  //
  // At a rate of 2, lane 0's write credits run out in cycles that start no
  // result word (the second value pair of a word). The unpacker must not wait
  // in such a cycle, because the word already holds its credit. A lane that
  // waits there comes out a cycle later in each round of the case, from
  // page 2 on. At a rate of 1 the credits never run out, so such a lane
  // gives the same figures there.
  localparam int PAGE_END [2][PAGES] = '{
    '{130, 233, 284, 349, 452, 505, 570, 673, 726, 791, 894, 947},
    '{86, 139, 162, 197, 250, 273, 308, 361, 384, 419, 472, 495}
  };
  localparam int INPUT_END [2] = '{699, 387};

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
  logic         m_axis_tready = 1'b0;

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

  initial forever #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #3.3;
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  int unsigned cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    $display("FAIL %s (cycle %0d)", message, cycle);
    $fatal(1, "drain overlap check failed");
  endtask

  // case files
  string case_dir = "tests/cases/";
  logic [291:0] in_mem [IN_DEPTH];
  logic [579:0] exp_mem [OUT_DEPTH];
  int in_beats = 0;
  int out_beats = 0;
  int rate = 0;

  task automatic load_case();
    string in_path;
    string exp_path;
    int fd;
    int pages;

    in_path = {case_dir, "drain_overlap.pages.hex"};
    exp_path = {case_dir, "drain_overlap.expect.hex"};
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

    pages = 0;
    while (in_beats < IN_DEPTH && in_mem[in_beats] !== '1) begin
      if ($isunknown(in_mem[in_beats]) || in_mem[in_beats][291:290] != 2'b00)
        fail($sformatf("%s line %0d is not an input beat", in_path, in_beats + 1));
      pages += in_mem[in_beats][IN_LAST];
      in_beats++;
    end
    if (in_beats == IN_DEPTH || pages != PAGES || !in_mem[in_beats - 1][IN_LAST])
      fail($sformatf("%s holds %0d beats and %0d pages, expected %0d whole pages", in_path, in_beats, pages, PAGES));

    pages = 0;
    while (out_beats < OUT_DEPTH && exp_mem[out_beats] !== '1) begin
      if ($isunknown(exp_mem[out_beats]) || exp_mem[out_beats][579:578] != 2'b00)
        fail($sformatf("%s line %0d is not an output beat", exp_path, out_beats + 1));
      pages += exp_mem[out_beats][OUT_LAST];
      out_beats++;
    end
    if (out_beats == OUT_DEPTH || pages != PAGES || !exp_mem[out_beats - 1][OUT_LAST])
      fail($sformatf("%s holds %0d beats and %0d pages, expected %0d whole pages", exp_path, out_beats, pages, PAGES));
  endtask

  initial begin
    void'($value$plusargs("case_dir=%s", case_dir));
    if (!$value$plusargs("rate=%d", rate) || rate != LANE_RATE)
      fail($sformatf("asked for lane rate %0d, the design was built at %0d", rate, LANE_RATE));
    load_case();
  end

  // page source, a beat offered in every cycle
  bit source_on = 1'b0;
  bit started = 1'b0;
  int src_idx = 0;
  int unsigned first_take = 0;
  int unsigned last_take = 0;

  always @(posedge core_clk) begin
    int next;
    next = src_idx;
    if (s_axis_tvalid && s_axis_tready) begin
      if (!started) begin
        started <= 1'b1;
        first_take <= cycle;
      end
      last_take <= cycle;
      next = src_idx + 1;
    end
    src_idx <= next;
    if (source_on && next < in_beats) begin
      {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= in_mem[next][289:0];
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // result sink and scoreboard
  int snk_idx = 0;
  int pages_out = 0;
  int page_end [PAGES];

  always @(posedge core_clk) begin
    logic [577:0] got;
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata}))
      fail("m_axis beat with unknown bits");
    if (source_on && $isunknown({s_axis_tready, m_axis_tvalid}))
      fail("s_axis_tready or m_axis_tvalid unknown");
    if (m_axis_tvalid && m_axis_tready) begin
      got = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      if (snk_idx >= out_beats)
        fail("output beat after the last expected one");
      if (got !== exp_mem[snk_idx][577:0]) begin
        for (int slot = 0; slot < 8; slot++)
          if (got[64 * slot +: 64] !== exp_mem[snk_idx][64 * slot +: 64])
            fail($sformatf("output beat %0d (page %0d) slot %0d is %h, expected %h", snk_idx, pages_out, slot,
                           got[64 * slot +: 64], exp_mem[snk_idx][64 * slot +: 64]));
        fail($sformatf("output beat %0d (page %0d): keep %h last %b user %b, expected keep %h last %b user %b",
                       snk_idx, pages_out, m_axis_tkeep, m_axis_tlast, m_axis_tuser, exp_mem[snk_idx][575:512],
                       exp_mem[snk_idx][OUT_LAST], exp_mem[snk_idx][577]));
      end
      if (m_axis_tlast) begin
        page_end[pages_out] = int'(cycle - first_take);
        pages_out++;
      end
      snk_idx++;
    end
  end

  // lowest write credit of each lane
  int lowest [4] = '{99, 99, 99, 99};

  always @(posedge core_clk) begin
    if (source_on) begin
      lowest[0] = int'(dut.u_lane0.u_unpack.write_credits) < lowest[0] ? int'(dut.u_lane0.u_unpack.write_credits) : lowest[0];
      lowest[1] = int'(dut.u_lane1.u_unpack.write_credits) < lowest[1] ? int'(dut.u_lane1.u_unpack.write_credits) : lowest[1];
      lowest[2] = int'(dut.u_lane2.u_unpack.write_credits) < lowest[2] ? int'(dut.u_lane2.u_unpack.write_credits) : lowest[2];
      lowest[3] = int'(dut.u_lane3.u_unpack.write_credits) < lowest[3] ? int'(dut.u_lane3.u_unpack.write_credits) : lowest[3];
    end
  end

  initial begin
    int waited;
    int mismatches;

    #0.01;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(60.0);

    @(negedge core_clk);
    m_axis_tready = 1'b1;
    source_on = 1'b1;

    waited = 0;
    while (pages_out < PAGES) begin
      @(negedge core_clk);
      waited++;
      if (waited > RUN_LIMIT)
        fail($sformatf("%0d of %0d input beats in and %0d of %0d pages out after %0d cycles", src_idx, in_beats,
                       pages_out, PAGES, RUN_LIMIT));
    end
    repeat (100) @(negedge core_clk);
    if (snk_idx != out_beats)
      fail($sformatf("%0d output beats, expected %0d", snk_idx, out_beats));

    $display("CREDITS lowest write credit by lane: %0d %0d %0d %0d", lowest[0], lowest[1], lowest[2], lowest[3]);
    // the case is chosen to empty lane 0's write credits at a rate of 2
    if (LANE_RATE == 2 && lowest[0] != 0)
      fail($sformatf("lane 0's write credits fell only to %0d, so the case no longer reaches the stall path", lowest[0]));

    mismatches = 0;
    for (int page = 0; page < PAGES; page++) begin
      $display("PAGE %2d last beat at cycle %0d, expected %0d", page, page_end[page], PAGE_END[LANE_RATE - 1][page]);
      mismatches += page_end[page] != PAGE_END[LANE_RATE - 1][page];
    end
    $display("INPUT last beat taken at cycle %0d, expected %0d", last_take - first_take, INPUT_END[LANE_RATE - 1]);
    mismatches += int'(last_take - first_take) != INPUT_END[LANE_RATE - 1];
    if (mismatches != 0)
      fail($sformatf("%0d of %0d handshake figures differ at lane rate %0d", mismatches, PAGES + 1, LANE_RATE));
    $display("PASS");
    $finish;
  end

endmodule
