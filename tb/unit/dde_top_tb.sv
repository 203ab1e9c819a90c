// Top-level unit bench: scan, merge and registers with stand-in partitions
module dde_top_tb;
  import dde_pkg::*;
  import dde_top_tb_pkg::*;

  logic         core_clk = 1'b0;
  logic         apb_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         apb_rst_n = 1'b0;

  logic [255:0] s_axis_tdata = '0;
  logic [31:0]  s_axis_tkeep = '1;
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

  always #(CORE_HALF) core_clk = !core_clk;
  always #(APB_HALF) apb_clk = !apb_clk;

  scheat_dde dut (.*);

  // Stand-in lanes pace a full miniblock at the real lane's rate. A stand-in
  // takes one cycle more than its unpack_cycles to start the next miniblock.
  localparam int FULL_CYCLES = 32 / LANE_RATE;
  localparam int LANE_PACE = FULL_CYCLES - 1;

  // register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_ERR_STATUS = 12'h00c;
  localparam logic [11:0] ADDR_PAGE_COUNT = 12'h010;
  localparam logic [11:0] ADDR_VALUE_COUNT = 12'h014;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h018;

  // ------------------------------------------------------------------
  // page model

  int page_serial = 0;
  Page expected [$];

  // counts the model expects in the registers
  int unsigned model_pages = 0;
  int unsigned model_values = 0;
  int unsigned model_errors = 0;
  bit [2:0]    model_error_bits = 3'd0;

  function automatic int unsigned miniblock_count(int unsigned n, int b, int m);
    longint left = longint'(n) - 1 - 128 * b - 32 * m;
    if (left < 0) return 0;
    if (left > 32) return 32;
    return int'(left);
  endfunction

  function automatic Page make_page(int unsigned n, bit int64, int err, int good);
    Page page = new();
    longint unsigned delta [$];
    int blocks_in_page;
    int sent_blocks;
    int value_count;

    page.id = page_serial++;
    page.count = n;
    page.int64 = int64;
    page.err = err;
    page.first_value = {$urandom, $urandom};
    if (!int64) page.first_value = sext32(page.first_value);

    blocks_in_page = (n > 1) ? int'((n - 2) / 128) + 1 : 0;
    if (err == int'(ERR_PAGE_HEADER)) begin
      sent_blocks = 0;
      value_count = 0;
    end else if (err != int'(ERR_NONE)) begin
      sent_blocks = good;
      value_count = (n == 0) ? 0 : 1 + 128 * good;
    end else begin
      sent_blocks = blocks_in_page;
      value_count = int'(n);
    end
    page.blocks = sent_blocks;

    // deltas include the minimum delta; INT32 wraps at 32 bits
    for (int i = 0; i + 1 < int'(n); i++) begin
      longint unsigned d;
      case ($urandom_range(3))
        0: d = longint'($urandom_range(7));
        1: d = -longint'($urandom_range(7));
        default: d = {$urandom, $urandom};
      endcase
      delta.push_back(d);
    end

    if (value_count > 0) page.values.push_back(page.first_value);
    for (int i = 1; i < value_count; i++) begin
      longint unsigned v = page.values[i - 1] + delta[i - 1];
      page.values.push_back(int64 ? v : sext32(v));
    end

    for (int b = 0; b < sent_blocks; b++) begin
      for (int m = 0; m < 4; m++) begin
        Miniblock mb = new();
        longint unsigned sum = 0;
        mb.page_id = page.id;
        mb.block = b;
        mb.lane = m;
        mb.count = miniblock_count(n, b, m);
        mb.first = b == 0;
        mb.int64 = int64;
        for (int j = 0; j < mb.count; j++) begin
          sum += delta[128 * b + 32 * m + j];
          mb.local_sum[j] = sum;
        end
        mb.total = sum;
        page.parts.push_back(mb);
      end
    end
    return page;
  endfunction

  task automatic queue_page(int unsigned n, bit int64 = 1'b1, int err = 0, int good = 0);
    Page page = make_page(n, int64, err, good);
    front_pages.push_back(page);
    expected.push_back(page);
  endtask

  // ------------------------------------------------------------------
  // output checker

  int  out_page_beat = 0;
  int  beats_seen = 0;
  int  pages_seen = 0;
  int  latency_worst = 0;
  int  latency_samples = 0;
  bit  latency_check = 1'b0;
  longint first_beat_time = 0;
  longint last_beat_time = 0;

  always @(posedge core_clk) begin
    if (m_axis_tvalid && m_axis_tready) begin
      Page page;
      logic [511:0] want_data;
      logic [63:0]  want_keep;
      logic         want_last;
      logic         want_user;
      int           value_beats;

      if (beats_seen == 0) first_beat_time = $time;
      last_beat_time = $time;
      beats_seen++;

      if (expected.size() == 0) begin
        fail("beat with no page expected");
      end else begin
        page = expected[0];
        value_beats = (page.values.size() + 7) / 8;
        want_data = '0;
        want_keep = '0;
        want_user = 1'b0;
        if (out_page_beat < value_beats) begin
          for (int slot = 0; slot < 8; slot++) begin
            int index;
            index = 8 * out_page_beat + slot;
            if (index < page.values.size()) begin
              want_data[64 * slot +: 64] = page.values[index];
              want_keep[8 * slot +: 8] = 8'hff;
            end
          end
          want_last = out_page_beat == value_beats - 1 && page.err == 0 && page.values.size() != 0;
        end else begin
          want_last = 1'b1;
          want_user = page.err != 0;
        end

        if (m_axis_tdata !== want_data || m_axis_tkeep !== want_keep || m_axis_tlast !== want_last || m_axis_tuser !== want_user) begin
          fail($sformatf("page %0d (N=%0d err=%0d) beat %0d: keep %h last %b user %b, want keep %h last %b user %b%s",
                         page.id, page.count, page.err, out_page_beat, m_axis_tkeep, m_axis_tlast, m_axis_tuser,
                         want_keep, want_last, want_user, (m_axis_tdata !== want_data) ? ", data differs" : ""));
        end

        // latency from the block's last total to its first value
        if (out_page_beat % 16 == 0 && out_page_beat / 16 < page.blocks && 8 * out_page_beat + 1 < page.values.size()) begin
          int block;
          int cycles;
          block = out_page_beat / 16;
          cycles = int'(($time - CORE_PERIOD - page.last_total(block)) / CORE_PERIOD);
          latency_samples++;
          if (latency_check && cycles > latency_worst) latency_worst = cycles;
          if (latency_check && cycles > 12) begin
            fail($sformatf("page %0d block %0d: %0d cycles from last total to first value", page.id, block, cycles));
          end
        end

        for (int slot = 0; slot < 8; slot++) begin
          model_values += int'(want_keep[8 * slot]);
        end

        out_page_beat++;
        if (m_axis_tlast) begin
          void'(expected.pop_front());
          out_page_beat = 0;
          pages_seen++;
          model_pages++;
          if (m_axis_tuser) model_errors++;
          if (page.err != 0) model_error_bits[page.err - 1] = 1'b1;
        end
      end
    end
  end

  // no transfer completes while its domain's reset pin is low
  always @(posedge core_clk) begin
    if (!core_rst_n && ((s_axis_tvalid && s_axis_tready) || (m_axis_tvalid && m_axis_tready))) begin
      fail("AXI transfer while core_rst_n is low");
    end
  end

  always @(posedge apb_clk) begin
    if (!apb_rst_n && apb_psel && apb_penable && apb_pready) begin
      fail("APB transfer while apb_rst_n is low");
    end
  end

  // ------------------------------------------------------------------
  // APB master

  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error);
    @(posedge apb_clk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    @(posedge apb_clk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_clk);
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] addr, input logic [31:0] wdata, input bit want_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b1, addr, wdata, rdata, error);
    if (error != want_error) fail($sformatf("APB write %h: pslverr %b, want %b", addr, error, want_error));
  endtask

  task automatic apb_check(input logic [11:0] addr, input logic [31:0] want, input bit want_error = 1'b0);
    logic [31:0] rdata;
    bit error;
    apb_access(1'b0, addr, 32'd0, rdata, error);
    if (error != want_error || rdata !== want) begin
      fail($sformatf("APB read %h: %h pslverr %b, want %h pslverr %b", addr, rdata, error, want, want_error));
    end
  endtask

  // ------------------------------------------------------------------
  // helpers

  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic drain_all(int limit = 20000);
    int waited = 0;
    while ((expected.size() != 0 || front_pages.size() != 0) && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("%0d pages still expected after %0d cycles", expected.size(), limit));
    core_cycles(20);
  endtask

  bit stall_random = 1'b0;
  int stall_percent = 0;
  int stall_long = 0;

  always @(posedge core_clk) begin
    if (stall_long > 0) begin
      m_axis_tready <= 1'b0;
      stall_long--;
    end else if (stall_random) begin
      m_axis_tready <= $urandom_range(99) >= stall_percent;
      if ($urandom_range(199) == 0) stall_long = $urandom_range(60, 10);
    end else begin
      m_axis_tready <= 1'b1;
    end
  end

  // standalone register block for same-cycle collisions
  logic        solo_access = 1'b0;
  logic        solo_write = 1'b0;
  logic [2:0]  solo_index = '0;
  logic [31:0] solo_wdata = '0;
  logic [31:0] solo_rdata;
  logic        solo_enable;
  logic        solo_count_page = 1'b0;
  logic [2:0]  solo_error_seen = '0;

  dde_regs u_solo_regs (
    .core_clk     (core_clk),
    .rst_n        (core_rst_n),
    .access       (solo_access),
    .write        (solo_write),
    .index        (solo_index),
    .wdata        (solo_wdata),
    .rdata        (solo_rdata),
    .enable       (solo_enable),
    .page_open    (1'b0),
    .holds_beat   (1'b0),
    .count_page   (solo_count_page),
    .count_error  (1'b0),
    .count_values (4'd0),
    .error_seen   (solo_error_seen)
  );

  // ------------------------------------------------------------------
  // tests

  task automatic test_registers_idle();
    apb_check(ADDR_ID, 32'h0dde0001);
    apb_check(ADDR_CTRL, 32'd1);
    apb_check(ADDR_STATUS, 32'd0);
    apb_check(ADDR_ERR_STATUS, 32'd0);
    apb_check(ADDR_PAGE_COUNT, 32'd0);
    apb_write(ADDR_ID, 32'hffff_ffff);
    apb_check(ADDR_ID, 32'h0dde0001);
    apb_check(12'h01c, 32'd0, 1'b1);
    apb_write(12'h01c, 32'h1, 1'b1);
    apb_check(12'hffc, 32'd0, 1'b1);
    apb_check(12'h013, 32'd0);
    apb_write(ADDR_VALUE_COUNT, 32'h0000_1234);
    apb_check(ADDR_VALUE_COUNT, 32'h0000_1234);
    apb_write(ADDR_VALUE_COUNT, 32'd0);
  endtask

  task automatic test_enable_gate();
    apb_write(ADDR_CTRL, 32'd0);
    core_cycles(2);
    s_axis_tvalid <= 1'b1;
    core_cycles(4);
    if (s_axis_tready !== 1'b0) fail("s_axis_tready high with CTRL.enable clear");
    if (dut.u_front.beats_seen != 0) fail("front end took a beat with CTRL.enable clear");
    apb_write(ADDR_CTRL, 32'd1);
    core_cycles(2);
    if (s_axis_tready !== 1'b1) fail("s_axis_tready low with CTRL.enable set");
    s_axis_tvalid <= 1'b0;
  endtask

  task automatic check_counters();
    apb_check(ADDR_PAGE_COUNT, model_pages);
    apb_check(ADDR_VALUE_COUNT, model_values);
    apb_check(ADDR_ERROR_COUNT, model_errors);
    apb_check(ADDR_ERR_STATUS, {29'd0, model_error_bits});
    apb_check(ADDR_STATUS, 32'd0);
  endtask

  // blocks one at a time into an idle top, output always ready
  task automatic test_latency();
    latency_check = 1'b1;
    for (int i = 0; i < 6; i++) begin
      queue_page(32'd2 + 32'(128 * (i % 3)) + 32'(i), i[0]);
      drain_all();
    end
    queue_page(32'd129 * 3, 1'b1);
    drain_all();
    latency_check = 1'b0;
    $display("FIGURE block_latency_cycles %0d", latency_worst);
  endtask

  // pages of N = 1 mod 8 back to back with fast lanes and the output always ready
  task automatic test_one_mod_eight();
    int unsigned counts [] = '{129, 1, 9, 257, 8193, 129, 17, 1, 385, 129};
    unpack_cycles = 6;
    foreach (counts[i]) queue_page(counts[i], i[0]);
    drain_all(40000);
    unpack_cycles = LANE_PACE;
  endtask

  task automatic test_special_pages();
    queue_page(0);
    queue_page(1);
    queue_page(0, 1'b0, int'(ERR_PAGE_HEADER));
    queue_page(1000, 1'b1, int'(ERR_TRUNCATED), 3);
    queue_page(2);
    queue_page(300, 1'b0, int'(ERR_BLOCK_HEADER), 0);
    queue_page(0);
    queue_page(1000, 1'b1, int'(ERR_BLOCK_HEADER), 7);
    queue_page(33);
    queue_page(34, 1'b0);
    queue_page(8);
    drain_all();
  endtask

  // a page that fails before its first block, found by the merge while the
  // next page's lanes are already ready behind a stalled output
  task automatic test_stalled_error_page();
    stall_long = 400;
    queue_page(300, 1'b1);
    queue_page(300, 1'b1, int'(ERR_BLOCK_HEADER), 0);
    queue_page(200, 1'b0);
    queue_page(500, 1'b1, int'(ERR_TRUNCATED), 1);
    queue_page(129, 1'b1);
    drain_all();
  endtask

  task automatic test_stalls();
    stall_random = 1'b1;
    stall_percent = 40;
    unpack_jitter = 12;
    front_gap = 1;
    for (int i = 0; i < 30; i++) begin
      int unsigned n;
      case ($urandom_range(5))
        0: n = $urandom_range(9);
        1: n = 8 * $urandom_range(40) + 1;
        2: n = $urandom_range(2000);
        default: n = $urandom_range(600, 100);
      endcase
      if ($urandom_range(7) == 0 && n > 1) begin
        queue_page(n, $urandom_range(1), int'($urandom_range(3, 2)), int'((n - 2) / 128) / 2);
      end else begin
        queue_page(n, $urandom_range(1));
      end
    end
    drain_all(200000);
    stall_random = 1'b0;
    unpack_jitter = 0;
    front_gap = 0;
  endtask

  // long pages with fast lanes: the merge keeps up with 4 x LANE_RATE values a
  // cycle, one beat a cycle at a rate of 2
  task automatic test_rate();
    longint start;
    int beats;
    real rate;
    unpack_cycles = 10;
    queue_page(128 * 24 + 1, 1'b1);
    drain_all();
    beats = beats_seen;
    queue_page(128 * 24 + 1, 1'b0);
    wait (beats_seen == beats + 1);
    start = $time;
    wait (beats_seen == beats + 385);
    rate = 384.0 * CORE_PERIOD / real'($time - start);
    $display("FIGURE merge_beats_per_cycle %0.3f", rate);
    if (rate < 0.99 * LANE_RATE / 2.0) fail($sformatf("merge rate %0.3f beats a cycle", rate));
    drain_all();
    unpack_cycles = LANE_PACE;
  endtask

  // driven and checked on the falling edge, clear of the register updates
  task automatic test_register_collisions();
    @(negedge core_clk);
    solo_access = 1'b1;
    solo_write = 1'b1;
    solo_index = 3'd4;
    solo_wdata = 32'd100;
    @(negedge core_clk);
    solo_access = 1'b0;
    solo_write = 1'b0;
    solo_count_page = 1'b1;
    @(negedge core_clk);
    if (solo_rdata !== 32'd101) fail($sformatf("counter read during an increment gave %0d, want 101", solo_rdata));
    solo_access = 1'b1;
    solo_write = 1'b1;
    solo_wdata = 32'd7;
    @(negedge core_clk);
    if (solo_rdata !== 32'd7) fail($sformatf("counter write meeting an increment gave %0d, want 7", solo_rdata));
    solo_access = 1'b0;
    solo_write = 1'b0;
    solo_count_page = 1'b0;
    solo_index = 3'd3;
    solo_error_seen = 3'b010;
    @(negedge core_clk);
    solo_error_seen = 3'b100;
    solo_access = 1'b1;
    solo_write = 1'b1;
    solo_wdata = 32'h6;
    @(negedge core_clk);
    solo_error_seen = 3'b000;
    solo_access = 1'b0;
    solo_write = 1'b0;
    if (solo_rdata !== 32'h4) fail($sformatf("W1C meeting a set gave %h, want 4", solo_rdata));
  endtask

  // APB reads with a core reset at each offset across the handshake
  task automatic test_read_across_core_reset();
    int read_ok = 0;
    int read_error = 0;
    for (int offset = 0; offset < 24; offset++) begin
      logic [31:0] rdata;
      bit error;
      apb_write(ADDR_PAGE_COUNT, 32'h0000_1234);
      fork
        apb_access(1'b0, ADDR_PAGE_COUNT, 32'd0, rdata, error);
        begin
          #(offset * 2500 + 3000);
          core_rst_n <= 1'b0;
          #45000;
          core_rst_n <= 1'b1;
        end
      join
      if (!error && rdata !== 32'h0000_1234) fail($sformatf("read at reset offset %0d returned %h", offset, rdata));
      if (error) read_error++;
      else read_ok++;
      #40000;
    end
    $display("reads across a core reset: %0d returned the value, %0d ended with pslverr", read_ok, read_error);
    if (read_ok == 0 || read_error == 0) fail("core reset offsets did not reach both outcomes");
    model_pages = 0;
    model_values = 0;
    model_errors = 0;
    model_error_bits = 0;
    apb_check(ADDR_PAGE_COUNT, 32'd0);
  endtask

  // core reset in mid-traffic, then traffic again
  task automatic test_core_reset_traffic();
    stall_random = 1'b1;
    stall_percent = 20;
    for (int i = 0; i < 6; i++) queue_page(700, 1'b1);
    core_cycles($urandom_range(400, 150));
    s_axis_tvalid <= 1'b1;
    @(negedge core_clk);
    #($urandom_range(CORE_PERIOD / 2 - 1));
    core_rst_n = 1'b0;
    fork
      apb_check(ADDR_CTRL, 32'd0, 1'b1);
      #60000;
    join
    front_pages.delete();
    foreach (lane_work[i]) lane_work[i].delete();
    expected.delete();
    out_page_beat = 0;
    core_rst_n = 1'b1;
    stall_random = 1'b0;
    core_cycles(4);
    s_axis_tvalid <= 1'b0;
    model_pages = 0;
    model_values = 0;
    model_errors = 0;
    model_error_bits = 0;
    for (int i = 0; i < 3; i++) queue_page(200 + i, i[0]);
    drain_all();
    check_counters();
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", page_serial)) page_serial = 0;
    void'($urandom(page_serial + 1));
    page_serial = 0;
    unpack_cycles = LANE_PACE;
    if ($value$plusargs("ready_delay=%d", ready_delay)) $display("lane stand-ins send drain_ready %0d cycles late", ready_delay);

    #20000;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #40000;

    test_registers_idle();
    test_enable_gate();
    test_register_collisions();
    test_latency();
    test_special_pages();
    check_counters();
    test_one_mod_eight();
    test_stalled_error_page();
    test_rate();
    test_stalls();
    check_counters();
    test_read_across_core_reset();
    test_core_reset_traffic();

    $display("pages %0d, beats %0d, latency samples %0d", pages_seen, beats_seen, latency_samples);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed (%0d errors)", errors);
      $fatal(1, "top unit bench failed");
    end
    $finish;
  end

  initial begin
    #5ms;
    fail("timeout");
    $display("0 passed, 1 failed (timeout)");
    $fatal(1, "top unit bench timed out");
  end

endmodule
