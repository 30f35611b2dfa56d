// Registered AXI4-Stream slice with a spare entry for full throughput
module g2d_axis_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_mode,
  input  logic             s_valid,
  input  logic [WIDTH-1:0] s_data,
  output logic             s_ready,
  output logic             m_valid,
  output logic [WIDTH-1:0] m_data,
  input  logic             m_ready
);

  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             accept;
  logic             main_free;
  logic             main_load;
  logic             spare_load;
  logic             spare_next;
  logic             main_clk;
  logic             spare_clk;

  assign accept = s_valid & s_ready;
  assign main_free = ~m_valid | m_ready;
  assign main_load = main_free & (spare_valid | accept);
  assign spare_load = accept & ~main_free;
  assign spare_next = (spare_valid & ~main_free) | spare_load;

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      m_valid <= 1'b0;
      spare_valid <= 1'b0;
      s_ready <= 1'b0;
    end else begin
      m_valid <= ~main_free | spare_valid | accept;
      spare_valid <= spare_next;
      s_ready <= ~spare_next;
    end
  end

  // main entry
  g2d_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (main_load | rst),
    .test_enable (scan_mode),
    .gated_clk   (main_clk)
  );

  always_ff @(posedge main_clk) begin
    m_data <= spare_valid ? spare_data : s_data;
  end

  // spare entry
  g2d_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | rst),
    .test_enable (scan_mode),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= s_data;
  end

endmodule
