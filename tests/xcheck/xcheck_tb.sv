// Four-state reset check: every control output is known after reset
`timescale 1ns/1ps
module xcheck_tb;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic [127:0] wide_idle = '0;
  logic [31:0]  narrow_idle = '0;
  logic [11:0]  addr_idle = '0;
  logic [7:0]   scan_idle = '0;
  logic         low = 1'b0;
  logic         high = 1'b1;

  wire  [7:0]   scan_out;
  wire          src_tready;
  wire          srch_tready;
  wire          dst_tready;
  wire          dsth_tready;
  wire  [127:0] out_tdata;
  wire          out_tvalid;
  wire          out_tlast;
  wire  [31:0]  outh_tdata;
  wire          outh_tvalid;
  wire          outh_tlast;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire          reg_irq;

  integer       cycle;
  integer       errors = 0;

  always #0.4445 clk = ~clk;
  always #2.0 cfg_clk = ~cfg_clk;

  agraffe_g2d dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (low),
    .scan_mode   (low),
    .scan_in     (scan_idle),
    .scan_out    (scan_out),
    .src_tdata   (wide_idle),
    .src_tvalid  (low),
    .src_tlast   (low),
    .src_tready  (src_tready),
    .srch_tdata  (narrow_idle),
    .srch_tvalid (low),
    .srch_tlast  (low),
    .srch_tready (srch_tready),
    .dst_tdata   (wide_idle),
    .dst_tvalid  (low),
    .dst_tlast   (low),
    .dst_tready  (dst_tready),
    .dsth_tdata  (narrow_idle),
    .dsth_tvalid (low),
    .dsth_tlast  (low),
    .dsth_tready (dsth_tready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (high),
    .outh_tdata  (outh_tdata),
    .outh_tvalid (outh_tvalid),
    .outh_tlast  (outh_tlast),
    .outh_tready (high),
    .reg_req     (low),
    .reg_we      (low),
    .reg_addr    (addr_idle),
    .reg_wdata   (narrow_idle),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq)
  );

  // control outputs
  wire [12:0] control = {scan_out, src_tready, srch_tready, dst_tready, dsth_tready, out_tvalid};
  wire [4:0]  control_more = {out_tlast, outh_tvalid, outh_tlast, reg_ack, reg_irq};

  // The outputs are checked from late in the reset on, so that a control
  // register that misses its reset is seen even when it clears itself later.
  initial begin
    repeat (10) @(posedge cfg_clk);
    for (cycle = 0; cycle < 500; cycle = cycle + 1) begin
      @(negedge clk);
      if (cycle == 100) begin
        rst_n = 1'b1;
        cfg_rst_n = 1'b1;
      end
      if ((^control) === 1'bx || (^control_more) === 1'bx) begin
        errors = errors + 1;
        if (errors < 10)
          $display("XCHECK FAIL cycle %0d: control %b %b", cycle, control, control_more);
      end
    end
    if (errors == 0)
      $display("XCHECK PASS: no control output unknown from late in reset to 400 cycles after it");
    else
      $display("XCHECK FAIL: %0d cycles with an unknown control output", errors);
    $finish;
  end

endmodule
