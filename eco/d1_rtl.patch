D1 register change, applied by make to a copy of rtl/ under build/d1/src.

From D1 on a page that ends in error counts in ERROR_COUNT alone, so
PAGE_COUNT counts good pages, and ID reads 0x0DDE0002. The frozen RTL in
rtl/ stays A0's, so every earlier revision rebuilds as released.

--- a/rtl/dde_regs.sv
+++ b/rtl/dde_regs.sv
@@ -22,7 +22,8 @@
   input  logic [2:0]  error_seen
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h0dde_0001;
+  // D1 counts good pages alone, and says so in its ID
+  localparam logic [31:0] BLOCK_ID = 32'h0dde_0002;
 
   localparam logic [2:0] REG_ID = 3'd0;
   localparam logic [2:0] REG_CTRL = 3'd1;
--- a/rtl/scheat_dde.sv
+++ b/rtl/scheat_dde.sv
@@ -397,7 +397,8 @@
       count_error_q <= 1'b0;
       count_values_q <= 4'd0;
     end else begin
-      count_page_q <= count_page;
+      // from D1 on a page that ends in error counts as an error alone
+      count_page_q <= count_page && !count_error;
       count_error_q <= count_error;
       count_values_q <= count_values;
     end
