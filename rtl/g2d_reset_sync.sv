// Reset synchronizer for an active-low asynchronous reset pin. No ASAP7 scan
// flop has an asynchronous reset, so assertion also waits for two clock
// edges; the clocks run while a reset is applied.
module g2d_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst
);

  logic meta;
  logic stable;

  always_ff @(posedge clk) begin
    meta <= ~rst_n_in;
    stable <= meta;
  end

  // test bypass
  assign rst = scan_mode ? ~rst_n_in : stable;

endmodule
