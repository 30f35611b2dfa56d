// Word window of an unpacker. Beats land whole in a ring of four beat slots,
// and a count of the words held after the read position closes a one-cycle
// loop with the amount handed out. We hand out one channel record (its length
// from its own width field), one quarter of a raw block, or the words of a
// block outside the page window, which are dropped here.
module g2d_unpack_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [31:0]  hdr_data,

  input  logic         data_valid,
  output logic         data_ready,
  input  logic [127:0] data_data,

  input  logic         head_valid,
  input  logic         head_keep,
  input  logic         head_last,
  input  logic         head_tile_end,
  output logic         head_take,

  output logic         item_valid,
  input  logic         item_ready,
  output logic [131:0] item_words,
  output logic         item_raw,
  output logic         item_token,
  output logic [1:0]   item_index,
  output logic         item_end
);

  logic [3:0][127:0] ring;
  logic [1:0]        write_beat;
  logic [4:0]        word_count;

  logic [31:0]  header_word;
  logic [2:0]   header_left;
  logic [31:0]  header_next;
  logic         header_next_valid;

  logic [1:0]   block_step;
  logic [4:0]   drop_left;
  logic         block_fresh;

  logic         take;
  logic         header_take;
  logic         header_load;
  logic         entry_valid;
  logic         entry_raw;
  logic [4:0]   entry_length;
  logic         active;

  logic [3:0]   read_next;
  logic [7:0][1:0] span_beat;
  logic [3:0][1:0] item_offset;
  logic [31:0]  ring_words [4][4];
  logic [255:0] span;
  logic [3:0]   record_width;
  logic [4:0]   record_length;
  logic [4:0]   need;
  logic         hand_kept;
  logic [4:0]   drop_length;
  logic         drop_whole;
  logic         drop_finish;
  logic         drop_part;
  logic         block_finish;
  logic         consume;
  logic [4:0]   handed;
  logic [4:0]   left;
  logic [4:0]   left_kept;

  logic         position_clk;
  logic         header_clk;
  logic         next_clk;
  logic         block_clk;

  // Beat intake
  assign data_ready = !rst && word_count <= 5'd12;
  assign take = data_valid && data_ready;

  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    logic         slot_clk;
    logic         slot_load;
    logic [127:0] beat;

    assign slot_load = take && write_beat == slot;

    g2d_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_load || rst),
      .test_enable (scan_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      beat <= data_data;
    end

    assign ring[slot] = beat;
  end

  // Header words
  assign hdr_ready = !rst && (!header_next_valid || header_left == 3'd0);
  assign header_take = hdr_valid && hdr_ready;
  assign entry_valid = header_left != 3'd0;
  assign entry_raw = header_word[7];
  assign entry_length = header_word[4:0];
  assign header_load = header_next_valid && (header_left == 3'd0 || (header_left == 3'd1 && block_finish));

  g2d_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (header_take || header_load || rst),
    .test_enable (scan_mode),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (rst) begin
      header_next_valid <= 1'b0;
    end else begin
      header_next_valid <= header_take || !header_load;
      if (header_take) begin
        header_next <= hdr_data;
      end
    end
  end

  g2d_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_load || block_finish || rst),
    .test_enable (scan_mode),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    if (rst) begin
      header_left <= 3'd0;
    end else if (header_load) begin
      header_left <= 3'd4;
      header_word <= header_next;
    end else begin
      header_left <= header_left - 3'd1;
      header_word <= {8'd0, header_word[31:8]};
    end
  end

  // Words at the read position
  // Each 32-bit group of the span takes its beat from its own copy of the
  // read position, and so does each quarter of the item select.
  for (genvar index = 0; index < 4; index++) begin : g_ring_words
    for (genvar word = 0; word < 4; word++) begin : g_word
      assign ring_words[index][word] = ring[index][32*word +: 32];
    end
  end

  always_comb begin
    span = '0;
    for (int group = 0; group < 8; group++) begin
      for (int index = 0; index < 4; index++) begin
        if (int'(span_beat[group]) == index) begin
          span[32*group +: 32] = span[32*group +: 32] | ring_words[index][group%4];
        end
      end
    end
  end

  always_comb begin
    item_words = '0;
    for (int group = 0; group < 4; group++) begin
      for (int offset = 0; offset < 4; offset++) begin
        if (int'(item_offset[group]) == offset) begin
          item_words[33*group +: 33] = item_words[33*group +: 33] | span[32*offset + 33*group +: 33];
        end
      end
    end
  end

  // A record of width w takes ceil((12 + 15w)/32) words, which is w/2 + 1
  // for w up to 8. Widths above 8 never occur and are taken as 5 words.
  assign record_width = item_words[11:8];
  assign record_length = record_width[3] ? 5'd5 : {3'd0, record_width[2:1]} + 5'd1;

  // Hand-out decision
  assign active = head_valid && entry_valid;
  assign need = entry_raw ? 5'd4 : record_length;
  // The empty test is logically redundant. It keeps the decision known in
  // four-state simulation while the slots still hold unknowns from reset.
  assign hand_kept = active && head_keep && item_ready && word_count != 5'd0 && word_count >= need;

  assign drop_length = block_fresh ? entry_length : drop_left;
  assign drop_whole = word_count >= drop_length;
  assign drop_finish = active && !head_keep && drop_whole && (!head_last || item_ready);
  assign drop_part = active && !head_keep && !drop_whole;

  assign block_finish = (hand_kept && block_step == 2'd3) || drop_finish;
  assign consume = hand_kept || drop_finish || drop_part;
  assign head_take = block_finish;

  always_comb begin
    if (hand_kept) begin
      handed = need;
    end else if (drop_finish) begin
      handed = drop_length;
    end else if (drop_part) begin
      handed = word_count;
    end else begin
      handed = 5'd0;
    end
  end

  // The window always ends on a beat boundary, so the read position follows
  // from the words left. After a tile's last block we drop the rest of its
  // beat by keeping only whole beats.
  assign left = word_count - handed;
  assign left_kept = (block_finish && head_tile_end) ? {left[4:2], 2'b00} : left;

  g2d_clock_gate u_position_gate (
    .clk         (clk),
    .enable      (take || consume || rst),
    .test_enable (scan_mode),
    .gated_clk   (position_clk)
  );

  assign read_next = {write_beat, 2'b00} - left_kept[3:0];

  always_ff @(posedge position_clk) begin
    if (rst) begin
      word_count <= 5'd0;
      write_beat <= 2'd0;
    end else begin
      word_count <= left_kept + {2'd0, take, 2'd0};
      write_beat <= write_beat + {1'b0, take};
    end
  end

  // Copies of the read position, one for each group of span and item
  // selects. A single register drove all 388 selects through a chain of
  // placement buffers on the path that closes the hand-out loop. The keep
  // stops synthesis from merging the copies, and each copy has a process of
  // its own. The second half of the span starts one beat further on.
  for (genvar group = 0; group < 8; group++) begin : g_span_copy
    (* keep *)
    always_ff @(posedge position_clk) begin
      if (rst) begin
        span_beat[group] <= 2'(group / 4);
      end else begin
        span_beat[group] <= read_next[3:2] + 2'(group / 4);
      end
    end
  end

  for (genvar group = 0; group < 4; group++) begin : g_item_copy
    (* keep *)
    always_ff @(posedge position_clk) begin
      if (rst) begin
        item_offset[group] <= 2'd0;
      end else begin
        item_offset[group] <= read_next[1:0];
      end
    end
  end

  // Progress through the current block
  g2d_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (consume || rst),
    .test_enable (scan_mode),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (rst) begin
      block_step <= 2'd0;
      block_fresh <= 1'b1;
    end else begin
      block_step <= block_finish ? 2'd0 : block_step + {1'b0, hand_kept};
      block_fresh <= block_finish;
      if (drop_part) begin
        drop_left <= drop_length - word_count;
      end
    end
  end

  // Items for the decoder
  assign item_valid = hand_kept || (drop_finish && head_last);
  assign item_raw = entry_raw;
  assign item_token = !head_keep;
  assign item_index = block_step;
  assign item_end = block_step == 2'd3 || !head_keep;

endmodule
