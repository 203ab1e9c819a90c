// Page input registers and the 16 KB staging window.
// Input beats are registered, buffered in a two-entry skid FIFO and written one
// word a cycle into a ring of 512 words. Even words live in macros 0 and 1, odd
// words in macros 2 and 3, so a sequential writer and the mover's sequential
// reader use different macro pairs. When both want one pair, the read wins and
// the write waits a cycle in a holding register, which then wins the next cycle.
module front_ingress (
  input  logic         core_clk,
  input  logic         reset_n,

  // page input
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0]  s_axis_tkeep,
  input  logic         s_axis_tuser,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,

  // beats to the prescan
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [5:0]   beat_bytes,
  output logic         beat_last,
  output logic         beat_user,
  output logic [9:0]   beat_word,
  output logic         window_space,
  input  logic         beat_take,
  input  logic         beat_write,

  // window reads from the mover
  input  logic         read_request,
  input  logic [9:0]   read_word,
  output logic         read_grant,
  output logic         read_valid,
  output logic [255:0] read_data,
  input  logic [9:0]   free_word
);

  // input registers
  logic         in_valid_q;
  logic         in_ready_q;
  logic [255:0] in_data_q;
  logic [31:0]  in_keep_q;
  logic         in_user_q;
  logic         in_last_q;

  always_ff @(posedge core_clk) begin
    in_data_q <= s_axis_tdata;
    in_keep_q <= s_axis_tkeep;
    in_user_q <= s_axis_tuser;
    in_last_q <= s_axis_tlast;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      in_valid_q <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      in_valid_q <= s_axis_tvalid;
      in_ready_q <= s_axis_tready;
    end
  end

  // skid FIFO, bypassed when empty
  logic         stage_valid;
  logic [289:0] stage_beat;
  logic         skid_push;
  logic         skid_pop;
  logic         skid_valid;
  logic [289:0] skid_head;
  logic         skid_full;
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [289:0] head_beat;

  assign stage_valid = in_valid_q & in_ready_q;
  assign stage_beat = {in_user_q, in_last_q, in_keep_q, in_data_q};
  assign skid_pop = beat_take & skid_valid;
  assign skid_push = stage_valid & (skid_valid | ~beat_take);

  front_fifo #(.WIDTH(290), .DEPTH(2)) u_skid (
    .core_clk   (core_clk),
    .reset_n    (reset_n),
    .push       (skid_push),
    .push_data  (stage_beat),
    .pop        (skid_pop),
    .head_valid (skid_valid),
    .head_data  (skid_head),
    .full       (skid_full)
  );

  assign head_beat = skid_valid ? skid_head : stage_beat;
  assign beat_valid = skid_valid | stage_valid;
  assign beat_data = head_beat[255:0];
  assign beat_last = head_beat[288];
  assign beat_user = head_beat[289];

  // tkeep is contiguous from byte 0
  always_comb begin
    beat_bytes = 6'd32;
    for (int i = 31; i >= 1; i--) begin
      if (!head_beat[256 + i]) begin
        beat_bytes = 6'(i);
      end
    end
  end

  // Ready assumes a beat arrives whenever ready is high, because the input
  // valid is only seen a cycle later.
  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (skid_count_next + {1'b0, s_axis_tready}) <= 2'd1;
    end
  end

  assign skid_count = skid_full ? 2'd2 : {1'b0, skid_valid};
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  // write pointer and holding register
  logic         new_write;
  logic         new_blocked;
  logic [9:0]   write_ptr;
  logic [9:0]   committed_ptr;
  logic         hold_valid;
  logic [9:0]   hold_word;
  logic [255:0] hold_data;

  assign new_write = beat_take & beat_write;
  assign window_space = (write_ptr - free_word) < 10'd512;
  assign beat_word = write_ptr;
  assign committed_ptr = hold_valid ? hold_word : write_ptr;

  // read arbitration
  logic       read_written;
  logic       read_conflict;

  assign read_written = (committed_ptr - read_word - 10'd1) < 10'd512;
  assign read_conflict = hold_valid & (hold_word[0] == read_word[0]);
  assign read_grant = read_request & read_written & ~read_conflict;
  assign new_blocked = new_write & read_grant & (read_word[0] == write_ptr[0]);

  always_ff @(posedge core_clk) begin
    if (new_blocked) begin
      hold_word <= write_ptr;
      hold_data <= beat_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      write_ptr <= '0;
      hold_valid <= 1'b0;
    end else begin
      write_ptr <= write_ptr + {9'd0, new_write};
      hold_valid <= new_blocked;
    end
  end

  // macro pairs
  logic [1:0]   pair_ce;
  logic [1:0]   pair_we;
  logic [7:0]   pair_addr  [2];
  logic [255:0] pair_wdata [2];
  logic [255:0] pair_rdata [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pair_ce[p] = 1'b0;
      pair_we[p] = 1'b0;
      pair_addr[p] = write_ptr[8:1];
      pair_wdata[p] = beat_data;
      if (read_grant && read_word[0] == 1'(p)) begin
        pair_ce[p] = 1'b1;
        pair_addr[p] = read_word[8:1];
      end else if (hold_valid && hold_word[0] == 1'(p)) begin
        pair_ce[p] = 1'b1;
        pair_we[p] = 1'b1;
        pair_addr[p] = hold_word[8:1];
        pair_wdata[p] = hold_data;
      end else if (new_write && !new_blocked && write_ptr[0] == 1'(p)) begin
        pair_ce[p] = 1'b1;
        pair_we[p] = 1'b1;
      end
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_pair
    for (genvar half = 0; half < 2; half++) begin : g_half
      sram_256x128 u_ram (
        .clk   (core_clk),
        .ce    (pair_ce[p]),
        .we    (pair_we[p]),
        .addr  (pair_addr[p]),
        .wdata (pair_wdata[p][128*half +: 128]),
        .rdata (pair_rdata[p][128*half +: 128])
      );
    end
  end

  // read data, registered straight off the macros
  logic [255:0] capture [2];
  logic [1:0]   read_pair;
  logic [1:0]   read_pending;

  always_ff @(posedge core_clk) begin
    capture[0] <= pair_rdata[0];
    capture[1] <= pair_rdata[1];
    read_pair <= {read_pair[0], read_word[0]};
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_pending <= '0;
    end else begin
      read_pending <= {read_pending[0], read_grant};
    end
  end

  assign read_valid = read_pending[1];
  assign read_data = read_pair[1] ? capture[1] : capture[0];

endmodule
