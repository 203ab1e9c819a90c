E0 RTL change, applied by make to a copy of rtl/ under build/e0/src and
under build/rate2/src.

A block header that starts late in the newest beat is parsed from the
bytes at hand while no beat comes in, and the page end goes out once the
page's output is fixed (its last block released, or its first fault). The
rest of the page's input is taken and dropped up to its last beat, also
while the end waits for the mover. The protocol checks of the top's queues,
the merge and the lane's units are back, armed by the first reset, so a
random start cannot fire them. Synthesis drops them, so every netlist is
the same as without them. The frozen RTL in rtl/ stays as released, so
every earlier revision rebuilds as it was.

--- a/rtl/dde_merge.sv
+++ b/rtl/dde_merge.sv
@@ -485,4 +485,27 @@
 
   assign page_open = state != PAGE_IDLE || event_ready || space != SPACE_BITS'(CAPACITY) || holds_beat;
 
+  // Protocol checks
+  // They arm once rst_n has been low at three edges in a row, because a
+  // random start can show rst_n high, or low for an edge or two, before any
+  // reset has come. They sample at the clock edge, so the edge that ends a
+  // reset is not judged on the values held in reset.
+  logic [1:0] checks_reset = '0;
+  logic       checks_armed = 1'b0;
+
+  always_ff @(posedge core_clk) begin
+    checks_reset <= {checks_reset[0], !rst_n};
+    if (!rst_n && &checks_reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (checks_armed && rst_n) begin
+      // a lane drains exactly in the slots scheduled for it
+      assert (drain_valid == slot_lane[LAST])
+        else $error("lane drain outside its scheduled slot");
+    end
+  end
+
 endmodule
--- a/rtl/dde_out_fifo.sv
+++ b/rtl/dde_out_fifo.sv
@@ -137,4 +137,26 @@
 
   assign holds_beat = out_valid || skid_valid || stored;
 
+  // Protocol checks
+  // They arm once rst_n has been low at three edges in a row, because a
+  // random start can show rst_n high, or low for an edge or two, before any
+  // reset has come. They sample at the clock edge, so the edge that ends a
+  // reset is not judged on the values held in reset.
+  logic [1:0] checks_reset = '0;
+  logic       checks_armed = 1'b0;
+
+  always_ff @(posedge core_clk) begin
+    checks_reset <= {checks_reset[0], !rst_n};
+    if (!rst_n && &checks_reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (checks_armed && rst_n) begin
+      assert (!(store_write && !from_store && count == COUNT_BITS'(ENTRIES)))
+        else $error("result FIFO overflow");
+    end
+  end
+
 endmodule
--- a/rtl/dde_queue.sv
+++ b/rtl/dde_queue.sv
@@ -50,4 +50,28 @@
   assign head_valid = count != '0;
   assign head_data = entry[0];
 
+  // Protocol checks
+  // They arm once rst_n has been low at three edges in a row, because a
+  // random start can show rst_n high, or low for an edge or two, before any
+  // reset has come. They sample at the clock edge, so the edge that ends a
+  // reset is not judged on the values held in reset.
+  logic [1:0] checks_reset = '0;
+  logic       checks_armed = 1'b0;
+
+  always_ff @(posedge core_clk) begin
+    checks_reset <= {checks_reset[0], !rst_n};
+    if (!rst_n && &checks_reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge core_clk) begin
+    if (checks_armed && rst_n) begin
+      assert (!(push && !pop && count == COUNT_BITS'(DEPTH)))
+        else $error("queue overflow");
+      assert (!(pop && count == '0))
+        else $error("queue underflow");
+    end
+  end
+
 endmodule
--- a/rtl/front_prescan.sv
+++ b/rtl/front_prescan.sv
@@ -3,7 +3,9 @@
 // position: stage A cuts 14 bytes at the position out of two beats, stage B
 // decodes them, so a header is parsed in two cycles and the next header's
 // position is known right after. A block's descriptor is held until its last
-// byte has been taken, and the page end goes out after the page's last beat.
+// byte has been taken. The page end goes out once the page's output is fixed
+// (its last block released, or its first fault), and the rest of the page's
+// input is then dropped up to its last beat.
 module front_prescan
   import dde_pkg::*;
 (
@@ -46,8 +48,8 @@
     ST_PAGE,
     ST_BLOCK,
     ST_TAIL,
-    ST_DROP,
-    ST_CLOSE
+    ST_CLOSE,
+    ST_DROP
   } state_t;
 
   state_t       state;
@@ -63,6 +65,7 @@
   logic [24:0]  good_blocks;
   logic [1:0]   page_error;
   logic         first_pending;
+  logic         early_short;
 
   // beat store, slot 0 newest
   logic [255:0] store_data  [4];
@@ -116,8 +119,10 @@
   assign parsing = (state == ST_PAGE) || (state == ST_BLOCK);
   assign beat_write = parsing || (state == ST_TAIL && pend_valid && !tail_here);
 
+  // While the page's end waits for the mover, the rest of the page is
+  // still taken and dropped, so trailing bytes cost the stream no cycle.
   always_comb begin
-    accept = !last_seen && state != ST_CLOSE;
+    accept = !last_seen;
     if (parsing && slot_here && slot >= 8'd3) begin
       accept = 1'b0;
     end
@@ -142,8 +147,17 @@
   logic [9:0]   a_remaining;
   logic [3:0]   a_avail_next;
 
+  logic         a_early;
+  logic         a_early_q;
+
   assign a_fits = (state == ST_BLOCK) ? (position[4:0] <= 5'd18) : (position[4:0] <= 5'd22);
-  assign a_data_ready = last_seen || (slot_here && (a_fits || slot != 8'd0));
+
+  // A header that starts late in the newest beat is parsed from the bytes at
+  // hand while no beat comes in. Should they fall short, it waits for the
+  // next beat as before, so a stream that keeps coming loses no cycle.
+  assign a_early = !last_seen && slot_here && slot == 8'd0 && !a_fits;
+  assign a_data_ready = last_seen || (slot_here && (a_fits || slot != 8'd0))
+                      || (a_early && !beat_take && !early_short);
 
   always_comb begin
     a_fire = 1'b0;
@@ -172,7 +186,7 @@
   assign a_remaining = {slot[4:0], 5'd0} + {4'd0, store_bytes[0]} - {5'd0, position[4:0]};
 
   always_comb begin
-    if (!last_seen) begin
+    if (!last_seen && !a_early) begin
       a_avail_next = 4'd14;
     end else if (!slot_here || a_remaining[9]) begin
       a_avail_next = 4'd0;
@@ -189,6 +203,7 @@
       a_avail <= a_avail_next;
       a_word <= store_word[slot[1:0]];
       a_offset <= position[4:0];
+      a_early_q <= a_early;
     end
   end
 
@@ -308,26 +323,28 @@
   assign b_data_length = {2'd0, b_widths[6:0], 2'd0} + {2'd0, b_widths[13:7], 2'd0}
                        + {2'd0, b_widths[20:14], 2'd0} + {2'd0, b_widths[27:21], 2'd0};
 
-  // stage B outcome
+  // stage B outcome; an early cut that ends inside the header is no fault
   logic       b_page;
   logic       b_block;
   logic [1:0] b_error;
+  logic       b_retry;
   logic       page_start_push;
 
-  assign b_page = a_valid && state == ST_PAGE;
-  assign b_block = a_valid && state == ST_BLOCK;
+  assign b_retry = a_valid && a_early_q && b_error == ERR_TRUNCATED;
+  assign b_page = a_valid && !b_retry && state == ST_PAGE;
+  assign b_block = a_valid && !b_retry && state == ST_BLOCK;
 
   always_comb begin
     b_error = ERR_NONE;
     if (!b_found) begin
       if (b_short) begin
         b_error = ERR_TRUNCATED;
-      end else if (b_page) begin
+      end else if (state == ST_PAGE) begin
         b_error = ERR_PAGE_HEADER;
       end else begin
         b_error = ERR_BLOCK_HEADER;
       end
-    end else if (b_page) begin
+    end else if (state == ST_PAGE) begin
       if (field == 2'd0 && b_raw != 70'd128) begin
         b_error = ERR_PAGE_HEADER;
       end
@@ -397,7 +414,12 @@
     end
   end
 
-  // page state
+  // page state; the next page starts once the end is sent and the last beat
+  // taken
+  logic page_restart;
+
+  assign page_restart = last_seen && ((state == ST_CLOSE && item_ready) || state == ST_DROP);
+
   always_ff @(posedge core_clk) begin
     if (!reset_n) begin
       state <= ST_PAGE;
@@ -408,6 +430,7 @@
       taken <= '0;
       position <= '0;
       a_valid <= 1'b0;
+      early_short <= 1'b0;
       pend_valid <= 1'b0;
       good_blocks <= '0;
       page_error <= ERR_NONE;
@@ -416,6 +439,12 @@
       a_valid <= a_fire;
 
       if (beat_take) begin
+        early_short <= 1'b0;
+      end else if (b_retry) begin
+        early_short <= 1'b1;
+      end
+
+      if (beat_take) begin
         taken <= taken + 8'd1;
         page_fresh <= 1'b0;
         if (page_fresh) begin
@@ -437,7 +466,7 @@
           if (b_page) begin
             if (b_error != ERR_NONE) begin
               page_error <= b_error;
-              state <= ST_DROP;
+              state <= ST_CLOSE;
             end else begin
               position <= position + {9'd0, b_length};
               field <= field + 2'd1;
@@ -452,11 +481,11 @@
           if (pend_truncated) begin
             pend_valid <= 1'b0;
             page_error <= ERR_TRUNCATED;
-            state <= ST_DROP;
+            state <= ST_CLOSE;
           end else if (b_block) begin
             if (b_error != ERR_NONE) begin
               page_error <= b_error;
-              state <= ST_DROP;
+              state <= ST_CLOSE;
             end else begin
               pend_valid <= 1'b1;
               position <= b_block_next;
@@ -467,36 +496,40 @@
           end
         end
 
+        // The bytes after the last block are dropped, so the page's
+        // output is fixed once that block is released.
         ST_TAIL: begin
           if (pend_truncated) begin
             pend_valid <= 1'b0;
             page_error <= ERR_TRUNCATED;
-            state <= ST_DROP;
-          end else if (last_seen && !pend_valid) begin
+            state <= ST_CLOSE;
+          end else if (!pend_valid) begin
             state <= ST_CLOSE;
           end
         end
 
-        ST_DROP: begin
-          if (last_seen) begin
-            state <= ST_CLOSE;
+        ST_CLOSE: begin
+          if (item_ready) begin
+            state <= ST_DROP;
           end
         end
 
         default: begin
-          if (item_ready) begin
-            state <= ST_PAGE;
-            field <= '0;
-            last_seen <= 1'b0;
-            page_fresh <= 1'b1;
-            taken <= '0;
-            position <= '0;
-            good_blocks <= '0;
-            page_error <= ERR_NONE;
-            first_pending <= 1'b1;
-          end
+          // ST_DROP: input up to the last beat is taken and not written
         end
       endcase
+
+      if (page_restart) begin
+        state <= ST_PAGE;
+        field <= '0;
+        last_seen <= 1'b0;
+        page_fresh <= 1'b1;
+        taken <= '0;
+        position <= '0;
+        good_blocks <= '0;
+        page_error <= ERR_NONE;
+        first_pending <= 1'b1;
+      end
     end
   end
 
--- a/rtl/lane_fixup.sv
+++ b/rtl/lane_fixup.sv
@@ -269,4 +269,32 @@
     drain_data <= fixed;
   end
 
+  // Protocol checks
+  // They arm once rst_n has been low at three edges in a row, because a
+  // random start can show rst_n high, or low for an edge or two, before any
+  // reset has come. They sample at the clock edge, so the edge that ends a
+  // reset is not judged on the values held in reset.
+  logic [1:0] checks_reset = '0;
+  logic       checks_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    checks_reset <= {checks_reset[0], !rst_n};
+    if (!rst_n && &checks_reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (checks_armed && rst_n) begin
+      assert (!(grant_q && !ready_sent))
+        else $error("drain grant without a ready miniblock");
+      assert (!(info_push && info_used == 4'(INFO_DEPTH)))
+        else $error("miniblock queue overflow");
+      assert (!(base_valid_q && base_used == BASE_BITS'(BASE_SLOTS) && !base_pop))
+        else $error("base queue overflow");
+      assert (!(drain_end && retire))
+        else $error("two base credits in one cycle");
+    end
+  end
+
 endmodule
--- a/rtl/lane_ingress.sv
+++ b/rtl/lane_ingress.sv
@@ -163,4 +163,28 @@
     end
   end
 
+  // Protocol checks
+  // They arm once rst_n has been low at three edges in a row, because a
+  // random start can show rst_n high, or low for an edge or two, before any
+  // reset has come. They sample at the clock edge, so the edge that ends a
+  // reset is not judged on the values held in reset.
+  logic [1:0] checks_reset = '0;
+  logic       checks_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    checks_reset <= {checks_reset[0], !rst_n};
+    if (!rst_n && &checks_reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (checks_armed && rst_n) begin
+      assert (!(desc_in_valid && queue_used == (DESC_BITS + 1)'(LANE_DESCS)))
+        else $error("descriptor queue overflow");
+      assert (free_pending != 4'hf)
+        else $error("word credit counter overflow");
+    end
+  end
+
 endmodule
--- a/rtl/lane_result.sv
+++ b/rtl/lane_result.sv
@@ -158,4 +158,26 @@
     .read_data    (read_data_b)
   );
 
+  // Protocol checks
+  // They arm once rst_n has been low at three edges in a row, because a
+  // random start can show rst_n high, or low for an edge or two, before any
+  // reset has come. They sample at the clock edge, so the edge that ends a
+  // reset is not judged on the values held in reset.
+  logic [1:0] checks_reset = '0;
+  logic       checks_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    checks_reset <= {checks_reset[0], !rst_n};
+    if (!rst_n && &checks_reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (checks_armed && rst_n) begin
+      assert (!(sum_valid && sum_mask != '0 && used == (SLOT_BITS + 1)'(WRITE_SLOTS)))
+        else $error("result write buffer overflow");
+    end
+  end
+
 endmodule
--- a/rtl/lane_unpack.sv
+++ b/rtl/lane_unpack.sv
@@ -369,4 +369,30 @@
     end
   end
 
+  // Protocol checks
+  // They arm once rst_n has been low at three edges in a row, because a
+  // random start can show rst_n high, or low for an edge or two, before any
+  // reset has come. They sample at the clock edge, so the edge that ends a
+  // reset is not judged on the values held in reset.
+  logic [1:0] checks_reset = '0;
+  logic       checks_armed = 1'b0;
+
+  always_ff @(posedge clk) begin
+    checks_reset <= {checks_reset[0], !rst_n};
+    if (!rst_n && &checks_reset) begin
+      checks_armed <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (checks_armed && rst_n) begin
+      assert (queue_used - {1'b0, pop} + {2'b00, fetch_valid} <= 3'(QUEUE_WORDS))
+        else $error("word queue overflow");
+      assert (!(tot_credit_q && total_credits == TOTAL_BITS'(TOTAL_CREDITS)))
+        else $error("total credit without a total outstanding");
+      assert (!(write_done && write_credits == WRITE_BITS'(WRITE_SLOTS)))
+        else $error("write credit returned twice");
+    end
+  end
+
 endmodule
