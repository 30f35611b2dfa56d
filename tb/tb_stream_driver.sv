`timescale 1ns/1ps

// AXI4-Stream source that replays a case file, with optional random gaps
module tb_stream_driver #(
  parameter int WIDTH = 128,
  parameter int DEPTH = 65536
) (
  input  logic             clk,
  output logic [WIDTH-1:0] tdata,
  output logic             tvalid,
  output logic             tlast,
  input  logic             tready
);

  logic [WIDTH:0] beats [DEPTH];
  int length = 0;
  int total = 0;
  int sent = 0;
  int tiles_sent = 0;
  bit running = 0;
  bit moved = 0;
  bit at_tile_start = 0;

  int gap_percent = 0;
  int gap_longest = 1;
  int gap_left = 0;
  int hold_request = 0;
  int hold_left = 0;
  bit hold_applied = 0;

  initial begin
    tvalid = 0;
    tlast = 0;
    tdata = '0;
  end

  // Case file, whose length the caller has checked
  task automatic load(input string path, input int count);
    running = 0;
    tvalid = 0;
    length = count;
    $readmemh(path, beats);
  endtask

  // Control from the test sequence
  task automatic start(input int passes);
    total = length * passes;
    sent = 0;
    tiles_sent = 0;
    moved = 0;
    at_tile_start = 1;
    gap_left = 0;
    hold_request = 0;
    hold_left = 0;
    hold_applied = 0;
    running = 1;
    present();
  endtask

  task automatic stop();
    running = 0;
    moved = 0;
    tvalid = 0;
  endtask

  task automatic set_gaps(input int percent, input int longest);
    gap_percent = percent;
    gap_longest = longest;
  endtask

  // Holds tvalid low for the given cycles, starting at the next tile boundary
  task automatic hold_at_tile_start(input int cycles);
    hold_request = cycles;
  endtask

  function automatic bit finished();
    return sent >= total;
  endfunction

  function automatic void present();
    logic [WIDTH:0] beat;
    if (sent >= total) begin
      tvalid = 0;
      return;
    end
    beat = beats[sent % length];
    tdata = beat[WIDTH-1:0];
    tlast = beat[WIDTH];
    tvalid = 1;
    at_tile_start = 0;
  endfunction

  // Handshake, sampled before the edge
  always @(posedge clk)
    if (running && tvalid && tready) begin
      moved = 1;
      sent++;
      if (tlast)
        tiles_sent++;
    end

  // Next beat, driven away from the active edge
  always @(negedge clk)
    if (running) begin
      if (moved) begin
        moved = 0;
        at_tile_start = tlast;
        tvalid = 0;
      end
      if (!tvalid && sent < total) begin
        if (at_tile_start && hold_request > 0) begin
          hold_left = hold_request;
          hold_request = 0;
          hold_applied = 1;
        end
        if (hold_left > 0)
          hold_left--;
        else if (gap_left > 0)
          gap_left--;
        else if (gap_percent > 0 && $urandom_range(99) < gap_percent)
          gap_left = $urandom_range(gap_longest - 1, 0);
        else
          present();
      end
    end

endmodule
