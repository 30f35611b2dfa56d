// Two-flop synchronizer. The flops carry no reset, so the receiving logic
// must ignore q until it has been clocked twice in reset.
module g2d_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             scan_mode,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] meta;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    meta <= d;
    stable <= meta;
  end

  // test bypass
  assign q = scan_mode ? d : stable;

endmodule
