// One pixel lane. The vertical pass (V) and the horizontal pass (H) scale the
// four taps bilinearly, M and S apply the plane alpha, D scales the destination
// by 255 - s_A and O adds the two with saturation. The lane has no valid bits
// of its own: every stage moves on advance, and the source fetch tracks which
// stages hold rows. The vertical phase arrives one cycle ahead of the taps and
// is registered here in stage T, and stage S registers 255 - s_A once for each
// destination channel.
module g2d_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,
  input  logic        advance,
  input  logic [31:0] a_left,
  input  logic [31:0] a_right,
  input  logic [31:0] b_left,
  input  logic [31:0] b_right,
  input  logic [5:0]  px,
  input  logic [5:0]  py,
  input  logic [7:0]  alpha,
  input  logic [31:0] dst,
  output logic [31:0] out_pixel
);

  // (first*(64 - phase) + second*phase + 32) >> 6. Row j of the product is
  // second where phase bit j is set and first elsewhere, which sums to
  // first*(63 - phase) + second*phase without a subtraction ahead of the tree.
  function automatic logic [7:0] interpolate(
    input logic [7:0] first,
    input logic [7:0] second,
    input logic [5:0] phase
  );
    logic [13:0] sum;
    sum = 14'(first) + 14'd32;
    for (int row = 0; row < 6; row++) begin
      sum = sum + (14'(phase[row] ? second : first) << row);
    end
    return sum[13:6];
  endfunction

  // Rounded division by 255 of a product that already carries the +128 bias.
  // The sum stays below 2^16 for every product up to 255*255.
  function automatic logic [7:0] divide_255(input logic [15:0] biased);
    logic [15:0] total;
    total = biased + (biased >> 8);
    return total[15:8];
  endfunction

  logic lane_clk;

  logic [5:0]  t_py_q;
  logic [31:0] v_left_q;
  logic [31:0] v_right_q;
  logic [5:0]  v_px_q;
  logic [7:0]  v_alpha_q;
  logic [31:0] h_pixel_q;
  logic [7:0]  h_alpha_q;
  logic [63:0] m_product_q;
  logic [31:0] s_pixel_q;
  logic [31:0] s_inverse_alpha_q;
  logic [63:0] d_product_q;
  logic [31:0] d_source_q;
  logic [31:0] o_pixel_q;

  logic [16:0] o_sum [4];

  g2d_clock_gate u_gate (
    .clk         (clk),
    .enable      (advance | rst),
    .test_enable (scan_mode),
    .gated_clk   (lane_clk)
  );

  // div255 of the product and the source added in one carry-save sum, since
  // (x + s*256) >> 8 equals (x >> 8) + s
  always_comb begin
    for (int channel = 0; channel < 4; channel++) begin
      o_sum[channel] = 17'(d_product_q[16*channel +: 16]) + 17'(d_product_q[16*channel + 8 +: 8]) + {1'b0, d_source_q[8*channel +: 8], 8'h00};
    end
  end

  always_ff @(posedge lane_clk) begin
    // vertical phase of the row in stage T
    t_py_q <= py;

    // vertical pass
    for (int channel = 0; channel < 4; channel++) begin
      v_left_q[8*channel +: 8] <= interpolate(a_left[8*channel +: 8], b_left[8*channel +: 8], t_py_q);
      v_right_q[8*channel +: 8] <= interpolate(a_right[8*channel +: 8], b_right[8*channel +: 8], t_py_q);
    end
    v_px_q <= px;
    v_alpha_q <= alpha;

    // horizontal pass
    for (int channel = 0; channel < 4; channel++) begin
      h_pixel_q[8*channel +: 8] <= interpolate(v_left_q[8*channel +: 8], v_right_q[8*channel +: 8], v_px_q);
    end
    h_alpha_q <= v_alpha_q;

    // plane alpha
    for (int channel = 0; channel < 4; channel++) begin
      m_product_q[16*channel +: 16] <= h_pixel_q[8*channel +: 8] * h_alpha_q + 16'd128;
    end

    for (int channel = 0; channel < 4; channel++) begin
      s_pixel_q[8*channel +: 8] <= divide_255(m_product_q[16*channel +: 16]);
    end

    // destination weight
    for (int channel = 0; channel < 4; channel++) begin
      d_product_q[16*channel +: 16] <= dst[8*channel +: 8] * s_inverse_alpha_q[8*channel +: 8] + 16'd128;
    end
    d_source_q <= s_pixel_q;

    // sum and saturation
    for (int channel = 0; channel < 4; channel++) begin
      o_pixel_q[8*channel +: 8] <= o_sum[channel][16] ? 8'hff : o_sum[channel][15:8];
    end
  end

  // One copy of 255 - s_A for each channel's multiplier in stage D. A single
  // register would drive every row of all four products and set the worst
  // setup path of the lane. The keep stops synthesis from merging the equal
  // copies back into one.
  (* keep *)
  always_ff @(posedge lane_clk) begin
    for (int channel = 0; channel < 4; channel++) begin
      s_inverse_alpha_q[8*channel +: 8] <= ~divide_255(m_product_q[63:48]);
    end
  end

  assign out_pixel = o_pixel_q;

endmodule
