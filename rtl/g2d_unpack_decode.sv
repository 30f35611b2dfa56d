// Block decoder of an unpacker. Items from the word window pass through two
// stages: the record stage extracts the fifteen residuals for the record's
// width, and the residual stage adds the base and writes one channel of all
// sixteen pixels (or four raw pixels) into the assembly register. A block is
// complete after its fourth item and waits there until the writer takes it.
module g2d_unpack_decode (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         item_valid,
  output logic         item_ready,
  input  logic [131:0] item_words,
  input  logic         item_raw,
  input  logic         item_token,
  input  logic [1:0]   item_index,
  input  logic         item_end,
  input  logic         item_page,
  input  logic [7:0]   item_addr,
  input  logic [1:0]   item_rotation,
  input  logic         item_last,

  output logic         block_valid,
  input  logic         block_take,
  output logic [511:0] block_pixels,
  output logic         block_token,
  output logic         block_page,
  output logic [7:0]   block_addr,
  output logic [1:0]   block_rotation,
  output logic         block_last
);

  logic         record_valid;
  logic [131:0] record_words;
  logic         record_raw;
  logic         record_token;
  logic [1:0]   record_index;
  logic         record_end;
  logic         record_page;
  logic [7:0]   record_addr;
  logic [1:0]   record_rotation;
  logic         record_last;

  logic         residual_valid;
  logic [127:0] residual_data;
  logic         residual_raw;
  logic         residual_token;
  logic [1:0]   residual_index;
  logic         residual_end;
  logic         residual_page;
  logic [7:0]   residual_addr;
  logic [1:0]   residual_rotation;
  logic         residual_last;

  logic         record_ready;
  logic         residual_ready;
  logic         assembly_accept;
  logic         residual_move;
  logic [3:0]   width;
  logic [119:0] residuals;
  logic [127:0] sums;

  logic         record_clk;
  logic         residual_clk;
  logic         tag_clk;

  // Handshakes
  assign assembly_accept = !block_valid || block_take;
  assign residual_ready = !residual_valid || assembly_accept;
  assign record_ready = !record_valid || residual_ready;
  assign residual_move = residual_valid && assembly_accept;
  assign item_ready = record_ready;

  // Record stage
  g2d_clock_gate u_record_gate (
    .clk         (clk),
    .enable      ((record_ready && item_valid) || rst),
    .test_enable (scan_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    record_words <= item_words;
    record_raw <= item_raw;
    record_token <= item_token;
    record_index <= item_index;
    record_end <= item_end;
    record_page <= item_page;
    record_addr <= item_addr;
    record_rotation <= item_rotation;
    record_last <= item_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else if (record_ready) begin
      record_valid <= item_valid;
    end
  end

  // Residual of pixel k sits at bit 12 + (k-1)*w of the record. Bits above
  // the width repeat its top bit, which sign-extends the residual to 8 bits.
  assign width = record_words[11:8];

  always_comb begin
    residuals = '0;
    for (int w = 1; w <= 8; w++) begin
      if (int'(width) == w) begin
        for (int k = 1; k < 16; k++) begin
          for (int b = 0; b < 8; b++) begin
            residuals[8*(k-1)+b] = record_words[12 + (k-1)*w + ((b < w) ? b : w - 1)];
          end
        end
      end
    end
  end

  g2d_clock_gate u_residual_gate (
    .clk         (clk),
    .enable      ((residual_ready && record_valid) || rst),
    .test_enable (scan_mode),
    .gated_clk   (residual_clk)
  );

  always_ff @(posedge residual_clk) begin
    residual_data <= record_raw ? record_words[127:0] : {residuals, record_words[7:0]};
    residual_raw <= record_raw;
    residual_token <= record_token;
    residual_index <= record_index;
    residual_end <= record_end;
    residual_page <= record_page;
    residual_addr <= record_addr;
    residual_rotation <= record_rotation;
    residual_last <= record_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      residual_valid <= 1'b0;
    end else if (residual_ready) begin
      residual_valid <= record_valid;
    end
  end

  // Base add
  assign sums[7:0] = residual_data[7:0];

  for (genvar k = 1; k < 16; k++) begin : g_sum
    assign sums[8*k +: 8] = residual_data[7:0] + residual_data[8*k +: 8];
  end

  // Assembly register, one gate for each channel of each pixel row. A
  // channel item writes one channel of all rows and a raw item all channels
  // of one row.
  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
      logic group_clk;
      logic group_load;

      assign group_load = residual_move && !residual_token
                       && (residual_raw ? residual_index == row : residual_index == channel);

      g2d_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_load || rst),
        .test_enable (scan_mode),
        .gated_clk   (group_clk)
      );

      for (genvar column = 0; column < 4; column++) begin : g_pixel
        logic [7:0] value;

        always_ff @(posedge group_clk) begin
          value <= residual_raw ? residual_data[32*column + 8*channel +: 8] : sums[8*(4*row+column) +: 8];
        end

        assign block_pixels[32*(4*row+column) + 8*channel +: 8] = value;
      end
    end
  end

  g2d_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      ((residual_move && residual_end) || rst),
    .test_enable (scan_mode),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    block_token <= residual_token;
    block_page <= residual_page;
    block_addr <= residual_addr;
    block_rotation <= residual_rotation;
    block_last <= residual_last;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
    end else begin
      block_valid <= (residual_move && residual_end) || (block_valid && !block_take);
    end
  end

endmodule
