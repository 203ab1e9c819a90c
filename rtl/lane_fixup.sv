// Base queue and drain. The first group of eight sums of the next miniblock is
// read ahead into the group register, so a grant needs only the base add
// before its first beat, and later groups are read one a cycle behind it.
// Miniblocks are taken in order, and one with a count of zero is retired as
// soon as its base is at the head of the queue.
module lane_fixup
  import dde_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  // finished miniblocks
  input  logic         info_push,
  input  logic [5:0]   info_count,
  input  logic         info_int64,
  input  logic         block_written,

  // result buffer read port
  output logic         read_enable,
  output logic [5:0]   read_addr,
  input  logic [255:0] read_data_a,
  input  logic [255:0] read_data_b,

  // bases
  input  logic         base_valid,
  input  logic [63:0]  base_value,
  output logic         base_credit,

  // drain
  output logic         drain_ready,
  input  logic         drain_grant,
  output logic         drain_valid,
  output logic [511:0] drain_data
);

  // At most TOTAL_CREDITS + BASE_SLOTS miniblocks are between their first
  // value and their retirement, so eight entries never fill.
  localparam int INFO_DEPTH = 8;
  localparam int BASE_BITS = $clog2(BASE_SLOTS + 1);

  // The grant register, the read-ahead group and the adder stage fix the
  // latency from a grant to the first beat.
  if (DRAIN_LATENCY != 3) begin : g_latency_check
    $error("lane_fixup drains three cycles after a grant");
  end

  // input registers
  logic        grant_q;
  logic        base_valid_q;
  logic [63:0] base_value_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q      <= 1'b0;
      base_valid_q <= 1'b0;
    end else begin
      grant_q      <= drain_grant;
      base_valid_q <= base_valid;
    end
  end

  always_ff @(posedge clk) begin
    base_value_q <= base_value;
  end

  // miniblock queue
  logic [5:0] info_counts [INFO_DEPTH];
  logic       info_types  [INFO_DEPTH];
  logic [2:0] info_head;
  logic [2:0] info_tail;
  logic [3:0] info_used;
  logic [4:0] written_pending;
  logic       info_pop;

  always_ff @(posedge clk) begin
    if (info_push) begin
      info_counts[info_tail] <= info_count;
      info_types[info_tail]  <= info_int64;
    end
  end

  logic       info_valid;
  logic [5:0] head_count;
  logic       head_int64;

  assign info_valid = info_used != '0;
  assign head_count = info_counts[info_head];
  assign head_int64 = info_types[info_head];

  // base queue, oldest at index 0
  logic [63:0]          bases [BASE_SLOTS];
  logic [BASE_BITS-1:0] base_used;
  logic                 base_pop;

  // drain state
  logic       ready_pending;
  logic       ready_sent;
  logic [3:0] ready_slot;
  logic [2:0] ready_beats;
  logic       ready_int64;
  logic [3:0] next_slot;
  logic [3:0] read_slot;
  logic [1:0] read_group;
  logic [1:0] read_left;
  logic       load_pending;
  logic       adding;
  logic [2:0] add_left;
  logic       add_int64;
  logic       draining;
  logic       drain_last;

  // cycle control
  logic drain_read;
  logic group_free;
  logic prefetch;
  logic retire;
  logic drain_end;
  logic base_index;
  logic ready_fire;

  assign drain_read = (grant_q && ready_beats > 3'd1) || read_left != '0;
  assign group_free = !ready_pending || grant_q;
  assign prefetch   = info_valid && head_count != '0 && written_pending != '0
                      && group_free && !drain_read;
  assign retire     = info_valid && head_count == '0 && !ready_pending && !draining
                      && base_used != '0;
  assign drain_end  = drain_valid && drain_last;
  assign base_pop   = drain_end || retire;
  assign info_pop   = prefetch || retire;

  // A miniblock behind one that is granted finds its base in the second slot.
  // The ready pulse may leave in the cycle of the read-ahead itself, because
  // the group lands a cycle later and a grant needs at least three to use it.
  assign base_index = draining || grant_q;
  assign ready_fire = (prefetch || (ready_pending && !ready_sent))
                      && {1'b0, base_used} + (BASE_BITS + 1)'(base_valid_q)
                         > (BASE_BITS + 1)'(base_index);

  assign read_enable = drain_read || prefetch;

  always_comb begin
    if (prefetch) begin
      read_addr = {next_slot, 2'd0};
    end else if (grant_q) begin
      read_addr = {ready_slot, 2'd1};
    end else begin
      read_addr = {read_slot, read_group};
    end
  end

  // queues
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_head       <= '0;
      info_tail       <= '0;
      info_used       <= '0;
      written_pending <= '0;
      base_used       <= '0;
    end else begin
      if (info_push) begin
        info_tail <= info_tail + 3'd1;
      end
      if (info_pop) begin
        info_head <= info_head + 3'd1;
      end
      info_used       <= info_used + 4'(info_push) - 4'(info_pop);
      written_pending <= written_pending + 5'(block_written) - 5'(prefetch);
      base_used       <= base_used + BASE_BITS'(base_valid_q) - BASE_BITS'(base_pop);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < BASE_SLOTS; i++) begin
      if (base_valid_q && BASE_BITS'(i) == base_used - BASE_BITS'(base_pop)) begin
        bases[i] <= base_value_q;
      end else if (base_pop && i + 1 < BASE_SLOTS) begin
        bases[i] <= bases[(i + 1) % BASE_SLOTS];
      end
    end
  end

  // prefetch, ready and grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_pending <= 1'b0;
      ready_sent    <= 1'b0;
      drain_ready   <= 1'b0;
      next_slot     <= '0;
      read_left     <= '0;
      load_pending  <= 1'b0;
      adding        <= 1'b0;
      add_left      <= '0;
      draining      <= 1'b0;
      drain_valid   <= 1'b0;
      drain_last    <= 1'b0;
      base_credit   <= 1'b0;
    end else begin
      if (prefetch) begin
        ready_pending <= 1'b1;
        next_slot     <= next_slot + 4'd1;
      end else if (grant_q) begin
        ready_pending <= 1'b0;
      end
      ready_sent  <= ready_fire || (ready_sent && !grant_q && !prefetch);
      drain_ready <= ready_fire;

      if (grant_q) begin
        read_left <= (ready_beats > 3'd2) ? 2'(ready_beats - 3'd2) : 2'd0;
      end else if (read_left != '0) begin
        read_left <= read_left - 2'd1;
      end
      load_pending <= read_enable;

      if (grant_q) begin
        adding   <= 1'b1;
        add_left <= ready_beats;
      end else if (adding) begin
        adding   <= add_left != 3'd1;
        add_left <= add_left - 3'd1;
      end
      drain_valid <= adding;
      drain_last  <= adding && add_left == 3'd1;

      if (grant_q) begin
        draining <= 1'b1;
      end else if (drain_end) begin
        draining <= 1'b0;
      end
      base_credit <= base_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch) begin
      ready_slot  <= next_slot;
      ready_beats <= 3'((head_count + 6'd7) >> 3);
      ready_int64 <= head_int64;
    end
    if (grant_q) begin
      read_slot  <= ready_slot;
      read_group <= 2'd2;
      add_int64  <= ready_int64;
    end else if (read_left != '0) begin
      read_group <= read_group + 2'd1;
    end
  end

  // group register, loaded only by a read
  logic [511:0] group;

  always_ff @(posedge clk) begin
    if (load_pending) begin
      group <= {read_data_b, read_data_a};
    end
  end

  // fixup adders
  logic [511:0] fixed;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [63:0] result;
      result = group[64 * k +: 64] + bases[0];
      fixed[64 * k +: 64] = add_int64 ? result : {{32{result[31]}}, result[31:0]};
    end
  end

  always_ff @(posedge clk) begin
    drain_data <= fixed;
  end

endmodule
