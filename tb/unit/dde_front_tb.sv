// Unit testbench of the front end: streams a page file, plays the lanes and
// the top, and dumps what the front end sends for tests/unit/front_check.py.
`timescale 1ns / 1ps

module dde_front_tb;
  import dde_pkg::*;

  logic         core_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [255:0] s_axis_tdata;
  logic [31:0]  s_axis_tkeep;
  logic         s_axis_tuser;
  logic         s_axis_tlast;
  logic         s_axis_tvalid;
  logic         s_axis_tready;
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
  logic         pg_valid;
  logic         pg_end;
  logic [63:0]  pg_first;
  logic [31:0]  pg_count;
  logic [1:0]   pg_err;
  logic [24:0]  pg_good;
  logic         pg_credit;
  logic         fv_valid;
  logic         fv_credit;
  logic [1:0]   scan_out;

  dde_front u_dut (
    .core_clk      (core_clk),
    .rst_n         (rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tkeep  (s_axis_tkeep),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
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
    .scan_en       (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  always #0.5 core_clk = ~core_clk;

  // options
  string pages_file;
  string dump_file;
  int    seed = 1;
  int    gap_percent = 30;
  int    credit_percent = 60;
  int    rate_run = 0;
  int    event_stall = 0;
  longint max_cycles = 2000000;

  // input beats
  logic [289:0] beats [$];
  int           dump;
  int           errors = 0;
  longint       cycle = 0;

  task automatic read_pages();
    int fd;
    string line;
    logic [291:0] word;
    fd = $fopen(pages_file, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", pages_file);
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 73) begin
        continue;
      end
      void'($sscanf(line, "%h", word));
      if (word[291:290] != 2'b00) begin
        break;
      end
      beats.push_back(word[289:0]);
    end
    $fclose(fd);
  endtask

  // lane and top credit models
  int lane_words [4];
  int lane_descs [4];
  int words_owed [4];
  int descs_owed [4];
  int page_events = 0;
  int first_values = 0;
  int pages_owed = 0;
  int firsts_owed = 0;
  longint stall_from = -1;
  longint stall_to = -1;

  function automatic bit chance(int percent);
    return ($urandom % 100) < percent;
  endfunction

  // During a hold, one credit comes back twice, so that the front end runs
  // dry once on a page start and once on a page end.
  function automatic bit event_credit_now();
    if (cycle >= stall_from && cycle < stall_to) begin
      return cycle == stall_from + 1000 || cycle == stall_from + 1500;
    end
    return rate_run != 0 || chance(credit_percent);
  endfunction

  // input driver
  int     next_beat = 0;
  longint first_take = -1;
  longint last_take = -1;
  int     taken_at_stall = -1;
  int     taken_late_stall = -1;
  longint lane_word_cycles = 0;
  longint first_word = -1;
  longint last_word = -1;

  always @(posedge core_clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;

      // beat accepted
      if (s_axis_tvalid && s_axis_tready) begin
        if (first_take < 0) first_take <= cycle;
        last_take <= cycle;
        next_beat = next_beat + 1;
      end

      // lane bus
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_wvalid[lane]) begin
          $fdisplay(dump, "W %0d %064h", lane, lane_wdata);
          lane_words[lane] = lane_words[lane] + 1;
          words_owed[lane] = words_owed[lane] + 1;
          if (lane_words[lane] > LANE_WORDS) begin
            $error("lane %0d word without credit", lane);
            errors++;
          end
        end
        if (lane_dvalid[lane]) begin
          $fdisplay(dump, "D %0d %016h %0d %0d %0d %0d %0d", lane, lane_dmin, lane_dwidth,
                    lane_dcount, lane_dstart, lane_dint64, lane_dfirst);
          lane_descs[lane] = lane_descs[lane] + 1;
          descs_owed[lane] = descs_owed[lane] + 1;
          if (lane_descs[lane] > LANE_DESCS) begin
            $error("lane %0d descriptor without credit", lane);
            errors++;
          end
        end
      end
      if (lane_wvalid != 4'd0) begin
        lane_word_cycles <= lane_word_cycles + 1;
        if (first_word < 0) first_word <= cycle;
        last_word <= cycle;
      end
      if ($countones(lane_dvalid) > 1) begin
        $error("descriptor pushed to two lanes at once");
        errors++;
      end

      // page events
      if (pg_valid) begin
        if (pg_end) begin
          $fdisplay(dump, "E %0d %0d", pg_err, pg_good);
        end else begin
          $fdisplay(dump, "S %016h %0d", pg_first, pg_count);
        end
        page_events = page_events + 1;
        pages_owed = pages_owed + 1;
        if (page_events > PAGE_QUEUE) begin
          $error("page event without credit");
          errors++;
        end
      end
      if (fv_valid) begin
        $fdisplay(dump, "F %016h", pg_first);
        first_values = first_values + 1;
        firsts_owed = firsts_owed + 1;
        if (first_values > FIRST_QUEUE) begin
          $error("first value without credit");
          errors++;
        end
      end

      // credit returns
      for (int lane = 0; lane < 4; lane++) begin
        lane_wcredit[lane] <= 1'b0;
        lane_dcredit[lane] <= 1'b0;
        if (words_owed[lane] > 0 && (rate_run != 0 || chance(credit_percent))) begin
          words_owed[lane] = words_owed[lane] - 1;
          lane_words[lane] = lane_words[lane] - 1;
          lane_wcredit[lane] <= 1'b1;
        end
        if (descs_owed[lane] > 0 && (rate_run != 0 || chance(credit_percent))) begin
          descs_owed[lane] = descs_owed[lane] - 1;
          lane_descs[lane] = lane_descs[lane] - 1;
          lane_dcredit[lane] <= 1'b1;
        end
      end
      pg_credit <= 1'b0;
      fv_credit <= 1'b0;
      if (pages_owed > 0 && event_credit_now()) begin
        pages_owed = pages_owed - 1;
        page_events = page_events - 1;
        pg_credit <= 1'b1;
      end
      if (firsts_owed > 0 && event_credit_now()) begin
        firsts_owed = firsts_owed - 1;
        first_values = first_values - 1;
        fv_credit <= 1'b1;
      end

      // event credit hold: the input must stop while no event can be sent
      if (cycle == stall_from) taken_at_stall = next_beat;
      if (cycle == stall_to - 500) taken_late_stall = next_beat;
      if (cycle == stall_to - 1 && next_beat >= beats.size()) begin
        $error("event credit hold came after the last beat");
        errors++;
      end
      if (cycle == stall_to - 1 && next_beat != taken_late_stall) begin
        $error("input still taken %0d cycles into an event credit hold", stall_to - stall_from - 500);
        errors++;
      end

      // next beat
      if (next_beat < beats.size() && (rate_run != 0 || !chance(gap_percent))) begin
        s_axis_tvalid <= 1'b1;
        {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata} <= beats[next_beat];
      end else if (!(s_axis_tvalid && !s_axis_tready)) begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // run
  initial begin
    if (!$value$plusargs("pages=%s", pages_file)) $fatal(1, "+pages=FILE missing");
    if (!$value$plusargs("dump=%s", dump_file)) $fatal(1, "+dump=FILE missing");
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("gaps=%d", gap_percent));
    void'($value$plusargs("credits=%d", credit_percent));
    void'($value$plusargs("rate=%d", rate_run));
    void'($value$plusargs("event_stall=%d", event_stall));
    void'($urandom(seed));
    read_pages();
    dump = $fopen(dump_file, "w");
    if (event_stall != 0) begin
      stall_from = event_stall;
      stall_to = event_stall + 3000;
    end

    for (int lane = 0; lane < 4; lane++) begin
      lane_words[lane] = 0;
      lane_descs[lane] = 0;
      words_owed[lane] = 0;
      descs_owed[lane] = 0;
    end
    s_axis_tvalid = 1'b0;
    lane_wcredit = '0;
    lane_dcredit = '0;
    pg_credit = 1'b0;
    fv_credit = 1'b0;
    repeat (5) @(posedge core_clk);
    rst_n = 1'b1;

    // run until every beat is in and the bus has been quiet for a while
    begin
      automatic int quiet = 0;
      while (quiet < 2000 && cycle < max_cycles) begin
        @(posedge core_clk);
        if (next_beat >= beats.size() && lane_wvalid == 0 && lane_dvalid == 0 && !pg_valid) begin
          quiet++;
        end else begin
          quiet = 0;
        end
      end
    end

    if (next_beat < beats.size()) begin
      $error("input stopped at beat %0d of %0d", next_beat, beats.size());
      errors++;
    end
    if (event_stall != 0 && taken_late_stall < 0) begin
      $error("event credit hold never reached");
      errors++;
    end
    $display("beats %0d, cycles %0d", beats.size(), cycle);
    if (rate_run != 0) begin
      $display("RATE input %0.4f beats a cycle, lane bus %0.4f words a cycle, tail %0d cycles",
               real'(beats.size()) / real'(last_take - first_take + 1),
               real'(lane_word_cycles) / real'(last_word - first_word + 1),
               last_word - last_take);
    end
    if (event_stall != 0) begin
      $display("event hold: beats taken %0d at its start, %0d with 500 cycles left",
               taken_at_stall, taken_late_stall);
    end
    $fclose(dump);
    if (errors != 0) begin
      $fatal(1, "%0d bench errors", errors);
    end
    $finish;
  end

endmodule
