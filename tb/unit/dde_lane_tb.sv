// Unit testbench of the lane partition against a reference model

module dde_lane_tb;
  import dde_pkg::*;

  localparam int FULL_CYCLES = 32 / LANE_RATE;

  // run settings: +mode=random|short|rate +blocks=N +seed=N +write_stall
  string       mode;
  int          blocks;
  int unsigned seed;

  // ports
  logic         core_clk;
  logic         rst_n;
  logic [255:0] in_wdata;
  logic         in_wvalid;
  logic         in_dvalid;
  logic [63:0]  in_dmin;
  logic [6:0]   in_dwidth;
  logic [5:0]   in_dcount;
  logic [4:0]   in_dstart;
  logic         in_dint64;
  logic         in_dfirst;
  logic         in_wcredit;
  logic         in_dcredit;
  logic         tot_valid;
  logic [63:0]  tot_sum;
  logic         tot_first;
  logic         tot_credit;
  logic         base_valid;
  logic [63:0]  base_value;
  logic         base_credit;
  logic         drain_ready;
  logic         drain_grant;
  logic         drain_valid;
  logic [511:0] drain_data;
  logic         scan_en;
  logic [1:0]   scan_in;
  logic [1:0]   scan_out;

  dde_lane dut (.*);

  initial begin
    core_clk = 1'b0;
    forever #1 core_clk = ~core_clk;
  end

  // reference miniblocks
  int          miniblock_count [];
  int          miniblock_width [];
  int          miniblock_start [];
  bit          miniblock_int64 [];
  bit          miniblock_first [];
  logic [63:0] miniblock_dmin  [];
  logic [63:0] miniblock_total [];
  logic [63:0] miniblock_base  [];
  logic [63:0] prefix   [];
  logic [255:0] words [$];

  function automatic logic [63:0] random64();
    return {$urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] result_of(int m, int i);
    logic [63:0] value;
    value = miniblock_base[m] + prefix[32 * m + i];
    return miniblock_int64[m] ? value : {{32{value[31]}}, value[31:0]};
  endfunction

  // Each miniblock is packed from its start byte into whole words, and every
  // other bit of those words is random, as the neighbouring miniblocks would be.
  task automatic make_stream();
    int page_left;
    bit page_int64;
    page_left = 0;
    page_int64 = 1'b0;
    for (int m = 0; m < blocks; m++) begin
      int choice;
      int limit;
      int span;
      logic [7:0] bytes [];
      logic [63:0] delta;
      logic [63:0] sum;

      miniblock_first[m] = page_left == 0;
      if (page_left == 0) begin
        page_left = 1 + $urandom_range(5);
        page_int64 = $urandom_range(1);
      end
      page_left--;
      miniblock_int64[m] = page_int64;

      choice = $urandom_range(9);
      if (mode == "rate" && m == 0) begin
        miniblock_count[m] = 0;
      end else if (mode != "random" || choice >= 3) begin
        miniblock_count[m] = 32;
      end else if (choice == 0) begin
        miniblock_count[m] = 0;
      end else begin
        miniblock_count[m] = 1 + $urandom_range(30);
      end

      limit = page_int64 ? 64 : 32;
      choice = $urandom_range(9);
      if (miniblock_count[m] == 0 || (mode == "random" && choice == 0)) begin
        miniblock_width[m] = 0;
      end else if (choice <= 2) begin
        miniblock_width[m] = limit;
      end else begin
        miniblock_width[m] = $urandom_range(limit);
      end
      miniblock_start[m] = $urandom_range(31);

      if (page_int64) begin
        miniblock_dmin[m] = random64();
      end else begin
        miniblock_dmin[m] = {{32{1'b0}}, $urandom()};
        miniblock_dmin[m] = {{32{miniblock_dmin[m][31]}}, miniblock_dmin[m][31:0]};
      end

      span = (miniblock_width[m] == 0) ? 0 : (miniblock_start[m] + 4 * miniblock_width[m] + 31) / 32;
      bytes = new[32 * span];
      foreach (bytes[k]) begin
        bytes[k] = 8'($urandom());
      end
      sum = '0;
      for (int i = 0; i < 32; i++) begin
        int position;
        delta = random64();
        if (miniblock_width[m] < 64) begin
          delta = delta & ~({64{1'b1}} << miniblock_width[m]);
        end
        position = 8 * miniblock_start[m] + i * miniblock_width[m];
        for (int b = 0; b < miniblock_width[m]; b++) begin
          bytes[(position + b) / 8][(position + b) % 8] = delta[b];
        end
        if (i < miniblock_count[m]) begin
          sum = sum + miniblock_dmin[m] + delta;
        end
        prefix[32 * m + i] = sum;
      end
      miniblock_total[m] = sum;

      for (int k = 0; k < span; k++) begin
        logic [255:0] word;
        for (int j = 0; j < 32; j++) begin
          word[8 * j +: 8] = bytes[32 * k + j];
        end
        words.push_back(word);
      end
    end
  endtask

  // traffic rates in percent, redrawn now and then in the random mode
  int word_rate;
  int desc_rate;
  int base_rate;
  int grant_rate;
  int grant_gap;

  task automatic draw_rates();
    if (mode == "random") begin
      word_rate  = 10 + $urandom_range(90);
      desc_rate  = 10 + $urandom_range(90);
      base_rate  = 5 + $urandom_range(95);
      grant_rate = 5 + $urandom_range(95);
      grant_gap  = $urandom_range(6);
    end else begin
      word_rate  = 100;
      desc_rate  = 100;
      base_rate  = 100;
      grant_rate = 100;
      grant_gap  = 0;
    end
  endtask

  function automatic bit chance(int percent);
    return $urandom_range(99) < percent;
  endfunction

  // bench state
  int errors;
  int cycle;
  int word_credits;
  int desc_credits;
  int base_credits;
  int next_word;
  int next_desc;
  int totals_seen;
  int bases_sent;
  int retired;
  int ready_count;
  int ready_total;
  int granted;
  int next_grant;
  int last_beat [];
  int desc_cycle [];
  int total_cycle [];
  int write_stalls;
  int base_cycle [];
  int readied;
  int ready_latency;
  int buffer_peak;

  typedef struct {
    int cycle;
    int block;
    int beat;
  } beat_t;

  beat_t expected [$];

  task automatic fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int next_nonzero(int from);
    int m;
    m = from;
    while (m < blocks && miniblock_count[m] == 0) begin
      m++;
    end
    return m;
  endfunction

  function automatic int nonzero_before(int limit);
    int n;
    n = 0;
    for (int m = 0; m < limit; m++) begin
      n += (miniblock_count[m] != 0) ? 1 : 0;
    end
    return n;
  endfunction

  always @(posedge core_clk) begin
    if (!rst_n) begin
      in_wvalid   <= 1'b0;
      in_dvalid   <= 1'b0;
      tot_credit  <= 1'b0;
      base_valid  <= 1'b0;
      drain_grant <= 1'b0;
    end else begin
      cycle++;
      if (mode == "random" && cycle % 300 == 0) begin
        draw_rates();
      end

      // front end: words and descriptors on credit
      word_credits += in_wcredit;
      desc_credits += in_dcredit;
      in_wvalid <= 1'b0;
      in_dvalid <= 1'b0;
      in_wdata  <= {8{$urandom()}};
      if (next_word < words.size() && word_credits > 0 && chance(word_rate)) begin
        in_wdata  <= words[next_word];
        in_wvalid <= 1'b1;
        next_word++;
        word_credits--;
      end
      if (next_desc < blocks && desc_credits > 0 && chance(desc_rate)) begin
        in_dvalid <= 1'b1;
        in_dmin   <= miniblock_dmin[next_desc];
        in_dwidth <= 7'(miniblock_width[next_desc]);
        in_dcount <= 6'(miniblock_count[next_desc]);
        in_dstart <= 5'(miniblock_start[next_desc]);
        in_dint64 <= miniblock_int64[next_desc];
        in_dfirst <= miniblock_first[next_desc];
        desc_cycle[next_desc] = cycle + 1;
        next_desc++;
        desc_credits--;
      end
      if (word_credits > LANE_WORDS || desc_credits > LANE_DESCS) begin
        fail("credit returned for nothing");
      end

      // totals, in order
      if (tot_valid) begin
        if (totals_seen >= blocks) begin
          fail("total for no miniblock");
        end else begin
          if (tot_sum !== miniblock_total[totals_seen] || tot_first !== miniblock_first[totals_seen]) begin
            fail($sformatf("miniblock %0d total %h first %0b, expected %h first %0b",
                           totals_seen, tot_sum, tot_first, miniblock_total[totals_seen],
                           miniblock_first[totals_seen]));
          end
          total_cycle[totals_seen] = cycle;
          totals_seen++;
        end
      end

      // scan: the base goes out and the total credit comes back together
      base_credits += base_credit;
      if (base_credits > BASE_SLOTS) begin
        fail("base credit returned for nothing");
      end
      base_valid <= 1'b0;
      tot_credit <= 1'b0;
      if (bases_sent < totals_seen && base_credits > 0 && chance(base_rate)) begin
        miniblock_base[bases_sent] = random64();
        base_cycle[bases_sent] = cycle + 1;
        base_valid <= 1'b1;
        base_value <= miniblock_base[bases_sent];
        tot_credit <= 1'b1;
        bases_sent++;
        base_credits--;
      end

      // base credits retire miniblocks in order
      if (base_credit) begin
        if (retired >= bases_sent) begin
          fail("base credit before the base");
        end else if (miniblock_count[retired] != 0 && !(last_beat[retired] >= 0 && last_beat[retired] < cycle)) begin
          fail($sformatf("base credit of miniblock %0d before its last beat", retired));
        end
        retired++;
      end

      // merge: count ready pulses and grant with spacing
      if (drain_ready) begin
        readied = next_nonzero(readied);
        if (readied < blocks && cycle - base_cycle[readied] < ready_latency) begin
          ready_latency = cycle - base_cycle[readied];
        end
        readied++;
        ready_count++;
        ready_total++;
        if (ready_total > nonzero_before(bases_sent)) begin
          fail("drain ready without a nonzero miniblock holding its base");
        end
      end
      drain_grant <= 1'b0;
      if (ready_count > 0 && cycle + 1 >= next_grant && chance(grant_rate)) begin
        int m;
        int beats;
        m = next_nonzero(granted);
        beats = (miniblock_count[m] + 7) / 8;
        for (int b = 0; b < beats; b++) begin
          expected.push_back('{cycle + 1 + DRAIN_LATENCY + b, m, b});
        end
        next_grant = cycle + 1 + beats + grant_gap;
        granted = m + 1;
        ready_count--;
        drain_grant <= 1'b1;
      end

      // drain beats at their fixed cycles
      if (expected.size() > 0 && expected[0].cycle < cycle) begin
        fail($sformatf("beat %0d of miniblock %0d missing", expected[0].beat, expected[0].block));
        void'(expected.pop_front());
      end
      if (drain_valid) begin
        if (expected.size() == 0 || expected[0].cycle != cycle) begin
          fail("drain beat without a grant");
        end else begin
          int m;
          int b;
          m = expected[0].block;
          b = expected[0].beat;
          for (int k = 0; k < 8; k++) begin
            if (8 * b + k < miniblock_count[m] && drain_data[64 * k +: 64] !== result_of(m, 8 * b + k)) begin
              fail($sformatf("miniblock %0d value %0d is %h, expected %h", m, 8 * b + k,
                             drain_data[64 * k +: 64], result_of(m, 8 * b + k)));
            end
          end
          if (8 * b + 8 >= miniblock_count[m]) begin
            last_beat[m] = cycle;
          end
          void'(expected.pop_front());
        end
      end

`ifdef LANE_PROBES
      // The probes read lane internals, so a netlist run leaves them out.
      if (dut.u_unpack.active && dut.u_unpack.starts_word && dut.u_unpack.write_credits == '0) begin
        write_stalls++;
      end
      if (int'(dut.u_result.used) > buffer_peak) begin
        buffer_peak = int'(dut.u_result.used);
      end
`endif
    end
  end

  // throughput of full miniblocks, after the first few
  task automatic check_rate();
    int worst;
    worst = 0;
    for (int m = 5; m < blocks; m++) begin
      if (total_cycle[m] - total_cycle[m - 1] > worst) begin
        worst = total_cycle[m] - total_cycle[m - 1];
      end
    end
    $display("FIGURE unpack_cycles_per_miniblock %0d (goal %0d)", worst, FULL_CYCLES);
    if (worst != FULL_CYCLES) begin
      fail($sformatf("full miniblocks took up to %0d cycles, not %0d", worst, FULL_CYCLES));
    end
  endtask

  initial begin
    if (!$value$plusargs("mode=%s", mode)) begin
      mode = "random";
    end
    if (!$value$plusargs("blocks=%d", blocks)) begin
      blocks = 400;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (mode != "random" && mode != "short" && mode != "rate") begin
      $fatal(1, "unknown mode %s", mode);
    end
    void'($urandom(seed));

    miniblock_count = new[blocks];
    miniblock_width = new[blocks];
    miniblock_start = new[blocks];
    miniblock_int64 = new[blocks];
    miniblock_first = new[blocks];
    miniblock_dmin = new[blocks];
    miniblock_total = new[blocks];
    miniblock_base = new[blocks];
    prefix = new[32 * blocks];
    last_beat = new[blocks];
    desc_cycle = new[blocks];
    total_cycle = new[blocks];
    base_cycle = new[blocks];
    foreach (last_beat[m]) begin
      last_beat[m] = -1;
    end
    make_stream();
    draw_rates();

    errors = 0;
    cycle = 0;
    ready_latency = 1000;
    word_credits = LANE_WORDS;
    desc_credits = LANE_DESCS;
    base_credits = BASE_SLOTS;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    rst_n = 1'b1;

    // run until every miniblock is retired, then let the lane settle
    while (retired < blocks && cycle < 200 * blocks + 1000) begin
      @(posedge core_clk);
    end
    repeat (20) @(posedge core_clk);

    if (retired < blocks) begin
      fail($sformatf("stuck: %0d totals, %0d bases, %0d retired of %0d", totals_seen, bases_sent,
                     retired, blocks));
    end
    if (word_credits != LANE_WORDS || desc_credits != LANE_DESCS || base_credits != BASE_SLOTS) begin
      fail($sformatf("credits not all back: words %0d, descriptors %0d, bases %0d", word_credits,
                     desc_credits, base_credits));
    end
    if (ready_total != nonzero_before(blocks) || ready_count != 0 || expected.size() != 0) begin
      fail($sformatf("%0d ready pulses for %0d nonzero miniblocks", ready_total,
                     nonzero_before(blocks)));
    end
    if (mode == "rate") begin
      check_rate();
    end
    $display("FIGURE first_total_latency %0d", total_cycle[0] - desc_cycle[0]);
    $display("FIGURE base_to_ready_min %0d", ready_latency);
`ifdef LANE_PROBES
    $display("FIGURE write_stall_cycles %0d", write_stalls);
    $display("FIGURE write_buffer_peak %0d", buffer_peak);
    if ($test$plusargs("write_stall") && write_stalls == 0) begin
      fail("the unpacker never waited for the write buffer");
    end
`endif
    $display("mode %s seed %0d: %0d miniblocks, %0d words, %0d cycles", mode, seed, blocks,
             words.size(), cycle);
    if (errors != 0) begin
      $display("FAIL: %0d errors", errors);
      $fatal(1);
    end
    $display("PASS");
    $finish;
  end

endmodule
