// Block mover: from block descriptors to the lane bus.
// A dispatch stage splits each block into three queues: window reads, output
// words and lane descriptors with the page events. The word side keeps the
// last words read and rotates a pair of them so that a block's miniblocks
// follow each other with no gap. Every block starts at byte 0 of a lane-bus
// word, because a word shared by two blocks would need two rotations.
module front_mover
  import dde_pkg::*;
(
  input  logic         core_clk,
  input  logic         reset_n,

  // items from the prescan
  input  logic         item_valid,
  output logic         item_ready,
  input  logic [1:0]   item_kind,
  input  logic         item_int64,
  input  logic [63:0]  item_value,
  input  logic [31:0]  item_count,
  input  logic [1:0]   item_error,
  input  logic [24:0]  item_good,
  input  logic [14:0]  item_start,
  input  logic [10:0]  item_length,
  input  logic [9:0]   item_word,
  input  logic [27:0]  item_widths,
  input  logic [23:0]  item_deltas,
  input  logic         item_first,

  // window reads
  output logic         read_request,
  output logic [9:0]   read_word,
  input  logic         read_grant,
  input  logic         read_valid,
  input  logic [255:0] read_data,
  output logic [9:0]   free_word,

  // lane bus
  output logic [255:0] lane_wdata,
  output logic [3:0]   lane_wvalid,
  output logic [3:0]   lane_dvalid,
  output logic [63:0]  lane_dmin,
  output logic [6:0]   lane_dwidth,
  output logic [5:0]   lane_dcount,
  output logic [4:0]   lane_dstart,
  output logic         lane_dint64,
  output logic         lane_dfirst,
  input  logic [3:0]   lane_wcredit,
  input  logic [3:0]   lane_dcredit,

  // page events
  output logic         pg_valid,
  output logic         pg_end,
  output logic [63:0]  pg_first,
  output logic [31:0]  pg_count,
  output logic [1:0]   pg_err,
  output logic [24:0]  pg_good,
  input  logic         pg_credit,
  output logic         fv_valid,
  input  logic         fv_credit
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  // credit returns
  logic [3:0] wcredit_return;
  logic [3:0] dcredit_return;
  logic       pg_return;
  logic       fv_return;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      wcredit_return <= '0;
      dcredit_return <= '0;
      pg_return <= 1'b0;
      fv_return <= 1'b0;
    end else begin
      wcredit_return <= lane_wcredit;
      dcredit_return <= lane_dcredit;
      pg_return <= pg_credit;
      fv_return <= fv_credit;
    end
  end

  // item queue
  logic [88:0]  item_aux;
  logic         head_valid;
  logic [155:0] head_item;
  logic         head_pop;
  logic         item_full;

  always_comb begin
    case (item_kind)
      KIND_START: item_aux = {57'd0, item_count};
      KIND_BLOCK: item_aux = {item_first, item_deltas, item_widths, item_length, item_start, item_word};
      default: item_aux = {52'd0, item_error, item_good, item_word};
    endcase
  end

  front_fifo #(.WIDTH(156), .DEPTH(2)) u_items (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .push       (item_valid),
    .push_data  ({item_kind, item_int64, item_value, item_aux}),
    .pop        (head_pop),
    .head_valid (head_valid),
    .head_data  (head_item),
    .full       (item_full)
  );

  assign item_ready = ~item_full;

  // dispatch stage 1: miniblock offsets and the word shared with the last block
  logic [1:0]  h_kind;
  logic [88:0] h_aux;
  logic [6:0]  h_width [4];
  logic [10:0] h_length;
  logic        h_data;
  logic        h_shared;

  assign h_kind = head_item[155:154];
  assign h_aux = head_item[88:0];
  assign h_length = h_aux[35:25];
  assign h_data = (h_kind == KIND_BLOCK) && (h_length != 11'd0);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      h_width[m] = h_aux[36 + 7*m +: 7];
    end
  end

  logic        last_valid;
  logic [9:0]  last_word;

  assign h_shared = last_valid && h_data && h_aux[24:15] == last_word;

  logic         d1_valid;
  logic [155:0] d1_item;
  logic         d1_shared;
  logic [10:0]  d1_offset [4];
  logic         d1_advance;

  assign head_pop = head_valid && (!d1_valid || d1_advance);

  always_ff @(posedge core_clk) begin
    if (head_pop) begin
      d1_item <= head_item;
      d1_shared <= h_shared;
      d1_offset[0] <= '0;
      d1_offset[1] <= {2'd0, h_width[0], 2'd0};
      d1_offset[2] <= {2'd0, h_width[0], 2'd0} + {2'd0, h_width[1], 2'd0};
      d1_offset[3] <= {2'd0, h_width[0], 2'd0} + {2'd0, h_width[1], 2'd0} + {2'd0, h_width[2], 2'd0};
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      d1_valid <= 1'b0;
      last_valid <= 1'b0;
      last_word <= '0;
    end else begin
      if (head_pop) begin
        d1_valid <= 1'b1;
      end else if (d1_advance) begin
        d1_valid <= 1'b0;
      end

      if (head_pop && h_kind == KIND_END) begin
        last_valid <= 1'b0;
      end else if (head_pop && h_data) begin
        last_valid <= 1'b1;
        last_word <= h_aux[9:0];
      end
    end
  end

  // dispatch stage 2: work for each queue
  logic [1:0]  d_kind;
  logic        d_int64;
  logic [63:0] d_value;
  logic [88:0] d_aux;
  logic [9:0]  d_last;
  logic [14:0] d_start;
  logic [10:0] d_length;
  logic [6:0]  d_width [4];
  logic [5:0]  d_deltas [4];
  logic        d_data;
  logic [5:0]  d_touched;
  logic [5:0]  d_words;
  logic        d_ahead;
  logic [4:0]  d_rotate;
  logic [1:0]  d_lag;
  logic        d_clamp;
  logic [5:0]  d_first_word [4];
  logic [5:0]  d_last_word [4];
  logic [3:0]  d_active;

  assign d_kind = d1_item[155:154];
  assign d_int64 = d1_item[153];
  assign d_value = d1_item[152:89];
  assign d_aux = d1_item[88:0];
  assign d_last = d_aux[9:0];
  assign d_start = d_aux[24:10];
  assign d_length = d_aux[35:25];
  assign d_data = (d_kind == KIND_BLOCK) && (d_length != 11'd0);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      d_width[m] = d_aux[36 + 7*m +: 7];
      d_deltas[m] = d_aux[64 + 6*m +: 6];
      d_active[m] = d_width[m] != 7'd0;
    end
  end

  assign d_touched = 6'(d_last - d_start[14:5] + 10'd1);
  assign d_words = 6'((d_length + 11'd31) >> 5);
  assign d_rotate = d_start[4:0];
  assign d_ahead = d_rotate != 5'd0;
  assign d_lag = {1'b0, d_ahead && d_touched != 6'd1} + {1'b0, !d1_shared};
  assign d_clamp = (d_words + {5'd0, d_ahead}) == (d_touched + 6'd1);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      d_first_word[m] = d1_offset[m][10:5];
      d_last_word[m] = 6'((((m == 3) ? d_length : d1_offset[(m + 1) % 4]) - 11'd1) >> 5);
    end
  end

  // queue entries
  logic [72:0]  desc_aux;
  logic [139:0] desc_entry;
  logic [21:0]  read_entry;
  logic [65:0]  word_entry;

  always_comb begin
    case (d_kind)
      KIND_START: desc_aux = {41'd0, d_aux[31:0]};
      KIND_BLOCK: begin
        desc_aux[72] = d_aux[88];
        for (int m = 0; m < 4; m++) begin
          desc_aux[18*m +: 18] = {d_width[m], d_deltas[m], d1_offset[m][4:0]};
        end
      end
      default: desc_aux = {46'd0, d_aux[36:10]};
    endcase
  end

  assign desc_entry = {d_kind, d_int64, d_value, desc_aux};

  // read entry: end marker, nothing to read, first word, last word. A block
  // with no data pushes one too, with nothing to read, so that the window
  // words of its header are freed: a page of such blocks longer than the
  // window stalled the input for good.
  assign read_entry = {d_kind == KIND_END,
                       !d_data || (d1_shared && d_touched == 6'd1),
                       d_start[14:5] + {9'd0, d1_shared},
                       d_last};

  assign word_entry = {d_lag, d_words, d_rotate, d_clamp, d_active,
                       d_first_word[3], d_first_word[2], d_first_word[1], d_first_word[0],
                       d_last_word[3], d_last_word[2], d_last_word[1], d_last_word[0]};

  logic desc_push;
  logic read_push;
  logic word_push;
  logic desc_full;
  logic read_full;
  logic word_full;

  assign d1_advance = d1_valid && !desc_full && !read_full && !word_full;
  assign desc_push = d1_advance;
  assign read_push = d1_advance && d_kind != KIND_START;
  assign word_push = d1_advance && d_data;

  // window reader
  logic         rq_valid;
  logic [21:0]  rq_entry;
  logic         rq_pop;
  logic         rq_end;
  logic         rq_skip;
  logic [9:0]   rq_first;
  logic [9:0]   rq_last;
  logic         read_fresh;
  logic [9:0]   read_next;
  logic [2:0]   stream_level;
  logic         stream_pop;

  front_fifo #(.WIDTH(22), .DEPTH(2)) u_read_queue (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .push       (read_push),
    .push_data  (read_entry),
    .pop        (rq_pop),
    .head_valid (rq_valid),
    .head_data  (rq_entry),
    .full       (read_full)
  );

  assign rq_end = rq_entry[21];
  assign rq_skip = rq_entry[20];
  assign rq_first = rq_entry[19:10];
  assign rq_last = rq_entry[9:0];

  assign read_word = read_fresh ? rq_first : read_next;
  assign read_request = rq_valid && !rq_end && !rq_skip && stream_level != 3'd4;
  assign rq_pop = rq_valid && (rq_end || rq_skip || (read_grant && read_word == rq_last));

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_fresh <= 1'b1;
      read_next <= '0;
      free_word <= '0;
      stream_level <= '0;
    end else begin
      if (read_grant) begin
        read_next <= read_word + 10'd1;
        read_fresh <= 1'b0;
      end
      if (rq_pop) begin
        read_fresh <= 1'b1;
        free_word <= rq_last;
      end
      stream_level <= stream_level + {2'd0, read_grant} - {2'd0, stream_pop};
    end
  end

  // read data queue, sized for the two-cycle read latency
  logic         stream_valid;
  logic [255:0] stream_word;

  front_fifo #(.WIDTH(256), .DEPTH(4)) u_stream (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .push       (read_valid),
    .push_data  (read_data),
    .pop        (stream_pop),
    .head_valid (stream_valid),
    .head_data  (stream_word),
    .full       ()
  );

  // word queue
  logic        wq_valid;
  logic [65:0] wq_entry;
  logic        wq_pop;
  logic [1:0]  wq_lag;
  logic [5:0]  wq_words;
  logic [4:0]  wq_rotate;
  logic        wq_clamp;
  logic [3:0]  wq_active;
  logic [5:0]  wq_first_word [4];
  logic [5:0]  wq_last_word [4];

  front_fifo #(.WIDTH(66), .DEPTH(2)) u_word_queue (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .push       (word_push),
    .push_data  (word_entry),
    .pop        (wq_pop),
    .head_valid (wq_valid),
    .head_data  (wq_entry),
    .full       (word_full)
  );

  assign wq_lag = wq_entry[65:64];
  assign wq_words = wq_entry[63:58];
  assign wq_rotate = wq_entry[57:53];
  assign wq_clamp = wq_entry[52];
  assign wq_active = wq_entry[51:48];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      wq_first_word[m] = wq_entry[24 + 6*m +: 6];
      wq_last_word[m] = wq_entry[6*m +: 6];
    end
  end

  // word credits
  logic [6:0] wcredit [4];
  logic [3:0] wcredit_ok;
  logic [3:0] wcredit_take;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      wcredit_ok[m] = wcredit[m] != 7'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int m = 0; m < 4; m++) begin
      if (!reset_n) begin
        wcredit[m] <= 7'(LANE_WORDS);
      end else begin
        wcredit[m] <= wcredit[m] + {6'd0, wcredit_return[m]} - {6'd0, wcredit_take[m]};
      end
    end
  end

  // Word sequencer. The lag counts the words still to pop before the next
  // output word, and may reach -1: the sequencer then pops one word ahead and
  // the rotator takes the older pair, so that no pop slot is lost when an
  // output word reuses the word already in hand.
  logic         seq_fresh;
  logic         seq_ahead;
  logic [2:0]   seq_lag;
  logic [5:0]   seq_index;
  logic [255:0] word_old;
  logic [255:0] word_low;
  logic [255:0] word_high;

  logic [2:0]   cur_lag;
  logic [2:0]   left_lag;
  logic [5:0]   cur_index;
  logic         seq_ready;
  logic         seq_last;
  logic         next_clamped;
  logic [3:0]   seq_mask;
  logic         seq_emit;

  assign cur_lag = seq_fresh ? {1'b0, wq_lag} - {2'd0, seq_ahead} : seq_lag;
  assign cur_index = seq_fresh ? 6'd0 : seq_index;

  assign stream_pop = wq_valid && !cur_lag[2] && stream_valid;
  assign left_lag = cur_lag - {2'd0, stream_pop};
  assign seq_ready = wq_valid && (left_lag[2] || left_lag == 3'd0);
  assign seq_last = cur_index == wq_words - 6'd1;
  assign next_clamped = wq_clamp && (cur_index + 6'd2 == wq_words);

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      seq_mask[m] = wq_active[m] && wq_first_word[m] <= cur_index && cur_index <= wq_last_word[m];
    end
  end

  assign seq_emit = seq_ready && (seq_mask & ~wcredit_ok) == 4'd0;
  assign wq_pop = seq_emit && seq_last;
  assign wcredit_take = seq_emit ? seq_mask : 4'd0;

  always_ff @(posedge core_clk) begin
    if (stream_pop) begin
      word_old <= word_low;
      word_low <= word_high;
      word_high <= stream_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      seq_fresh <= 1'b1;
      seq_ahead <= 1'b0;
      seq_lag <= '0;
      seq_index <= '0;
    end else if (wq_valid) begin
      seq_fresh <= 1'b0;
      seq_lag <= left_lag + {2'd0, seq_emit && !next_clamped};
      seq_index <= cur_index + {5'd0, seq_emit};
      if (wq_pop) begin
        seq_fresh <= 1'b1;
        seq_ahead <= left_lag[2];
      end
    end
  end

  // rotate stage
  logic         x_valid;
  logic [3:0]   x_mask;
  logic [4:0]   x_rotate;
  logic         x_high_only;
  logic         x_behind;
  logic [255:0] x_pair_low;
  logic [255:0] x_pair_high;
  logic [255:0] x_low;

  always_ff @(posedge core_clk) begin
    if (seq_emit) begin
      x_mask <= seq_mask;
      x_rotate <= wq_rotate;
      x_high_only <= wq_rotate == 5'd0 || (seq_last && wq_clamp);
      x_behind <= left_lag[2];
    end
  end

  assign x_pair_low = x_behind ? word_old : word_low;
  assign x_pair_high = x_behind ? word_low : word_high;
  assign x_low = x_high_only ? x_pair_high : x_pair_low;

  always_ff @(posedge core_clk) begin
    if (x_valid) begin
      lane_wdata <= 256'({x_pair_high, x_low} >> {x_rotate, 3'd0});
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      x_valid <= 1'b0;
      lane_wvalid <= '0;
    end else begin
      x_valid <= seq_emit;
      lane_wvalid <= x_valid ? x_mask : 4'd0;
    end
  end

  // descriptor and page event queue
  logic         dq_valid;
  logic [139:0] dq_entry;
  logic         dq_pop;
  logic [1:0]   dq_kind;
  logic [72:0]  dq_aux;
  logic [1:0]   dq_lane;
  logic         dq_first;

  front_fifo #(.WIDTH(140), .DEPTH(2)) u_desc_queue (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .push       (desc_push),
    .push_data  (desc_entry),
    .pop        (dq_pop),
    .head_valid (dq_valid),
    .head_data  (dq_entry),
    .full       (desc_full)
  );

  assign dq_kind = dq_entry[139:138];
  assign dq_aux = dq_entry[72:0];
  assign dq_first = dq_aux[72];

  // descriptor, page and first-value credits
  logic [2:0] dcredit [4];
  logic [2:0] pg_level;
  logic [2:0] fv_level;
  logic       start_fire;
  logic       block_fire;
  logic       end_fire;
  logic       fv_push;

  // The first value goes to the scan with lane 0's descriptor of the page's
  // first block, so a page whose first block fails pushes none.
  assign start_fire = dq_valid && dq_kind == KIND_START && pg_level != 3'd0;
  assign block_fire = dq_valid && dq_kind == KIND_BLOCK && dcredit[dq_lane] != 3'd0
                   && (!(dq_first && dq_lane == 2'd0) || fv_level != 3'd0);
  assign fv_push = block_fire && dq_first && dq_lane == 2'd0;
  assign end_fire = dq_valid && dq_kind == KIND_END && pg_level != 3'd0;
  assign dq_pop = start_fire || end_fire || (block_fire && dq_lane == 2'd3);

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      for (int m = 0; m < 4; m++) begin
        dcredit[m] <= 3'(LANE_DESCS);
      end
      pg_level <= 3'(PAGE_QUEUE);
      fv_level <= 3'(FIRST_QUEUE);
      dq_lane <= '0;
    end else begin
      for (int m = 0; m < 4; m++) begin
        dcredit[m] <= dcredit[m] + {2'd0, dcredit_return[m]}
                    - {2'd0, block_fire && dq_lane == 2'(m)};
      end
      pg_level <= pg_level + {2'd0, pg_return} - {2'd0, start_fire || end_fire};
      fv_level <= fv_level + {2'd0, fv_return} - {2'd0, fv_push};
      if (block_fire) begin
        dq_lane <= dq_lane + 2'd1;
      end
    end
  end

  // lane descriptor and page event registers
  always_ff @(posedge core_clk) begin
    if (block_fire) begin
      lane_dmin <= dq_entry[136:73];
      {lane_dwidth, lane_dcount, lane_dstart} <= dq_aux[18*dq_lane +: 18];
      lane_dint64 <= dq_entry[137];
      lane_dfirst <= dq_aux[72];
    end
    if (start_fire) begin
      pg_first <= dq_entry[136:73];
      pg_count <= dq_aux[31:0];
    end
    if (end_fire) begin
      pg_err <= dq_aux[26:25];
      pg_good <= dq_aux[24:0];
    end
    if (start_fire || end_fire) begin
      pg_end <= end_fire;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      lane_dvalid <= '0;
      pg_valid <= 1'b0;
      fv_valid <= 1'b0;
    end else begin
      lane_dvalid <= block_fire ? (4'd1 << dq_lane) : 4'd0;
      pg_valid <= start_fire || end_fire;
      fv_valid <= fv_push;
    end
  end

endmodule
