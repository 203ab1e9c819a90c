D1 testbench change, applied by make to a copy of tb/ under build/d1/src.

The top testbench checks PAGE_COUNT and ERROR_COUNT after every page of the
error case, sweeps a counter write across a bad page's last beat and across
a good page's, counts only good pages in the register test, and reads D1's
ID. The four-state bench reads D1's ID too. tb/ stays as released, so the
earlier revisions' benches are unchanged.

--- a/tb/scheat_dde_tb.sv
+++ b/tb/scheat_dde_tb.sv
@@ -18,7 +18,7 @@
   localparam logic [11:0] ADDR_PAGE_COUNT = 12'h010;
   localparam logic [11:0] ADDR_VALUE_COUNT = 12'h014;
   localparam logic [11:0] ADDR_ERROR_COUNT = 12'h018;
-  localparam logic [31:0] ID_VALUE = 32'h0DDE0001;
+  localparam logic [31:0] ID_VALUE = 32'h0DDE0002;
 
   // clocks and resets
   localparam real APB_PERIOD_NS = 10.0;
@@ -924,6 +924,10 @@
     logic [31:0] flags;
     logic [31:0] data;
     logic [579:0] closing;
+    int good_pages;
+    int bad_pages;
+    logic [31:0] page_count;
+    logic [31:0] error_count;
 
     load_case("errors", first, last);
 
@@ -946,6 +950,11 @@
     reset_both(100.0);
     stream(first, last, 0);
     wait_done(2000);
+    // good pages go to PAGE_COUNT and bad ones to ERROR_COUNT alone
+    good_pages = last - first - errors;
+    bad_pages = errors;
+    expect_reg(ADDR_PAGE_COUNT, good_pages);
+    expect_reg(ADDR_ERROR_COUNT, bad_pages);
     expect_reg(ADDR_ERR_STATUS, 32'h7, 32'h7);
     apb_write(ADDR_ERR_STATUS, 32'h7);
     expect_reg(ADDR_ERR_STATUS, 32'h0, 32'h7);
@@ -972,9 +981,21 @@
         apb_write(ADDR_ERR_STATUS, flags);
         expect_reg(ADDR_ERR_STATUS, 32'h0, 32'h7);
       end
+      if (errors_of(page, page + 1) == 0)
+        good_pages++;
+      else
+        bad_pages++;
+      apb_read(ADDR_PAGE_COUNT, page_count);
+      apb_read(ADDR_ERROR_COUNT, error_count);
+      if (page_count !== good_pages || error_count !== bad_pages)
+        fail($sformatf("case errors page %0d (code %0d): PAGE_COUNT %0d and ERROR_COUNT %0d, expected %0d and %0d",
+                       page - first, page_error[page], page_count, error_count, good_pages, bad_pages));
     end
     $display("ERR_STATUS checked page by page: %0d page header, %0d block header, %0d truncated", kinds[1],
              kinds[2], kinds[3]);
+
+    // D1: a bad page's last beat meets a PAGE_COUNT write
+    sweep_counter_write(first, last, 1'b1);
   endtask
 
   task automatic test_stalls();
@@ -1265,9 +1286,13 @@
   function automatic longint ends_by(input int first_page, input int end_page, input longint upto);
     longint total;
     total = 0;
-    for (int page = first_page; page < end_page; page++)
+    for (int page = first_page; page < end_page; page++) begin
+      // D1 leaves pages that end in error out of PAGE_COUNT
+      if (exp_mem[exp_page_start[page + 1] - 1][OUT_USER])
+        continue;
       if (exp_page_start[page + 1] - 1 < snk_idx && out_hs_cycle[exp_page_start[page + 1] - 1] <= upto)
         total++;
+    end
     return total;
   endfunction
 
@@ -1311,6 +1336,111 @@
                      low, high));
   endtask
 
+  // D1: we hold a page's last beat at the output, write one counter, and let
+  // the beat go one core cycle later on each pass, from before the write
+  // starts to after it ends, so that some pass meets the write in the same
+  // core cycle. The held page counts only in the other counter, so every pass
+  // reads back the written value and one more count in the other. hold_bad
+  // sends a bad page alone against a PAGE_COUNT write, else a bad page and the
+  // good page after it against an ERROR_COUNT write.
+  task automatic sweep_counter_write(input int first_page, input int end_page, input bit hold_bad);
+    int bad_pages [$];
+    int page;
+    int stream_end;
+    int held;
+    int waited;
+    int offsets;
+    int leave;
+    int first_leave;
+    int last_leave;
+    int select_at;
+    int finish_at;
+    int unsigned start;
+    int unsigned select_cycle;
+    logic [11:0] address;
+    logic [11:0] other;
+    logic [31:0] written;
+    logic [31:0] other_count;
+    logic [31:0] data;
+    string kind;
+
+    address = hold_bad ? ADDR_PAGE_COUNT : ADDR_ERROR_COUNT;
+    other = hold_bad ? ADDR_ERROR_COUNT : ADDR_PAGE_COUNT;
+    kind = "good";
+    if (hold_bad)
+      kind = "bad";
+    for (int index = first_page; index < end_page; index++)
+      if (errors_of(index, index + 1) != 0) begin
+        if (!hold_bad && (index + 1 == end_page || errors_of(index + 1, index + 2) != 0))
+          fail($sformatf("case errors page %0d is not followed by a good page", index - first_page));
+        bad_pages.push_back(index);
+      end
+    if (bad_pages.size() == 0)
+      fail("case errors holds no bad page");
+
+    // length of a write in core cycles, from the apb_clk edge before it
+    @(negedge apb_clk);
+    start = cycle;
+    apb_write(address, 32'h0);
+    offsets = cycle - start + 6;
+    apb_read(other, other_count);
+
+    for (int offset = 0; offset < offsets; offset++) begin
+      page = bad_pages[offset % bad_pages.size()];
+      stream_end = hold_bad ? page + 1 : page + 2;
+      held = exp_page_start[stream_end] - 1;
+      snk_until = held;
+      snk_mode = READY_UNTIL;
+      stream(page, stream_end, 0);
+      waited = 0;
+      while (snk_idx < held || m_axis_tvalid !== 1'b1) begin
+        core_cycles(1);
+        waited++;
+        if (waited > 5000)
+          fail($sformatf("last beat of case errors page %0d not offered", stream_end - 1 - first_page));
+      end
+      core_cycles(4);
+
+      written = (hold_bad ? 32'h6100_0000 : 32'h6200_0000) + offset * 32'h0001_0101;
+      @(negedge apb_clk);
+      start = cycle;
+      fork
+        apb_write(address, written);
+        begin
+          repeat (offset + 1) @(negedge core_clk);
+          snk_mode = READY_ALWAYS;
+        end
+        begin
+          wait (apb_psel === 1'b1);
+          select_cycle = cycle;
+        end
+      join
+      finish_at = cycle - start;
+      select_at = select_cycle - start;
+      wait_done(2000);
+      leave = out_hs_cycle[held] - start;
+      if (offset == 0)
+        first_leave = leave;
+      last_leave = leave;
+
+      apb_read(address, data);
+      if (data !== written)
+        fail($sformatf("%s reads %h, not the %h written, when %s page %0d ended %0d cycles after the write began",
+                       reg_name(address), data, written, kind, stream_end - 1 - first_page, leave - select_at));
+      other_count++;
+      apb_read(other, data);
+      if (data !== other_count)
+        fail($sformatf("%s reads %0d after %s page %0d met a write of %s, expected %0d", reg_name(other), data, kind,
+                       stream_end - 1 - first_page, reg_name(address), other_count));
+    end
+
+    // the passes must reach both sides of the write
+    $display("%s write against the end of a %s page at %0d offsets: beat left %0d to %0d, write %0d to %0d",
+             reg_name(address), kind, offsets, first_leave, last_leave, select_at, finish_at);
+    if (first_leave + 2 >= select_at || last_leave <= finish_at)
+      fail($sformatf("the %s sweep did not cross the write", reg_name(address)));
+  endtask
+
   task automatic test_regs();
     int counts_first;
     int counts_end;
@@ -1417,7 +1547,7 @@
     expect_reg(ADDR_ERR_STATUS, 32'h0, 32'h7);
     stream(errors_first, errors_end, 0);
     wait_done(2000);
-    pages += errors_end - errors_first;
+    pages += errors_end - errors_first - errors_of(errors_first, errors_end);
     values += values_of(errors_first, errors_end);
     errors = errors_of(errors_first, errors_end);
     expect_reg(ADDR_PAGE_COUNT, pages);
@@ -1479,6 +1609,9 @@
       check_counter_race(address, load_first, load_end, written, write_start, write_end, data, cycle, cycle);
     end
 
+    // D1: a good page's last beat meets an ERROR_COUNT write
+    sweep_counter_write(errors_first, errors_end, 1'b0);
+
     // CTRL.enable low holds the input
     apb_write(ADDR_CTRL, 32'h0);
     expect_reg(ADDR_CTRL, 32'h0, 32'h1);
--- a/tb/xcheck/xcheck_tb.sv
+++ b/tb/xcheck/xcheck_tb.sv
@@ -27,7 +27,7 @@
   localparam logic [11:0] ADDR_PAGE_COUNT = 12'h010;
   localparam logic [11:0] ADDR_VALUE_COUNT = 12'h014;
   localparam logic [11:0] ADDR_MISSING = 12'h020;
-  localparam logic [31:0] ID_VALUE = 32'h0DDE0001;
+  localparam logic [31:0] ID_VALUE = 32'h0DDE0002;
 
   logic         core_clk = 1'b0;
   logic         apb_clk = 1'b0;
