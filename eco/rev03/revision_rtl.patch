--- a/rtl/g2d_regs.sv
+++ b/rtl/g2d_regs.sv
@@ -42,7 +42,7 @@
   localparam logic [9:0] ADDR_DY = 10'h00a;
   localparam logic [9:0] ADDR_PUSH = 10'h00b;
   localparam logic [23:0] ID_PART = 24'h47_3244;
-  localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [7:0] ID_REVISION = 8'h03;
 
   // Transfer decode
   logic [9:0] index;
