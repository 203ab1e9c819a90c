E0 prescan change, applied by make to a copy of rtl/ under build/e0/src and
under build/rate2/src.

A block or page header that starts late in the newest beat is parsed from
the bytes at hand while no beat comes in, and the page end goes out once
the page's output is fixed (its last block released, or its first fault),
before the rest of the page's input is dropped up to its last beat. The
frozen RTL in rtl/ stays as released, so every earlier revision rebuilds as
it was.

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
@@ -142,8 +145,17 @@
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
@@ -172,7 +184,7 @@
   assign a_remaining = {slot[4:0], 5'd0} + {4'd0, store_bytes[0]} - {5'd0, position[4:0]};
 
   always_comb begin
-    if (!last_seen) begin
+    if (!last_seen && !a_early) begin
       a_avail_next = 4'd14;
     end else if (!slot_here || a_remaining[9]) begin
       a_avail_next = 4'd0;
@@ -189,6 +201,7 @@
       a_avail <= a_avail_next;
       a_word <= store_word[slot[1:0]];
       a_offset <= position[4:0];
+      a_early_q <= a_early;
     end
   end
 
@@ -308,26 +321,28 @@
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
@@ -397,7 +412,12 @@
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
@@ -408,6 +428,7 @@
       taken <= '0;
       position <= '0;
       a_valid <= 1'b0;
+      early_short <= 1'b0;
       pend_valid <= 1'b0;
       good_blocks <= '0;
       page_error <= ERR_NONE;
@@ -416,6 +437,12 @@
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
@@ -437,7 +464,7 @@
           if (b_page) begin
             if (b_error != ERR_NONE) begin
               page_error <= b_error;
-              state <= ST_DROP;
+              state <= ST_CLOSE;
             end else begin
               position <= position + {9'd0, b_length};
               field <= field + 2'd1;
@@ -452,11 +479,11 @@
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
@@ -467,36 +494,40 @@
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
 
