// Pages without blocks against a held result output
`timescale 1ns/1ps

module output_stall_tb;
  import dde_pkg::*;

  localparam real CORE_PERIOD_NS = 0.9091;
  localparam real APB_PERIOD_NS = 10.0;
  localparam real RESET_NS = 40.0;

  // Pages taken before s_axis_tready stays low, by case and lane rate, from
  // an idle start with m_axis_tready low and one beat offered every cycle.
  // Index 0 is N = 0, 1 is N = 1 and 2 a failed page header.
  localparam int CASES = 3;
  localparam int STALL_PAGES [CASES][2] = '{'{15, 19}, '{15, 19}, '{15, 19}};
  localparam string CASE_NAME [CASES] = '{"empty", "one", "bad_header"};

  // run lengths in core cycles
  localparam int HOLD_CYCLES = 2000;
  localparam int QUIET_CYCLES = 1000;
  localparam int DRAIN_LIMIT = 2000;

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
    $fatal(1, "output stall check failed");
  endtask

  // run settings
  int case_index = -1;
  int total_pages = 48;
  int expected = 0;
  int rate = 0;

  initial begin
    string name;
    if (!$value$plusargs("case=%s", name))
      name = "";
    for (int c = 0; c < CASES; c++)
      if (name == CASE_NAME[c])
        case_index = c;
    if (case_index < 0)
      fail($sformatf("unknown case '%s'", name));
    if (!$value$plusargs("rate=%d", rate) || rate != LANE_RATE)
      fail($sformatf("asked for lane rate %0d, the design was built at %0d", rate, LANE_RATE));
    void'($value$plusargs("pages=%d", total_pages));
    expected = STALL_PAGES[case_index][LANE_RATE - 1];
    void'($value$plusargs("expect=%d", expected));
    if (total_pages <= expected)
      fail($sformatf("%0d pages cannot show a stall after %0d", total_pages, expected));
  end

  // page contents, one beat with tlast each
  function automatic logic [7:0] first_byte(input int page);
    return 8'((3 * page + 1) & 8'h7F);
  endfunction

  function automatic logic [63:0] first_value(input int page);
    logic [7:0] code;
    logic [31:0] value;
    code = first_byte(page);
    value = {25'd0, code[7:1]} ^ {32{code[0]}};
    return {{32{value[31]}}, value};
  endfunction

  task automatic page_beat(input int page, output logic [255:0] data, output logic [31:0] keep);
    data = '0;
    case (case_index)
      0: begin
        data[39:0] = 40'h00_00_04_01_80;
        keep = 32'h1F;
      end
      1: begin
        data[39:0] = {first_byte(page), 32'h01_04_01_80};
        keep = 32'h1F;
      end
      // block size 127
      default: begin
        data[31:0] = 32'h00_00_04_7F;
        keep = 32'h0F;
      end
    endcase
  endtask

  // page source: a beat on the bus in every cycle until the last page is taken
  int pages_in = 0;
  int last_take = 0;
  bit source_on = 1'b0;

  always @(posedge core_clk) begin
    logic [255:0] data;
    logic [31:0] keep;
    int next;
    next = pages_in;
    if (s_axis_tvalid && s_axis_tready) begin
      if (!s_axis_tlast)
        fail("a page beat without tlast");
      next = pages_in + 1;
      last_take = cycle;
    end
    pages_in <= next;
    if (source_on && next < total_pages) begin
      page_beat(next, data, keep);
      s_axis_tdata <= data;
      s_axis_tkeep <= keep;
      s_axis_tuser <= 1'b0;
      s_axis_tlast <= 1'b1;
      s_axis_tvalid <= 1'b1;
    end else begin
      s_axis_tvalid <= 1'b0;
    end
  end

  // result sink
  int pages_out = 0;

  always @(posedge core_clk) begin
    logic [511:0] want_data;
    logic [63:0] want_keep;
    logic want_user;
    if (m_axis_tvalid && m_axis_tready) begin
      if (pages_out >= total_pages)
        fail("result beat after the last page");
      want_data = '0;
      want_keep = '0;
      want_user = 1'b0;
      case (case_index)
        0: ;
        1: begin
          want_data[63:0] = first_value(pages_out);
          want_keep = 64'hFF;
        end
        default: want_user = 1'b1;
      endcase
      if (m_axis_tdata !== want_data || m_axis_tkeep !== want_keep || m_axis_tlast !== 1'b1
          || m_axis_tuser !== want_user)
        fail($sformatf("page %0d left as data %h keep %h last %b user %b, expected data %h keep %h last 1 user %b",
                       pages_out, m_axis_tdata[63:0], m_axis_tkeep, m_axis_tlast, m_axis_tuser,
                       want_data[63:0], want_keep, want_user));
      pages_out <= pages_out + 1;
    end
  end

  // held output, input still
  int ready_high = 0;

  always @(posedge core_clk) begin
    if (s_axis_tready === 1'b1)
      ready_high <= ready_high + 1;
    if (!m_axis_tready && m_axis_tvalid === 1'b1 && $isunknown({m_axis_tuser, m_axis_tlast, m_axis_tkeep}))
      fail("unknown control on an offered result beat");
  end

  // Where the pages wait once the input has stopped. A page is counted where
  // its end event is, or its last beat once the merge has taken that event,
  // so each page is counted once.
  localparam logic [1:0] KIND_END = 2'd2;

  int waiting = 0;

  task automatic count_waiting(input string place, input int pages);
    $display("WAIT %-28s %0d", place, pages);
    waiting += pages;
  endtask

  task automatic show_waiting();
    int pages;

    count_waiting("ingress input register", dut.u_front.u_ingress.stage_valid && dut.u_front.u_ingress.in_last_q);
    pages = 0;
    for (int i = 0; i < dut.u_front.u_ingress.u_skid.count; i++)
      pages += dut.u_front.u_ingress.u_skid.entry[(dut.u_front.u_ingress.u_skid.read_ptr + i) % 2][288];
    count_waiting("ingress skid FIFO", pages);
    count_waiting("prescan, end not yet sent", dut.u_front.u_prescan.last_seen);

    pages = 0;
    for (int i = 0; i < dut.u_front.u_mover.u_items.count; i++)
      pages += dut.u_front.u_mover.u_items.entry[(dut.u_front.u_mover.u_items.read_ptr + i) % 2][155:154] == KIND_END;
    count_waiting("mover item queue", pages);
    count_waiting("mover dispatch register", dut.u_front.u_mover.d1_valid
                  && dut.u_front.u_mover.d1_item[155:154] == KIND_END);
    pages = 0;
    for (int i = 0; i < dut.u_front.u_mover.u_desc_queue.count; i++)
      pages += dut.u_front.u_mover.u_desc_queue.entry[(dut.u_front.u_mover.u_desc_queue.read_ptr + i) % 2][139:138]
               == KIND_END;
    count_waiting("mover event queue", pages);
    count_waiting("page event register", dut.u_front.u_mover.pg_valid && dut.u_front.u_mover.pg_end);

    pages = 0;
    for (int i = 0; i < dut.u_merge.u_pages.count; i++)
      pages += dut.u_merge.u_pages.entry[i][96];
    count_waiting("merge page queue", pages);
    count_waiting("merge sequencer", dut.u_merge.end_seen && dut.u_merge.state != dut.u_merge.PAGE_IDLE);
    pages = 0;
    for (int i = 0; i < $size(dut.u_merge.slot_valid); i++)
      pages += dut.u_merge.slot_valid[i] && dut.u_merge.slot_last[i];
    count_waiting("merge slots and register", pages + (dut.u_merge.merge_valid && dut.u_merge.merge_last));

    pages = 0;
    for (int i = 0; i < dut.u_merge.u_fifo.count; i++)
      pages += dut.u_merge.u_fifo.store_side[(dut.u_merge.u_fifo.read_index + i) % $size(dut.u_merge.u_fifo.store_side)][1];
    count_waiting($sformatf("output ring (%0d entries)", $size(dut.u_merge.u_fifo.store_side)), pages);
    count_waiting("output skid register", dut.u_merge.u_fifo.skid_valid && dut.u_merge.u_fifo.skid_side[1]);
    count_waiting("output port register", dut.u_merge.u_fifo.out_valid && dut.u_merge.u_fifo.out_last);
    $display("WAIT %-28s %0d", "total", waiting);

    $display("WAIT page credits left %0d, first-value credits left %0d", dut.u_front.u_mover.pg_level,
             dut.u_front.u_mover.fv_level);
  endtask

  initial begin
    int taken;
    int waited;

    // both resets fall just after power-up and are released together
    #0.01;
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;

    @(negedge core_clk);
    source_on = 1'b1;

    // output held
    repeat (HOLD_CYCLES) @(negedge core_clk);
    if (cycle - last_take < QUIET_CYCLES)
      fail($sformatf("input still moving at cycle %0d with m_axis_tready low", last_take));
    if (pages_in >= total_pages)
      fail("every page taken with m_axis_tready low");
    taken = ready_high;
    repeat (QUIET_CYCLES) @(negedge core_clk);
    if (ready_high != taken)
      fail("s_axis_tready rose again with m_axis_tready low");
    show_waiting();
    $display("STALL case %s rate %0d pages %0d expected %0d last take at cycle %0d",
             CASE_NAME[case_index], LANE_RATE, pages_in, expected, last_take);
    if (pages_in != expected)
      fail($sformatf("the input stopped after %0d pages, expected %0d", pages_in, expected));
    if (waiting != pages_in)
      fail($sformatf("%0d pages found in the queues, %0d taken", waiting, pages_in));

    // output released: every page leaves once and in order
    m_axis_tready = 1'b1;
    waited = 0;
    while (pages_out < total_pages) begin
      @(negedge core_clk);
      waited++;
      if (waited > DRAIN_LIMIT)
        fail($sformatf("%0d of %0d pages in and %0d out after %0d cycles", pages_in, total_pages, pages_out, waited));
    end
    repeat (200) @(negedge core_clk);
    if (pages_in != total_pages)
      fail($sformatf("%0d of %0d pages taken", pages_in, total_pages));
    $display("DRAIN case %s rate %0d pages in %0d out %0d", CASE_NAME[case_index], LANE_RATE, pages_in, pages_out);
    $display("PASS");
    $finish;
  end

endmodule
