// Page and block header parser.
// The prescan keeps the last four input beats and walks the page by byte
// position: stage A cuts 14 bytes at the position out of two beats, stage B
// decodes them, so a header is parsed in two cycles and the next header's
// position is known right after. A block's descriptor is held until its last
// byte has been taken, and the page end goes out after the page's last beat.
module front_prescan
  import dde_pkg::*;
(
  input  logic         core_clk,
  input  logic         reset_n,

  // beats from the ingress
  input  logic         beat_valid,
  input  logic [255:0] beat_data,
  input  logic [5:0]   beat_bytes,
  input  logic         beat_last,
  input  logic         beat_user,
  input  logic [9:0]   beat_word,
  input  logic         window_space,
  output logic         beat_take,
  output logic         beat_write,

  // items to the mover, in page order
  output logic         item_valid,
  input  logic         item_ready,
  output logic [1:0]   item_kind,
  output logic         item_int64,
  output logic [63:0]  item_value,
  output logic [31:0]  item_count,
  output logic [1:0]   item_error,
  output logic [24:0]  item_good,
  output logic [14:0]  item_start,
  output logic [10:0]  item_length,
  output logic [9:0]   item_word,
  output logic [27:0]  item_widths,
  output logic [23:0]  item_deltas,
  output logic         item_first
);

  localparam logic [1:0] KIND_START = 2'd0;
  localparam logic [1:0] KIND_BLOCK = 2'd1;
  localparam logic [1:0] KIND_END = 2'd2;

  typedef enum logic [2:0] {
    ST_PAGE,
    ST_BLOCK,
    ST_TAIL,
    ST_DROP,
    ST_CLOSE
  } state_t;

  state_t       state;
  logic [1:0]   field;
  logic         last_seen;
  logic         page_fresh;
  logic         page_int64;
  logic [7:0]   taken;
  logic [12:0]  position;
  logic [31:0]  value_count;
  logic [31:0]  remaining;
  logic [5:0]   deltas [4];
  logic [24:0]  good_blocks;
  logic [1:0]   page_error;
  logic         first_pending;

  // beat store, slot 0 newest
  logic [255:0] store_data  [4];
  logic [5:0]   store_bytes [4];
  logic [9:0]   store_word  [4];

  always_ff @(posedge core_clk) begin
    if (beat_take) begin
      store_data[0] <= beat_data;
      store_bytes[0] <= beat_bytes;
      store_word[0] <= beat_word;
      for (int i = 1; i < 4; i++) begin
        store_data[i] <= store_data[i-1];
        store_bytes[i] <= store_bytes[i-1];
        store_word[i] <= store_word[i-1];
      end
    end
  end

  // slot of the parse position and of the byte before it
  logic [7:0]  slot;
  logic [12:0] tail_byte;
  logic [7:0]  tail_slot;
  logic        slot_here;
  logic        tail_here;

  assign slot = taken - 8'd1 - position[12:5];
  assign tail_byte = position - 13'd1;
  assign tail_slot = taken - 8'd1 - tail_byte[12:5];
  assign slot_here = ~slot[7];
  assign tail_here = ~tail_slot[7]
                     & ~(last_seen && tail_slot == 8'd0 && {1'b0, tail_byte[4:0]} >= store_bytes[0]);

  // pending block
  logic        pend_valid;
  logic [63:0] pend_min;
  logic [14:0] pend_start;
  logic [10:0] pend_length;
  logic [27:0] pend_widths;
  logic [23:0] pend_deltas;
  logic        pend_release;
  logic        pend_truncated;

  assign pend_release = pend_valid & tail_here & item_ready;
  assign pend_truncated = pend_valid & ~tail_here & last_seen;

  // input acceptance
  logic parsing;
  logic accept;

  assign parsing = (state == ST_PAGE) || (state == ST_BLOCK);
  assign beat_write = parsing || (state == ST_TAIL && pend_valid && !tail_here);

  always_comb begin
    accept = !last_seen && state != ST_CLOSE;
    if (parsing && slot_here && slot >= 8'd3) begin
      accept = 1'b0;
    end
    if (state == ST_TAIL && pend_valid && tail_here) begin
      accept = 1'b0;
    end
  end

  assign beat_take = beat_valid & accept & (window_space | ~beat_write);

  // stage A: cut the header bytes out of two beats
  logic         a_valid;
  logic [111:0] a_bytes;
  logic [3:0]   a_avail;
  logic [9:0]   a_word;
  logic [4:0]   a_offset;
  logic         a_fire;
  logic         a_fits;
  logic         a_data_ready;
  logic [511:0] a_window;
  logic [111:0] a_cut;
  logic [9:0]   a_remaining;
  logic [3:0]   a_avail_next;

  assign a_fits = (state == ST_BLOCK) ? (position[4:0] <= 5'd18) : (position[4:0] <= 5'd22);
  assign a_data_ready = last_seen || (slot_here && (a_fits || slot != 8'd0));

  always_comb begin
    a_fire = 1'b0;
    if (!a_valid && a_data_ready) begin
      if (state == ST_PAGE) begin
        a_fire = item_ready;
      end else if (state == ST_BLOCK) begin
        a_fire = !pend_valid || pend_release;
      end
    end
  end

  always_comb begin
    case (slot[1:0])
      2'd0: a_window = {256'd0, store_data[0]};
      2'd1: a_window = {store_data[0], store_data[1]};
      2'd2: a_window = {store_data[1], store_data[2]};
      default: a_window = {store_data[2], store_data[3]};
    endcase
  end

  assign a_cut = 112'(a_window >> {position[4:0], 3'd0});

  // Only the last beat can be short, and after it no beat is taken, so it
  // stays in slot 0.
  assign a_remaining = {slot[4:0], 5'd0} + {4'd0, store_bytes[0]} - {5'd0, position[4:0]};

  always_comb begin
    if (!last_seen) begin
      a_avail_next = 4'd14;
    end else if (!slot_here || a_remaining[9]) begin
      a_avail_next = 4'd0;
    end else if (a_remaining >= 10'd14) begin
      a_avail_next = 4'd14;
    end else begin
      a_avail_next = a_remaining[3:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (a_fire) begin
      a_bytes <= a_cut;
      a_avail <= a_avail_next;
      a_word <= store_word[slot[1:0]];
      a_offset <= position[4:0];
    end
  end

  // stage B: varint search
  logic [6:0]  b_byte [14];
  logic [13:0] b_stop;
  logic [13:0] b_here;
  logic [3:0]  b_limit;
  logic [9:0]  b_first;
  logic [9:0]  b_upto;
  logic        b_found;
  logic [3:0]  b_length;
  logic [69:0] b_raw;
  logic [63:0] b_zigzag;
  logic        b_short;

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      b_byte[i] = a_bytes[8*i +: 7];
      b_here[i] = 4'(i) < a_avail;
      b_stop[i] = ~a_bytes[8*i + 7] & b_here[i];
    end
  end

  assign b_limit = ((state == ST_BLOCK || field == 2'd3) && page_int64) ? 4'd10 : 4'd5;

  always_comb begin
    b_first = '0;
    for (int i = 9; i >= 0; i--) begin
      if (b_stop[i] && 4'(i) < b_limit) begin
        b_first = '0;
        b_first[i] = 1'b1;
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      b_upto[i] = |(b_first >> i);
    end
  end

  assign b_found = |b_first;
  assign b_short = a_avail < b_limit;

  always_comb begin
    b_length = 4'd0;
    for (int i = 0; i < 10; i++) begin
      if (b_first[i]) begin
        b_length = 4'(i + 1);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 10; i++) begin
      b_raw[7*i +: 7] = b_byte[i] & {7{b_upto[i]}};
    end
  end

  // zigzag, truncated to the type first
  always_comb begin
    if (page_int64) begin
      b_zigzag = {1'b0, b_raw[63:1]} ^ {64{b_raw[0]}};
    end else begin
      b_zigzag = {{32{b_raw[0]}}, {1'b0, b_raw[31:1]} ^ {32{b_raw[0]}}};
    end
  end

  // stage B: block header, one candidate per varint length
  logic [12:0] b_next  [10];
  logic [1:0]  b_fault [10];
  logic [12:0] b_block_next;
  logic [1:0]  b_block_fault;
  logic [27:0] b_widths;
  logic [10:0] b_data_length;
  logic [6:0]  b_width_limit;

  assign b_width_limit = page_int64 ? 7'd64 : 7'd32;

  always_comb begin
    for (int t = 0; t < 10; t++) begin
      logic [10:0] data_bytes;
      b_fault[t] = 2'd0;
      data_bytes = '0;
      for (int m = 3; m >= 0; m--) begin
        if (!b_here[t + 1 + m]) begin
          b_fault[t] = ERR_TRUNCATED;
        end else if (deltas[m] != 6'd0 && a_bytes[8*(t + 1 + m) +: 8] > {1'b0, b_width_limit}) begin
          b_fault[t] = ERR_BLOCK_HEADER;
        end
      end
      for (int m = 0; m < 4; m++) begin
        if (deltas[m] != 6'd0) begin
          data_bytes = data_bytes + {2'd0, a_bytes[8*(t + 1 + m) +: 7], 2'd0};
        end
      end
      b_next[t] = position + 13'(t + 5) + {2'd0, data_bytes};
    end
  end

  always_comb begin
    b_block_next = '0;
    b_block_fault = '0;
    b_widths = '0;
    for (int t = 0; t < 10; t++) begin
      if (b_first[t]) begin
        b_block_next = b_next[t];
        b_block_fault = b_fault[t];
        for (int m = 0; m < 4; m++) begin
          b_widths[7*m +: 7] = (deltas[m] != 6'd0) ? a_bytes[8*(t + 1 + m) +: 7] : 7'd0;
        end
      end
    end
  end

  assign b_data_length = {2'd0, b_widths[6:0], 2'd0} + {2'd0, b_widths[13:7], 2'd0}
                       + {2'd0, b_widths[20:14], 2'd0} + {2'd0, b_widths[27:21], 2'd0};

  // stage B outcome
  logic       b_page;
  logic       b_block;
  logic [1:0] b_error;
  logic       page_start_push;

  assign b_page = a_valid && state == ST_PAGE;
  assign b_block = a_valid && state == ST_BLOCK;

  always_comb begin
    b_error = ERR_NONE;
    if (!b_found) begin
      if (b_short) begin
        b_error = ERR_TRUNCATED;
      end else if (b_page) begin
        b_error = ERR_PAGE_HEADER;
      end else begin
        b_error = ERR_BLOCK_HEADER;
      end
    end else if (b_page) begin
      if (field == 2'd0 && b_raw != 70'd128) begin
        b_error = ERR_PAGE_HEADER;
      end
      if (field == 2'd1 && b_raw != 70'd4) begin
        b_error = ERR_PAGE_HEADER;
      end
      if (field == 2'd2 && |b_raw[69:31]) begin
        b_error = ERR_PAGE_HEADER;
      end
    end else begin
      b_error = b_block_fault;
    end
  end

  assign page_start_push = b_page && (b_error != ERR_NONE || field == 2'd3);

  // miniblock counts of the next block
  function automatic logic [5:0] mini_count(input logic [31:0] left, input int mini);
    logic [31:0] above;
    above = left - 32'(32 * mini);
    if (left <= 32'(32 * mini)) begin
      return 6'd0;
    end else if (above >= 32'd32) begin
      return 6'd32;
    end else begin
      return above[5:0];
    end
  endfunction

  logic [31:0] remaining_next;
  logic        remaining_load;

  always_comb begin
    remaining_load = 1'b0;
    remaining_next = remaining - 32'd128;
    if (b_page && field == 2'd3) begin
      remaining_load = 1'b1;
      remaining_next = value_count - 32'd1;
    end else if (b_block && b_error == ERR_NONE) begin
      remaining_load = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (remaining_load) begin
      remaining <= remaining_next;
      for (int m = 0; m < 4; m++) begin
        deltas[m] <= mini_count(remaining_next, m);
      end
    end
  end

  // pending block register
  always_ff @(posedge core_clk) begin
    if (b_block && b_error == ERR_NONE) begin
      pend_min <= b_zigzag;
      pend_start <= {a_word, a_offset} + {11'd0, b_length} + 15'd4;
      pend_length <= b_data_length;
      pend_widths <= b_widths;
      pend_deltas <= {deltas[3], deltas[2], deltas[1], deltas[0]};
    end
  end

  always_ff @(posedge core_clk) begin
    if (b_page && field == 2'd2) begin
      value_count <= b_raw[31:0];
    end
  end

  // page state
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      state <= ST_PAGE;
      field <= '0;
      last_seen <= 1'b0;
      page_fresh <= 1'b1;
      page_int64 <= 1'b0;
      taken <= '0;
      position <= '0;
      a_valid <= 1'b0;
      pend_valid <= 1'b0;
      good_blocks <= '0;
      page_error <= ERR_NONE;
      first_pending <= 1'b1;
    end else begin
      a_valid <= a_fire;

      if (beat_take) begin
        taken <= taken + 8'd1;
        page_fresh <= 1'b0;
        if (page_fresh) begin
          page_int64 <= beat_user;
        end
        if (beat_last) begin
          last_seen <= 1'b1;
        end
      end

      if (pend_release) begin
        pend_valid <= 1'b0;
        good_blocks <= good_blocks + 25'd1;
        first_pending <= 1'b0;
      end

      case (state)
        ST_PAGE: begin
          if (b_page) begin
            if (b_error != ERR_NONE) begin
              page_error <= b_error;
              state <= ST_DROP;
            end else begin
              position <= position + {9'd0, b_length};
              field <= field + 2'd1;
              if (field == 2'd3) begin
                state <= (value_count >= 32'd2) ? ST_BLOCK : ST_TAIL;
              end
            end
          end
        end

        ST_BLOCK: begin
          if (pend_truncated) begin
            pend_valid <= 1'b0;
            page_error <= ERR_TRUNCATED;
            state <= ST_DROP;
          end else if (b_block) begin
            if (b_error != ERR_NONE) begin
              page_error <= b_error;
              state <= ST_DROP;
            end else begin
              pend_valid <= 1'b1;
              position <= b_block_next;
              if (remaining <= 32'd128) begin
                state <= ST_TAIL;
              end
            end
          end
        end

        ST_TAIL: begin
          if (pend_truncated) begin
            pend_valid <= 1'b0;
            page_error <= ERR_TRUNCATED;
            state <= ST_DROP;
          end else if (last_seen && !pend_valid) begin
            state <= ST_CLOSE;
          end
        end

        ST_DROP: begin
          if (last_seen) begin
            state <= ST_CLOSE;
          end
        end

        default: begin
          if (item_ready) begin
            state <= ST_PAGE;
            field <= '0;
            last_seen <= 1'b0;
            page_fresh <= 1'b1;
            taken <= '0;
            position <= '0;
            good_blocks <= '0;
            page_error <= ERR_NONE;
            first_pending <= 1'b1;
          end
        end
      endcase
    end
  end

  // items
  always_comb begin
    item_valid = 1'b0;
    item_kind = KIND_START;
    item_value = b_zigzag;
    item_count = b_raw[31:0];
    item_start = pend_start;
    item_length = pend_length;
    item_word = 10'((pend_start + {4'd0, pend_length} - 15'd1) >> 5);
    item_widths = pend_widths;
    item_deltas = pend_deltas;
    item_first = first_pending;
    if (page_start_push) begin
      item_valid = 1'b1;
      item_count = (b_error == ERR_NONE) ? value_count : 32'd0;
      item_value = (b_error == ERR_NONE) ? b_zigzag : 64'd0;
    end else if (pend_release) begin
      item_valid = 1'b1;
      item_kind = KIND_BLOCK;
      item_value = pend_min;
    end else if (state == ST_CLOSE) begin
      item_valid = item_ready;
      item_kind = KIND_END;
      item_word = beat_word;
    end
  end

  assign item_int64 = page_int64;
  assign item_error = page_error;
  assign item_good = good_blocks;

endmodule
