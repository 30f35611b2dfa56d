// Shifts a random pattern through the eight scan chains of a netlist
`timescale 1ns/10ps

module scan_shift_tb;

  logic       clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  agraffe_g2d dut (
    .clk       (clk),
    .cfg_clk   (clk),
    .rst_n     (1'b1),
    .cfg_rst_n (1'b1),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5 clk = ~clk;

  // Chain lengths come from the stitching table, as +length0=N to +length7=N.
  int length [8];
  int longest = 0;
  int errors = 0;
  logic history [8][0:65535];

  initial begin
    int given;
    for (int chain = 0; chain < 8; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $fatal(1);
      end
      length[chain] = given;
      longest = (given > longest) ? given : longest;
    end
  end

  // After rising edge n, the last flop of a chain of length L holds the bit
  // taken at edge n - L + 1. Every SDFH flop inverts, so a chain of odd
  // length returns its bits inverted.
  int edges = 0;
  always @(posedge clk) begin
    for (int chain = 0; chain < 8; chain++) begin
      history[chain][edges + 1] = scan_in[chain];
    end
    edges = edges + 1;
  end

  always @(negedge clk) begin
    for (int chain = 0; chain < 8; chain++) begin
      if (edges >= length[chain]) begin
        if (scan_out[chain] !== (history[chain][edges - length[chain] + 1] ^ length[chain][0])) begin
          if (errors < 8) begin
            $display("SCAN FAIL chain %0d edge %0d: scan_out %b, expected %b", chain, edges, scan_out[chain],
              history[chain][edges - length[chain] + 1] ^ length[chain][0]);
          end
          errors++;
        end
      end
    end
    scan_in <= $urandom;
    if (edges == longest + 256) begin
      if (errors == 0) begin
        $display("SCAN PASS %0d edges, chains %0d %0d %0d %0d %0d %0d %0d %0d", edges,
          length[0], length[1], length[2], length[3], length[4], length[5], length[6], length[7]);
        $finish;
      end
      $display("SCAN FAIL %0d mismatches", errors);
      $fatal(1);
    end
  end

endmodule
