// Command and status crossings between cfg_clk and clk.
//
// Each direction is a held register with a request toggle and an acknowledge
// toggle. The sender changes its held data only when the receiver is ready and
// has acknowledged the last request, so the receiver takes the data without a
// synchronizer. A receiver leaving reset loads the synchronized request into
// its acknowledge, which drops anything in flight, and is ready two cycles
// later, while a sender facing a receiver that is not ready copies its
// acknowledge.
module g2d_cmd_cdc
  import g2d_pkg::*;
(
  input  logic     cfg_clk,
  input  logic     cfg_rst,
  input  logic     clk,
  input  logic     clk_rst,
  input  logic     scan_mode,

  input  logic     cfg_cmd_valid,
  input  command_t cfg_cmd_data,
  output logic     cfg_cmd_ready,
  output logic     cfg_cmd_pending,
  output logic     cfg_clk_ready,
  output logic     cfg_status_valid,
  output status_t  cfg_status,

  output logic     clk_cmd_valid,
  output command_t clk_cmd_data,
  input  logic     clk_cmd_ready,
  input  status_t  clk_status
);

  // Command sender, cfg_clk
  logic     cmd_req;
  logic     cmd_ack;
  logic     cmd_receiver_ready;
  logic     cmd_ack_synced;
  logic     cmd_ready_synced;
  logic     cmd_send;
  logic     cmd_hold_clk;
  command_t cmd_hold;

  g2d_sync #(
    .WIDTH (2)
  ) u_cmd_ack_sync (
    .clk       (cfg_clk),
    .scan_mode (scan_mode),
    .d         ({cmd_receiver_ready, cmd_ack}),
    .q         ({cmd_ready_synced, cmd_ack_synced})
  );

  assign cfg_clk_ready = cmd_ready_synced & ~cfg_rst;
  assign cfg_cmd_pending = (cmd_req != cmd_ack_synced) & ~cfg_rst;
  assign cfg_cmd_ready = cfg_clk_ready & (cmd_req == cmd_ack_synced);
  assign cmd_send = cfg_cmd_valid & cfg_cmd_ready;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      cmd_req <= 1'b0;
    end else if (!cmd_ready_synced) begin
      cmd_req <= cmd_ack_synced;
    end else if (cmd_send) begin
      cmd_req <= ~cmd_req;
    end
  end

  g2d_clock_gate u_cmd_hold_gate (
    .clk         (cfg_clk),
    .enable      (cmd_send | cfg_rst),
    .test_enable (scan_mode),
    .gated_clk   (cmd_hold_clk)
  );

  always_ff @(posedge cmd_hold_clk) begin
    cmd_hold <= cfg_cmd_data;
  end

  // Command receiver, clk
  logic cmd_req_synced;
  logic cmd_warm;

  g2d_sync #(
    .WIDTH (1)
  ) u_cmd_req_sync (
    .clk       (clk),
    .scan_mode (scan_mode),
    .d         (cmd_req),
    .q         (cmd_req_synced)
  );

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      cmd_ack <= cmd_req_synced;
      cmd_warm <= 1'b0;
      cmd_receiver_ready <= 1'b0;
    end else begin
      cmd_warm <= 1'b1;
      cmd_receiver_ready <= cmd_warm;
      if (clk_cmd_valid && clk_cmd_ready) begin
        cmd_ack <= cmd_req_synced;
      end
    end
  end

  // The held command is stable while the request is in flight, so the
  // sequencer takes it straight from the cfg_clk register.
  assign clk_cmd_valid = cmd_receiver_ready & (cmd_req_synced != cmd_ack);
  assign clk_cmd_data = cmd_hold;

  // Status sender, clk
  logic    status_req;
  logic    status_ack;
  logic    status_receiver_ready;
  logic    status_ack_synced;
  logic    status_ready_synced;
  logic    status_sent;
  logic    status_send;
  logic    status_hold_clk;
  status_t status_hold;

  g2d_sync #(
    .WIDTH (2)
  ) u_status_ack_sync (
    .clk       (clk),
    .scan_mode (scan_mode),
    .d         ({status_receiver_ready, status_ack}),
    .q         ({status_ready_synced, status_ack_synced})
  );

  // A fresh receiver has lost what was sent, so every rise of its ready level
  // forces one more send.
  assign status_send = ~clk_rst & status_ready_synced & (status_req == status_ack_synced) & (~status_sent | (clk_status != status_hold));

  always_ff @(posedge clk) begin
    if (clk_rst) begin
      status_req <= 1'b0;
      status_sent <= 1'b0;
    end else if (!status_ready_synced) begin
      status_req <= status_ack_synced;
      status_sent <= 1'b0;
    end else if (status_send) begin
      status_req <= ~status_req;
      status_sent <= 1'b1;
    end
  end

  g2d_clock_gate u_status_hold_gate (
    .clk         (clk),
    .enable      (status_send | clk_rst),
    .test_enable (scan_mode),
    .gated_clk   (status_hold_clk)
  );

  always_ff @(posedge status_hold_clk) begin
    status_hold <= clk_status;
  end

  // Status receiver, cfg_clk
  logic status_req_synced;
  logic status_warm;
  logic status_take;
  logic status_clk;

  g2d_sync #(
    .WIDTH (1)
  ) u_status_req_sync (
    .clk       (cfg_clk),
    .scan_mode (scan_mode),
    .d         (status_req),
    .q         (status_req_synced)
  );

  assign status_take = status_receiver_ready & (status_req_synced != status_ack);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      status_ack <= status_req_synced;
      status_warm <= 1'b0;
      status_receiver_ready <= 1'b0;
      cfg_status_valid <= 1'b0;
    end else begin
      status_warm <= 1'b1;
      status_receiver_ready <= status_warm;
      cfg_status_valid <= status_take;
      if (status_take) begin
        status_ack <= status_req_synced;
      end
    end
  end

  g2d_clock_gate u_status_gate (
    .clk         (cfg_clk),
    .enable      (status_take | cfg_rst),
    .test_enable (scan_mode),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    cfg_status <= status_hold;
  end

endmodule
