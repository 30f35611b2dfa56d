`timescale 1ns/1ps

// AXI4-Stream sink that compares every beat with a case file, in order
module tb_stream_checker #(
  parameter string NAME  = "out",
  parameter int    WIDTH = 128,
  parameter int    DEPTH = 65536,
  parameter int    TILES = 4096
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tvalid,
  input  logic             tlast,
  output logic             tready
);

  localparam int SHOWN = 8;

  logic [WIDTH:0] expected [DEPTH];
  int length = 0;
  int total = 0;
  int received = 0;
  int tiles = 0;
  int beat_in_tile = 0;
  longint cycle = 0;
  longint tile_end_cycle [TILES];
  bit running = 0;
  int errors = 0;
  int shown = 0;

  int stall_percent = 0;
  int stall_longest = 1;
  int stall_left = 0;
  int hold_request = 0;
  int hold_left = 0;
  bit hold_applied = 0;

  bit waiting = 0;
  logic [WIDTH:0] waiting_beat;

  initial
    tready = 0;

  // Case file, whose length the caller has checked
  task automatic load(input string path, input int count);
    running = 0;
    tready = 0;
    length = count;
    $readmemh(path, expected);
  endtask

  // Control from the test sequence
  task automatic start(input int passes);
    total = length * passes;
    received = 0;
    tiles = 0;
    beat_in_tile = 0;
    waiting = 0;
    stall_left = 0;
    hold_request = 0;
    hold_left = 0;
    hold_applied = 0;
    running = 1;
    tready = 1;
  endtask

  task automatic stop();
    running = 0;
    waiting = 0;
    tready = 0;
  endtask

  task automatic set_stalls(input int percent, input int longest);
    stall_percent = percent;
    stall_longest = longest;
  endtask

  task automatic hold_ready(input int cycles);
    hold_request = cycles;
  endtask

  task automatic release_hold();
    hold_request = 0;
    hold_left = 0;
  endtask

  function automatic bit finished();
    return received >= total;
  endfunction

  function automatic void fail(input string text);
    errors++;
    if (shown < SHOWN)
      $display("BENCH FAIL %s at %t: %s", NAME, $realtime, text);
    else if (shown == SHOWN)
      $display("BENCH FAIL %s: further failures on this stream are counted but not shown", NAME);
    shown++;
  endfunction

  // Beats, sampled before the edge
  always @(posedge clk) begin
    cycle++;
    if (running) begin
      if (waiting && !tvalid)
        fail($sformatf("tvalid fell before beat %0d moved", received));
      else if (waiting && {tlast, tdata} != waiting_beat)
        fail($sformatf("beat %0d changed while stalled: was %h, now %h", received, waiting_beat, {tlast, tdata}));
      waiting = 0;

      if (tvalid && tready) begin
        if (received >= total)
          fail($sformatf("extra beat %0d after all %0d expected: tlast %0b tdata %h", received, total, tlast, tdata));
        else if ({tlast, tdata} != expected[received % length])
          fail($sformatf("beat %0d (tile %0d, beat %0d of the tile): expected tlast %0b tdata %h, seen tlast %0b tdata %h",
                         received, tiles, beat_in_tile, expected[received % length][WIDTH],
                         expected[received % length][WIDTH-1:0], tlast, tdata));
        received++;
        beat_in_tile++;
        if (tlast) begin
          if (tiles < TILES)
            tile_end_cycle[tiles] = cycle;
          tiles++;
          beat_in_tile = 0;
        end
      end
      else if (tvalid) begin
        waiting = 1;
        waiting_beat = {tlast, tdata};
      end
    end
  end

  // Back-pressure, driven away from the active edge
  always @(negedge clk)
    if (running) begin
      if (hold_request > 0) begin
        hold_left = hold_request;
        hold_request = 0;
        hold_applied = 1;
      end
      if (hold_left > 0) begin
        hold_left--;
        tready = 0;
      end
      else if (stall_left > 0) begin
        stall_left--;
        tready = 0;
      end
      else if (stall_percent > 0 && $urandom_range(99) < stall_percent) begin
        stall_left = $urandom_range(stall_longest - 1, 0);
        tready = 0;
      end
      else
        tready = 1;
    end

endmodule
