`timescale 1ns/1ps

// Self-checking top-level testbench of agraffe_g2d, one run per +test
module agraffe_g2d_tb;

  localparam int BEATS = 65536;
  localparam int WORDS = 16384;
  localparam int TILES = 4096;
  localparam int COMMANDS = 1024;
  localparam int BLOCKS_PER_TILE = 64;

  localparam logic [11:0] ADDR_ID       = 12'h000;
  localparam logic [11:0] ADDR_CTRL     = 12'h004;
  localparam logic [11:0] ADDR_STATUS   = 12'h008;
  localparam logic [11:0] ADDR_IRQ      = 12'h00C;
  localparam logic [11:0] ADDR_MODE     = 12'h010;
  localparam logic [11:0] ADDR_RECT     = 12'h014;
  localparam logic [11:0] ADDR_SRC_SIZE = 12'h018;
  localparam logic [11:0] ADDR_X0       = 12'h01C;
  localparam logic [11:0] ADDR_Y0       = 12'h020;
  localparam logic [11:0] ADDR_DX       = 12'h024;
  localparam logic [11:0] ADDR_DY       = 12'h028;
  localparam logic [11:0] ADDR_PUSH     = 12'h02C;

  localparam logic [31:0] ID_VALUE = 32'h4732_4402;

  localparam logic [31:0] BUSY        = 32'h0000_0001;
  localparam logic [31:0] QUEUE_ONE   = 32'h0000_0002;
  localparam logic [31:0] QUEUE_TWO   = 32'h0000_0004;
  localparam logic [31:0] CMD_PENDING = 32'h0000_0008;
  localparam logic [31:0] CLK_READY   = 32'h0000_0010;
  localparam logic [31:0] DONE_COUNT  = 32'hFFFF_0000;
  localparam logic [31:0] STATUS_ALL  = 32'hFFFF_007F;

  // LAST_REJECT codes
  localparam logic [1:0] REJECT_NONE    = 2'd0;
  localparam logic [1:0] REJECT_PENDING = 2'd1;
  localparam logic [1:0] REJECT_SIZE    = 2'd2;
  localparam logic [1:0] REJECT_STEP    = 2'd3;

  localparam logic [31:0] IRQ_DONE   = 32'h1;
  localparam logic [31:0] IRQ_REJECT = 32'h2;

  localparam int ACK_CYCLES = 400;
  localparam int DONE_SAMPLES = 12;
  localparam real DONE_DELAY_CYCLES = 5.0;
  localparam int STATUS_READS = 100;
  localparam real WATCHDOG_NS = 300_000.0;

  // Clocks and resets
  real period_ns = 0.889;
  real cfg_period_ns = 4.0;
  real cfg_phase_ns = 1.313;

  logic clk = 0;
  logic cfg_clk = 0;
  logic rst_n = 0;
  logic cfg_rst_n = 0;
  logic scan_mode = 0;

  // Design ports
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

  logic [7:0] scan_out;

  agraffe_g2d dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (rst_n),
    .cfg_rst_n   (cfg_rst_n),
    .scan_en     (1'b0),
    .scan_mode   (scan_mode),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .src_tdata   (src_tdata),
    .src_tvalid  (src_tvalid),
    .src_tlast   (src_tlast),
    .src_tready  (src_tready),
    .srch_tdata  (srch_tdata),
    .srch_tvalid (srch_tvalid),
    .srch_tlast  (srch_tlast),
    .srch_tready (srch_tready),
    .dst_tdata   (dst_tdata),
    .dst_tvalid  (dst_tvalid),
    .dst_tlast   (dst_tlast),
    .dst_tready  (dst_tready),
    .dsth_tdata  (dsth_tdata),
    .dsth_tvalid (dsth_tvalid),
    .dsth_tlast  (dsth_tlast),
    .dsth_tready (dsth_tready),
    .out_tdata   (out_tdata),
    .out_tvalid  (out_tvalid),
    .out_tlast   (out_tlast),
    .out_tready  (out_tready),
    .outh_tdata  (outh_tdata),
    .outh_tvalid (outh_tvalid),
    .outh_tlast  (outh_tlast),
    .outh_tready (outh_tready),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_irq     (reg_irq)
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

  // Bookkeeping
  string test_name = "";
  int seed = 1;
  int errors = 0;
  int stall_factor = 1;
  logic [31:0] ctrl_shadow = '0;
  int done_base = 0;
  bit streams_done = 0;
  bit stop_pushing = 0;
  bit pushing = 0;
  bit irq_watch = 0;

  // Current case
  string case_name = "";
  logic [31:0] meta [8];
  logic [31:0] command_words [COMMANDS*7];
  int command_count = 0;
  int command_tiles [COMMANDS];
  int command_first_tile [COMMANDS];
  int case_tiles = 0;
  int case_passes = 1;

  function automatic void fail(input string text);
    errors++;
    if (errors <= 40)
      $display("BENCH FAIL at %t: %s", $realtime, text);
  endfunction

  function automatic int failures();
    return errors + u_out.errors + u_outh.errors;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", u_out.cycle);
    if (failures() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in run %s", failures(), test_name);
    $finish;

    // The simulation stops at the end of this time step, so the caller must not run on
    #1;
  endtask

  // A failure after which the run cannot go on
  task automatic fatal(input string text);
    fail(text);
    finish_run();
  endtask

  function automatic string status_text(input logic [31:0] status);
    return $sformatf("0x%08h (BUSY %0d, QUEUE_LEVEL %0d, CMD_PENDING %0d, CLK_READY %0d, LAST_REJECT %0d, DONE_COUNT %0d)",
                     status, status[0], status[2:1], status[3], status[4], status[6:5], status[31:16]);
  endfunction

  // Stream ports in reset
  int clk_reset_cycles = 0;
  bit reset_reported = 0;

  always @(negedge clk) begin
    if (!rst_n)
      clk_reset_cycles++;
    else begin
      clk_reset_cycles = 0;
      reset_reported = 0;
    end
    if (clk_reset_cycles > (scan_mode ? 0 : 4) && !reset_reported &&
        (src_tready || srch_tready || dst_tready || dsth_tready || out_tvalid || outh_tvalid)) begin
      reset_reported = 1;
      fail($sformatf("stream handshake high in clk reset: src_tready %0b srch_tready %0b dst_tready %0b dsth_tready %0b out_tvalid %0b outh_tvalid %0b",
                     src_tready, srch_tready, dst_tready, dsth_tready, out_tvalid, outh_tvalid));
    end
  end

  // Register port protocol, sampled 1 ns after each cfg_clk edge
  int cfg_reset_cycles = 0;
  bit cfg_reset_acted = 0;
  bit ack_before = 0;
  bit irq_reported = 0;

  always @(posedge cfg_clk) begin
    #1.0;
    if (!cfg_rst_n)
      cfg_reset_cycles++;
    else
      cfg_reset_cycles = 0;
    if (cfg_reset_cycles > 3)
      cfg_reset_acted = 1;
    if (reg_ack && cfg_reset_acted) begin
      if (cfg_reset_cycles > (scan_mode ? 0 : 3))
        fail("reg_ack while cfg_clk is in reset");
      else if (ack_before)
        fail("reg_ack high for two cycles");
      else if (!reg_req)
        fail("reg_ack without a request");
    end
    ack_before = reg_ack;
    if (irq_watch && reg_irq && !irq_reported) begin
      irq_reported = 1;
      fail("reg_irq raised by the first status update after a cfg_clk reset");
    end
  end

  // Register port master
  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  task automatic reg_issue(input bit write, input logic [11:0] address, input logic [31:0] data,
                           output logic [31:0] read_data);
    int cycles;
    cycles = 0;
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : '0;
    forever begin
      @(negedge cfg_clk);
      if (reg_ack)
        break;
      cycles++;
      if (cycles >= ACK_CYCLES)
        fatal($sformatf("no reg_ack for the %s of 0x%03h within %0d cfg_clk cycles", access_name(write), address,
                        ACK_CYCLES));
    end
    read_data = reg_rdata;
    reg_req = 0;
    reg_we = 0;
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(negedge cfg_clk);
    reg_issue(1, address, data, unused);
    if (address[11:2] == ADDR_CTRL[11:2])
      ctrl_shadow = data & 32'h3;
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge cfg_clk);
    reg_issue(0, address, '0, data);
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("%s: read 0x%08h at 0x%03h, expected 0x%08h", what, data, address, expected));
  endtask

  // Polls STATUS until the masked value matches
  task automatic status_wait(input logic [31:0] mask, input logic [31:0] value, input int reads, input string what,
                             output logic [31:0] status);
    for (int i = 0; i < reads; i++) begin
      reg_read(ADDR_STATUS, status);
      if ((status & mask) == value)
        return;
    end
    fatal($sformatf("%s: STATUS still %s after %0d reads", what, status_text(status), reads));
  endtask

  task automatic irq_level_expect(input string what);
    logic [31:0] irq;
    reg_read(ADDR_IRQ, irq);
    repeat (2) @(negedge cfg_clk);
    if (reg_irq !== |(irq[1:0] & ctrl_shadow[1:0]))
      fail($sformatf("%s: reg_irq %0b with IRQ 0x%0h and CTRL 0x%0h", what, reg_irq, irq, ctrl_shadow));
  endtask

  // Transfers that start in the cycle right after the previous reg_ack
  task automatic reg_write_next(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_issue(1, address, data, unused);
  endtask

  task automatic reg_read_next(input logic [11:0] address, output logic [31:0] data);
    reg_issue(0, address, '0, data);
  endtask

  function automatic logic [31:0] reject_field(input logic [1:0] code);
    return 32'(code) << 5;
  endfunction

  task automatic reject_expect(input logic [1:0] code, input string what, input bit next = 0);
    logic [31:0] status;
    if (next)
      reg_read_next(ADDR_STATUS, status);
    else
      reg_read(ADDR_STATUS, status);
    if (status[6:5] !== code)
      fail($sformatf("%s: LAST_REJECT %0d, expected %0d, STATUS %s", what, status[6:5], code, status_text(status)));
  endtask

  // Case files
  function automatic int data_lines(input string path);
    int file;
    int count;
    string line;
    file = $fopen(path, "r");
    if (file == 0)
      return -1;
    count = 0;
    while ($fgets(line, file) > 0) begin
      for (int i = 0; i < line.len(); i++) begin
        byte character;
        character = line.getc(i);
        if (character == "/")
          break;
        if (character != " " && character != "\t" && character != "\n" && character != "\r") begin
          count++;
          break;
        end
      end
    end
    $fclose(file);
    return count;
  endfunction

  task automatic case_file(input string file, input int count, input int depth);
    int lines;
    string path;
    path = {"tests/cases/", case_name, "/", file};
    lines = data_lines(path);
    if (lines < 0)
      fatal($sformatf("case %s: cannot open %s", case_name, path));
    if (lines != count)
      fatal($sformatf("case %s: %s has %0d lines, meta.hex gives %0d", case_name, file, lines, count));
    if (count > depth)
      fatal($sformatf("case %s: %s has %0d lines, more than the bench holds (%0d)", case_name, file, count, depth));
  endtask

  task automatic load_commands(input string name);
    string folder;
    int tiles;
    case_name = name;
    folder = {"tests/cases/", name, "/"};

    case_file("meta.hex", 8, 8);
    $readmemh({folder, "meta.hex"}, meta);
    command_count = meta[0];
    case_tiles = meta[7];
    if (command_count < 1 || command_count > COMMANDS)
      fatal($sformatf("case %s: %0d commands, the bench takes 1 to %0d", name, command_count, COMMANDS));
    if (case_tiles < 1 || case_tiles > TILES)
      fatal($sformatf("case %s: %0d output tiles, the bench takes 1 to %0d", name, case_tiles, TILES));
    case_file("cmd.hex", 7 * command_count, COMMANDS * 7);
    $readmemh({folder, "cmd.hex"}, command_words);

    tiles = 0;
    for (int c = 0; c < command_count; c++) begin
      logic [31:0] rect;
      rect = command_words[7*c + 1];
      command_first_tile[c] = tiles;
      command_tiles[c] = (rect[6:0] + 1) * (rect[22:16] + 1);
      tiles += command_tiles[c];
    end
    if (tiles != case_tiles)
      fatal($sformatf("case %s: the commands cover %0d tiles, meta.hex gives %0d", name, tiles, case_tiles));
    if (meta[4] != 16 * case_tiles || meta[6] != 16 * case_tiles)
      fatal($sformatf("case %s: %0d dsth and %0d outh words for %0d tiles", name, meta[4], meta[6], case_tiles));
  endtask

  task automatic load_streams();
    string folder;
    folder = {"tests/cases/", case_name, "/"};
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

  task automatic load_case(input string name);
    load_commands(name);
    load_streams();
  endtask

  // Streams
  task automatic start_inputs(input int passes);
    u_src.start(passes);
    u_srch.start(passes);
    u_dst.start(passes);
    u_dsth.start(passes);
  endtask

  task automatic start_outputs(input int passes);
    u_out.start(passes);
    u_outh.start(passes);
  endtask

  task automatic stop_streams();
    u_src.stop();
    u_srch.stop();
    u_dst.stop();
    u_dsth.stop();
    u_out.stop();
    u_outh.stop();
  endtask

  task automatic set_stalls(input int percent, input int longest);
    u_src.set_gaps(percent, longest);
    u_srch.set_gaps(percent, longest);
    u_dst.set_gaps(percent, longest);
    u_dsth.set_gaps(percent, longest);
    u_out.set_stalls(percent, longest);
    u_outh.set_stalls(percent, longest);
  endtask

  function automatic longint stream_limit();
    longint beats;
    beats = longint'(meta[1]) + meta[3] + meta[5];
    return stall_factor * (4000 + 4 * beats * case_passes + 600 * longint'(case_tiles) * case_passes);
  endfunction

  task automatic wait_outputs();
    longint limit;
    limit = stream_limit();
    for (longint cycles = 0; !(u_out.finished() && u_outh.finished()); cycles++) begin
      if (cycles > limit)
        fatal($sformatf("case %s: outputs stopped after %0d cycles at out %0d of %0d beats and outh %0d of %0d words, inputs taken src %0d of %0d, srch %0d of %0d, dst %0d of %0d, dsth %0d of %0d",
                        case_name, limit, u_out.received, u_out.total, u_outh.received, u_outh.total,
                        u_src.sent, u_src.total, u_srch.sent, u_srch.total, u_dst.sent, u_dst.total,
                        u_dsth.sent, u_dsth.total));
      @(posedge clk);
    end
    streams_done = 1;
  endtask

  task automatic inputs_expect_taken();
    if (!u_src.finished() || !u_srch.finished() || !u_dst.finished() || !u_dsth.finished())
      fail($sformatf("case %s: inputs not all taken: src %0d of %0d, srch %0d of %0d, dst %0d of %0d, dsth %0d of %0d",
                     case_name, u_src.sent, u_src.total, u_srch.sent, u_srch.total, u_dst.sent, u_dst.total,
                     u_dsth.sent, u_dsth.total));
  endtask

  // Commands
  task automatic stage_command(input int index);
    for (int field = 0; field < 7; field++)
      reg_write(ADDR_MODE + 12'(4 * field), command_words[7*index + field]);
  endtask

  task automatic push_commands(input int first, input int count);
    logic [31:0] status;
    pushing = 1;
    for (int i = first; i < first + count && !stop_pushing; i++) begin
      stage_command(i % command_count);
      for (int reads = 0; !stop_pushing; reads++) begin
        reg_read(ADDR_STATUS, status);
        if (!status[3] && status[4])
          break;
        if (reads > stream_limit() / 8)
          fatal($sformatf("case %s: CMD_PENDING never fell before command %0d, STATUS %s", case_name, i,
                          status_text(status)));
      end
      if (!stop_pushing)
        reg_write(ADDR_PUSH, 32'h1);
    end
    pushing = 0;
  endtask

  // Cycles between the out_ beats with tlast of the first and the last tile, per block after the first tile
  function automatic real cycles_per_block();
    int last;
    last = u_out.tiles < TILES ? u_out.tiles - 1 : TILES - 1;
    return real'(u_out.tile_end_cycle[last] - u_out.tile_end_cycle[0]) / real'(BLOCKS_PER_TILE * last);
  endfunction

  // Ends a case: all outputs, the commands counted done, nothing extra, STATUS and IRQ
  task automatic finish_case();
    logic [31:0] status;
    logic [31:0] irq;
    int expected_done;
    expected_done = done_base + command_count * case_passes;

    wait_outputs();
    status_wait(DONE_COUNT | BUSY, (32'(expected_done) << 16) & DONE_COUNT, STATUS_READS,
                $sformatf("case %s: waiting for DONE_COUNT %0d", case_name, expected_done & 16'hFFFF), status);
    repeat (200) @(posedge clk);
    inputs_expect_taken();
    reg_expect(ADDR_STATUS, CLK_READY | ((32'(expected_done) << 16) & DONE_COUNT),
               $sformatf("case %s: STATUS at the end", case_name));

    reg_read(ADDR_IRQ, irq);
    if (irq !== IRQ_DONE)
      fail($sformatf("case %s: IRQ 0x%0h at the end, expected DONE alone", case_name, irq));
    irq_level_expect($sformatf("case %s: end", case_name));
    reg_write(ADDR_IRQ, IRQ_DONE | IRQ_REJECT);
    reg_expect(ADDR_IRQ, 0, "IRQ after write-1-to-clear");
    irq_level_expect("after IRQ clear");
    done_base = expected_done;

    if (u_out.tiles > 1)
      $display("case %s: %0d commands, %0d tiles, %0d src beats, %.2f cycles per block after the first tile",
               case_name, command_count * case_passes, u_out.tiles, u_src.total, cycles_per_block());
  endtask

  task automatic run_case(input string name, input int passes = 1);
    load_case(name);
    case_passes = passes;
    streams_done = 0;
    start_outputs(passes);
    start_inputs(passes);
    push_commands(0, command_count * passes);
    finish_case();
  endtask

  // Moves to a time at least 0.1 ns away from every cfg_clk edge
  task automatic away_from_cfg_edges();
    real offset;
    offset = $realtime - cfg_phase_ns;
    offset = offset - (cfg_period_ns / 2) * $floor(offset / (cfg_period_ns / 2));
    if (offset < 0.1)
      #(0.1 - offset + 0.05);
    else if (offset > cfg_period_ns / 2 - 0.1)
      #(cfg_period_ns / 2 - offset + 0.15);
  endtask

  // Start of every run
  task automatic power_on_reset();
    logic [31:0] status;
    rst_n = 0;
    cfg_rst_n = 0;
    #(31.3);
    cfg_rst_n = 1;
    #(5.9);
    rst_n = 1;
    status_wait(CLK_READY, CLK_READY, STATUS_READS, "after power-on reset", status);
    reg_expect(ADDR_STATUS, CLK_READY, "STATUS after power-on reset");
    reg_expect(ADDR_IRQ, 0, "IRQ after power-on reset");
    reg_expect(ADDR_CTRL, 0, "CTRL after power-on reset");
    if (reg_irq !== 0)
      fail("reg_irq high after power-on reset");
  endtask

  // Workload and fixed cases
  task automatic test_workload();
    run_case("workload");
    if (u_out.tiles < 2)
      fatal("workload: fewer than two tiles, no rate can be measured");
    $display("FIGURE unity_cycles_per_block %.2f", cycles_per_block());
  endtask

  // Long holds on top of the random stalls
  task automatic stall_events();
    @(posedge clk);
    fork
      begin
        // Source data held after its first tile, so that the header FIFOs run ahead
        u_src.hold_at_tile_start(1500);
      end
      begin
        // Destination held at a tile start after a source tile has been sent
        while (u_src.tiles_sent < 1 && !streams_done)
          @(posedge clk);
        u_dst.hold_at_tile_start(300);
      end
      begin
        // Output headers held after the source hold, until out_ stops on a full header FIFO
        int unmoved;
        int received;
        int first_tile;
        while (!(u_src.hold_applied && u_src.hold_left == 0) && !streams_done)
          @(posedge clk);
        unmoved = 0;
        received = u_out.received;
        first_tile = u_out.tiles;
        u_outh.hold_ready(1_000_000);
        while (!streams_done && unmoved < 800 && u_out.tiles < case_tiles - 1) begin
          @(posedge clk);
          unmoved = u_out.received == received ? unmoved + 1 : 0;
          received = u_out.received;
        end
        u_outh.release_hold();
        $display("case %s: outh_tready held low from tile %0d to tile %0d, %0s", case_name, first_tile, u_out.tiles,
                 unmoved >= 800 ? "until out_ stopped" : "out_ kept moving");
      end
      begin
        // out_tready held mid-tile
        while (!(u_out.tiles >= case_tiles / 2 && u_out.beat_in_tile >= 8) && !streams_done)
          @(posedge clk);
        u_out.hold_ready(300);
      end
    join

    while (!streams_done)
      @(posedge clk);
    if (!u_src.hold_applied)
      fail($sformatf("case %s: the src hold after the first tile was never applied", case_name));
    if (!u_dst.hold_applied)
      fail($sformatf("case %s: the dst hold at a tile start was never applied", case_name));
    if (!u_out.hold_applied)
      fail($sformatf("case %s: the out_tready hold was never applied", case_name));
  endtask

  task automatic test_stalls();
    string names [2] = '{"workload", "offsets"};
    stall_factor = 4;
    set_stalls(25, 12);
    foreach (names[n]) begin
      streams_done = 0;
      fork
        run_case(names[n]);
        stall_events();
      join
    end
  endtask

  // rst_n alone, mid-traffic with the encoder stalled, then a fresh case
  task automatic clk_reset_mid_traffic();
    logic [31:0] status;
    logic [31:0] irq;
    logic [31:0] unused;

    load_case("workload");
    case_passes = 1;
    streams_done = 0;
    start_outputs(1);
    start_inputs(1);
    stop_pushing = 0;
    fork
      push_commands(0, command_count);
    join_none
    for (longint cycles = 0; !(u_out.tiles >= 1 && u_out.beat_in_tile >= 6); cycles++) begin
      if (cycles > stream_limit())
        fatal("reset_clk: the second tile never started on out_");
      @(posedge clk);
    end
    u_out.hold_ready(1_000_000);
    stop_pushing = 1;
    while (pushing)
      @(posedge clk);
    reg_write(ADDR_CTRL, 32'h3);
    load_commands("small");
    case_passes = 1;
    stage_command(0);
    repeat (100) @(posedge clk);

    // A short reset, so that clock gates closed by the stall must still pass the reset
    @(negedge clk);
    #0.1;
    rst_n = 0;
    stop_streams();
    load_streams();
    repeat (24) @(negedge clk);

    // Release with a beat on every input and a PUSH in the first cycle
    #0.1;
    away_from_cfg_edges();
    rst_n = 1;
    done_base = 0;
    streams_done = 0;
    start_outputs(1);
    start_inputs(1);
    reg_issue(1, ADDR_PUSH, 32'h1, unused);
    reg_read(ADDR_IRQ, irq);
    if (irq[1])
      fail("reset_clk: the PUSH made in the first cycle after rst_n was rejected");
    reg_read(ADDR_STATUS, status);
    if (!status[4])
      fail($sformatf("reset_clk: CLK_READY low after the PUSH was acknowledged, STATUS %s", status_text(status)));
    if (status[6:5] !== REJECT_NONE)
      fail($sformatf("reset_clk: LAST_REJECT set by the PUSH made in the first cycle after rst_n, STATUS %s",
                     status_text(status)));
    reg_expect(ADDR_CTRL, 32'h3, "reset_clk: CTRL kept through rst_n");
    stop_pushing = 0;
    push_commands(1, command_count - 1);
    finish_case();
  endtask

  // rst_n alone with a command waiting, released 0.1 ns after a cfg_clk edge
  task automatic clk_reset_near_cfg_edge();
    logic [31:0] status;
    real asserted_at;
    int held_cycles;
    stage_command(0);
    status_wait(CMD_PENDING, 0, STATUS_READS, "reset_clk: before the held command", status);
    reg_write(ADDR_PUSH, 32'h1);
    status_wait(STATUS_ALL, CLK_READY | BUSY | ((32'(done_base) << 16) & DONE_COUNT), STATUS_READS,
                "reset_clk: the held command", status);

    // A reject for rst_n to keep, then a bad size for the PUSH held through rst_n
    reg_write(ADDR_DY, 32'h0);
    reg_write(ADDR_PUSH, 32'h1);
    reject_expect(REJECT_STEP, "reset_clk: PUSH with DY 0 before rst_n");
    reg_write(ADDR_DY, command_words[6]);
    reg_write(ADDR_SRC_SIZE, 32'h0);
    repeat (50) @(posedge clk);

    @(negedge clk);
    #0.1;
    rst_n = 0;
    asserted_at = $realtime;
    stop_streams();
    status_wait(CLK_READY, 0, 20, "reset_clk: CLK_READY during rst_n", status);
    if (status[6:5] !== REJECT_STEP)
      fail($sformatf("reset_clk: LAST_REJECT not kept by rst_n, STATUS %s", status_text(status)));
    reg_expect(ADDR_IRQ, IRQ_REJECT, "reset_clk: IRQ during rst_n");

    // PUSH held while CLK_READY is low
    @(negedge cfg_clk);
    reg_req = 1;
    reg_we = 1;
    reg_addr = ADDR_PUSH;
    reg_wdata = 32'h1;
    held_cycles = 0;
    while ($realtime < asserted_at + 100.0) begin
      @(posedge cfg_clk);
      #1.0;
      if (reg_ack)
        fatal("reset_clk: PUSH acknowledged while rst_n was low");
      held_cycles++;
    end
    @(posedge cfg_clk);
    #0.1;
    rst_n = 1;
    done_base = 0;
    for (int cycles = 0; ; cycles++) begin
      @(negedge cfg_clk);
      if (reg_ack)
        break;
      if (cycles > ACK_CYCLES)
        fatal("reset_clk: the PUSH held through rst_n was never acknowledged");
      held_cycles++;
    end
    reg_req = 0;
    reg_we = 0;
    $display("reset_clk: PUSH held for %0d cfg_clk cycles", held_cycles);
    reject_expect(REJECT_SIZE, "reset_clk: PUSH with SRC_SIZE 0 held through rst_n", 1);
    reg_expect(ADDR_IRQ, IRQ_REJECT, "reset_clk: IRQ after the PUSH held through rst_n");

    status_wait(STATUS_ALL, CLK_READY | reject_field(REJECT_SIZE), STATUS_READS,
                "reset_clk: after rst_n released 0.1 ns after a cfg_clk edge", status);
    repeat (20) @(negedge cfg_clk);
    reg_expect(ADDR_STATUS, CLK_READY | reject_field(REJECT_SIZE), "reset_clk: STATUS settled after rst_n");
    reg_write(ADDR_IRQ, IRQ_DONE | IRQ_REJECT);
    reject_expect(REJECT_NONE, "reset_clk: LAST_REJECT after clearing IRQ");
  endtask

  task automatic test_reset_clk();
    clk_reset_mid_traffic();
    clk_reset_near_cfg_edge();
    run_case("small");
  endtask

  // cfg_rst_n alone in the last command, held until it has finished
  task automatic test_reset_cfg();
    logic [31:0] status;
    int last;
    int target;
    int expected_done;
    real asserted_at;

    load_case("workload");
    case_passes = 1;
    streams_done = 0;
    start_outputs(1);
    start_inputs(1);
    push_commands(0, command_count);
    last = command_count - 1;
    target = command_first_tile[last] + command_tiles[last] / 2;
    for (longint cycles = 0; !(u_out.tiles > target || (u_out.tiles == target && u_out.beat_in_tile >= 8)); cycles++) begin
      if (cycles > stream_limit())
        fatal($sformatf("reset_cfg: tile %0d never reached out_", target));
      @(posedge clk);
    end

    // A reject for cfg_rst_n to clear
    reg_write(ADDR_SRC_SIZE, 32'h0);
    reg_write(ADDR_PUSH, 32'h1);
    reject_expect(REJECT_SIZE, "reset_cfg: PUSH with SRC_SIZE 0 before cfg_rst_n");
    if (u_out.finished())
      fatal("reset_cfg: the last command finished before cfg_rst_n could be asserted");

    @(negedge cfg_clk);
    #1.1;
    cfg_rst_n = 0;
    asserted_at = $realtime;
    ctrl_shadow = 0;

    // A write held across the reset, taken in the first cycle after it
    repeat (4) @(negedge cfg_clk);
    reg_req = 1;
    reg_we = 1;
    reg_addr = ADDR_CTRL;
    reg_wdata = IRQ_DONE | IRQ_REJECT;
    wait_outputs();
    repeat (200) @(posedge clk);
    while ($realtime < asserted_at + 60.0)
      @(posedge clk);

    @(negedge cfg_clk);
    #0.7;
    cfg_rst_n = 1;
    irq_reported = 0;
    irq_watch = 1;
    for (int cycles = 0; ; cycles++) begin
      @(negedge cfg_clk);
      if (reg_ack)
        break;
      if (cycles > ACK_CYCLES)
        fatal("reset_cfg: the CTRL write held across cfg_rst_n was never acknowledged");
    end
    reg_req = 0;
    reg_we = 0;
    ctrl_shadow = 3;
    reject_expect(REJECT_NONE, "reset_cfg: LAST_REJECT right after the first write after cfg_rst_n", 1);
    reg_expect(ADDR_CTRL, 32'h3, "reset_cfg: CTRL written in the first cycle after cfg_rst_n");
    for (int field = 0; field < 7; field++)
      reg_expect(ADDR_MODE + 12'(4 * field), 32'h0, "reset_cfg: staging register after cfg_rst_n");

    expected_done = done_base + command_count;
    status_wait(STATUS_ALL, CLK_READY | ((32'(expected_done) << 16) & DONE_COUNT), STATUS_READS,
                "reset_cfg: STATUS after cfg_rst_n", status);
    reg_expect(ADDR_IRQ, 0, "reset_cfg: IRQ after the first status update");
    repeat (10) @(negedge cfg_clk);
    irq_watch = 0;
    inputs_expect_taken();
    done_base = expected_done;

    run_case("small");
  endtask

  // Test mode, where each reset pin acts at once and bypasses its synchronizer
  task automatic test_scan();
    repeat (20) @(negedge clk);
    if (!(src_tready && srch_tready && dst_tready && dsth_tready))
      fail($sformatf("scan: idle design with src_tready %0b srch_tready %0b dst_tready %0b dsth_tready %0b before test mode",
                     src_tready, srch_tready, dst_tready, dsth_tready));
    scan_mode = 1;
    repeat (20) @(negedge clk);

    // Stream handshakes are checked from the first clk edge of rst_n
    #0.1;
    rst_n = 0;
    repeat (24) @(negedge clk);
    #0.1;
    rst_n = 1;
    repeat (20) @(negedge clk);

    // A read held while cfg_rst_n is low must never be acknowledged
    @(negedge cfg_clk);
    #1.1;
    cfg_rst_n = 0;
    @(negedge cfg_clk);
    reg_req = 1;
    reg_we = 0;
    reg_addr = ADDR_ID;
    repeat (16) @(negedge cfg_clk);
    reg_req = 0;
    @(negedge cfg_clk);
    #1.1;
    cfg_rst_n = 1;
    repeat (4) @(negedge cfg_clk);

    // Back to function, which needs a full reset
    scan_mode = 0;
    power_on_reset();
    run_case("small");
  endtask

  // Register map, rejects, interrupts and the command queue
  task automatic push_expect_reject(input string what, input logic [1:0] code);
    reg_write(ADDR_PUSH, 32'h1);
    reg_expect(ADDR_STATUS, CLK_READY | reject_field(code) | ((32'(done_base) << 16) & DONE_COUNT),
               {what, ": STATUS after the PUSH"});
    reg_expect(ADDR_IRQ, IRQ_REJECT, {what, ": IRQ after the PUSH"});
    irq_level_expect(what);
  endtask

  task automatic regs_map();
    logic [11:0] staging [7] = '{ADDR_MODE, ADDR_RECT, ADDR_SRC_SIZE, ADDR_X0, ADDR_Y0, ADDR_DX, ADDR_DY};
    logic [31:0] masks [7] = '{32'h0000_FF03, 32'h007F_007F, 32'h1FFF_1FFF, 32'h0FFF_FFFF, 32'h0FFF_FFFF,
                               32'h0001_FFFF, 32'h0001_FFFF};
    logic [11:0] undefined [7] = '{12'h030, 12'h034, 12'h040, 12'h100, 12'h7FC, 12'h800, 12'hFFC};

    reg_expect(ADDR_ID, ID_VALUE, "ID");
    reg_expect(12'h001, ID_VALUE, "ID at byte offset 1");
    reg_expect(12'h003, ID_VALUE, "ID at byte offset 3");

    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_expect(ADDR_CTRL, 32'h3, "CTRL after writing all ones");
    reg_write(12'h006, 32'h0);
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writing 0 at byte offset 2");

    foreach (staging[i]) begin
      reg_expect(staging[i], 32'h0, "staging register after reset");
      reg_write(staging[i], 32'hFFFF_FFFF);
      reg_expect(staging[i], masks[i], "staging register after writing all ones");
      reg_write(staging[i], 32'h0);
      reg_expect(staging[i], 32'h0, "staging register after writing 0");
    end

    foreach (undefined[i]) begin
      reg_write(undefined[i], 32'hFFFF_FFFF);
      reg_expect(undefined[i], 32'h0, "undefined address");
    end
    reg_expect(ADDR_PUSH, 32'h0, "PUSH read back");
    reg_expect(ADDR_ID, ID_VALUE, "ID after writes to undefined addresses");
    reg_expect(ADDR_CTRL, 32'h0, "CTRL after writes to undefined addresses");
    reg_expect(ADDR_STATUS, CLK_READY, "STATUS after writes to undefined addresses");
    reg_expect(ADDR_IRQ, 32'h0, "IRQ after writes to undefined addresses");
  endtask

  task automatic regs_rejects();
    logic [31:0] size;
    size = command_words[2];

    stage_command(0);
    reg_write(ADDR_DX, 32'h0);
    push_expect_reject("PUSH with DX 0", REJECT_STEP);
    reg_write(ADDR_IRQ, IRQ_REJECT);
    reg_expect(ADDR_IRQ, 0, "IRQ after clearing REJECT");
    reject_expect(REJECT_NONE, "after clearing REJECT");

    reg_write(ADDR_DX, 32'h1_0001);
    push_expect_reject("PUSH with DX 0x10001", REJECT_STEP);
    reg_write(ADDR_IRQ, IRQ_REJECT);

    stage_command(0);
    reg_write(ADDR_DY, 32'h0);
    push_expect_reject("PUSH with DY 0", REJECT_STEP);
    reg_write(ADDR_IRQ, IRQ_REJECT);

    reg_write(ADDR_DY, 32'h1_0001);
    push_expect_reject("PUSH with DY 0x10001", REJECT_STEP);

    // Clear and reject in back-to-back transfers
    reg_write(ADDR_PUSH, 32'h1);
    reg_write_next(ADDR_IRQ, IRQ_REJECT);
    reject_expect(REJECT_NONE, "clear right after a rejected PUSH", 1);
    reg_expect(ADDR_IRQ, 0, "IRQ after a clear right after a rejected PUSH");
    reg_write(ADDR_IRQ, IRQ_REJECT);
    reg_write_next(ADDR_PUSH, 32'h1);
    reject_expect(REJECT_STEP, "rejected PUSH right after a clear", 1);
    reg_expect(ADDR_IRQ, IRQ_REJECT, "IRQ after a rejected PUSH right after a clear");

    // The newest reject replaces the code, with IRQ.REJECT still set
    stage_command(0);
    reg_write(ADDR_SRC_SIZE, size & 32'h1FFF_0000);
    push_expect_reject("PUSH with SRC_SIZE WIDTH 0", REJECT_SIZE);
    reg_write(ADDR_IRQ, IRQ_REJECT);

    reg_write(ADDR_SRC_SIZE, size & 32'h0000_1FFF);
    push_expect_reject("PUSH with SRC_SIZE HEIGHT 0", REJECT_SIZE);
    reg_write(ADDR_IRQ, IRQ_REJECT);

    reg_write(ADDR_SRC_SIZE, (size & 32'h0000_1FFF) | 32'h1001_0000);
    push_expect_reject("PUSH with SRC_SIZE HEIGHT 4097", REJECT_SIZE);
    reg_write(ADDR_IRQ, IRQ_REJECT);

    // Size comes before step
    reg_write(ADDR_DY, 32'h0);
    push_expect_reject("PUSH with SRC_SIZE HEIGHT 4097 and DY 0", REJECT_SIZE);
    reg_write(ADDR_IRQ, IRQ_REJECT);
    reg_write(ADDR_DY, command_words[6]);

    reg_write(ADDR_SRC_SIZE, (size & 32'h1FFF_0000) | 32'd4097);
    push_expect_reject("PUSH with SRC_SIZE WIDTH 4097", REJECT_SIZE);

    // Enables with REJECT still set
    reg_write(ADDR_CTRL, 32'h2);
    irq_level_expect("CTRL REJECT_IE with REJECT set");
    if (reg_irq !== 1)
      fail("reg_irq low with IRQ.REJECT and CTRL.REJECT_IE set");
    reg_write(ADDR_CTRL, 32'h1);
    irq_level_expect("CTRL DONE_IE alone with REJECT set");
    reg_write(ADDR_CTRL, 32'h2);
    reject_expect(REJECT_SIZE, "LAST_REJECT after CTRL writes");

    // IRQ writes that leave REJECT alone
    reg_write(ADDR_IRQ, 32'h0);
    reject_expect(REJECT_SIZE, "LAST_REJECT after writing 0 to IRQ");
    reg_write(ADDR_IRQ, ~IRQ_REJECT);
    reject_expect(REJECT_SIZE, "LAST_REJECT after writing 0 to IRQ.REJECT and 1 elsewhere");
    reg_write(ADDR_IRQ, IRQ_DONE);
    reg_expect(ADDR_IRQ, IRQ_REJECT, "IRQ after writing 1 to DONE alone");
    reject_expect(REJECT_SIZE, "LAST_REJECT after writing 1 to DONE alone");
    irq_level_expect("after writing 1 to DONE alone");
    reg_write(ADDR_IRQ, IRQ_REJECT);
    reg_expect(ADDR_IRQ, 0, "IRQ after clearing REJECT");
    reject_expect(REJECT_NONE, "LAST_REJECT after clearing REJECT");
    irq_level_expect("after clearing REJECT with REJECT_IE set");
    if (reg_irq !== 0)
      fail("reg_irq high after IRQ was cleared");
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // Three pushes held while a command runs, a fourth rejected, then all run
  task automatic regs_queue();
    logic [31:0] status;
    int passes;
    passes = (4 + command_count - 1) / command_count;
    case_passes = passes;
    streams_done = 0;
    reg_write(ADDR_CTRL, 32'h3);
    start_outputs(passes);

    // The PUSH right after an accepted one finds CMD_PENDING high with the queue empty
    stage_command(0);
    reg_write(ADDR_PUSH, 32'h1);
    reg_write_next(ADDR_PUSH, 32'h1);
    reject_expect(REJECT_PENDING, "queue: PUSH right after an accepted one", 1);
    reg_expect(ADDR_IRQ, IRQ_REJECT, "queue: IRQ after a PUSH right after an accepted one");
    status_wait(STATUS_ALL, CLK_READY | BUSY | reject_field(REJECT_PENDING), STATUS_READS,
                "queue: first command started", status);

    // An accepted PUSH keeps the code
    stage_command(1 % command_count);
    reg_write(ADDR_PUSH, 32'h1);
    status_wait(STATUS_ALL, CLK_READY | BUSY | QUEUE_ONE | reject_field(REJECT_PENDING), STATUS_READS,
                "queue: one waiting", status);
    reg_write(ADDR_IRQ, IRQ_REJECT);
    stage_command(2 % command_count);
    reg_write(ADDR_PUSH, 32'h1);
    status_wait(STATUS_ALL, CLK_READY | BUSY | QUEUE_TWO, STATUS_READS, "queue: two waiting", status);
    stage_command(3 % command_count);
    reg_write(ADDR_PUSH, 32'h1);
    reg_expect(ADDR_STATUS, CLK_READY | CMD_PENDING | BUSY | QUEUE_TWO, "queue: STATUS right after the third held PUSH");
    repeat (30) @(negedge cfg_clk);
    reg_expect(ADDR_STATUS, CLK_READY | CMD_PENDING | BUSY | QUEUE_TWO, "queue: STATUS with three commands held");
    reg_expect(ADDR_IRQ, 0, "queue: IRQ with three commands held");

    stage_command(4 % command_count);
    reg_write(ADDR_PUSH, 32'h1);
    reg_expect(ADDR_IRQ, IRQ_REJECT, "queue: IRQ after a fourth PUSH");
    irq_level_expect("queue: fourth PUSH rejected");
    if (reg_irq !== 1)
      fail("queue: reg_irq low after a rejected PUSH with REJECT_IE set");
    reg_expect(ADDR_STATUS, CLK_READY | CMD_PENDING | BUSY | QUEUE_TWO | reject_field(REJECT_PENDING),
               "queue: STATUS after the rejected PUSH");
    reg_write(ADDR_IRQ, IRQ_REJECT);

    // CMD_PENDING comes before size and step
    reg_write(ADDR_SRC_SIZE, 32'h0);
    reg_write(ADDR_PUSH, 32'h1);
    reject_expect(REJECT_PENDING, "queue: PUSH with SRC_SIZE 0 and CMD_PENDING high");
    reg_write(ADDR_IRQ, IRQ_REJECT);
    reg_write(ADDR_SRC_SIZE, command_words[2]);
    reg_write(ADDR_DX, 32'h0);
    reg_write(ADDR_PUSH, 32'h1);
    reject_expect(REJECT_PENDING, "queue: PUSH with DX 0 and CMD_PENDING high");
    reg_write(ADDR_IRQ, IRQ_REJECT);
    reg_expect(ADDR_IRQ, 0, "queue: IRQ cleared");
    reject_expect(REJECT_NONE, "queue: LAST_REJECT cleared");

    // Staging writes must not reach the held commands
    reg_write(ADDR_MODE, command_words[0] ^ 32'h0000_5501);
    reg_write(ADDR_X0, 32'h0012_3456);
    reg_write(ADDR_DX, 32'h0000_8000);
    reg_write(ADDR_RECT, 32'h0001_0001);

    start_inputs(passes);
    status_wait(CMD_PENDING, 0, 20 * STATUS_READS, "queue: the held command taken", status);
    push_commands(4, command_count * passes - 4);
    finish_case();
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  // The largest legal command is accepted, then dropped by rst_n since no tiles are sent for it
  task automatic regs_limits();
    logic [31:0] status;
    reg_write(ADDR_MODE, 32'h0000_FF03);
    reg_write(ADDR_RECT, 32'h0000_0000);
    reg_write(ADDR_SRC_SIZE, 32'h1000_1000);
    reg_write(ADDR_X0, 32'h0);
    reg_write(ADDR_Y0, 32'h0);
    reg_write(ADDR_DX, 32'h1_0000);
    reg_write(ADDR_DY, 32'h0_0001);
    reg_write(ADDR_PUSH, 32'h1);
    reg_expect(ADDR_IRQ, 32'h0, "IRQ after a PUSH with SRC_SIZE 4096x4096 and DX 0x10000");
    status_wait(STATUS_ALL, CLK_READY | BUSY | ((32'(done_base) << 16) & DONE_COUNT), STATUS_READS,
                "the largest legal command started", status);

    @(negedge clk);
    #0.1;
    rst_n = 0;
    stop_streams();
    #(60.0);
    @(negedge clk);
    #0.1;
    away_from_cfg_edges();
    rst_n = 1;
    done_base = 0;
    status_wait(STATUS_ALL, CLK_READY, STATUS_READS, "STATUS after rst_n dropped the largest legal command", status);
  endtask

  // Delay from the last output beat of a command to reg_irq, in cfg_clk cycles.
  // A status crossing that sends again while nothing has changed still shows
  // the right values, and only this delay gives it away.
  task automatic regs_done_delay();
    real end_ns;
    real delay;
    real longest;
    longest = 0.0;
    reg_write(ADDR_IRQ, IRQ_DONE | IRQ_REJECT);
    reg_write(ADDR_CTRL, 32'h1);
    for (int sample = 0; sample < DONE_SAMPLES; sample++) begin
      load_case("small");
      case_passes = 1;
      streams_done = 0;
      start_outputs(1);
      start_inputs(1);
      push_commands(0, command_count);
      wait_outputs();
      end_ns = $realtime;
      for (int cycles = 0; !reg_irq; cycles++) begin
        if (cycles > ACK_CYCLES)
          fatal($sformatf("done delay: no reg_irq within %0d cfg_clk cycles of the last output beat", ACK_CYCLES));
        @(negedge cfg_clk);
      end
      delay = ($realtime - end_ns) / cfg_period_ns;
      if (delay > longest)
        longest = delay;
      finish_case();
    end
    $display("done delay: at most %.2f cfg_clk cycles in %0d commands", longest, DONE_SAMPLES);
    if (longest > DONE_DELAY_CYCLES)
      fail($sformatf("done delay: reg_irq rose %.2f cfg_clk cycles after the last output beat, more than %.2f",
                     longest, DONE_DELAY_CYCLES));
    reg_write(ADDR_CTRL, 32'h0);
  endtask

  task automatic test_regs();
    regs_map();
    load_case("small");
    case_passes = 1;
    start_outputs(1);
    regs_rejects();
    regs_queue();
    regs_limits();
    regs_done_delay();
  endtask

  // Run selection
  initial begin : main
    real high_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.889;
    void'($urandom(seed));
    $timeformat(-9, 3, " ns", 0);

    // cfg_clk start phase by run
    case (test_name)
      "reset_clk": cfg_phase_ns = 2.671;
      "reset_cfg": cfg_phase_ns = 0.587;
      "stalls":    cfg_phase_ns = 1.313 + 0.211 * (seed % 7);
      default:     cfg_phase_ns = 1.313;
    endcase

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
        fatal($sformatf("watchdog: run %s still going after %.0f ns", test_name, WATCHDOG_NS));
      end
    join_none

    $display("run %s, seed %0d, clk %.3f ns, cfg_clk %.1f ns from %.3f ns", test_name, seed, period_ns,
             cfg_period_ns, cfg_phase_ns);
    power_on_reset();

    case (test_name)
      "workload":  test_workload();
      "rotations": run_case("rotations");
      "offsets": begin
        run_case("offsets");
        run_case("rot90_quad");
      end
      "edges": begin
        run_case("edges");
        run_case("tall");
      end
      "random":    run_case("random");
      "formats":   run_case("formats");
      "stalls":    test_stalls();
      "reset_clk": test_reset_clk();
      "reset_cfg": test_reset_cfg();
      "regs":      test_regs();
      "scan":      test_scan();
      default:     fatal($sformatf("unknown test %s", test_name));
    endcase

    finish_run();
  end

endmodule
