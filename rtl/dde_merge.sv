// In-order merge of the lane drains onto the result stream. A page sequencer
// walks the page's miniblocks in order (lane 0 to 3 of each block), grants a
// lane once it has reported ready and the output FIFO has room for every beat
// granted so far, and schedules one beat slot a cycle. The slot's control word
// travels alongside the lane's drain latency and meets the lane beat in the
// merge register, which puts the page's first value (or the previous beat's
// last value) in slot 0 and shifts the lane beat up by one slot.
module dde_merge
  import dde_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,

  // page events
  input  logic             pg_valid,
  input  logic             pg_end,
  input  logic [63:0]      pg_first,
  input  logic [31:0]      pg_count,
  input  logic [1:0]       pg_err,
  input  logic [24:0]      pg_good,
  output logic             pg_credit,

  // drain
  input  logic [3:0]        drain_ready,
  output logic [3:0]        drain_grant,
  input  logic [3:0]        drain_valid,
  input  logic [3:0][511:0] drain_data,

  // result output
  output logic             out_valid,
  output logic [511:0]     out_data,
  output logic [7:0]       out_keep,
  output logic             out_last,
  output logic             out_user,
  input  logic             out_ready,

  // counters and status
  output logic             count_page,
  output logic             count_error,
  output logic [3:0]       count_values,
  output logic [2:0]       error_seen,
  output logic             page_open,
  output logic             holds_beat
);

  // Output FIFO size. A beat's place is reserved when its grant is decided
  // (cycle d). The grant register shows it at d+1, the lane drains it at
  // d+1+DRAIN_LATENCY and the merge register holds it at d+2+DRAIN_LATENCY.
  // In that cycle it leaves the ring for the output stage, so its place is
  // free again for a decision at d+3+DRAIN_LATENCY = d+6, and beat k of a
  // miniblock frees its place at d+6+k. The port and skid registers only take
  // beats whose place is already free, so they add no cycle to this loop.
  //
  // A lane unpacks a 32-value miniblock in 32 / LANE_RATE cycles, so the four
  // lanes want one grant every 8 / LANE_RATE cycles. At LANE_RATE = 1 a grant
  // at d finds only beat 3 of the grant at d-8 still reserved, and 1 + 4 = 5
  // places sustain the rate. At LANE_RATE = 2 a grant at d finds all four
  // beats of the grant at d-4 and beat 3 of the grant at d-8, so it needs
  // 4 + 1 + 4 = 9. Both are DRAIN_LATENCY + 10 - GRANT_INTERVAL.
  localparam int GRANT_INTERVAL = 8 / LANE_RATE;
  localparam int CAPACITY = DRAIN_LATENCY + 10 - GRANT_INTERVAL;
  localparam int SPACE_BITS = $clog2(CAPACITY + 1);

  // page events, an end event keeps its code and block count in the count field
  logic        event_ready;
  logic [96:0] event_head;
  logic        event_pop;
  logic [31:0] event_field;

  assign event_field = pg_end ? {5'd0, pg_err, pg_good} : pg_count;

  dde_queue #(.DEPTH(PAGE_QUEUE), .WIDTH(97)) u_pages (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .push       (pg_valid),
    .push_data  ({pg_end, pg_first, event_field}),
    .pop        (event_pop),
    .head_valid (event_ready),
    .head_data  (event_head)
  );

  logic        event_is_end;
  logic [63:0] event_first;
  logic [31:0] event_count;
  logic [1:0]  event_err;
  logic [24:0] event_good;

  assign event_is_end = event_head[96];
  assign event_first = event_head[95:32];
  assign event_count = event_head[31:0];
  assign event_err = event_head[26:25];
  assign event_good = event_head[24:0];

  // page sequencer state
  typedef enum logic [1:0] {
    PAGE_IDLE,
    PAGE_RUN,
    PAGE_TAIL
  } page_state_t;

  page_state_t state;

  logic [63:0] page_first_value;
  logic        page_nonempty;
  logic        end_seen;
  logic [1:0]  page_error;
  logic [24:0] page_good;
  logic        first_pending;
  logic        last_full;
  logic        extra_pending;
  logic        final_pending;

  // current miniblock: values left in the page from here (N-1-128b-32m), and
  // flags for "exists", "last of the page" and the last one's count
  logic [32:0] remaining;
  logic        miniblock_more;
  logic        miniblock_last;
  logic [5:0]  miniblock_count;
  logic [24:0] block_index;
  logic [1:0]  lane_index;

  // beats still to schedule for the granted miniblock
  logic [1:0]  beats_left;
  logic [3:0]  beat_lane;
  logic [7:0]  tail_keep;
  logic        tail_last;

  logic [SPACE_BITS-1:0] space;
  logic [3:0][1:0]       ready_count;

  // current miniblock shape
  logic [5:0] miniblock_values;
  logic [2:0] miniblock_beats;
  logic [2:0] miniblock_rest;
  logic [7:0] miniblock_tail_keep;
  logic       miniblock_tail_last;

  assign miniblock_values = miniblock_last ? miniblock_count : 6'd32;
  assign miniblock_beats = 3'((7'(miniblock_values) + 7'd7) >> 3);
  assign miniblock_rest = miniblock_values[2:0];
  assign miniblock_tail_keep = (miniblock_rest == 3'd0) ? 8'hff : (8'hff >> (3'd7 - miniblock_rest));
  assign miniblock_tail_last = miniblock_last && miniblock_rest != 3'd0 && page_error == ERR_NONE;

  // grant decision
  logic beat_busy;
  logic block_ok;
  logic may_grant;
  logic lane_has_ready;
  logic grant;
  logic page_drained;
  logic tail_issue;
  logic start_page;
  logic take_end;

  assign start_page = state == PAGE_IDLE && event_ready && !event_is_end;
  assign take_end = state == PAGE_RUN && !end_seen && event_ready && event_is_end;
  assign event_pop = start_page || take_end;

  // A lane can already hold a ready for the next page's first block when
  // this page starts (the output was stalled), so the block count of an end
  // event is used from the cycle it reaches the head of the queue.
  assign beat_busy = beats_left != 2'd0;
  assign block_ok = end_seen ? block_index < page_good : (!take_end || block_index < event_good);

  // The page's last miniblock waits for the end event, because its last
  // beat carries tlast only on a good page.
  assign may_grant = state == PAGE_RUN && !beat_busy && miniblock_more && block_ok && (end_seen || !miniblock_last);
  assign lane_has_ready = ready_count[lane_index] != 2'd0 || drain_ready[lane_index];
  assign grant = may_grant && space >= SPACE_BITS'(miniblock_beats) && lane_has_ready;
  assign page_drained = state == PAGE_RUN && !beat_busy && end_seen && !(miniblock_more && block_ok);
  assign tail_issue = state == PAGE_TAIL && space != '0;

  // sequencer
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= PAGE_IDLE;
      end_seen <= 1'b0;
      page_error <= ERR_NONE;
      first_pending <= 1'b0;
      last_full <= 1'b0;
      extra_pending <= 1'b0;
      final_pending <= 1'b0;
      miniblock_more <= 1'b0;
      miniblock_last <= 1'b0;
      beats_left <= 2'd0;
    end else begin
      case (state)
        PAGE_IDLE: begin
          if (start_page) begin
            state <= PAGE_RUN;
            end_seen <= 1'b0;
            page_error <= ERR_NONE;
            first_pending <= 1'b1;
            last_full <= 1'b1;
            miniblock_more <= event_count > 32'd1;
            miniblock_last <= event_count < 32'd34;
          end
        end

        PAGE_RUN: begin
          if (take_end) begin
            end_seen <= 1'b1;
            page_error <= event_err;
          end
          if (grant) begin
            first_pending <= 1'b0;
            last_full <= miniblock_rest == 3'd0;
            miniblock_more <= $signed(remaining) > 33'sd32;
            miniblock_last <= $signed(remaining) <= 33'sd64;
            beats_left <= 2'(miniblock_beats - 3'd1);
          end else if (beat_busy) begin
            beats_left <= beats_left - 2'd1;
          end
          if (page_drained) begin
            extra_pending <= page_nonempty && last_full;
            final_pending <= page_error != ERR_NONE || !page_nonempty;
            if ((page_nonempty && last_full) || page_error != ERR_NONE || !page_nonempty) begin
              state <= PAGE_TAIL;
            end else begin
              state <= PAGE_IDLE;
            end
          end
        end

        PAGE_TAIL: begin
          if (tail_issue) begin
            first_pending <= 1'b0;
            if (extra_pending) begin
              extra_pending <= 1'b0;
              if (!final_pending) begin
                state <= PAGE_IDLE;
              end
            end else begin
              final_pending <= 1'b0;
              state <= PAGE_IDLE;
            end
          end
        end

        default: begin
          state <= PAGE_IDLE;
        end
      endcase
    end
  end

  // page and miniblock data, no reset
  always_ff @(posedge core_clk) begin
    if (start_page) begin
      page_first_value <= event_first;
      page_nonempty <= event_count != 32'd0;
      remaining <= {1'b0, event_count} - 33'd1;
      miniblock_count <= 6'(event_count - 32'd1);
      block_index <= '0;
      lane_index <= 2'd0;
    end else if (grant) begin
      remaining <= remaining - 33'd32;
      miniblock_count <= remaining[5:0] ^ 6'h20;
      lane_index <= lane_index + 2'd1;
      if (lane_index == 2'd3) begin
        block_index <= block_index + 25'd1;
      end
    end
    if (take_end) begin
      page_good <= event_good;
    end
    if (grant) begin
      beat_lane <= 4'b0001 << lane_index;
      tail_keep <= miniblock_tail_keep;
      tail_last <= miniblock_tail_last;
    end
  end

  // output room and lane readiness
  logic                  room_freed;
  logic [SPACE_BITS-1:0] space_taken;

  assign space_taken = grant ? SPACE_BITS'(miniblock_beats) : SPACE_BITS'(tail_issue);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      space <= SPACE_BITS'(CAPACITY);
    end else begin
      space <= space - space_taken + SPACE_BITS'(room_freed);
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : gen_ready
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        ready_count[lane] <= 2'd0;
        drain_grant[lane] <= 1'b0;
      end else begin
        ready_count[lane] <= ready_count[lane] + 2'(drain_ready[lane]) - 2'(grant && lane_index == 2'(lane));
        drain_grant[lane] <= grant && lane_index == 2'(lane);
      end
    end
  end

  // beat slot control, delayed to meet the lane's drain
  localparam int STAGES = DRAIN_LATENCY + 1;

  logic [STAGES-1:0]       slot_valid;
  logic [STAGES-1:0][3:0]  slot_lane;
  logic [STAGES-1:0]       slot_first;
  logic [STAGES-1:0][7:0]  slot_keep;
  logic [STAGES-1:0]       slot_last;
  logic [STAGES-1:0]       slot_user;
  logic [STAGES-1:0][63:0] slot_value;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      slot_valid[0] <= 1'b0;
      slot_lane[0] <= '0;
      slot_first[0] <= 1'b0;
      slot_keep[0] <= '0;
      slot_last[0] <= 1'b0;
      slot_user[0] <= 1'b0;
    end else if (grant) begin
      slot_valid[0] <= 1'b1;
      slot_lane[0] <= 4'b0001 << lane_index;
      slot_first[0] <= first_pending;
      slot_keep[0] <= (miniblock_beats == 3'd1) ? miniblock_tail_keep : 8'hff;
      slot_last[0] <= miniblock_beats == 3'd1 && miniblock_tail_last;
      slot_user[0] <= 1'b0;
    end else if (beat_busy) begin
      slot_valid[0] <= 1'b1;
      slot_lane[0] <= beat_lane;
      slot_first[0] <= 1'b0;
      slot_keep[0] <= (beats_left == 2'd1) ? tail_keep : 8'hff;
      slot_last[0] <= beats_left == 2'd1 && tail_last;
      slot_user[0] <= 1'b0;
    end else if (tail_issue) begin
      // extra beat of a page with N = 1 mod 8, then the error or empty-page beat
      slot_valid[0] <= 1'b1;
      slot_lane[0] <= '0;
      slot_first[0] <= first_pending;
      slot_keep[0] <= extra_pending ? 8'h01 : 8'h00;
      slot_last[0] <= !extra_pending || page_error == ERR_NONE;
      slot_user[0] <= !extra_pending && page_error != ERR_NONE;
    end else begin
      slot_valid[0] <= 1'b0;
      slot_lane[0] <= '0;
      slot_first[0] <= 1'b0;
      slot_keep[0] <= '0;
      slot_last[0] <= 1'b0;
      slot_user[0] <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    slot_value[0] <= page_first_value;
  end

  for (genvar stage = 1; stage < STAGES; stage++) begin : gen_slot
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        slot_valid[stage] <= 1'b0;
        slot_lane[stage] <= '0;
        slot_first[stage] <= 1'b0;
        slot_keep[stage] <= '0;
        slot_last[stage] <= 1'b0;
        slot_user[stage] <= 1'b0;
      end else begin
        slot_valid[stage] <= slot_valid[stage - 1];
        slot_lane[stage] <= slot_lane[stage - 1];
        slot_first[stage] <= slot_first[stage - 1];
        slot_keep[stage] <= slot_keep[stage - 1];
        slot_last[stage] <= slot_last[stage - 1];
        slot_user[stage] <= slot_user[stage - 1];
      end
    end

    always_ff @(posedge core_clk) begin
      slot_value[stage] <= slot_value[stage - 1];
    end
  end

  // merge: lane select, shift by one value, clear unkept slots
  localparam int LAST = STAGES - 1;

  logic [511:0] lane_beat;
  logic [63:0]  carry_value;
  logic [63:0]  slot_zero;
  logic [511:0] shifted;
  logic [511:0] merged;

  // Lanes drain only in their scheduled slots, so their valids select the
  // beat. Lanes 0 and 1 stand in the west column and lanes 2 and 3 in the
  // east one, so each column's pair is chosen first and kept as a net of its
  // own: one wire a bit then crosses the die's centre. Left free, synthesis
  // joined the west pair last on half the bits, and those bits crossed the
  // centre twice.
  (* keep *) logic [511:0] west_beat;
  (* keep *) logic [511:0] east_beat;

  assign west_beat = (drain_data[0] & {512{drain_valid[0]}}) | (drain_data[1] & {512{drain_valid[1]}});
  assign east_beat = (drain_data[2] & {512{drain_valid[2]}}) | (drain_data[3] & {512{drain_valid[3]}});
  assign lane_beat = west_beat | east_beat;

  assign slot_zero = slot_first[LAST] ? slot_value[LAST] : carry_value;
  assign shifted = {lane_beat[447:0], slot_zero};

  for (genvar slot = 0; slot < 8; slot++) begin : gen_keep
    assign merged[64 * slot +: 64] = shifted[64 * slot +: 64] & {64{slot_keep[LAST][slot]}};
  end

  logic         merge_valid;
  logic [511:0] merge_data;
  logic [7:0]   merge_keep;
  logic         merge_last;
  logic         merge_user;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      merge_valid <= 1'b0;
      merge_keep <= '0;
      merge_last <= 1'b0;
      merge_user <= 1'b0;
    end else begin
      merge_valid <= slot_valid[LAST];
      merge_keep <= slot_keep[LAST];
      merge_last <= slot_last[LAST];
      merge_user <= slot_user[LAST];
    end
  end

  always_ff @(posedge core_clk) begin
    merge_data <= merged;
    if (slot_lane[LAST] != 4'd0) begin
      carry_value <= lane_beat[511:448];
    end
  end

  dde_out_fifo #(.ENTRIES(CAPACITY)) u_fifo (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .in_valid   (merge_valid),
    .in_data    (merge_data),
    .in_keep    (merge_keep),
    .in_last    (merge_last),
    .in_user    (merge_user),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_keep   (out_keep),
    .out_last   (out_last),
    .out_user   (out_user),
    .out_ready  (out_ready),
    .room_freed (room_freed),
    .holds_beat (holds_beat)
  );

  // counter events and credits
  logic       port_pop;
  logic [3:0] keep_total;

  assign port_pop = out_valid && out_ready;

  always_comb begin
    keep_total = 4'd0;
    for (int slot = 0; slot < 8; slot++) begin
      keep_total = keep_total + 4'(out_keep[slot]);
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      pg_credit <= 1'b0;
      count_page <= 1'b0;
      count_error <= 1'b0;
      count_values <= 4'd0;
      error_seen <= 3'd0;
    end else begin
      pg_credit <= event_pop;
      count_page <= port_pop && out_last;
      count_error <= port_pop && out_last && out_user;
      count_values <= port_pop ? keep_total : 4'd0;
      if (take_end) begin
        error_seen <= {event_err == ERR_TRUNCATED, event_err == ERR_BLOCK_HEADER, event_err == ERR_PAGE_HEADER};
      end else begin
        error_seen <= 3'd0;
      end
    end
  end

  assign page_open = state != PAGE_IDLE || event_ready || space != SPACE_BITS'(CAPACITY) || holds_beat;

endmodule
