--- a/tb/agraffe_g2d_tb.sv
+++ b/tb/agraffe_g2d_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] ADDR_DY       = 12'h028;
   localparam logic [11:0] ADDR_PUSH     = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4732_4402;
+  localparam logic [31:0] ID_VALUE = 32'h4732_4403;
 
   localparam logic [31:0] BUSY        = 32'h0000_0001;
   localparam logic [31:0] QUEUE_ONE   = 32'h0000_0002;
