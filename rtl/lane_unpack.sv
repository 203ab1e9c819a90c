// Funnel unpacker. Buffer entries are read in order into a four-word queue,
// and the two oldest words form a 512-bit window from which LANE_RATE values
// are cut each cycle at a bit cursor. A miniblock starts at its descriptor's
// start byte and ends by dropping the words it still holds, so the next one can
// start in the following cycle. Two register stages then cut each value out of
// the window, first to the byte and then to the bit.
module lane_unpack
  import dde_pkg::*;
#(
  parameter int WRITE_SLOTS = 6
) (
  input  logic                             clk,
  input  logic                             rst_n,

  // descriptor queue head
  input  logic                             desc_valid,
  input  logic [63:0]                      desc_dmin,
  input  logic [6:0]                       desc_width,
  input  logic [5:0]                       desc_count,
  input  logic [4:0]                       desc_start,
  input  logic                             desc_int64,
  input  logic                             desc_first,
  input  logic [3:0]                       desc_span,
  output logic                             desc_take,

  // miniblock buffer read port
  input  logic [6:0]                       words_written,
  output logic                             buffer_read,
  output logic [5:0]                       buffer_read_addr,
  input  logic [255:0]                     buffer_read_data,
  output logic [1:0]                       words_freed,

  // credits
  input  logic                             tot_credit,
  input  logic                             write_done,

  // values
  output logic                             value_valid,
  output logic [LANE_RATE-1:0]             value_mask,
  output logic                             value_last,
  output logic [$clog2(4 / LANE_RATE)-1:0] value_column,
  output logic [5:0]                       value_count,
  output logic                             value_int64,
  output logic                             value_first,
  output logic [LANE_RATE-1:0][63:0]       value_data,
  output logic [LANE_RATE-1:0][63:0]       value_dmin
);

  localparam int QUEUE_WORDS = 4;
  localparam int COLUMN_BITS = $clog2(4 / LANE_RATE);

  // The cursor counts in steps of LANE_RATE bits, so a cycle advances it by
  // the width and none of its bits is constant.
  localparam int SCALE = $clog2(LANE_RATE);
  localparam int CURSOR_BITS = 8 - SCALE;
  localparam int TOTAL_BITS = $clog2(TOTAL_CREDITS + 1);
  localparam int WRITE_BITS = $clog2(WRITE_SLOTS + 1);

  // credits
  logic                  tot_credit_q;
  logic [TOTAL_BITS-1:0] total_credits;
  logic [WRITE_BITS-1:0] write_credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tot_credit_q <= 1'b0;
    end else begin
      tot_credit_q <= tot_credit;
    end
  end

  // word queue
  logic [255:0] queue [QUEUE_WORDS];
  logic [2:0]   queue_used;
  logic [6:0]   read_count;
  logic         read_wait;
  logic         fetch_valid;
  logic [255:0] fetch_data;

  // miniblock state
  logic                   active;
  logic                   skipping;
  logic                   final_cycle;
  logic                   need_two;
  logic [CURSOR_BITS-1:0] cursor;
  logic [CURSOR_BITS:0]   cursor_end;
  logic [6:0]             width;
  logic [5:0]             values_left;
  logic [3:0]             words_left;
  logic [COLUMN_BITS-1:0] column;
  logic [63:0]            dmin;
  logic [5:0]             count;
  logic                   int64;
  logic                   page_first;

  // cycle control
  logic [1:0] words_tail;
  logic [1:0] words_needed;
  logic       starts_word;
  logic       run;
  logic       value_cycle;
  logic       ending;
  logic       finish;
  logic [1:0] pop;
  logic       load;

  // In a miniblock's last value cycle the words it still holds are dropped. A
  // full miniblock holds at most two by then. A short one, the last of a page,
  // goes on dropping two a cycle until its words are gone.
  assign words_tail = (words_left >= 4'd2) ? 2'd2 : words_left[1:0];
  assign ending     = skipping || final_cycle;

  always_comb begin
    if (ending) begin
      words_needed = words_tail;
    end else if (words_left == '0) begin
      words_needed = 2'd0;
    end else begin
      words_needed = need_two ? 2'd2 : 2'd1;
    end
  end

  assign starts_word = !skipping && column == '0 && values_left != '0;
  assign run         = active && queue_used >= {1'b0, words_needed}
                       && (!starts_word || write_credits != '0);
  assign value_cycle = run && !skipping;
  assign finish      = run && ending && words_left <= 4'd2;
  assign load        = desc_valid && total_credits != '0 && (!active || finish);

  always_comb begin
    if (!run) begin
      pop = 2'd0;
    end else if (ending) begin
      pop = words_tail;
    end else begin
      pop = {1'b0, cursor_end[CURSOR_BITS]};
    end
  end

  assign desc_take   = load;
  assign words_freed = pop;

  // next cursor
  logic [CURSOR_BITS:0] load_cursor;
  logic [CURSOR_BITS:0] load_end;
  logic [CURSOR_BITS:0] next_end;
  logic [CURSOR_BITS:0] word_end;

  assign load_cursor = (CURSOR_BITS + 1)'({desc_start, 3'b000} >> SCALE);
  assign load_end    = load_cursor + (CURSOR_BITS + 1)'(desc_width);
  assign next_end    = {1'b0, cursor_end[CURSOR_BITS-1:0]} + (CURSOR_BITS + 1)'(width);
  assign word_end    = (CURSOR_BITS + 1)'(256 >> SCALE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active      <= 1'b0;
      skipping    <= 1'b0;
      final_cycle <= 1'b0;
      need_two    <= 1'b0;
      cursor      <= '0;
      cursor_end  <= '0;
      width       <= '0;
      values_left <= '0;
      words_left  <= '0;
      column      <= '0;
    end else if (load) begin
      active      <= 1'b1;
      skipping    <= 1'b0;
      final_cycle <= (desc_count <= 6'(LANE_RATE));
      need_two    <= load_end > word_end;
      cursor      <= load_cursor[CURSOR_BITS-1:0];
      cursor_end  <= load_end;
      width       <= desc_width;
      values_left <= desc_count;
      words_left  <= desc_span;
      column      <= '0;
    end else if (finish) begin
      active      <= 1'b0;
    end else if (run) begin
      if (skipping || final_cycle) begin
        skipping <= 1'b1;
      end else begin
        final_cycle <= (values_left <= 6'(2 * LANE_RATE));
        need_two    <= next_end > word_end;
        cursor      <= cursor_end[CURSOR_BITS-1:0];
        cursor_end  <= next_end;
        values_left <= values_left - 6'(LANE_RATE);
        column      <= column + 1'b1;
      end
      words_left <= words_left - {2'b00, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dmin       <= desc_dmin;
      count      <= desc_count;
      int64      <= desc_int64;
      page_first <= desc_first;
    end
  end

  // offsets of the later values in the window
  logic [LANE_RATE-1:0][8:0] value_offset;

  assign value_offset[0] = 9'(cursor) << SCALE;

  if (LANE_RATE > 1) begin : g_second
    logic [8:0] second_offset;

    always_ff @(posedge clk) begin
      if (load) begin
        second_offset <= (9'(load_cursor) << SCALE) + 9'(desc_width);
      end else if (value_cycle) begin
        second_offset <= (9'(cursor_end[CURSOR_BITS-1:0]) << SCALE) + 9'(width);
      end
    end

    assign value_offset[1] = second_offset;
  end

  // credit counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      total_credits <= TOTAL_BITS'(TOTAL_CREDITS);
      write_credits <= WRITE_BITS'(WRITE_SLOTS);
    end else begin
      total_credits <= total_credits - TOTAL_BITS'(load) + TOTAL_BITS'(tot_credit_q);
      write_credits <= write_credits - WRITE_BITS'(value_cycle && starts_word)
                       + WRITE_BITS'(write_done);
    end
  end

  // Reads go out while the queue, after this cycle's pop, still has room for
  // every word on its way. Counting the pop avoids a bubble at width 64, where
  // a new miniblock wants its third word three cycles after the old one ends.
  logic [2:0] words_held;

  assign words_held  = queue_used - {1'b0, pop} + {2'b00, read_wait} + {2'b00, fetch_valid};
  assign buffer_read = words_written != read_count && words_held < 3'(QUEUE_WORDS);
  assign buffer_read_addr = read_count[5:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count  <= '0;
      read_wait   <= 1'b0;
      fetch_valid <= 1'b0;
      queue_used  <= '0;
    end else begin
      read_count  <= read_count + 7'(buffer_read);
      read_wait   <= buffer_read;
      fetch_valid <= read_wait;
      queue_used  <= queue_used - {1'b0, pop} + {2'b00, fetch_valid};
    end
  end

  always_ff @(posedge clk) begin
    fetch_data <= buffer_read_data;
  end

  // Entries past the queue's end take the fetched word whether or not it is
  // valid, which keeps each entry's input a four-way choice.
  for (genvar i = 0; i < QUEUE_WORDS; i++) begin : g_queue
    logic [255:0] next_one;
    logic [255:0] next_two;

    if (i + 1 < QUEUE_WORDS) begin : g_one
      assign next_one = queue[i + 1];
    end else begin : g_one_fetch
      assign next_one = fetch_data;
    end

    if (i + 2 < QUEUE_WORDS) begin : g_two
      assign next_two = queue[i + 2];
    end else begin : g_two_fetch
      assign next_two = fetch_data;
    end

    always_ff @(posedge clk) begin
      if (3'(i) + {1'b0, pop} >= queue_used) begin
        queue[i] <= fetch_data;
      end else begin
        case (pop)
          2'd1:    queue[i] <= next_one;
          2'd2:    queue[i] <= next_two;
          default: queue[i] <= queue[i];
        endcase
      end
    end
  end

  // byte cut
  logic [511:0] window;

  assign window = {queue[1], queue[0]};

  logic                       field_valid;
  logic [LANE_RATE-1:0]       field_mask;
  logic                       field_last;
  logic [COLUMN_BITS-1:0]     field_column;
  logic [5:0]                 field_count;
  logic                       field_int64;
  logic                       field_first;
  logic [6:0]                 field_width;
  logic [63:0]                field_dmin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= value_cycle;
    end
  end

  always_ff @(posedge clk) begin
    field_last   <= final_cycle;
    field_column <= column;
    field_count  <= count;
    field_int64  <= int64;
    field_first  <= page_first;
    field_width  <= width;
    field_dmin   <= dmin;
    for (int j = 0; j < LANE_RATE; j++) begin
      field_mask[j] <= values_left > 6'(j);
    end
  end

  logic [LANE_RATE-1:0][63:0] field_bits;

  for (genvar j = 0; j < LANE_RATE; j++) begin : g_cut
    // the first value always starts on a multiple of LANE_RATE bits
    localparam int LOW = (j == 0) ? SCALE : 0;

    logic [71:0]  bytes;
    logic [2:LOW] shift;

    always_ff @(posedge clk) begin
      bytes <= 72'(window >> {value_offset[j][8:3], 3'b000});
      shift <= value_offset[j][2:LOW];
    end

    // bit cut
    assign field_bits[j] = 64'(bytes >> (3'(shift) << LOW));
  end

  // width mask
  logic [63:0] width_mask;

  assign width_mask = field_width[6] ? {64{1'b1}} : ~({64{1'b1}} << field_width[5:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      value_valid <= 1'b0;
    end else begin
      value_valid <= field_valid;
    end
  end

  always_ff @(posedge clk) begin
    value_mask   <= field_mask;
    value_last   <= field_last;
    value_column <= field_column;
    value_count  <= field_count;
    value_int64  <= field_int64;
    value_first  <= field_first;
    for (int j = 0; j < LANE_RATE; j++) begin
      value_data[j] <= field_bits[j] & width_mask & {64{field_mask[j]}};
      value_dmin[j] <= field_dmin & {64{field_mask[j]}};
    end
  end

endmodule
