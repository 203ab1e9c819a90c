// Scan shift through every chain of the routed top
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int CLOCKS = 2;
  localparam int MARGIN = 256;

  // clocks, both at 10 ns
  // apb_clk runs 2 ns behind core_clk, so that no edge of one meets the other.
  logic core_clk = 1'b0;
  logic apb_clk = 1'b0;

  always #5 core_clk = ~core_clk;

  initial begin
    #2;
    forever #5 apb_clk = ~apb_clk;
  end

  // design
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         s_axis_tready;
  logic [511:0] m_axis_tdata;
  logic [63:0]  m_axis_tkeep;
  logic         m_axis_tuser;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [512:0] nbr_out;

  scheat_dde dut (
    .core_clk      (core_clk),
    .apb_clk       (apb_clk),
    .core_rst_n    (1'b1),
    .apb_rst_n     (1'b1),
    .s_axis_tdata  (256'd0),
    .s_axis_tkeep  (32'd0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_paddr     (12'd0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .nbr_in        (513'd0),
    .nbr_out       (nbr_out),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // traced chains
  int length [CHAINS];
  bit inverting [CHAINS];
  int clock_of [CHAINS];
  bit known [CHAINS];
  int seed = 1;

  task automatic read_chains();
    string path;
    string line;
    int file;
    int chain;
    int flops;
    int invert;
    int clock;
    if (!$value$plusargs("expect=%s", path)) $fatal(1, "no chain table given (+expect=FILE)");
    void'($value$plusargs("seed=%d", seed));
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d %d", chain, flops, invert, clock) != 4
          || chain < 0 || chain >= CHAINS || flops < 1 || clock < 0 || clock >= CLOCKS || known[chain])
        $fatal(1, "bad chain line in %s: %s", path, line);
      length[chain] = flops;
      inverting[chain] = bit'(invert);
      clock_of[chain] = clock;
      known[chain] = 1'b1;
    end
    $fclose(file);
    for (int k = 0; k < CHAINS; k++) begin
      if (!known[k]) $fatal(1, "chain %0d is missing from %s", k, path);
    end
  endtask

  // pattern
  function automatic bit pattern(int chain, int cycle);
    logic [31:0] hash;
    hash = (32'(cycle) * 32'h9E3779B1) ^ (32'(chain + 16 * seed) * 32'h85EBCA6B);
    hash ^= hash >> 16;
    hash *= 32'h7FEB352D;
    hash ^= hash >> 15;
    hash *= 32'h846CA68B;
    hash ^= hash >> 16;
    return hash[0];
  endfunction

  // shift and compare
  // Each clock domain drives and samples its chains at its own falling edge,
  // half a period away from the shifting edge. After c rising edges a chain
  // of n flops shows the bit shifted in at edge c - n + 1. The flops start
  // unknown, so a chain's first n - 1 outputs are X and are only counted.
  int edges [CLOCKS];
  int last_edge [CLOCKS];
  bit running = 1'b0;
  logic observed [CHAINS][$];
  int filling_unknowns [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];
  logic first_read [CHAINS];
  bit first_expected [CHAINS];

  function automatic void step(int clock);
    bit expected;
    edges[clock]++;
    for (int k = 0; k < CHAINS; k++) begin
      if (clock_of[k] != clock) continue;
      observed[k].push_back(scan_out[k]);
      if (edges[clock] < length[k]) begin
        if ($isunknown(scan_out[k])) filling_unknowns[k]++;
      end else begin
        expected = pattern(k, edges[clock] - length[k]) ^ inverting[k];
        checked[k]++;
        if ($isunknown(scan_out[k])) unknowns[k]++;
        if (scan_out[k] !== expected) begin
          if (mismatches[k] == 0) begin
            first_mismatch[k] = edges[clock] - length[k];
            first_read[k] = scan_out[k];
            first_expected[k] = expected;
          end
          mismatches[k]++;
        end
      end
      scan_in[k] = pattern(k, edges[clock]);
    end
  endfunction

  always @(negedge core_clk) begin
    if (running && edges[0] < last_edge[0]) step(0);
  end

  always @(negedge apb_clk) begin
    if (running && edges[1] < last_edge[1]) step(1);
  end

  // chain input and length that the outputs fit, -1 for none
  function automatic int fitted_length(int chain, output int source, output bit flipped);
    int total = observed[chain].size();
    for (int delay = 1; delay <= total - MARGIN / 2; delay++) begin
      for (int input_chain = 0; input_chain < CHAINS; input_chain++) begin
        if (clock_of[input_chain] != clock_of[chain]) continue;
        for (int polarity = 0; polarity < 2; polarity++) begin
          bit fits;
          fits = 1'b1;
          for (int cycle = delay; cycle <= total && fits; cycle++) begin
            fits = observed[chain][cycle - 1] === (pattern(input_chain, cycle - delay) ^ bit'(polarity));
          end
          if (fits) begin
            source = input_chain;
            flipped = bit'(polarity);
            return delay;
          end
        end
      end
    end
    return -1;
  endfunction

  // report
  string clock_name [CLOCKS] = '{"core_clk", "apb_clk"};

  function automatic string polarity(bit inverted);
    string name;
    name = inverted ? "inverting" : "non-inverting";
    return name;
  endfunction

  task automatic report();
    int passed = 0;
    int failed = 0;
    int fitted;
    int source;
    bit flipped;
    string fit;
    string first;
    for (int k = 0; k < CHAINS; k++) begin
      if (mismatches[k] == 0 && checked[k] >= MARGIN) begin
        passed++;
        $display("chain %0d: %0d flops, %s, %s, %0d unknown while filling, %0d bits checked, pass", k, length[k],
                 polarity(inverting[k]), clock_name[clock_of[k]], filling_unknowns[k], checked[k]);
        continue;
      end
      failed++;
      fitted = fitted_length(k, source, flipped);
      fit = "no chain fits the outputs";
      if (fitted >= 0) fit = $sformatf("outputs fit %0d flops from scan_in[%0d], %s", fitted, source, polarity(flipped));
      first = "";
      if (mismatches[k] > 0) first = $sformatf(", first at bit %0d of scan_out[%0d] (read %b, expected %b)",
                                              first_mismatch[k], k, first_read[k], first_expected[k]);
      $display("chain %0d: %0d flops traced, %0d of %0d bits wrong%s, %0d unknown, %s, FAIL",
               k, length[k], mismatches[k], checked[k], first, unknowns[k], fit);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1, "scan shift failed on %0d chains", failed);
  endtask

  initial begin
    read_chains();
    for (int k = 0; k < CHAINS; k++) begin
      last_edge[clock_of[k]] = length[k] + MARGIN > last_edge[clock_of[k]] ? length[k] + MARGIN
                                                                          : last_edge[clock_of[k]];
      scan_in[k] = pattern(k, 0);
    end
    running = 1'b1;
    wait (edges[0] >= last_edge[0] && edges[1] >= last_edge[1]);
    running = 1'b0;
    report();
    $finish;
  end

endmodule
