--- a/tb/README.rst
+++ b/tb/README.rst
@@ -8,7 +8,10 @@
 stream is taken by a ``tb_stream_checker`` that compares every beat with the
 expected file, ``tlast`` included, in order and with nothing extra. The
 register port is driven by tasks in the top module, which stage each command
-in MODE to DY, wait for CMD_PENDING to fall and then write PUSH.
+in MODE to DY, wait for CMD_PENDING to fall and then write PUSH. A transfer
+normally starts one cycle after the previous ``reg_ack``. The checks of
+STATUS.LAST_REJECT that concern the next transfer start it in the cycle right
+after ``reg_ack`` instead, which the interface allows.
 
 A case is a folder under ``tests/cases`` that the model writes. The bench
 reads ``meta.hex`` first and refuses a case whose files do not hold exactly
@@ -69,15 +72,24 @@
    ``+test=stalls +seed=2``    as above, another seed
    ``+test=reset_clk``         ``rst_n`` alone for 24 cycles mid-traffic with ``out_tready`` held low,
                                then a beat on every input and a PUSH in the first cycle after it and
-                               the small case. Then ``rst_n`` again for 100 ns with a command waiting,
-                               released 0.1 ns after a ``cfg_clk`` edge, and the small case once more
-   ``+test=reset_cfg``         ``cfg_rst_n`` alone in the middle of the workload and held until it
-                               ends, a CTRL write held across the reset, STATUS without an interrupt
-                               afterwards, then the small case
-   ``+test=regs``              register map, rejected pushes, interrupt enables, the queue of three
-                               held commands with a fourth push rejected, the largest legal
-                               command dropped by ``rst_n``, and then the small case 12 times with
-                               DONE_IE set, for the interrupt delay
+                               the small case. Then ``rst_n`` again for 100 ns with a command waiting
+                               and LAST_REJECT at 3, which the reset must keep. A PUSH with SRC_SIZE
+                               0 is held from inside the reset, must not be acknowledged before the
+                               release and is then rejected with code 2. The release is 0.1 ns after
+                               a ``cfg_clk`` edge, and the small case runs once more
+   ``+test=reset_cfg``         ``cfg_rst_n`` alone in the middle of the workload, after a PUSH
+                               rejected with code 2, and held until the workload ends. A CTRL write
+                               is held across the reset, STATUS follows in the next transfer with
+                               LAST_REJECT at 0, and later without an interrupt, then the small case
+   ``+test=regs``              register map, rejected pushes with the LAST_REJECT code of each
+                               reason and of size and step at once, IRQ writes that clear the code
+                               or leave it, a clear and a reject in back-to-back transfers, and
+                               interrupt enables. Then a PUSH right after an accepted one (code 1
+                               with the queue empty, kept by the next accepted PUSH), the queue of
+                               three held commands with a fourth push rejected, also with a bad size
+                               or step (code 1 in both), the largest legal command dropped by
+                               ``rst_n``, and then the small case 12 times with DONE_IE set, for the
+                               interrupt delay
    ``+test=scan``              ``rst_n`` and then ``cfg_rst_n`` alone in test mode (``scan_mode`` high,
                                ``scan_en`` low) with a read held during ``cfg_rst_n``, then a full
                                reset in function mode and the small case
--- a/tb/agraffe_g2d_tb.sv
+++ b/tb/agraffe_g2d_tb.sv
@@ -22,7 +22,7 @@
   localparam logic [11:0] ADDR_DY       = 12'h028;
   localparam logic [11:0] ADDR_PUSH     = 12'h02C;
 
-  localparam logic [31:0] ID_VALUE = 32'h4732_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4732_4402;
 
   localparam logic [31:0] BUSY        = 32'h0000_0001;
   localparam logic [31:0] QUEUE_ONE   = 32'h0000_0002;
@@ -30,7 +30,13 @@
   localparam logic [31:0] CMD_PENDING = 32'h0000_0008;
   localparam logic [31:0] CLK_READY   = 32'h0000_0010;
   localparam logic [31:0] DONE_COUNT  = 32'hFFFF_0000;
-  localparam logic [31:0] STATUS_ALL  = 32'hFFFF_001F;
+  localparam logic [31:0] STATUS_ALL  = 32'hFFFF_007F;
+
+  // LAST_REJECT codes
+  localparam logic [1:0] REJECT_NONE    = 2'd0;
+  localparam logic [1:0] REJECT_PENDING = 2'd1;
+  localparam logic [1:0] REJECT_SIZE    = 2'd2;
+  localparam logic [1:0] REJECT_STEP    = 2'd3;
 
   localparam logic [31:0] IRQ_DONE   = 32'h1;
   localparam logic [31:0] IRQ_REJECT = 32'h2;
@@ -194,8 +200,8 @@
   endtask
 
   function automatic string status_text(input logic [31:0] status);
-    return $sformatf("0x%08h (BUSY %0d, QUEUE_LEVEL %0d, CMD_PENDING %0d, CLK_READY %0d, DONE_COUNT %0d)",
-                     status, status[0], status[2:1], status[3], status[4], status[31:16]);
+    return $sformatf("0x%08h (BUSY %0d, QUEUE_LEVEL %0d, CMD_PENDING %0d, CLK_READY %0d, LAST_REJECT %0d, DONE_COUNT %0d)",
+                     status, status[0], status[2:1], status[3], status[4], status[6:5], status[31:16]);
   endfunction
 
   // Stream ports in reset
@@ -314,6 +320,30 @@
       fail($sformatf("%s: reg_irq %0b with IRQ 0x%0h and CTRL 0x%0h", what, reg_irq, irq, ctrl_shadow));
   endtask
 
+  // Transfers that start in the cycle right after the previous reg_ack
+  task automatic reg_write_next(input logic [11:0] address, input logic [31:0] data);
+    logic [31:0] unused;
+    reg_issue(1, address, data, unused);
+  endtask
+
+  task automatic reg_read_next(input logic [11:0] address, output logic [31:0] data);
+    reg_issue(0, address, '0, data);
+  endtask
+
+  function automatic logic [31:0] reject_field(input logic [1:0] code);
+    return 32'(code) << 5;
+  endfunction
+
+  task automatic reject_expect(input logic [1:0] code, input string what, input bit next = 0);
+    logic [31:0] status;
+    if (next)
+      reg_read_next(ADDR_STATUS, status);
+    else
+      reg_read(ADDR_STATUS, status);
+    if (status[6:5] !== code)
+      fail($sformatf("%s: LAST_REJECT %0d, expected %0d, STATUS %s", what, status[6:5], code, status_text(status)));
+  endtask
+
   // Case files
   function automatic int data_lines(input string path);
     int file;
@@ -689,6 +719,9 @@
     reg_read(ADDR_STATUS, status);
     if (!status[4])
       fail($sformatf("reset_clk: CLK_READY low after the PUSH was acknowledged, STATUS %s", status_text(status)));
+    if (status[6:5] !== REJECT_NONE)
+      fail($sformatf("reset_clk: LAST_REJECT set by the PUSH made in the first cycle after rst_n, STATUS %s",
+                     status_text(status)));
     reg_expect(ADDR_CTRL, 32'h3, "reset_clk: CTRL kept through rst_n");
     stop_pushing = 0;
     push_commands(1, command_count - 1);
@@ -699,11 +732,19 @@
   task automatic clk_reset_near_cfg_edge();
     logic [31:0] status;
     real asserted_at;
+    int held_cycles;
     stage_command(0);
     status_wait(CMD_PENDING, 0, STATUS_READS, "reset_clk: before the held command", status);
     reg_write(ADDR_PUSH, 32'h1);
     status_wait(STATUS_ALL, CLK_READY | BUSY | ((32'(done_base) << 16) & DONE_COUNT), STATUS_READS,
                 "reset_clk: the held command", status);
+
+    // A reject for rst_n to keep, then a bad size for the PUSH held through rst_n
+    reg_write(ADDR_DY, 32'h0);
+    reg_write(ADDR_PUSH, 32'h1);
+    reject_expect(REJECT_STEP, "reset_clk: PUSH with DY 0 before rst_n");
+    reg_write(ADDR_DY, command_words[6]);
+    reg_write(ADDR_SRC_SIZE, 32'h0);
     repeat (50) @(posedge clk);
 
     @(negedge clk);
@@ -712,17 +753,48 @@
     asserted_at = $realtime;
     stop_streams();
     status_wait(CLK_READY, 0, 20, "reset_clk: CLK_READY during rst_n", status);
-    while ($realtime < asserted_at + 100.0)
+    if (status[6:5] !== REJECT_STEP)
+      fail($sformatf("reset_clk: LAST_REJECT not kept by rst_n, STATUS %s", status_text(status)));
+    reg_expect(ADDR_IRQ, IRQ_REJECT, "reset_clk: IRQ during rst_n");
+
+    // PUSH held while CLK_READY is low
+    @(negedge cfg_clk);
+    reg_req = 1;
+    reg_we = 1;
+    reg_addr = ADDR_PUSH;
+    reg_wdata = 32'h1;
+    held_cycles = 0;
+    while ($realtime < asserted_at + 100.0) begin
       @(posedge cfg_clk);
+      #1.0;
+      if (reg_ack)
+        fatal("reset_clk: PUSH acknowledged while rst_n was low");
+      held_cycles++;
+    end
     @(posedge cfg_clk);
     #0.1;
     rst_n = 1;
     done_base = 0;
-    status_wait(STATUS_ALL, CLK_READY, STATUS_READS, "reset_clk: after rst_n released 0.1 ns after a cfg_clk edge",
-                status);
+    for (int cycles = 0; ; cycles++) begin
+      @(negedge cfg_clk);
+      if (reg_ack)
+        break;
+      if (cycles > ACK_CYCLES)
+        fatal("reset_clk: the PUSH held through rst_n was never acknowledged");
+      held_cycles++;
+    end
+    reg_req = 0;
+    reg_we = 0;
+    $display("reset_clk: PUSH held for %0d cfg_clk cycles", held_cycles);
+    reject_expect(REJECT_SIZE, "reset_clk: PUSH with SRC_SIZE 0 held through rst_n", 1);
+    reg_expect(ADDR_IRQ, IRQ_REJECT, "reset_clk: IRQ after the PUSH held through rst_n");
+
+    status_wait(STATUS_ALL, CLK_READY | reject_field(REJECT_SIZE), STATUS_READS,
+                "reset_clk: after rst_n released 0.1 ns after a cfg_clk edge", status);
     repeat (20) @(negedge cfg_clk);
-    reg_expect(ADDR_STATUS, CLK_READY, "reset_clk: STATUS settled after rst_n");
+    reg_expect(ADDR_STATUS, CLK_READY | reject_field(REJECT_SIZE), "reset_clk: STATUS settled after rst_n");
     reg_write(ADDR_IRQ, IRQ_DONE | IRQ_REJECT);
+    reject_expect(REJECT_NONE, "reset_clk: LAST_REJECT after clearing IRQ");
   endtask
 
   task automatic test_reset_clk();
@@ -752,6 +824,11 @@
         fatal($sformatf("reset_cfg: tile %0d never reached out_", target));
       @(posedge clk);
     end
+
+    // A reject for cfg_rst_n to clear
+    reg_write(ADDR_SRC_SIZE, 32'h0);
+    reg_write(ADDR_PUSH, 32'h1);
+    reject_expect(REJECT_SIZE, "reset_cfg: PUSH with SRC_SIZE 0 before cfg_rst_n");
     if (u_out.finished())
       fatal("reset_cfg: the last command finished before cfg_rst_n could be asserted");
 
@@ -787,6 +864,7 @@
     reg_req = 0;
     reg_we = 0;
     ctrl_shadow = 3;
+    reject_expect(REJECT_NONE, "reset_cfg: LAST_REJECT right after the first write after cfg_rst_n", 1);
     reg_expect(ADDR_CTRL, 32'h3, "reset_cfg: CTRL written in the first cycle after cfg_rst_n");
     for (int field = 0; field < 7; field++)
       reg_expect(ADDR_MODE + 12'(4 * field), 32'h0, "reset_cfg: staging register after cfg_rst_n");
@@ -842,11 +920,12 @@
   endtask
 
   // Register map, rejects, interrupts and the command queue
-  task automatic push_expect_reject(input string what);
+  task automatic push_expect_reject(input string what, input logic [1:0] code);
     reg_write(ADDR_PUSH, 32'h1);
+    reg_expect(ADDR_STATUS, CLK_READY | reject_field(code) | ((32'(done_base) << 16) & DONE_COUNT),
+               {what, ": STATUS after the PUSH"});
     reg_expect(ADDR_IRQ, IRQ_REJECT, {what, ": IRQ after the PUSH"});
     irq_level_expect(what);
-    reg_expect(ADDR_STATUS, CLK_READY | ((32'(done_base) << 16) & DONE_COUNT), {what, ": STATUS after the PUSH"});
   endtask
 
   task automatic regs_map();
@@ -889,38 +968,55 @@
 
     stage_command(0);
     reg_write(ADDR_DX, 32'h0);
-    push_expect_reject("PUSH with DX 0");
+    push_expect_reject("PUSH with DX 0", REJECT_STEP);
     reg_write(ADDR_IRQ, IRQ_REJECT);
     reg_expect(ADDR_IRQ, 0, "IRQ after clearing REJECT");
+    reject_expect(REJECT_NONE, "after clearing REJECT");
 
     reg_write(ADDR_DX, 32'h1_0001);
-    push_expect_reject("PUSH with DX 0x10001");
+    push_expect_reject("PUSH with DX 0x10001", REJECT_STEP);
     reg_write(ADDR_IRQ, IRQ_REJECT);
 
     stage_command(0);
     reg_write(ADDR_DY, 32'h0);
-    push_expect_reject("PUSH with DY 0");
+    push_expect_reject("PUSH with DY 0", REJECT_STEP);
     reg_write(ADDR_IRQ, IRQ_REJECT);
 
     reg_write(ADDR_DY, 32'h1_0001);
-    push_expect_reject("PUSH with DY 0x10001");
+    push_expect_reject("PUSH with DY 0x10001", REJECT_STEP);
+
+    // Clear and reject in back-to-back transfers
+    reg_write(ADDR_PUSH, 32'h1);
+    reg_write_next(ADDR_IRQ, IRQ_REJECT);
+    reject_expect(REJECT_NONE, "clear right after a rejected PUSH", 1);
+    reg_expect(ADDR_IRQ, 0, "IRQ after a clear right after a rejected PUSH");
     reg_write(ADDR_IRQ, IRQ_REJECT);
+    reg_write_next(ADDR_PUSH, 32'h1);
+    reject_expect(REJECT_STEP, "rejected PUSH right after a clear", 1);
+    reg_expect(ADDR_IRQ, IRQ_REJECT, "IRQ after a rejected PUSH right after a clear");
 
+    // The newest reject replaces the code, with IRQ.REJECT still set
     stage_command(0);
     reg_write(ADDR_SRC_SIZE, size & 32'h1FFF_0000);
-    push_expect_reject("PUSH with SRC_SIZE WIDTH 0");
+    push_expect_reject("PUSH with SRC_SIZE WIDTH 0", REJECT_SIZE);
     reg_write(ADDR_IRQ, IRQ_REJECT);
 
     reg_write(ADDR_SRC_SIZE, size & 32'h0000_1FFF);
-    push_expect_reject("PUSH with SRC_SIZE HEIGHT 0");
+    push_expect_reject("PUSH with SRC_SIZE HEIGHT 0", REJECT_SIZE);
     reg_write(ADDR_IRQ, IRQ_REJECT);
 
     reg_write(ADDR_SRC_SIZE, (size & 32'h0000_1FFF) | 32'h1001_0000);
-    push_expect_reject("PUSH with SRC_SIZE HEIGHT 4097");
+    push_expect_reject("PUSH with SRC_SIZE HEIGHT 4097", REJECT_SIZE);
     reg_write(ADDR_IRQ, IRQ_REJECT);
 
+    // Size comes before step
+    reg_write(ADDR_DY, 32'h0);
+    push_expect_reject("PUSH with SRC_SIZE HEIGHT 4097 and DY 0", REJECT_SIZE);
+    reg_write(ADDR_IRQ, IRQ_REJECT);
+    reg_write(ADDR_DY, command_words[6]);
+
     reg_write(ADDR_SRC_SIZE, (size & 32'h1FFF_0000) | 32'd4097);
-    push_expect_reject("PUSH with SRC_SIZE WIDTH 4097");
+    push_expect_reject("PUSH with SRC_SIZE WIDTH 4097", REJECT_SIZE);
 
     // Enables with REJECT still set
     reg_write(ADDR_CTRL, 32'h2);
@@ -930,11 +1026,20 @@
     reg_write(ADDR_CTRL, 32'h1);
     irq_level_expect("CTRL DONE_IE alone with REJECT set");
     reg_write(ADDR_CTRL, 32'h2);
+    reject_expect(REJECT_SIZE, "LAST_REJECT after CTRL writes");
+
+    // IRQ writes that leave REJECT alone
+    reg_write(ADDR_IRQ, 32'h0);
+    reject_expect(REJECT_SIZE, "LAST_REJECT after writing 0 to IRQ");
+    reg_write(ADDR_IRQ, ~IRQ_REJECT);
+    reject_expect(REJECT_SIZE, "LAST_REJECT after writing 0 to IRQ.REJECT and 1 elsewhere");
     reg_write(ADDR_IRQ, IRQ_DONE);
     reg_expect(ADDR_IRQ, IRQ_REJECT, "IRQ after writing 1 to DONE alone");
+    reject_expect(REJECT_SIZE, "LAST_REJECT after writing 1 to DONE alone");
     irq_level_expect("after writing 1 to DONE alone");
     reg_write(ADDR_IRQ, IRQ_REJECT);
     reg_expect(ADDR_IRQ, 0, "IRQ after clearing REJECT");
+    reject_expect(REJECT_NONE, "LAST_REJECT after clearing REJECT");
     irq_level_expect("after clearing REJECT with REJECT_IE set");
     if (reg_irq !== 0)
       fail("reg_irq high after IRQ was cleared");
@@ -951,12 +1056,21 @@
     reg_write(ADDR_CTRL, 32'h3);
     start_outputs(passes);
 
+    // The PUSH right after an accepted one finds CMD_PENDING high with the queue empty
     stage_command(0);
     reg_write(ADDR_PUSH, 32'h1);
-    status_wait(STATUS_ALL, CLK_READY | BUSY, STATUS_READS, "queue: first command started", status);
+    reg_write_next(ADDR_PUSH, 32'h1);
+    reject_expect(REJECT_PENDING, "queue: PUSH right after an accepted one", 1);
+    reg_expect(ADDR_IRQ, IRQ_REJECT, "queue: IRQ after a PUSH right after an accepted one");
+    status_wait(STATUS_ALL, CLK_READY | BUSY | reject_field(REJECT_PENDING), STATUS_READS,
+                "queue: first command started", status);
+
+    // An accepted PUSH keeps the code
     stage_command(1 % command_count);
     reg_write(ADDR_PUSH, 32'h1);
-    status_wait(STATUS_ALL, CLK_READY | BUSY | QUEUE_ONE, STATUS_READS, "queue: one waiting", status);
+    status_wait(STATUS_ALL, CLK_READY | BUSY | QUEUE_ONE | reject_field(REJECT_PENDING), STATUS_READS,
+                "queue: one waiting", status);
+    reg_write(ADDR_IRQ, IRQ_REJECT);
     stage_command(2 % command_count);
     reg_write(ADDR_PUSH, 32'h1);
     status_wait(STATUS_ALL, CLK_READY | BUSY | QUEUE_TWO, STATUS_READS, "queue: two waiting", status);
@@ -973,9 +1087,22 @@
     irq_level_expect("queue: fourth PUSH rejected");
     if (reg_irq !== 1)
       fail("queue: reg_irq low after a rejected PUSH with REJECT_IE set");
-    reg_expect(ADDR_STATUS, CLK_READY | CMD_PENDING | BUSY | QUEUE_TWO, "queue: STATUS after the rejected PUSH");
+    reg_expect(ADDR_STATUS, CLK_READY | CMD_PENDING | BUSY | QUEUE_TWO | reject_field(REJECT_PENDING),
+               "queue: STATUS after the rejected PUSH");
+    reg_write(ADDR_IRQ, IRQ_REJECT);
+
+    // CMD_PENDING comes before size and step
+    reg_write(ADDR_SRC_SIZE, 32'h0);
+    reg_write(ADDR_PUSH, 32'h1);
+    reject_expect(REJECT_PENDING, "queue: PUSH with SRC_SIZE 0 and CMD_PENDING high");
+    reg_write(ADDR_IRQ, IRQ_REJECT);
+    reg_write(ADDR_SRC_SIZE, command_words[2]);
+    reg_write(ADDR_DX, 32'h0);
+    reg_write(ADDR_PUSH, 32'h1);
+    reject_expect(REJECT_PENDING, "queue: PUSH with DX 0 and CMD_PENDING high");
     reg_write(ADDR_IRQ, IRQ_REJECT);
     reg_expect(ADDR_IRQ, 0, "queue: IRQ cleared");
+    reject_expect(REJECT_NONE, "queue: LAST_REJECT cleared");
 
     // Staging writes must not reach the held commands
     reg_write(ADDR_MODE, command_words[0] ^ 32'h0000_5501);
