// Output word window of the encoder. A record is appended at the word count
// while a beat leaves from the bottom whenever four words are held, and the
// append and the count update close in one cycle. After a tile's last record
// the count is rounded up to a whole beat, so the tile's last beat is padded
// with the zero words that follow the record and the next tile starts on a
// new beat.
module g2d_encode_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,
  input  logic         record_valid,
  input  logic [159:0] record_data,
  input  logic [2:0]   record_length,
  input  logic         record_last,
  output logic         record_take,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_last
);

  logic [4:0]  count;
  logic [5:0]  count_after;
  logic [4:0]  count_sum;
  logic [4:0]  count_rounded;
  logic [4:0]  count_next;
  logic [1:0]  offset;
  logic [2:0]  beat;
  logic [3:0]  from_offset;
  logic        emit;
  logic        fits;
  logic [31:0] word [16];
  logic [31:0] placed [8];
  logic        end_pending;
  logic [1:0]  end_beat;

  assign out_valid = |count[4:2];
  assign out_data = {word[3], word[2], word[1], word[0]};
  assign out_last = end_pending & (end_beat == 2'd0);
  assign emit = out_valid & out_ready;

  // Sixteen words cover the worst record sequence at full rate, which
  // peaks at 14 words after a tile end, so a record only waits here when
  // out_ready has been low.
  assign count_after = 6'(count) + 6'(record_length);
  assign fits = emit ? (count_after <= 6'd20) : (count_after <= 6'd16);
  assign record_take = record_valid & fits;

  // The record occupies at most two beats from the word offset. Words past
  // its length are zero, which also fills the last beat of a tile.
  assign offset = count[1:0];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      placed[j] = '0;
      for (int s = 0; s < 5; s++) begin
        if (int'(offset) + s == j) begin
          placed[j] = record_data[32*s +: 32];
        end
      end
    end
  end

  // Shift and append, with a clock gate on every word. A word loads when
  // the window shifts or the record lands on it, so the hold term drops out
  // of its input select.
  assign beat = count[4:2] - 3'(emit);
  assign from_offset = 4'b1111 << offset;

  for (genvar m = 0; m < 4; m++) begin : g_beat
    for (genvar i = 0; i < 4; i++) begin : g_word
      logic        first;
      logic        second;
      logic        shift;
      logic [31:0] below;
      logic [31:0] stored;
      logic        word_clk;

      assign first = record_take & (beat == 3'(m)) & from_offset[i];
      assign second = record_take & (beat + 3'd1 == 3'(m));
      assign shift = emit & ~first & ~second;

      if (m < 3) begin : g_above
        assign below = word[4*m+4+i];
      end else begin : g_top
        assign below = '0;
      end

      g2d_clock_gate u_gate (
        .clk         (clk),
        .enable      (emit | first | second | rst),
        .test_enable (scan_mode),
        .gated_clk   (word_clk)
      );

      always_ff @(posedge word_clk) begin
        stored <= ({32{shift}} & below) | ({32{first}} & placed[i]) | ({32{second}} & placed[4+i]);
      end

      assign word[4*m+i] = stored;
    end
  end

  // word count
  assign count_sum = count - 5'({emit, 2'b00}) + (record_take ? 5'(record_length) : 5'd0);
  assign count_rounded = (count_sum + 5'd3) & 5'b11100;
  assign count_next = (record_take & record_last) ? count_rounded : count_sum;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // tile end marker, counted in beats from the bottom
  always_ff @(posedge clk) begin
    if (rst) begin
      end_pending <= 1'b0;
      end_beat <= '0;
    end else if (record_take & record_last) begin
      end_pending <= 1'b1;
      end_beat <= 2'(count_next[4:2] - 3'd1);
    end else if (emit) begin
      end_pending <= end_pending & (end_beat != 2'd0);
      end_beat <= end_beat - 2'd1;
    end
  end

endmodule
