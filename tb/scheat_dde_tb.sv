// Scheat-DDE top-level testbench
`timescale 1ns/1ps

module scheat_dde_tb;
  import dde_pkg::*;

  // array sizes, generous for the largest case
  localparam int IN_DEPTH = 65536;
  localparam int OUT_DEPTH = 65536;
  localparam int MAX_PAGES = 4096;
  localparam int MAX_CASES = 6;

  // register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_PAGE_COUNT = 12'h010;
  localparam logic [11:0] ADDR_VALUE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h0DDE0001;

  // clocks and resets
  localparam real APB_PERIOD_NS = 10.0;
  localparam real APB_PHASE_NS = 3.3;
  localparam real RESET_MIN_NS = 40.0;

  // m_axis_tready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_HOLD = 2;
  localparam int READY_UNTIL = 3;

  // beat fields in the case files
  localparam int IN_LAST = 288;
  localparam int IN_KEEP = 256;
  localparam int OUT_LAST = 576;
  localparam int OUT_USER = 577;
  localparam int OUT_KEEP = 512;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         apb_rst_n = 1'b1;

  // Both resets fall just after power-up, so the synchronizers' asynchronous
  // clears see an edge, as they would on silicon from any start state.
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
  int unsigned seed = 1;
  real core_period_ns = 0.9091;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  // The APB clock starts off the core clock's grid and is not a multiple of it.
  initial begin
    #(APB_PHASE_NS);
    forever #(APB_PERIOD_NS / 2.0) apb_clk = ~apb_clk;
  end

  int unsigned cycle = 0;

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ---------------------------------------------------------------------------
  // failure, randomness

  task automatic fail(input string message);
    $display("BENCH FAIL %s (test %s, at %0t)", message, test_name, $time);
    $fatal(1, "bench check failed");
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  logic [31:0] control_state = 32'h1234_5678;

  function automatic int unsigned pick(input int unsigned range);
    control_state = next_random(control_state);
    return control_state % range;
  endfunction

  // ---------------------------------------------------------------------------
  // test cases

  logic [291:0] in_mem [IN_DEPTH];
  logic [579:0] exp_mem [OUT_DEPTH];
  int in_len = 0;
  int exp_len = 0;
  int in_page_start [MAX_PAGES + 1];
  int exp_page_start [MAX_PAGES + 1];
  int page_total = 0;
  string case_name [MAX_CASES];
  int case_first_page [MAX_CASES + 1];
  int case_total = 0;
  string case_dir = "tests/cases/";

  task automatic require_file(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot read %s", path));
    $fclose(fd);
  endtask

  // Cases are appended to the same arrays, so pages of several cases can
  // stream back to back. Each file ends with a line of all ones.
  task automatic load_case(input string name, output int first_page, output int end_page);
    string in_path;
    string exp_path;
    int in_end;
    int exp_end;
    int page;
    int exp_pages;

    in_path = {case_dir, name, ".pages.hex"};
    exp_path = {case_dir, name, ".expect.hex"};
    require_file(in_path);
    require_file(exp_path);
    if (case_total == MAX_CASES)
      fail("too many cases for one run");

    $readmemh(in_path, in_mem, in_len);
    $readmemh(exp_path, exp_mem, exp_len);

    // input beats and pages
    first_page = page_total;
    page = page_total;
    in_page_start[page] = in_len;
    in_end = in_len;
    while (in_end < IN_DEPTH && in_mem[in_end] !== '1) begin
      if ($isunknown(in_mem[in_end]) || in_mem[in_end][291:290] != 2'b00)
        fail($sformatf("%s line %0d is not an input beat", in_path, in_end - in_len + 1));
      if (in_mem[in_end][IN_LAST]) begin
        page++;
        if (page > MAX_PAGES)
          fail("too many pages for the bench's tables");
        in_page_start[page] = in_end + 1;
      end
      in_end++;
    end
    if (in_end == IN_DEPTH)
      fail($sformatf("%s has no end line or is too long for the bench", in_path));
    if (in_page_start[page] != in_end)
      fail($sformatf("%s ends inside a page", in_path));
    end_page = page;

    // expected beats and pages
    page = page_total;
    exp_page_start[page] = exp_len;
    exp_end = exp_len;
    while (exp_end < OUT_DEPTH && exp_mem[exp_end] !== '1) begin
      if ($isunknown(exp_mem[exp_end]) || exp_mem[exp_end][579:578] != 2'b00)
        fail($sformatf("%s line %0d is not an output beat", exp_path, exp_end - exp_len + 1));
      if (exp_mem[exp_end][OUT_LAST]) begin
        page++;
        if (page > MAX_PAGES)
          fail("too many pages for the bench's tables");
        exp_page_start[page] = exp_end + 1;
      end
      exp_end++;
    end
    if (exp_end == OUT_DEPTH)
      fail($sformatf("%s has no end line or is too long for the bench", exp_path));
    if (exp_page_start[page] != exp_end)
      fail($sformatf("%s ends inside a page", exp_path));
    exp_pages = page - page_total;
    if (exp_pages != end_page - first_page)
      fail($sformatf("case %s has %0d input pages and %0d expected pages", name, end_page - first_page, exp_pages));

    case_name[case_total] = name;
    case_first_page[case_total] = first_page;
    case_total++;
    case_first_page[case_total] = end_page;
    page_total = end_page;
    $display("case %s: %0d pages, %0d input beats, %0d output beats, %0d values", name, end_page - first_page,
             in_end - in_len, exp_end - exp_len, values_of(first_page, end_page));
    in_len = in_end;
    exp_len = exp_end;
  endtask

  // Error code of each page, from the E lines of a case's lane file.
  int page_error [MAX_PAGES];

  task automatic load_error_codes(input string name, input int first_page, input int end_page);
    string path;
    string line;
    int fd;
    int page;
    int code;
    int good;

    path = {case_dir, name, ".lanes.txt"};
    fd = $fopen(path, "r");
    if (fd == 0)
      fail($sformatf("cannot read %s", path));
    page = first_page;
    while ($fgets(line, fd) > 0) begin
      if (line.len() > 0 && line[0] == "E") begin
        if ($sscanf(line, "E %d %d", code, good) != 2 || code < 0 || code > 3)
          fail($sformatf("%s: bad end line '%s'", path, line));
        if (page == end_page)
          fail($sformatf("%s has more end lines than the case has pages", path));
        if ((code != 0) != exp_mem[exp_page_start[page + 1] - 1][OUT_USER])
          fail($sformatf("%s: page %0d has error code %0d, but its last expected beat has tuser %b", path,
                         page - first_page, code, exp_mem[exp_page_start[page + 1] - 1][OUT_USER]));
        page_error[page] = code;
        page++;
      end
    end
    $fclose(fd);
    if (page != end_page)
      fail($sformatf("%s has %0d end lines for %0d pages", path, page - first_page, end_page - first_page));
  endtask

  function automatic longint values_of(input int first_page, input int end_page);
    longint total;
    total = 0;
    for (int index = exp_page_start[first_page]; index < exp_page_start[end_page]; index++)
      total += $countones(exp_mem[index][OUT_KEEP +: 64]) / 8;
    return total;
  endfunction

  function automatic int errors_of(input int first_page, input int end_page);
    int total;
    total = 0;
    for (int page = first_page; page < end_page; page++)
      if (exp_mem[exp_page_start[page + 1] - 1][OUT_USER])
        total++;
    return total;
  endfunction

  // case, page in the case and beat in the page of a beat index
  function automatic string locate(input int index, input bit output_side);
    int page;
    int which;
    int first;
    page = 0;
    while (page + 1 < page_total && (output_side ? exp_page_start[page + 1] : in_page_start[page + 1]) <= index)
      page++;
    which = 0;
    while (which + 1 < case_total && case_first_page[which + 1] <= page)
      which++;
    first = output_side ? exp_page_start[page] : in_page_start[page];
    return $sformatf("case %s page %0d beat %0d", case_name[which], page - case_first_page[which], index - first);
  endfunction

  // ---------------------------------------------------------------------------
  // page source

  int src_from = 0;
  int src_to = 0;
  int src_epoch = 0;
  int src_gap_pct = 0;
  int src_idx = 0;
  int src_seen_epoch = 0;
  int in_taken = 0;
  int in_hs_cycle [IN_DEPTH];
  logic [31:0] src_state = 32'h0000_0001;

  // A beat stays on the bus until it is taken. A restart (new epoch) drops it,
  // which only happens while the core is in reset.
  always @(posedge core_clk) begin
    bit hold;
    hold = 1'b0;
    if (s_axis_tvalid && s_axis_tready) begin
      in_hs_cycle[src_idx] = cycle;
      src_idx = src_idx + 1;
      in_taken = in_taken + 1;
    end else if (s_axis_tvalid) begin
      hold = 1'b1;
    end

    if (src_epoch != src_seen_epoch) begin
      src_seen_epoch = src_epoch;
      src_idx = src_from;
      hold = 1'b0;
    end

    if (!hold) begin
      src_state = next_random(src_state);
      if (src_idx < src_to && src_state % 100 >= src_gap_pct) begin
        {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= in_mem[src_idx][289:0];
        s_axis_tvalid <= 1'b1;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // result sink and scoreboard

  int snk_from = 0;
  int snk_to = 0;
  int snk_epoch = 0;
  int snk_seen_epoch = 0;
  int snk_idx = 0;
  int snk_mode = READY_ALWAYS;
  int snk_until = 0;
  int snk_left = 0;
  bit snk_stalled = 1'b0;
  int out_hs_cycle [OUT_DEPTH];
  logic [31:0] snk_state = 32'h0000_0002;

  task automatic report_mismatch(input int index, input logic [577:0] got, input logic [577:0] want);
    string detail;
    int beat;
    beat = index;
    for (int page = 0; page < page_total; page++)
      if (exp_page_start[page] <= index)
        beat = index - exp_page_start[page];
    detail = "";
    for (int slot = 0; slot < 8; slot++)
      if (detail == "" && (got[64 * slot +: 64] !== want[64 * slot +: 64]
                           || got[OUT_KEEP + 8 * slot +: 8] !== want[OUT_KEEP + 8 * slot +: 8]))
        detail = $sformatf("slot %0d (value %0d): expected %h keep %h, got %h keep %h", slot, 8 * beat + slot,
                           want[64 * slot +: 64], want[OUT_KEEP + 8 * slot +: 8],
                           got[64 * slot +: 64], got[OUT_KEEP + 8 * slot +: 8]);
    if (detail == "")
      detail = $sformatf("tuser/tlast: expected %b/%b, got %b/%b", want[OUT_USER], want[OUT_LAST],
                         got[OUT_USER], got[OUT_LAST]);
    fail($sformatf("output mismatch at %s, %s", locate(index, 1'b1), detail));
  endtask

  always @(posedge core_clk) begin
    logic [577:0] got;
    if (snk_epoch != snk_seen_epoch) begin
      snk_seen_epoch = snk_epoch;
      snk_idx = snk_from;
    end

    if (m_axis_tvalid && m_axis_tready) begin
      got = {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      if (snk_idx >= snk_to)
        fail($sformatf("output beat after the last expected one (%s)",
                       snk_to > 0 ? locate(snk_to - 1, 1'b1) : "no beat expected"));
      if (got !== exp_mem[snk_idx][577:0])
        report_mismatch(snk_idx, got, exp_mem[snk_idx][577:0]);
      out_hs_cycle[snk_idx] = cycle;
      snk_idx = snk_idx + 1;
    end

    case (snk_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_HOLD: m_axis_tready <= 1'b0;
      READY_UNTIL: m_axis_tready <= snk_idx < snk_until;
      default: begin
        // short ready stretches, short stalls and now and then a long stall
        if (snk_left == 0) begin
          snk_state = next_random(snk_state);
          snk_stalled = !snk_stalled;
          if (!snk_stalled)
            snk_left = 1 + snk_state % 40;
          else if (snk_state[31:29] == 3'd0)
            snk_left = 100 + (snk_state >> 8) % 400;
          else
            snk_left = 1 + (snk_state >> 8) % 6;
        end
        snk_left = snk_left - 1;
        m_axis_tready <= !snk_stalled;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // reset rules and unknowns on the core ports

  int core_live = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n && s_axis_tvalid && s_axis_tready)
      fail("s_axis beat taken while core_rst_n is low");
    if (!core_rst_n && m_axis_tvalid && m_axis_tready)
      fail("m_axis beat sent while core_rst_n is low");
    if (core_live > 8 && $isunknown({s_axis_tready, m_axis_tvalid}))
      fail("s_axis_tready or m_axis_tvalid unknown after reset");
    if (m_axis_tvalid === 1'b1 && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tkeep}))
      fail("m_axis control unknown on a valid beat");
    if (!core_rst_n)
      core_live <= 0;
    else if (core_live < 1000)
      core_live <= core_live + 1;
  end

  // an offered result beat holds until it is taken
  logic         offer_held = 1'b0;
  logic [577:0] offer_beat;

  always @(posedge core_clk) begin
    if (core_rst_n && offer_held
        && (m_axis_tvalid !== 1'b1 || {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata} !== offer_beat))
      fail("m_axis beat changed or withdrawn before it was taken");
    offer_held <= core_rst_n && m_axis_tvalid === 1'b1 && m_axis_tready !== 1'b1;
    offer_beat <= {m_axis_tuser, m_axis_tlast, m_axis_tkeep, m_axis_tdata};
  end

  // ---------------------------------------------------------------------------
  // pass-through: nbr_out must be nbr_in of exactly two core_clk cycles before

  logic [512:0] nbr_seen [2];
  int nbr_primed = 0;
  logic [31:0] nbr_state = 32'h0000_0003;

  always @(posedge core_clk) begin
    logic [543:0] fresh;
    int bit_index;
    if (nbr_primed >= 3 && nbr_out !== nbr_seen[1]) begin
      bit_index = 0;
      while (bit_index < 512 && nbr_out[bit_index] === nbr_seen[1][bit_index])
        bit_index++;
      fail($sformatf("nbr_out bit %0d is %b, nbr_in two cycles before was %b", bit_index, nbr_out[bit_index],
                     nbr_seen[1][bit_index]));
    end
    nbr_seen[1] <= nbr_seen[0];
    nbr_seen[0] <= nbr_in;
    for (int word = 0; word < 17; word++) begin
      nbr_state = next_random(nbr_state);
      fresh[32 * word +: 32] = nbr_state;
    end
    nbr_in <= fresh[512:0];
    if (nbr_primed < 3)
      nbr_primed <= nbr_primed + 1;
  end

  // ---------------------------------------------------------------------------
  // APB master

  logic apb_done = 1'b0;
  logic [31:0] apb_read_data = '0;
  logic apb_read_error = 1'b0;
  int apb_live = 0;

  always @(posedge apb_clk) begin
    apb_done <= apb_psel && apb_penable && apb_pready;
    apb_read_data <= apb_prdata;
    apb_read_error <= apb_pslverr;
    if (!apb_rst_n && apb_psel && apb_penable && apb_pready)
      fail("APB transfer completed while apb_rst_n is low");
    if (apb_live > 4 && apb_psel && apb_penable && $isunknown(apb_pready))
      fail("apb_pready unknown in an access phase");
    if (apb_psel && apb_penable && apb_pready === 1'b1 && $isunknown(apb_pslverr))
      fail("apb_pslverr unknown at the end of a transfer");
    if (apb_psel && apb_penable && apb_pready === 1'b1 && !apb_pwrite && $isunknown(apb_prdata))
      fail("apb_prdata unknown at the end of a read");
    if (!apb_rst_n)
      apb_live <= 0;
    else if (apb_live < 1000)
      apb_live <= apb_live + 1;
  end

  function automatic string reg_name(input logic [11:0] address);
    case (address & 12'hFFC)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_ERR_STATUS: return "ERR_STATUS";
      ADDR_PAGE_COUNT: return "PAGE_COUNT";
      ADDR_VALUE_COUNT: return "VALUE_COUNT";
      ADDR_ERROR_COUNT: return "ERROR_COUNT";
      default: return $sformatf("address %h", address);
    endcase
  endfunction

  // Inputs change on the falling apb_clk edge. A transfer that meets an APB
  // reset is abandoned. With at_once set, the setup phase starts at the
  // current time instead of the next falling edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted,
                              input bit at_once = 1'b0);
    int waited;
    if (!at_once)
      @(negedge apb_clk);
    apb_paddr = address;
    apb_pwrite = write;
    apb_pwdata = data;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    aborted = 1'b0;
    waited = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_done === 1'b1)
        break;
      if (!apb_rst_n) begin
        aborted = 1'b1;
        break;
      end
      waited++;
      if (waited > 200)
        fail($sformatf("APB %s of %s not answered in 200 cycles", write ? "write" : "read", reg_name(address)));
    end
    read_data = apb_read_data;
    error = apb_read_error;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit at_once = 1'b0);
    logic [31:0] ignored;
    bit error;
    bit aborted;
    apb_transfer(1'b1, address, data, ignored, error, aborted, at_once);
    if (aborted || error)
      fail($sformatf("APB write of %h to %s ended with %s", data, reg_name(address), aborted ? "a reset" : "pslverr"));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, input bit at_once = 1'b0);
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted, at_once);
    if (aborted || error)
      fail($sformatf("APB read of %s ended with %s", reg_name(address), aborted ? "a reset" : "pslverr"));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected,
                            input logic [31:0] mask = 32'hFFFF_FFFF, input bit at_once = 1'b0);
    logic [31:0] data;
    apb_read(address, data, at_once);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (mask %h)", reg_name(address), data, expected, mask));
  endtask

  // ---------------------------------------------------------------------------
  // sequencing helpers; shared state changes on the falling core_clk edge

  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic point_source(input int first_page, input int end_page, input int gap_pct);
    src_from = in_page_start[first_page];
    src_to = in_page_start[end_page];
    src_gap_pct = gap_pct;
    src_epoch++;
  endtask

  task automatic point_sink(input int first_page, input int end_page);
    snk_from = exp_page_start[first_page];
    snk_to = exp_page_start[end_page];
    snk_epoch++;
  endtask

  // only while nothing is in flight
  task automatic stream(input int first_page, input int end_page, input int gap_pct);
    @(negedge core_clk);
    point_source(first_page, end_page, gap_pct);
    point_sink(first_page, end_page);
    @(negedge core_clk);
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
      if (progress == last_progress) begin
        idle++;
        if (idle > idle_limit)
          fail($sformatf("no progress for %0d cycles; next input %s, next output %s", idle_limit,
                         src_idx < src_to ? locate(src_idx, 1'b0) : "none",
                         snk_idx < snk_to ? locate(snk_idx, 1'b1) : "none"));
      end else begin
        idle = 0;
      end
      last_progress = progress;
    end
    // a stray beat after the last expected one fails in the sink
    core_cycles(40);
  endtask

  task automatic wait_input(input int index, input int limit);
    int waited;
    waited = 0;
    while (src_idx < index) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit)
        fail($sformatf("input stuck at %s", locate(src_idx, 1'b0)));
    end
  endtask

  // The APB side learns through a synchronizer that the core has left reset,
  // and may refuse core registers until then. Accesses that are not meant to
  // meet that window wait this long after a core reset.
  localparam real CORE_SETTLE_NS = 60.0;

  task automatic reset_both(input real length_ns);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #(CORE_SETTLE_NS);
  endtask

  // An access started at once after a release of both resets may meet the
  // core still in reset as the APB side sees it, so pslverr is allowed.
  task automatic expect_first_access(input logic [11:0] address, input logic [31:0] expected);
    logic [31:0] data;
    bit error;
    bit aborted;
    apb_transfer(1'b0, address, 32'h0, data, error, aborted, 1'b1);
    if (aborted || (!error && data !== expected))
      fail($sformatf("%s read at the end of both resets gave %h (pslverr %b), expected %h", reg_name(address), data,
                     error, expected));
    #(CORE_SETTLE_NS);
  endtask

  // Core reset between two edges while a page is being sent. The offered beat
  // stays on the bus for a few cycles of the reset, then the source and the
  // scoreboard restart at restart_page, so that a beat is offered in the first
  // cycle after the release. With both set, the APB reset is asserted and
  // released at the same moments.
  task automatic core_reset_in_traffic(input int restart_page, input int end_page, input real length_ns,
                                       input bit both);
    realtime start;
    @(negedge core_clk);
    #(0.1);
    start = $realtime;
    core_rst_n = 1'b0;
    if (both)
      apb_rst_n = 1'b0;
    core_cycles(3);
    point_source(restart_page, end_page, src_gap_pct);
    point_sink(restart_page, end_page);
    #(length_ns - ($realtime - start));
    core_rst_n = 1'b1;
    if (both)
      apb_rst_n = 1'b1;
  endtask

  // a page of at least two beats near the middle of a range
  function automatic int middle_page(input int first_page, input int end_page);
    for (int page = (first_page + end_page) / 2; page < end_page; page++)
      if (in_page_start[page + 1] - in_page_start[page] >= 2)
        return page;
    return -1;
  endfunction

  task automatic wait_mid_page(input int page);
    wait_input(in_page_start[page] + (in_page_start[page + 1] - in_page_start[page]) / 2, 20000);
  endtask

  // ---------------------------------------------------------------------------
  // throughput

  // Rate of a case streamed alone: values over the longer of its input and
  // output spans, so that the latency to the first result does not count.
  function automatic real alone_rate(input int first_page, input int end_page);
    longint in_span;
    longint out_span;
    in_span = in_hs_cycle[in_page_start[end_page] - 1] - in_hs_cycle[in_page_start[first_page]] + 1;
    out_span = out_hs_cycle[exp_page_start[end_page] - 1] - out_hs_cycle[exp_page_start[first_page]] + 1;
    return real'(values_of(first_page, end_page)) / real'(in_span > out_span ? in_span : out_span);
  endfunction

  // Rate of pages that stream behind others: values over the cycles from the
  // last output beat of the page before to their own last output beat. Their
  // input spans would carry the earlier pages' backlog, and their output spans
  // would hide input they took while earlier pages drained.
  function automatic real interval_rate(input int first_page, input int end_page);
    longint interval;
    interval = out_hs_cycle[exp_page_start[end_page] - 1] - out_hs_cycle[exp_page_start[first_page] - 1];
    return real'(values_of(first_page, end_page)) / real'(interval);
  endfunction

  function automatic string spans(input int first_page, input int end_page);
    return $sformatf("input beats %0d, input span %0d cycles, output beats %0d, output span %0d cycles",
                     in_page_start[end_page] - in_page_start[first_page],
                     in_hs_cycle[in_page_start[end_page] - 1] - in_hs_cycle[in_page_start[first_page]] + 1,
                     exp_page_start[end_page] - exp_page_start[first_page],
                     out_hs_cycle[exp_page_start[end_page] - 1] - out_hs_cycle[exp_page_start[first_page]] + 1);
  endfunction

  function automatic real bus_rate(input int first_page, input int end_page);
    return real'(values_of(first_page, end_page)) / real'(in_page_start[end_page] - in_page_start[first_page]);
  endfunction

  function automatic int page_byte(input int page, input int offset);
    int beat;
    beat = in_page_start[page] + offset / 32;
    if (beat >= in_page_start[page + 1] || !in_mem[beat][IN_KEEP + offset % 32])
      return -1;
    return int'(in_mem[beat][8 * (offset % 32) +: 8]);
  endfunction

  // Width of the first block when all four miniblocks share it and every one
  // holds values, else -1.
  function automatic int page_width(input int page);
    int offset;
    int value_byte;
    longint count;
    longint field;
    int shift;
    int width;
    offset = 0;
    count = 0;
    for (int index = 0; index < 5; index++) begin
      field = 0;
      shift = 0;
      do begin
        value_byte = page_byte(page, offset);
        offset++;
        if (value_byte < 0)
          return -1;
        if (shift < 63)
          field = field | (longint'(value_byte & 127) << shift);
        shift += 7;
      end while (value_byte >= 128 && shift < 77);
      if (index == 2)
        count = field;
      if (index == 2 && count < 129)
        return -1;
    end
    width = page_byte(page, offset);
    for (int miniblock = 1; miniblock < 4; miniblock++)
      if (page_byte(page, offset + miniblock) != width)
        return -1;
    return width;
  endfunction

  // ---------------------------------------------------------------------------
  // tests

  task automatic test_workload();
    int work_first;
    int work_end;
    int w32_first;
    int w32_end;
    longint cycles;
    longint cycles_w32;
    real rate;
    real rate_w32;
    real goal;
    real goal_w32;

    load_case("workload", work_first, work_end);
    load_case("w32", w32_first, w32_end);
    reset_both(100.0);

    // each case alone, so that neither figure carries the other's backlog
    stream(work_first, work_end, 0);
    wait_done(2000);
    stream(w32_first, w32_end, 0);
    wait_done(2000);

    // Sustained rate: the longer of the input and output spans, so the
    // pipeline's fill latency (printed below) does not count as throughput.
    cycles = out_hs_cycle[exp_page_start[work_end] - 1] - in_hs_cycle[in_page_start[work_first]] + 1;
    cycles_w32 = out_hs_cycle[exp_page_start[w32_end] - 1] - in_hs_cycle[in_page_start[w32_first]] + 1;
    rate = alone_rate(work_first, work_end);
    rate_w32 = alone_rate(w32_first, w32_end);
    goal = 0.9875 * 4 * LANE_RATE;
    goal_w32 = 0.96 * 4 * LANE_RATE;
    $display("FIGURE values_per_cycle %0.4f", rate);
    $display("FIGURE values_per_cycle_w32 %0.4f", rate_w32);
    $display("FIGURE lane_rate %0d", LANE_RATE);
    $display("workload: %0d values, %0d cycles from first input to last result; w32: %0d values, %0d cycles",
             values_of(work_first, work_end), cycles, values_of(w32_first, w32_end), cycles_w32);
    $display("workload: %s", spans(work_first, work_end));
    $display("w32: %s", spans(w32_first, w32_end));
    if (rate < goal)
      fail($sformatf("values_per_cycle %0.4f below the goal %0.4f", rate, goal));
    if (rate_w32 < goal_w32)
      fail($sformatf("values_per_cycle_w32 %0.4f below the goal %0.4f", rate_w32, goal_w32));
  endtask

  task automatic test_wide();
    int first;
    int last;
    int input_first;
    int input_end;
    real rate;
    real limit;

    load_case("wide", first, last);
    load_case("w64_input", input_first, input_end);
    reset_both(100.0);
    stream(first, last, 0);
    wait_done(2000);

    rate = alone_rate(first, last);
    limit = bus_rate(first, last);
    $display("FIGURE values_per_cycle_wide %0.4f", rate);
    $display("FIGURE input_bus_wide %0.4f", limit);
    $display("wide: %s", spans(first, last));
    // At a lane rate of 1 the lanes, not the input bus, set the pace.
    if (limit > 4.0 * LANE_RATE)
      limit = 4.0 * LANE_RATE;
    if (rate < 0.98 * limit)
      fail($sformatf("rate %0.4f at widths 33 to 64 is more than 2%% below its limit %0.4f", rate, limit));

    // INT64 at width 64, where the input bus sets the pace
    stream(input_first, input_end, 0);
    wait_done(2000);
    rate = alone_rate(input_first, input_end);
    limit = bus_rate(input_first, input_end);
    $display("FIGURE values_per_cycle_w64_input %0.4f", rate);
    $display("w64_input: limit %0.4f, %s", limit, spans(input_first, input_end));
    if (limit > 4.0 * LANE_RATE)
      fail($sformatf("case w64_input allows %0.4f values a cycle, so the lanes and not the input set its pace",
                     limit));
    if (rate < 0.98 * limit)
      fail($sformatf("rate %0.4f at width 64 is more than 2%% below the input bus's %0.4f", rate, limit));
  endtask

  task automatic test_headers();
    int first;
    int last;
    int run_first;
    int run_end;
    int best_first;
    int best_end;
    int width;
    real rate;
    real limit;

    load_case("headers", first, last);
    reset_both(100.0);
    stream(first, last, 0);
    wait_done(2000);

    // longest run of back-to-back pages at each width
    for (int target = 28; target <= 32; target++) begin
      best_first = 0;
      best_end = 0;
      run_first = first;
      while (run_first < last) begin
        run_end = run_first;
        while (run_end < last && page_width(run_end) == target)
          run_end++;
        if (run_end - run_first > best_end - best_first) begin
          best_first = run_first;
          best_end = run_end;
        end
        run_first = run_end > run_first ? run_end : run_first + 1;
      end
      if (best_end == best_first)
        fail($sformatf("case headers has no page of width %0d", target));
      if (best_first == first)
        fail($sformatf("width %0d pages open case headers, so no page streams before them", target));
      rate = interval_rate(best_first, best_end);
      limit = bus_rate(best_first, best_end);
      if (limit > 4 * LANE_RATE)
        limit = 4 * LANE_RATE;
      $display("FIGURE values_per_cycle_headers_w%0d %0.4f", target, rate);
      $display("width %0d: %0d pages, %0d values, limit %0.4f, %s, %0d cycles after the page before", target,
               best_end - best_first, values_of(best_first, best_end), limit, spans(best_first, best_end),
               out_hs_cycle[exp_page_start[best_end] - 1] - out_hs_cycle[exp_page_start[best_first] - 1]);
      if (rate < 0.98 * limit)
        fail($sformatf("rate %0.4f at width %0d is more than 2%% below %0.4f", rate, target, limit));
    end
  endtask

  task automatic test_plain(input string name);
    int first;
    int last;
    load_case(name, first, last);
    reset_both(100.0);
    stream(first, last, 0);
    wait_done(2000);
  endtask

  task automatic test_errors();
    int first;
    int last;
    int errors;
    int kinds [4];
    logic [31:0] flags;
    logic [31:0] data;
    logic [579:0] closing;

    load_case("errors", first, last);

    // every error page is followed by a good page, and ends with an empty beat
    errors = 0;
    for (int page = first; page < last; page++) begin
      closing = exp_mem[exp_page_start[page + 1] - 1];
      if (closing[OUT_USER]) begin
        errors++;
        if (closing[OUT_KEEP +: 64] != 64'h0)
          fail($sformatf("case errors page %0d: error beat with kept bytes", page - first));
        if (page + 1 == last || exp_mem[exp_page_start[page + 2] - 1][OUT_USER])
          fail($sformatf("case errors page %0d: error page not followed by a good page", page - first));
      end
    end
    if (errors == 0)
      fail("case errors holds no error page");
    $display("case errors: %0d error pages", errors);

    reset_both(100.0);
    stream(first, last, 0);
    wait_done(2000);
    expect_reg(ADDR_ERR_STATUS, 32'h7, 32'h7);
    apb_write(ADDR_ERR_STATUS, 32'h7);
    expect_reg(ADDR_ERR_STATUS, 32'h0, 32'h7);

    // ERR_STATUS after each page alone, cleared in between
    load_error_codes("errors", first, last);
    for (int code = 1; code <= 3; code++) begin
      kinds[code] = 0;
      for (int page = first; page < last; page++)
        if (page_error[page] == code)
          kinds[code]++;
      if (kinds[code] == 0)
        fail($sformatf("case errors has no page with error code %0d", code));
    end
    for (int page = first; page < last; page++) begin
      stream(page, page + 1, 0);
      wait_done(2000);
      flags = page_error[page] == 0 ? 32'h0 : 32'h1 << (page_error[page] - 1);
      apb_read(ADDR_ERR_STATUS, data);
      if ((data & 32'h7) !== flags)
        fail($sformatf("ERR_STATUS is %h after case errors page %0d alone (error code %0d), expected %h", data,
                       page - first, page_error[page], flags));
      if (flags != 0) begin
        apb_write(ADDR_ERR_STATUS, flags);
        expect_reg(ADDR_ERR_STATUS, 32'h0, 32'h7);
      end
    end
    $display("ERR_STATUS checked page by page: %0d page header, %0d block header, %0d truncated", kinds[1],
             kinds[2], kinds[3]);
  endtask

  task automatic test_stalls();
    int first;
    int last;
    load_case("multi", first, last);
    reset_both(100.0);
    snk_mode = READY_RANDOM;
    stream(first, last, 30);
    wait_done(5000);
    snk_mode = READY_ALWAYS;
  endtask

  task automatic test_resets();
    int multi_first;
    int multi_end;
    int short_first;
    int short_end;
    int six_first;
    int six_end;
    int page;
    int restart;
    int released;
    int taken;
    int idle;
    int waited;
    int write_cycles;
    realtime start;
    logic [31:0] ignored;
    bit error;
    bit aborted;

    load_case("multi", multi_first, multi_end);
    load_case("short32", short_first, short_end);
    load_case("six_blocks", six_first, six_end);
    reset_both(100.0);

    // core reset alone, mid-page
    page = middle_page(multi_first, multi_end);
    if (page < 0)
      fail("case multi has no page of two beats or more");
    stream(multi_first, multi_end, 0);
    wait_mid_page(page);
    core_reset_in_traffic(page, multi_end, 60.0, 1'b0);
    wait_done(2000);
    expect_reg(ADDR_ID, ID_VALUE);
    $display("core reset in page %0d of multi: later pages decoded", page - multi_first);

    // APB reset alone while decoding, then an access in its first cycle
    stream(multi_first, multi_end, 0);
    wait_input((in_page_start[multi_first] + in_page_start[multi_end]) / 3, 20000);
    @(negedge apb_clk);
    #(2.0);
    apb_rst_n = 1'b0;
    #(60.0);
    apb_rst_n = 1'b1;
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b1);
    expect_reg(ADDR_CTRL, 32'h1, 32'h1);
    wait_done(2000);
    $display("APB reset during decoding: multi decoded");

    // minimum length: core alone, APB alone, both
    stream(multi_first, multi_end, 0);
    wait_mid_page(page);
    core_reset_in_traffic(page, multi_end, RESET_MIN_NS, 1'b0);
    wait_done(2000);
    stream(multi_first, multi_end, 0);
    wait_input((in_page_start[multi_first] + in_page_start[multi_end]) / 2, 20000);
    @(negedge apb_clk);
    #(7.0);
    apb_rst_n = 1'b0;
    #(RESET_MIN_NS);
    apb_rst_n = 1'b1;
    expect_reg(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, 1'b1);
    wait_done(2000);
    stream(multi_first, multi_end, 0);
    wait_mid_page(page);
    core_reset_in_traffic(page, multi_end, RESET_MIN_NS, 1'b1);
    expect_first_access(ADDR_ID, ID_VALUE);
    wait_done(2000);
    $display("minimum-length resets alone and together: multi decoded");

    // both resets at minimum length in each cycle of a VALUE_COUNT write
    start = $realtime;
    apb_write(ADDR_VALUE_COUNT, 32'h0);
    write_cycles = int'(($realtime - start) / APB_PERIOD_NS);
    for (int offset = 0; offset <= write_cycles + 1; offset++) begin
      fork
        apb_transfer(1'b1, ADDR_VALUE_COUNT, 32'h1357_2468, ignored, error, aborted);
        begin
          wait (apb_psel === 1'b1);
          repeat (offset) @(negedge apb_clk);
          #(1.0 + 0.1 * pick(80));
          core_rst_n = 1'b0;
          apb_rst_n = 1'b0;
          #(RESET_MIN_NS);
          core_rst_n = 1'b1;
          apb_rst_n = 1'b1;
        end
      join
      expect_first_access(ADDR_ID, ID_VALUE);
      expect_reg(ADDR_VALUE_COUNT, 32'h0);
      page = short_first + offset % (short_end - short_first);
      stream(page, page + 1, 0);
      wait_done(2000);
    end
    $display("both resets in each of %0d APB cycles of a write: block recovered each time", write_cycles + 2);

    // Core reset while every lane holds queued miniblocks. The output is held
    // on a page of many blocks until the input stops, so the queues behind it
    // are full, and the pages after the reset are checked value by value.
    for (int point = 0; point < 4; point++) begin
      case (point)
        0: begin
          page = multi_first + 1;
          released = 0;
        end
        1: begin
          page = multi_first + 6;
          released = 3;
        end
        2: begin
          page = multi_first + 8;
          released = 40;
        end
        default: begin
          page = multi_first + 9;
          released = 100;
        end
      endcase
      if (exp_page_start[page + 1] - exp_page_start[page] <= released + 64)
        fail($sformatf("case multi page %0d is too short to hold work in every lane", page - multi_first));
      snk_until = exp_page_start[page] + released;
      snk_mode = READY_UNTIL;
      stream(page, multi_end, 0);
      taken = -1;
      idle = 0;
      waited = 0;
      while (idle < 200) begin
        core_cycles(1);
        waited++;
        if (waited > 20000)
          fail($sformatf("input still moving 20000 cycles after m_axis_tready fell in case multi page %0d",
                         page - multi_first));
        idle = in_taken == taken ? idle + 1 : 0;
        taken = in_taken;
      end
      if (snk_idx != snk_until)
        fail($sformatf("%0d beats of case multi page %0d left, %0d were let out", snk_idx - exp_page_start[page],
                       page - multi_first, released));
      core_cycles(pick(40));
      snk_mode = READY_HOLD;
      restart = point % 2 == 0 ? page : multi_first;
      core_reset_in_traffic(restart, multi_end, point < 2 ? RESET_MIN_NS : 60.0, 1'b0);
      snk_mode = READY_ALWAYS;
      wait_done(2000);
      $display("core reset with case multi page %0d held after %0d beats: pages %0d to %0d decoded after it",
               page - multi_first, released, restart - multi_first, multi_end - multi_first - 1);
    end

    // A six-block page fits whole in the lanes behind a held output, with
    // five miniblocks queued in each lane's fixup. In turn, the output is
    // released, so that every queue drains from five to empty with no input
    // behind it, and the core is reset with the queues full. A queue count
    // that kept its value through a reset would be five further off after
    // each reset and would stop its lane at some depth on the way down.
    // Eight releases take any such offset through every depth from five
    // to one.
    for (int round = 0; round < 16; round++) begin
      page = six_first + (round / 2) % (six_end - six_first);
      snk_mode = READY_HOLD;
      stream(page, page + 1, 0);
      wait_input(in_page_start[page + 1], 5000);
      core_cycles(400);
      if (round % 2 == 0) begin
        snk_mode = READY_ALWAYS;
        wait_done(2000);
      end else begin
        core_reset_in_traffic(page, page, RESET_MIN_NS, 1'b0);
        snk_mode = READY_ALWAYS;
        #(CORE_SETTLE_NS);
      end
    end
    $display("case six_blocks held whole in the lanes: released 8 times and reset 8 times");
  endtask

  task automatic test_apb_reset();
    int short_first;
    int short_end;
    int read_cycles;
    int write_cycles;
    int correct;
    int refused;
    int kept_old;
    int took_new;
    int unsigned start;
    realtime start_time;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] data;
    logic [31:0] ignored;
    bit error;
    bit aborted;

    load_case("short32", short_first, short_end);
    reset_both(100.0);

    // core reset at each core cycle of a PAGE_COUNT read
    start = cycle;
    expect_reg(ADDR_PAGE_COUNT, 32'h0);
    read_cycles = cycle - start;
    correct = 0;
    refused = 0;
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      value = 32'h1234_0000 | offset;
      apb_write(ADDR_PAGE_COUNT, value);
      fork
        apb_transfer(1'b0, ADDR_PAGE_COUNT, 32'h0, data, error, aborted);
        begin
          wait (apb_psel === 1'b1);
          repeat (offset) @(negedge core_clk);
          #(0.05 + 0.05 * pick(6));
          core_rst_n = 1'b0;
          #(RESET_MIN_NS);
          core_rst_n = 1'b1;
        end
      join
      if (aborted)
        fail("APB read abandoned without an APB reset");
      if (error)
        refused++;
      else if (data === value)
        correct++;
      else
        fail($sformatf("PAGE_COUNT read with a core reset %0d cycles into it returned %h without pslverr, expected %h",
                       offset, data, value));
      #(CORE_SETTLE_NS);
    end
    $display("core reset across a read at %0d offsets: %0d reads correct, %0d ended with pslverr",
             read_cycles + 3, correct, refused);
    if (correct == 0 || refused == 0)
      fail("the sweep did not reach both outcomes, so it did not cross the handshake");

    // APB reset at each APB cycle of a PAGE_COUNT write
    start_time = $realtime;
    apb_write(ADDR_PAGE_COUNT, 32'h0);
    write_cycles = int'(($realtime - start_time) / APB_PERIOD_NS);
    kept_old = 0;
    took_new = 0;
    for (int offset = 0; offset <= write_cycles + 1; offset++) begin
      for (int phase = 0; phase < 2; phase++) begin
        old_value = 32'h0F0F_A5A5 ^ (offset << 20) ^ (phase << 28);
        new_value = ~old_value;
        apb_write(ADDR_PAGE_COUNT, old_value);
        fork
          apb_transfer(1'b1, ADDR_PAGE_COUNT, new_value, ignored, error, aborted);
          begin
            wait (apb_psel === 1'b1);
            repeat (offset) @(negedge apb_clk);
            #(phase != 0 ? 6.0 + 0.1 * pick(30) : 0.5 + 0.1 * pick(40));
            apb_rst_n = 1'b0;
            #(RESET_MIN_NS);
            apb_rst_n = 1'b1;
          end
        join
        apb_read(ADDR_PAGE_COUNT, data, 1'b1);
        if (data === old_value)
          kept_old++;
        else if (data === new_value)
          took_new++;
        else
          fail($sformatf("PAGE_COUNT is %h after an APB reset %0d cycles into a write of %h over %h", data,
                         offset, new_value, old_value));
      end
    end
    $display("APB reset across a write at %0d cycles: %0d kept the old value, %0d took the new one",
             write_cycles + 2, kept_old, took_new);
    if (kept_old == 0 || took_new == 0)
      fail("the sweep did not reach both outcomes, so it did not cross the handshake");

    // decode still works
    stream(short_first, short_end, 0);
    wait_done(2000);
  endtask

  // counts of page ends and values that have left m_axis by a cycle
  function automatic longint ends_by(input int first_page, input int end_page, input longint upto);
    longint total;
    total = 0;
    for (int page = first_page; page < end_page; page++)
      if (exp_page_start[page + 1] - 1 < snk_idx && out_hs_cycle[exp_page_start[page + 1] - 1] <= upto)
        total++;
    return total;
  endfunction

  function automatic longint values_by(input int first_page, input int end_page, input longint upto);
    longint total;
    total = 0;
    for (int index = exp_page_start[first_page]; index < exp_page_start[end_page] && index < snk_idx; index++)
      if (out_hs_cycle[index] <= upto)
        total += $countones(exp_mem[index][OUT_KEEP +: 64]) / 8;
    return total;
  endfunction

  // A counter write loads its value and loses an increment of the same cycle,
  // and a read returns the value before that cycle's increment. We do not know
  // which core cycle an APB access lands in, so the difference between the
  // value read and the value written must lie between the increments that
  // surely and that possibly fall between the two. Six cycles of margin cover
  // a counter that lags the handshake.
  task automatic check_counter_race(input logic [11:0] address, input int first_page, input int end_page,
                                    input logic [31:0] written, input longint write_start, input longint write_end,
                                    input logic [31:0] data, input longint read_start, input longint read_end);
    longint low;
    longint high;
    longint seen;
    logic [31:0] difference;
    if (address == ADDR_PAGE_COUNT) begin
      low = ends_by(first_page, end_page, read_start - 6) - ends_by(first_page, end_page, write_end);
      high = ends_by(first_page, end_page, read_end) - ends_by(first_page, end_page, write_start - 6);
    end else begin
      low = values_by(first_page, end_page, read_start - 6) - values_by(first_page, end_page, write_end);
      high = values_by(first_page, end_page, read_end) - values_by(first_page, end_page, write_start - 6);
    end
    if (low < 0)
      low = 0;
    difference = data - written;
    seen = difference;
    $display("%s written %h at cycles %0d to %0d, read %h at cycles %0d to %0d: %0d increments, %0d to %0d allowed",
             reg_name(address), written, write_start, write_end, data, read_start, read_end, seen, low, high);
    if (seen < low || seen > high)
      fail($sformatf("%s counted %0d after a write of %h, outside %0d to %0d", reg_name(address), seen, written,
                     low, high));
  endtask

  task automatic test_regs();
    int counts_first;
    int counts_end;
    int errors_first;
    int errors_end;
    int tiny_first;
    int tiny_end;
    int short_first;
    int short_end;
    int multi_first;
    int multi_end;
    int load_first;
    int load_end;
    int pages;
    longint values;
    int errors;
    logic [11:0] address;
    logic [31:0] data;
    logic [31:0] written;
    logic [31:0] flags;
    logic [31:0] ignored;
    longint write_start;
    longint write_end;
    longint read_start;
    longint read_end;
    int taken;
    bit error;
    bit aborted;
    logic [31:0] patterns [3];

    load_case("counts", counts_first, counts_end);
    load_case("errors", errors_first, errors_end);
    load_case("tiny", tiny_first, tiny_end);
    load_case("short32", short_first, short_end);
    load_case("multi", multi_first, multi_end);
    reset_both(100.0);

    // reset values, and apb_paddr[1:0] ignored
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_CTRL, 32'h1, 32'h1);
    expect_reg(ADDR_STATUS, 32'h0, 32'h3);
    expect_reg(ADDR_ERR_STATUS, 32'h0, 32'h7);
    expect_reg(ADDR_PAGE_COUNT, 32'h0);
    expect_reg(ADDR_VALUE_COUNT, 32'h0);
    expect_reg(ADDR_ERROR_COUNT, 32'h0);
    expect_reg(ADDR_ID | 12'h3, ID_VALUE);
    expect_reg(ADDR_CTRL | 12'h2, 32'h1, 32'h1);

    // counters read back what is written
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h5A5A_A5A5;
    patterns[2] = 32'h0000_0000;
    for (int index = 0; index < 3; index++) begin
      apb_write(ADDR_PAGE_COUNT, patterns[index]);
      apb_write(ADDR_VALUE_COUNT, ~patterns[index]);
      apb_write(ADDR_ERROR_COUNT | 12'h1, patterns[index] ^ 32'h0F0F_0F0F);
      expect_reg(ADDR_PAGE_COUNT, patterns[index]);
      expect_reg(ADDR_VALUE_COUNT, ~patterns[index]);
      expect_reg(ADDR_ERROR_COUNT, patterns[index] ^ 32'h0F0F_0F0F);
    end
    apb_write(ADDR_VALUE_COUNT, 32'h0);
    apb_write(ADDR_ERROR_COUNT, 32'h0);
    apb_write(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, 32'h0, 32'h1);
    apb_write(ADDR_CTRL, 32'h1);
    expect_reg(ADDR_CTRL, 32'h1, 32'h1);

    // read-only registers ignore writes without an error
    apb_write(ADDR_ID, 32'hFFFF_FFFF);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_VALUE);
    expect_reg(ADDR_STATUS, 32'h0, 32'h3);

    // unmapped addresses: pslverr, zero data, no effect
    for (int index = 0; index < 5; index++) begin
      case (index)
        0: address = 12'h01C;
        1: address = 12'h020;
        2: address = 12'h104;
        3: address = 12'h810;
        default: address = 12'hFFC;
      endcase
      apb_transfer(1'b0, address, 32'h0, data, error, aborted);
      if (!error || data !== 32'h0)
        fail($sformatf("read of unmapped address %h gave pslverr %b and data %h", address, error, data));
      apb_transfer(1'b1, address, 32'hFFFF_FFFF, ignored, error, aborted);
      if (!error)
        fail($sformatf("write to unmapped address %h without pslverr", address));
    end
    expect_reg(ADDR_CTRL, 32'h1, 32'h1);
    expect_reg(ADDR_PAGE_COUNT, 32'h0);
    expect_reg(ADDR_VALUE_COUNT, 32'h0);
    expect_reg(ADDR_ERROR_COUNT, 32'h0);
    expect_reg(ADDR_ERR_STATUS, 32'h0, 32'h7);

    // counters against the counts and errors pages
    stream(counts_first, counts_end, 0);
    wait_done(2000);
    pages = counts_end - counts_first;
    values = values_of(counts_first, counts_end);
    expect_reg(ADDR_PAGE_COUNT, pages);
    expect_reg(ADDR_VALUE_COUNT, values);
    expect_reg(ADDR_ERROR_COUNT, 32'h0);
    expect_reg(ADDR_ERR_STATUS, 32'h0, 32'h7);
    stream(errors_first, errors_end, 0);
    wait_done(2000);
    pages += errors_end - errors_first;
    values += values_of(errors_first, errors_end);
    errors = errors_of(errors_first, errors_end);
    expect_reg(ADDR_PAGE_COUNT, pages);
    expect_reg(ADDR_VALUE_COUNT, values);
    expect_reg(ADDR_ERROR_COUNT, errors);
    expect_reg(ADDR_STATUS, 32'h0, 32'h3);

    // ERR_STATUS clears only the bits written with 1
    // the errors case holds faults of all three codes
    apb_read(ADDR_ERR_STATUS, flags);
    $display("ERR_STATUS after the errors pages: %h", flags);
    if (flags[2:0] != 3'b111)
      fail($sformatf("ERR_STATUS is %h after page header, block header and truncation faults", flags));
    apb_write(ADDR_ERR_STATUS, 32'h0);
    expect_reg(ADDR_ERR_STATUS, flags, 32'h7);
    for (int flag = 0; flag < 3; flag++)
      if (flags[flag]) begin
        flags[flag] = 1'b0;
        apb_write(ADDR_ERR_STATUS, 32'h1 << flag);
        expect_reg(ADDR_ERR_STATUS, flags, 32'h7);
      end

    // VALUE_COUNT wraps at 2^32
    written = 32'hFFFF_FFFF - 32'd5;
    apb_write(ADDR_VALUE_COUNT, written);
    stream(short_first, short_first + 2, 0);
    wait_done(2000);
    expect_reg(ADDR_VALUE_COUNT, written + 32'(values_of(short_first, short_first + 2)));

    // counter writes and reads while the counters move: VALUE_COUNT under
    // long pages that add values in nearly every cycle, PAGE_COUNT under the
    // one-value pages
    for (int phase = 0; phase < 2; phase++) begin
      if (phase == 0) begin
        address = ADDR_VALUE_COUNT;
        load_first = multi_first;
        load_end = multi_end;
      end else begin
        address = ADDR_PAGE_COUNT;
        load_first = tiny_first;
        load_end = tiny_end;
      end
      stream(load_first, load_end, 0);
      for (int index = 0; index < 3; index++) begin
        core_cycles(10 + pick(60));
        written = 32'h4000_0000 + (phase * 3 + index) * 32'h100;
        write_start = cycle;
        apb_write(address, written);
        write_end = cycle;
        core_cycles(40);
        read_start = cycle;
        apb_read(address, data);
        read_end = cycle;
        check_counter_race(address, load_first, load_end, written, write_start, write_end, data, read_start,
                           read_end);
      end
      wait_done(2000);
      apb_read(address, data);
      check_counter_race(address, load_first, load_end, written, write_start, write_end, data, cycle, cycle);
    end

    // CTRL.enable low holds the input
    apb_write(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_CTRL, 32'h0, 32'h1);
    taken = in_taken;
    stream(short_first, short_first + 3, 0);
    core_cycles(300);
    if (in_taken != taken)
      fail("s_axis took a beat while CTRL.enable was 0");
    if (snk_idx != snk_from)
      fail("m_axis sent a beat while CTRL.enable was 0");
    apb_write(ADDR_CTRL, 32'h1);
    wait_done(2000);

    // STATUS while a page is stopped at the output after its first beat
    snk_until = exp_page_start[short_first] + 1;
    snk_mode = READY_UNTIL;
    stream(short_first, short_first + 2, 0);
    core_cycles(200);
    if (snk_idx != snk_until)
      fail("first beat of a short32 page did not leave");
    expect_reg(ADDR_STATUS, 32'h3, 32'h3);
    snk_mode = READY_ALWAYS;
    wait_done(2000);
    expect_reg(ADDR_STATUS, 32'h0, 32'h3);

    // the pass-through keeps running through a core reset
    core_cycles(5);
    core_rst_n = 1'b0;
    core_cycles(60);
    core_rst_n = 1'b1;
    #(CORE_SETTLE_NS);
    expect_reg(ADDR_PAGE_COUNT, 32'h0);
  endtask

  task automatic test_tiny();
    int tiny_first;
    int tiny_end;
    int short_first;
    int short_end;
    int taken;
    int waited;
    int pages_in;

    load_case("tiny", tiny_first, tiny_end);
    load_case("short32", short_first, short_end);
    reset_both(100.0);

    // output held: the input must stop, then every page comes out whole
    snk_mode = READY_HOLD;
    stream(tiny_first, tiny_end, 0);
    core_cycles(2000);
    taken = in_taken;
    core_cycles(300);
    if (in_taken != taken)
      fail("input still moving after 2000 cycles of m_axis_tready low");
    if (src_idx >= src_to)
      fail("all 600 one-value pages taken with m_axis_tready low");
    $display("tiny: %0d of %0d pages in with m_axis_tready low", src_idx - src_from, tiny_end - tiny_first);
    snk_mode = READY_ALWAYS;
    wait_done(2000);

    // short pages piling up behind a held output
    snk_mode = READY_HOLD;
    stream(short_first, short_end, 0);
    waited = 0;
    while (src_idx < in_page_start[short_first + 4] && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    pages_in = 0;
    while (short_first + pages_in < short_end && in_page_start[short_first + pages_in + 1] <= src_idx)
      pages_in++;
    $display("short32: %0d pages in before m_axis_tready rose", pages_in);
    snk_mode = READY_ALWAYS;
    wait_done(2000);
  endtask

  // waits until the input has taken no beat for idle_limit cycles
  task automatic wait_input_idle(input int idle_limit, input string what);
    int taken;
    int idle;
    int waited;
    taken = -1;
    idle = 0;
    waited = 0;
    while (idle < idle_limit) begin
      core_cycles(1);
      waited++;
      if (waited > 40000)
        fail($sformatf("input still moving 40000 cycles after m_axis_tready fell (%s)", what));
      idle = in_taken == taken ? idle + 1 : 0;
      taken = in_taken;
    end
  endtask

  // one output beat at a time, so lanes free their words one by one
  task automatic trickle(input int beats, input int spacing);
    snk_until = snk_idx;
    snk_mode = READY_UNTIL;
    for (int index = 0; index < beats && snk_idx < snk_to && (index < 40 || src_idx < src_to); index++) begin
      snk_until = snk_idx + 1;
      core_cycles(spacing);
    end
  endtask

  task automatic test_backlog();
    int wide_first;
    int wide_end;
    int w32_first;
    int w32_end;
    int trail_first;
    int trail_end;
    int w64_first;
    int w64_end;
    real rate;
    real limit;
    int first;
    int last;
    int restart;
    int restart_end;

    load_case("wide", wide_first, wide_end);
    load_case("w32", w32_first, w32_end);
    load_case("trailers", trail_first, trail_end);
    load_case("w64", w64_first, w64_end);
    reset_both(100.0);

    // w64 at full rate first: at width 64 the input bus and the lanes give
    // the same rate, so every input cycle lost shows
    stream(w64_first, w64_end, 0);
    wait_done(2000);
    rate = alone_rate(w64_first, w64_end);
    limit = bus_rate(w64_first, w64_end);
    if (limit > 4.0 * LANE_RATE)
      limit = 4.0 * LANE_RATE;
    $display("FIGURE values_per_cycle_w64 %0.4f", rate);
    $display("w64: limit %0.4f, %s", limit, spans(w64_first, w64_end));
    if (rate < 0.98 * limit)
      fail($sformatf("rate %0.4f at width 64 is more than 2%% below its limit %0.4f", rate, limit));

    // At widths near 64 the lanes' buffers come nearest to full, because the
    // mover sends the words of two blocks ahead of each lane's descriptors.
    // The input stops once the mover's queues are full, the output trickles
    // out until the last beat is in, and the mover then reads what is left
    // with the write pointer standing still.
    for (int round = 0; round < 2; round++) begin
      snk_mode = READY_HOLD;
      stream(w64_first + 2 * round, w64_end, 0);
      wait_input_idle(200, "w64");
      if (src_idx >= src_to)
        fail($sformatf("all %0d input beats of case w64 taken with m_axis_tready low", src_to - src_from));
      $display("w64 round %0d: %0d of %0d input beats in with m_axis_tready low", round, src_idx - src_from,
               src_to - src_from);
      trickle(2000, 4 + 8 * round);
      if (src_idx < src_to)
        fail("case w64 input not all taken while the output trickled");
      snk_mode = round == 0 ? READY_ALWAYS : READY_RANDOM;
      wait_done(5000);
      snk_mode = READY_ALWAYS;
    end

    // output held on pages far larger than the lane buffers until the input
    // stops, then released at once, beat by beat or under stalls
    for (int round = 0; round < 4; round++) begin
      first = round % 2 == 0 ? wide_first : w32_first;
      last = round % 2 == 0 ? wide_end : w32_end;
      snk_mode = READY_HOLD;
      stream(first, last, 0);
      wait_input_idle(200, "backlog");
      if (src_idx >= src_to)
        fail($sformatf("all %0d input beats taken with m_axis_tready low", src_to - src_from));
      $display("backlog round %0d: %0d of %0d input beats in with m_axis_tready low", round, src_idx - src_from,
               src_to - src_from);
      if (round >= 2)
        trickle(60, 25);
      snk_mode = round == 3 ? READY_RANDOM : READY_ALWAYS;
      wait_done(5000);
      snk_mode = READY_ALWAYS;
    end

    // core reset while a wide page is held in the mover, while it moves at
    // full rate and under output stalls, then the pages after it
    for (int point = 0; point < 3; point++) begin
      snk_mode = point == 0 ? READY_HOLD : point == 1 ? READY_ALWAYS : READY_RANDOM;
      stream(wide_first, wide_end, 0);
      if (point == 0)
        wait_input_idle(200, "reset in backlog");
      else
        wait_mid_page(wide_first + point - 1);
      restart = point == 1 ? w32_first : wide_first;
      restart_end = point == 1 ? w32_end : wide_end;
      core_reset_in_traffic(restart, restart_end, RESET_MIN_NS, 1'b0);
      if (point == 0)
        snk_mode = READY_ALWAYS;
      wait_done(5000);
      snk_mode = READY_ALWAYS;
      $display("core reset %0d while moving case wide: pages after it decoded", point);
    end

    // pages with bytes after their last block, back to back, under output
    // stalls and then with the output held until the input stops
    snk_mode = READY_RANDOM;
    stream(trail_first, trail_end, 0);
    wait_done(5000);
    snk_mode = READY_HOLD;
    stream(trail_first, trail_end, 0);
    wait_input_idle(200, "trailers");
    $display("trailers: %0d of %0d input beats in with m_axis_tready low", src_idx - src_from, src_to - src_from);
    trickle(40, 15);
    snk_mode = READY_ALWAYS;
    wait_done(5000);
    stream(trail_first, trail_end, 0);
    wait_done(2000);
  endtask

  task automatic expect_errors(input int errors, input logic [31:0] flags);
    expect_reg(ADDR_ERR_STATUS, flags, 32'h7);
    expect_reg(ADDR_ERROR_COUNT, errors);
    apb_write(ADDR_ERR_STATUS, 32'h7);
    apb_write(ADDR_ERROR_COUNT, 32'h0);
  endtask

  task automatic test_edges();
    int partial_first;
    int partial_end;
    int header_first;
    int header_end;
    int flat_first;
    int flat_end;

    load_case("partial", partial_first, partial_end);
    load_case("header_end", header_first, header_end);
    if (errors_of(partial_first, partial_end) != (partial_end - partial_first) / 2)
      fail("case partial is not error pages and good pages in turn");
    reset_both(100.0);

    // each case alone at full rate, then with input gaps and output stalls
    stream(partial_first, partial_end, 0);
    wait_done(2000);
    expect_errors(errors_of(partial_first, partial_end), 32'h2);
    stream(header_first, header_end, 0);
    wait_done(2000);
    expect_errors(errors_of(header_first, header_end), 32'h4);

    // every page alone, so that a block that overruns its page stops the input
    for (int page = partial_first; page < header_end; page++) begin
      stream(page, page + 1, 0);
      wait_done(2000);
    end
    apb_write(ADDR_ERR_STATUS, 32'h7);
    apb_write(ADDR_ERROR_COUNT, 32'h0);
    snk_mode = READY_RANDOM;
    stream(partial_first, header_end, 30);
    wait_done(5000);
    stream(header_first, header_end, 70);
    wait_done(5000);
    snk_mode = READY_ALWAYS;
    expect_errors(errors_of(partial_first, header_end) + errors_of(header_first, header_end), 32'h6);

    // a page of blocks with no data, whose headers alone overrun the window
    load_case("flat_blocks", flat_first, flat_end);
    stream(flat_first, flat_end, 0);
    wait_done(2000);
  endtask

  // ---------------------------------------------------------------------------
  // run

  initial begin
    longint watchdog_ns;
    $timeformat(-9, 3, " ns", 0);
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    control_state = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    src_state = 32'h0BAD_5EED ^ (seed * 32'h85EB_CA6B);
    snk_state = 32'h5EED_0BAD ^ (seed * 32'hC2B2_AE35);
    nbr_state = 32'h2545_F491 ^ (seed * 32'h27D4_EB2F);

    watchdog_ns = test_name inside {"backlog", "edges"} ? 400_000 : 100_000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: test not finished after %0d ns", watchdog_ns));
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "wide": test_wide();
      "headers": test_headers();
      "counts": test_plain("counts");
      "errors": test_errors();
      "stalls": test_stalls();
      "resets": test_resets();
      "apb_reset": test_apb_reset();
      "regs": test_regs();
      "tiny": test_tiny();
      "backlog": test_backlog();
      "edges": test_edges();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    $display("FIGURE cycles %0d", cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
