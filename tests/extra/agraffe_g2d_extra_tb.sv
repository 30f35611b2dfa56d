`timescale 1ns/1ps

// Extra self-checking bench of agraffe_g2d: runs one case of tests/extra/cases
// (+case=NAME) through the ports, with the stream modules of the testbench.
// Each command is staged in MODE to DY and pushed once CMD_PENDING is low and
// CLK_READY high; every output beat is compared with the case's expected
// streams, and the run ends when DONE_COUNT has counted every command.
module agraffe_g2d_extra_tb;

  localparam int BEATS = 16384;
  localparam int WORDS = 4096;
  localparam int TILES = 256;
  localparam int COMMANDS = 64;

  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_MODE   = 12'h010;
  localparam logic [11:0] ADDR_PUSH   = 12'h02C;

  localparam int ACK_CYCLES = 400;
  localparam int STATUS_READS = 2000;
  localparam real WATCHDOG_NS = 200_000.0;

  real period_ns = 0.889;
  real cfg_period_ns = 4.0;
  real cfg_phase_ns = 1.709;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;

  logic [127:0] src_tdata;
  logic         src_tvalid;
  logic         src_tlast;
  logic         src_tready;
  logic [31:0]  srch_tdata;
  logic         srch_tvalid;
  logic         srch_tlast;
  logic         srch_tready;
  logic [127:0] dst_tdata;
  logic         dst_tvalid;
  logic         dst_tlast;
  logic         dst_tready;
  logic [31:0]  dsth_tdata;
  logic         dsth_tvalid;
  logic         dsth_tlast;
  logic         dsth_tready;
  logic [127:0] out_tdata;
  logic         out_tvalid;
  logic         out_tlast;
  logic         out_tready;
  logic [31:0]  outh_tdata;
  logic         outh_tvalid;
  logic         outh_tlast;
  logic         outh_tready;

  logic        reg_req = 0;
  logic        reg_we = 0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic [7:0]  scan_out;

  // Every port but the scan inputs has a bench signal of its name
  agraffe_g2d dut (
    .scan_en   (1'b0),
    .scan_mode (1'b0),
    .scan_in   (8'h00),
    .*
  );

  tb_stream_driver #(.WIDTH(128), .DEPTH(BEATS)) u_src (
    .clk(clk), .tdata(src_tdata), .tvalid(src_tvalid), .tlast(src_tlast), .tready(src_tready));
  tb_stream_driver #(.WIDTH(32), .DEPTH(WORDS)) u_srch (
    .clk(clk), .tdata(srch_tdata), .tvalid(srch_tvalid), .tlast(srch_tlast), .tready(srch_tready));
  tb_stream_driver #(.WIDTH(128), .DEPTH(BEATS)) u_dst (
    .clk(clk), .tdata(dst_tdata), .tvalid(dst_tvalid), .tlast(dst_tlast), .tready(dst_tready));
  tb_stream_driver #(.WIDTH(32), .DEPTH(WORDS)) u_dsth (
    .clk(clk), .tdata(dsth_tdata), .tvalid(dsth_tvalid), .tlast(dsth_tlast), .tready(dsth_tready));
  tb_stream_checker #(.NAME("out"), .WIDTH(128), .DEPTH(BEATS), .TILES(TILES)) u_out (
    .clk(clk), .tdata(out_tdata), .tvalid(out_tvalid), .tlast(out_tlast), .tready(out_tready));
  tb_stream_checker #(.NAME("outh"), .WIDTH(32), .DEPTH(WORDS), .TILES(TILES)) u_outh (
    .clk(clk), .tdata(outh_tdata), .tvalid(outh_tvalid), .tlast(outh_tlast), .tready(outh_tready));

  string case_name = "far";
  string folder = "";
  int errors = 0;
  bit pushed = 0;
  logic [31:0] meta [8];
  logic [31:0] command_words [COMMANDS*7];

  function automatic void fail(input string text);
    errors++;
    $display("BENCH FAIL at %t: %s", $realtime, text);
  endfunction

  task automatic finish_run();
    int failures;
    failures = errors + u_out.errors + u_outh.errors;
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in case %s", failures, case_name);
    $finish;
    #1;
  endtask

  task automatic fatal(input string text);
    fail(text);
    finish_run();
  endtask

  // Register port: a transfer starts at a falling cfg_clk edge and ends at the
  // first falling edge that sees reg_ack
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    @(negedge cfg_clk);
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    for (int cycles = 0; ; cycles++) begin
      @(negedge cfg_clk);
      if (reg_ack)
        break;
      if (cycles >= ACK_CYCLES)
        fatal($sformatf("no reg_ack at 0x%03h within %0d cfg_clk cycles", address, ACK_CYCLES));
    end
    read_data = reg_rdata;
    reg_req = 0;
    reg_we = 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1, address, data, unused);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(0, address, '0, data);
  endtask

  // Case files: each must hold exactly the lines that meta.hex counts
  function automatic int data_lines(input string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    while ($fgets(line, file) > 0)
      if (line.len() > 0 && line.getc(0) != "/" && line.getc(0) != "\n")
        count++;
    $fclose(file);
    return count;
  endfunction

  task automatic case_file(input string file, input int count, input int depth);
    int lines;
    lines = data_lines({folder, file});
    if (lines != count)
      fatal($sformatf("case %s: %s has %0d lines, expected %0d", case_name, file, lines, count));
    if (count > depth)
      fatal($sformatf("case %s: %s has %0d lines, more than the bench holds (%0d)", case_name, file, count, depth));
  endtask

  task automatic load_case();
    folder = {"tests/extra/cases/", case_name, "/"};
    case_file("meta.hex", 8, 8);
    $readmemh({folder, "meta.hex"}, meta);
    if (meta[0] < 1 || meta[0] > COMMANDS || meta[7] < 1 || meta[7] > TILES)
      fatal($sformatf("case %s: %0d commands and %0d tiles, beyond the bench", case_name, meta[0], meta[7]));
    case_file("cmd.hex", 7 * meta[0], 7 * COMMANDS);
    $readmemh({folder, "cmd.hex"}, command_words);
    case_file("src.hex", meta[1], BEATS);
    case_file("srch.hex", meta[2], WORDS);
    case_file("dst.hex", meta[3], BEATS);
    case_file("dsth.hex", meta[4], WORDS);
    case_file("out.hex", meta[5], BEATS);
    case_file("outh.hex", meta[6], WORDS);
    u_src.load({folder, "src.hex"}, meta[1]);
    u_srch.load({folder, "srch.hex"}, meta[2]);
    u_dst.load({folder, "dst.hex"}, meta[3]);
    u_dsth.load({folder, "dsth.hex"}, meta[4]);
    u_out.load({folder, "out.hex"}, meta[5]);
    u_outh.load({folder, "outh.hex"}, meta[6]);
  endtask

  task automatic wait_clk_ready();
    logic [31:0] status;
    for (int reads = 0; ; reads++) begin
      reg_read(ADDR_STATUS, status);
      if (status[4])
        break;
      if (reads >= STATUS_READS)
        fatal($sformatf("CLK_READY still low after the reset, STATUS 0x%08h", status));
    end
  endtask

  task automatic push_commands();
    logic [31:0] status;
    for (int c = 0; c < meta[0]; c++) begin
      for (int field = 0; field < 7; field++)
        reg_write(ADDR_MODE + 12'(4 * field), command_words[7*c + field]);
      for (int reads = 0; ; reads++) begin
        reg_read(ADDR_STATUS, status);
        if (!status[3] && status[4])
          break;
        if (reads >= STATUS_READS)
          fatal($sformatf("CMD_PENDING still high or CLK_READY low before command %0d, STATUS 0x%08h", c, status));
      end
      reg_write(ADDR_PUSH, 32'h1);
    end
  endtask

  task automatic wait_outputs();
    longint limit;
    limit = 4000 + 4 * (longint'(meta[1]) + meta[3] + meta[5]) + 600 * longint'(meta[7]);
    for (longint cycles = 0; !(u_out.finished() && u_outh.finished()); cycles++) begin
      if (cycles > limit)
        fatal($sformatf("case %s: outputs stopped after %0d cycles at out %0d of %0d beats, outh %0d of %0d words, src %0d of %0d beats taken",
                        case_name, limit, u_out.received, u_out.total, u_outh.received, u_outh.total,
                        u_src.sent, u_src.total));
      @(posedge clk);
    end
  endtask

  task automatic wait_done();
    logic [31:0] status;
    for (int reads = 0; ; reads++) begin
      reg_read(ADDR_STATUS, status);
      if (status[31:16] == meta[0][15:0] && !status[0])
        break;
      if (reads >= STATUS_READS)
        fatal($sformatf("case %s: STATUS 0x%08h, expected DONE_COUNT %0d and BUSY 0", case_name, status, meta[0]));
    end
    if (!u_src.finished() || !u_srch.finished() || !u_dst.finished() || !u_dsth.finished())
      fail($sformatf("case %s: inputs not all taken: src %0d of %0d, srch %0d of %0d, dst %0d of %0d, dsth %0d of %0d",
                     case_name, u_src.sent, u_src.total, u_srch.sent, u_srch.total, u_dst.sent, u_dst.total,
                     u_dsth.sent, u_dsth.total));
  endtask

  initial begin : main
    real high_ns;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    fork
      forever begin
        #(period_ns - high_ns);
        clk = 1;
        #(high_ns);
        clk = 0;
      end
      begin
        #(cfg_phase_ns);
        forever begin
          cfg_clk = 1;
          #(cfg_period_ns / 2);
          cfg_clk = 0;
          #(cfg_period_ns / 2);
        end
      end
      begin
        #(WATCHDOG_NS);
        fatal($sformatf("watchdog: case %s still going after %.0f ns", case_name, WATCHDOG_NS));
      end
    join_none

    $display("extra bench, case %s, clk %.3f ns, cfg_clk %.1f ns", case_name, period_ns, cfg_period_ns);
    load_case();
    #31.3 cfg_rst_n = 1;
    #5.9 rst_n = 1;
    wait_clk_ready();

    // The stream modules present their first beat when started, so start
    // them away from the rising clk edge
    @(negedge clk);
    u_src.start(1);
    u_srch.start(1);
    u_dst.start(1);
    u_dsth.start(1);
    u_out.start(1);
    u_outh.start(1);
    fork
      begin
        push_commands();
        pushed = 1;
      end
    join_none
    wait_outputs();
    wait (pushed);
    wait_done();
    finish_run();
  end

endmodule
