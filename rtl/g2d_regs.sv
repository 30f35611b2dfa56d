// Register file in cfg_clk.
//
// A transfer starts when reg_req is high and reg_ack low, and is acknowledged
// one cycle later. A PUSH waits without acknowledge while the clk domain is not
// ready, and is then either rejected (IRQ.REJECT) or handed to the crossing in
// the cycle it is decided. STATUS is a copy of the last status update, with
// CMD_PENDING, CLK_READY and LAST_REJECT, which are current.
module g2d_regs
  import g2d_pkg::*;
(
  input  logic        cfg_clk,
  input  logic        rst,
  input  logic        scan_mode,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        cmd_valid,
  output command_t    cmd_data,
  input  logic        cmd_ready,
  input  logic        cmd_pending,
  input  logic        clk_ready,
  input  logic        status_valid,
  input  status_t     status
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ = 10'h003;
  localparam logic [9:0] ADDR_MODE = 10'h004;
  localparam logic [9:0] ADDR_RECT = 10'h005;
  localparam logic [9:0] ADDR_SRC_SIZE = 10'h006;
  localparam logic [9:0] ADDR_X0 = 10'h007;
  localparam logic [9:0] ADDR_Y0 = 10'h008;
  localparam logic [9:0] ADDR_DX = 10'h009;
  localparam logic [9:0] ADDR_DY = 10'h00a;
  localparam logic [9:0] ADDR_PUSH = 10'h00b;
  localparam logic [23:0] ID_PART = 24'h47_3244;
  localparam logic [7:0] ID_REVISION = 8'h02;

  // Transfer decode
  logic [9:0] index;
  logic       start;
  logic       push_write;
  logic       accept;
  logic       write;
  logic       read;

  assign index = reg_addr[11:2];
  assign start = reg_req & ~reg_ack & ~rst;
  assign push_write = reg_we & (index == ADDR_PUSH);
  assign accept = start & (clk_ready | ~push_write);
  assign write = accept & reg_we;
  assign read = accept & ~reg_we;

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= accept;
    end
  end

  // Staging registers
  logic [1:0]  ctrl_enable;
  logic [1:0]  mode_rotation;
  logic [7:0]  mode_alpha;
  logic [6:0]  rect_width;
  logic [6:0]  rect_height;
  logic [12:0] src_width;
  logic [12:0] src_height;
  logic [27:0] x0;
  logic [27:0] y0;
  logic [16:0] dx;
  logic [16:0] dy;
  logic        ctrl_clk;
  logic        mode_clk;
  logic        rect_clk;
  logic        src_size_clk;
  logic        x0_clk;
  logic        y0_clk;
  logic        dx_clk;
  logic        dy_clk;

  g2d_clock_gate u_ctrl_gate (
    .clk         (cfg_clk),
    .enable      ((write & (index == ADDR_CTRL)) | rst),
    .test_enable (scan_mode),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (rst) begin
      ctrl_enable <= '0;
    end else begin
      ctrl_enable <= reg_wdata[1:0];
    end
  end

  g2d_clock_gate u_mode_gate (
    .clk         (cfg_clk),
    .enable      ((write & (index == ADDR_MODE)) | rst),
    .test_enable (scan_mode),
    .gated_clk   (mode_clk)
  );

  always_ff @(posedge mode_clk) begin
    if (rst) begin
      mode_rotation <= '0;
      mode_alpha <= '0;
    end else begin
      mode_rotation <= reg_wdata[1:0];
      mode_alpha <= reg_wdata[15:8];
    end
  end

  g2d_clock_gate u_rect_gate (
    .clk         (cfg_clk),
    .enable      ((write & (index == ADDR_RECT)) | rst),
    .test_enable (scan_mode),
    .gated_clk   (rect_clk)
  );

  always_ff @(posedge rect_clk) begin
    if (rst) begin
      rect_width <= '0;
      rect_height <= '0;
    end else begin
      rect_width <= reg_wdata[6:0];
      rect_height <= reg_wdata[22:16];
    end
  end

  g2d_clock_gate u_src_size_gate (
    .clk         (cfg_clk),
    .enable      ((write & (index == ADDR_SRC_SIZE)) | rst),
    .test_enable (scan_mode),
    .gated_clk   (src_size_clk)
  );

  always_ff @(posedge src_size_clk) begin
    if (rst) begin
      src_width <= '0;
      src_height <= '0;
    end else begin
      src_width <= reg_wdata[12:0];
      src_height <= reg_wdata[28:16];
    end
  end

  g2d_clock_gate u_x0_gate (
    .clk         (cfg_clk),
    .enable      ((write & (index == ADDR_X0)) | rst),
    .test_enable (scan_mode),
    .gated_clk   (x0_clk)
  );

  always_ff @(posedge x0_clk) begin
    if (rst) begin
      x0 <= '0;
    end else begin
      x0 <= reg_wdata[27:0];
    end
  end

  g2d_clock_gate u_y0_gate (
    .clk         (cfg_clk),
    .enable      ((write & (index == ADDR_Y0)) | rst),
    .test_enable (scan_mode),
    .gated_clk   (y0_clk)
  );

  always_ff @(posedge y0_clk) begin
    if (rst) begin
      y0 <= '0;
    end else begin
      y0 <= reg_wdata[27:0];
    end
  end

  g2d_clock_gate u_dx_gate (
    .clk         (cfg_clk),
    .enable      ((write & (index == ADDR_DX)) | rst),
    .test_enable (scan_mode),
    .gated_clk   (dx_clk)
  );

  always_ff @(posedge dx_clk) begin
    if (rst) begin
      dx <= '0;
    end else begin
      dx <= reg_wdata[16:0];
    end
  end

  g2d_clock_gate u_dy_gate (
    .clk         (cfg_clk),
    .enable      ((write & (index == ADDR_DY)) | rst),
    .test_enable (scan_mode),
    .gated_clk   (dy_clk)
  );

  always_ff @(posedge dy_clk) begin
    if (rst) begin
      dy <= '0;
    end else begin
      dy <= reg_wdata[16:0];
    end
  end

  // Command push
  logic size_bad;
  logic step_bad;
  logic push_reject;

  assign size_bad = (src_width == '0) | (src_width > 13'd4096) | (src_height == '0) | (src_height > 13'd4096);
  assign step_bad = (dx == '0) | (dx > 17'h10000) | (dy == '0) | (dy > 17'h10000);
  assign push_reject = write & (index == ADDR_PUSH) & (~cmd_ready | size_bad | step_bad);
  assign cmd_valid = write & (index == ADDR_PUSH) & cmd_ready & ~size_bad & ~step_bad;

  assign cmd_data.dy = dy;
  assign cmd_data.dx = dx;
  assign cmd_data.y0 = y0;
  assign cmd_data.x0 = x0;
  assign cmd_data.src_height = src_height;
  assign cmd_data.src_width = src_width;
  assign cmd_data.height_tiles = rect_height;
  assign cmd_data.width_tiles = rect_width;
  assign cmd_data.alpha = mode_alpha;
  assign cmd_data.rotation = mode_rotation;

  // Status copy
  status_t status_copy;
  logic    status_seen;
  logic    status_clk;

  g2d_clock_gate u_status_gate (
    .clk         (cfg_clk),
    .enable      (status_valid | rst),
    .test_enable (scan_mode),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    if (rst) begin
      status_copy <= '0;
      status_seen <= 1'b0;
    end else begin
      status_copy <= status;
      status_seen <= 1'b1;
    end
  end

  // Interrupts
  logic [1:0] irq_pending;
  logic [1:0] irq_set;
  logic [1:0] irq_clear;
  logic [1:0] irq_next;
  logic [1:0] ctrl_next;

  assign irq_set[0] = status_valid & status_seen & (status.done_count != status_copy.done_count);
  assign irq_set[1] = push_reject;
  assign irq_clear = (write & (index == ADDR_IRQ)) ? reg_wdata[1:0] : 2'b00;
  assign irq_next = (irq_pending & ~irq_clear) | irq_set;
  assign ctrl_next = (write & (index == ADDR_CTRL)) ? reg_wdata[1:0] : ctrl_enable;

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      irq_pending <= '0;
      reg_irq <= 1'b0;
    end else begin
      irq_pending <= irq_next;
      reg_irq <= |(irq_next & ctrl_next);
    end
  end

  // Reject cause (STATUS.LAST_REJECT)
  // The first condition of rule 2 of section Command push that holds: 1 for
  // CMD_PENDING (a PUSH is handled only with CLK_READY high, where a full
  // crossing is all that clears cmd_ready), 2 for SRC_SIZE, 3 for DX or DY.
  // A rejected PUSH and a write to IRQ are separate transfers, so the field
  // takes the later of the two. The flops run on cfg_clk with a hold term,
  // as irq_pending does, so that the field needs no clock gate.
  logic [1:0] last_reject;
  logic [1:0] reject_code;

  assign reject_code = ~cmd_ready ? 2'd1 : size_bad ? 2'd2 : 2'd3;

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      last_reject <= '0;
    end else if (push_reject) begin
      last_reject <= reject_code;
    end else if (irq_clear[1]) begin
      last_reject <= '0;
    end
  end

  // Revision bits in tie cells
  logic [7:0] revision;

  g2d_revision #(
    .VALUE (ID_REVISION)
  ) u_revision (
    .revision (revision)
  );

  // Read data
  logic [31:0] read_value;
  logic        rdata_clk;

  always_comb begin
    read_value = '0;
    case (index)
      ADDR_ID: read_value = {ID_PART, revision};
      ADDR_CTRL: read_value[1:0] = ctrl_enable;
      ADDR_STATUS: read_value = {status_copy.done_count, 9'd0, last_reject, clk_ready, cmd_pending,
                                 status_copy.queue_level, status_copy.busy};
      ADDR_IRQ: read_value[1:0] = irq_pending;
      ADDR_MODE: read_value = {16'd0, mode_alpha, 6'd0, mode_rotation};
      ADDR_RECT: read_value = {9'd0, rect_height, 9'd0, rect_width};
      ADDR_SRC_SIZE: read_value = {3'd0, src_height, 3'd0, src_width};
      ADDR_X0: read_value[27:0] = x0;
      ADDR_Y0: read_value[27:0] = y0;
      ADDR_DX: read_value[16:0] = dx;
      ADDR_DY: read_value[16:0] = dy;
      default: read_value = '0;
    endcase
  end

  g2d_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (read | rst),
    .test_enable (scan_mode),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (rst) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_value;
    end
  end

endmodule
