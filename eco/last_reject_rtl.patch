--- a/rtl/g2d_regs.sv
+++ b/rtl/g2d_regs.sv
@@ -3,7 +3,8 @@
 // A transfer starts when reg_req is high and reg_ack low, and is acknowledged
 // one cycle later. A PUSH waits without acknowledge while the clk domain is not
 // ready, and is then either rejected (IRQ.REJECT) or handed to the crossing in
-// the cycle it is decided. STATUS is a copy of the last status update.
+// the cycle it is decided. STATUS is a copy of the last status update, with
+// CMD_PENDING, CLK_READY and LAST_REJECT, which are current.
 module g2d_regs
   import g2d_pkg::*;
 (
@@ -40,7 +41,7 @@
   localparam logic [9:0] ADDR_DX = 10'h009;
   localparam logic [9:0] ADDR_DY = 10'h00a;
   localparam logic [9:0] ADDR_PUSH = 10'h00b;
-  localparam logic [31:0] ID_VALUE = 32'h4732_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4732_4402;
 
   // Transfer decode
   logic [9:0] index;
@@ -278,6 +279,28 @@
     end
   end
 
+  // Reject cause (STATUS.LAST_REJECT)
+  // The first condition of rule 2 of section Command push that holds: 1 for
+  // CMD_PENDING (a PUSH is handled only with CLK_READY high, where a full
+  // crossing is all that clears cmd_ready), 2 for SRC_SIZE, 3 for DX or DY.
+  // A rejected PUSH and a write to IRQ are separate transfers, so the field
+  // takes the later of the two. The flops run on cfg_clk with a hold term,
+  // as irq_pending does, so that the field needs no clock gate.
+  logic [1:0] last_reject;
+  logic [1:0] reject_code;
+
+  assign reject_code = ~cmd_ready ? 2'd1 : size_bad ? 2'd2 : 2'd3;
+
+  always_ff @(posedge cfg_clk) begin
+    if (rst) begin
+      last_reject <= '0;
+    end else if (push_reject) begin
+      last_reject <= reject_code;
+    end else if (irq_clear[1]) begin
+      last_reject <= '0;
+    end
+  end
+
   // Read data
   logic [31:0] read_value;
   logic        rdata_clk;
@@ -287,7 +310,8 @@
     case (index)
       ADDR_ID: read_value = ID_VALUE;
       ADDR_CTRL: read_value[1:0] = ctrl_enable;
-      ADDR_STATUS: read_value = {status_copy.done_count, 11'd0, clk_ready, cmd_pending, status_copy.queue_level, status_copy.busy};
+      ADDR_STATUS: read_value = {status_copy.done_count, 9'd0, last_reject, clk_ready, cmd_pending,
+                                 status_copy.queue_level, status_copy.busy};
       ADDR_IRQ: read_value[1:0] = irq_pending;
       ADDR_MODE: read_value = {16'd0, mode_alpha, 6'd0, mode_rotation};
       ADDR_RECT: read_value = {9'd0, rect_height, 9'd0, rect_width};
