// Block encoder. Rows are gathered into a 4x4 block while the residual
// spread of each channel is accumulated, so the four widths are ready when
// the block moves to the pack stage. That stage works out one channel's
// residuals, or takes one raw row, per cycle and writes the block's header
// entry on its first cycle. The record is packed behind its register on the
// way into the word window.
module g2d_encode #(
  parameter int LANES = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_mode,
  input  logic                  row_valid,
  input  logic [LANES*32-1:0]   row_data,
  output logic                  room,
  output logic                  out_valid,
  input  logic                  out_ready,
  output logic [127:0]          out_data,
  output logic                  out_last,
  output logic                  hdr_valid,
  input  logic                  hdr_ready,
  output logic [31:0]           hdr_data,
  output logic                  tile_done
);

  localparam int PARTS = 16 / LANES;
  localparam int PART_BITS = (LANES == 4) ? 2 : 3;
  localparam int PART_WIDTH = LANES * 32;

  // row assembly
  logic [PART_BITS-1:0]  part;
  logic                  last_part;
  logic                  held;
  logic                  held_next;
  logic [PART_WIDTH-1:0] assembly [PARTS];
  logic [PART_WIDTH-1:0] last_row;
  logic [PARTS-1:0]      assembly_clk;

  // width analysis
  logic [3:0][7:0]       base;
  logic [3:0][6:0]       spread;
  logic [3:0]            nonzero;
  logic [3:0][6:0]       spread_next;
  logic [3:0]            nonzero_next;
  logic [3:0][3:0]       width_in;
  logic                  spread_clk;

  // pack stage
  logic                  block_valid;
  logic                  block_take;
  logic                  block_load;
  logic                  block_done;
  logic [31:0]           block_pixel [16];
  logic [3:0][3:0]       block_width;
  logic [1:0]            slot;
  logic [3:0][1:0]       channel_slot;
  logic [3:0][1:0]       row_slot;
  logic [5:0]            block_index;
  logic [4:0]            block_words;
  logic                  block_raw;
  logic [7:0]            header_entry;
  logic [3:0]            slot_width;
  logic [7:0]            channel [16];
  logic [127:0]          values;
  logic [127:0]          raw_row;
  logic                  pack_advance;
  logic                  header_write;
  logic                  block_clk;
  logic                  index_clk;

  // record register
  logic                  record_valid;
  logic                  record_ready;
  logic                  record_take;
  logic [127:0]          record_values;
  logic [3:0]            record_width;
  logic                  record_raw;
  logic [2:0]            record_length;
  logic                  record_last;
  logic [159:0]          record;
  logic                  record_clk;

  // headers and tile end
  logic                  hdr_last;
  logic                  header_clk;
  logic                  beats_seen;
  logic                  headers_seen;
  logic                  beats_out;
  logic                  headers_out;

  // Row assembly. The last part of a block goes straight into the pack
  // stage when it is free, and is held in its own slot otherwise.
  assign last_part = part == PART_BITS'(PARTS - 1);
  assign held_next = ~block_take & (held | (row_valid & last_part));

  always_ff @(posedge clk) begin
    if (rst) begin
      part <= '0;
      held <= 1'b0;
      room <= 1'b0;
    end else begin
      part <= part + PART_BITS'(row_valid);
      held <= held_next;
      room <= ~held_next;
    end
  end

  for (genvar p = 0; p < PARTS; p++) begin : g_assembly
    logic                  load;
    logic [PART_WIDTH-1:0] stored;

    if (p == PARTS - 1) begin : g_last
      assign load = row_valid & last_part & ~block_take;
    end else begin : g_early
      assign load = row_valid & (part == PART_BITS'(p));
    end

    g2d_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | rst),
      .test_enable (scan_mode),
      .gated_clk   (assembly_clk[p])
    );

    always_ff @(posedge assembly_clk[p]) begin
      stored <= row_data;
    end

    assign assembly[p] = stored;
  end

  assign last_row = held ? assembly[PARTS-1] : row_data;

  // residual spread of each channel
  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic [LANES:0][6:0] spread_chain;
    logic [LANES:0]      nonzero_chain;

    assign base[c] = (part == '0) ? row_data[8*c +: 8] : assembly[0][8*c +: 8];
    assign spread_chain[0] = (part == '0) ? 7'd0 : spread[c];
    assign nonzero_chain[0] = (part != '0) & nonzero[c];

    for (genvar l = 0; l < LANES; l++) begin : g_lane
      logic [7:0] difference;

      assign difference = row_data[32*l+8*c +: 8] - base[c];
      assign spread_chain[l+1] = spread_chain[l] | (difference[6:0] ^ {7{difference[7]}});
      assign nonzero_chain[l+1] = nonzero_chain[l] | (|difference);
    end

    assign spread_next[c] = spread_chain[LANES];
    assign nonzero_next[c] = nonzero_chain[LANES];
  end

  g2d_clock_gate u_spread_gate (
    .clk         (clk),
    .enable      (row_valid | rst),
    .test_enable (scan_mode),
    .gated_clk   (spread_clk)
  );

  always_ff @(posedge spread_clk) begin
    spread <= spread_next;
    nonzero <= nonzero_next;
  end

  // Narrowest width: 0 when every residual is zero, 1 when they are all 0
  // or -1, and otherwise two more than the top bit of the spread.
  function automatic logic [3:0] width_of(input logic [6:0] spread_bits, input logic any);
    width_of = {3'd0, any};
    for (int b = 0; b < 7; b++) begin
      if (spread_bits[b]) begin
        width_of = 4'(b + 2);
      end
    end
  endfunction

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      if (held) begin
        width_in[c] = width_of(spread[c], nonzero[c]);
      end else begin
        width_in[c] = width_of(spread_next[c], nonzero_next[c]);
      end
    end
  end

  // pack stage control
  assign record_ready = ~record_valid | record_take;
  assign pack_advance = block_valid & record_ready & ~((slot == 2'd0) & hdr_valid & ~hdr_ready);
  assign block_done = pack_advance & (slot == 2'd3);
  assign block_take = ~block_valid | block_done;
  assign block_load = block_take & (held | (row_valid & last_part));

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      slot <= '0;
    end else begin
      block_valid <= block_load | (block_valid & ~block_done);
      slot <= slot + 2'(pack_advance);
    end
  end

  // Copies of the slot for each row of channel selects and each column of
  // raw-row selects. One register drove all 256 selects through a chain of
  // placement buffers, the worst setup path of the block. The keep stops
  // synthesis from merging the copies, and each copy has a process of its
  // own.
  for (genvar group = 0; group < 4; group++) begin : g_slot_copy
    (* keep *)
    always_ff @(posedge clk) begin
      if (rst) begin
        channel_slot[group] <= '0;
        row_slot[group] <= '0;
      end else begin
        channel_slot[group] <= channel_slot[group] + 2'(pack_advance);
        row_slot[group] <= row_slot[group] + 2'(pack_advance);
      end
    end
  end

  // block register
  g2d_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (block_load | rst),
    .test_enable (scan_mode),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    for (int k = 0; k < 16; k++) begin
      if (k / LANES == PARTS - 1) begin
        block_pixel[k] <= last_row[32*(k%LANES) +: 32];
      end else begin
        block_pixel[k] <= assembly[k/LANES][32*(k%LANES) +: 32];
      end
    end
    block_width <= width_in;
  end

  // block position in the tile
  g2d_clock_gate u_index_gate (
    .clk         (clk),
    .enable      (block_done | rst),
    .test_enable (scan_mode),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk) begin
    if (rst) begin
      block_index <= '0;
    end else begin
      block_index <= block_index + 6'd1;
    end
  end

  // lengths and raw fallback
  assign block_words = 5'(block_width[0][3:1]) + 5'(block_width[1][3:1])
                     + 5'(block_width[2][3:1]) + 5'(block_width[3][3:1]) + 5'd4;
  assign block_raw = block_words >= 5'd16;
  assign header_entry = block_raw ? 8'h90 : {3'd0, block_words};

  // Residuals of the current channel, with the base in byte 0, or the
  // current raw row. The fields are packed after the record register.
  assign slot_width = block_width[slot];

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      channel[k] = block_pixel[k][8*channel_slot[k/4] +: 8];
    end
    values[7:0] = channel[0];
    for (int k = 1; k < 16; k++) begin
      values[8*k +: 8] = channel[k] - channel[0];
    end
    for (int x = 0; x < 4; x++) begin
      raw_row[32*x +: 32] = block_pixel[4*row_slot[x]+x];
    end
  end

  // record register
  g2d_clock_gate u_record_gate (
    .clk         (clk),
    .enable      (pack_advance | rst),
    .test_enable (scan_mode),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    if (block_raw) begin
      record_values <= raw_row;
      record_length <= 3'd4;
    end else begin
      record_values <= values;
      record_length <= 3'(slot_width[3:1]) + 3'd1;
    end
    record_width <= slot_width;
    record_raw <= block_raw;
    record_last <= (slot == 2'd3) & (&block_index);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= pack_advance | (record_valid & ~record_take);
    end
  end

  g2d_encode_record u_record (
    .values (record_values),
    .width  (record_width),
    .raw    (record_raw),
    .record (record)
  );

  g2d_encode_window u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .record_valid  (record_valid),
    .record_data   (record),
    .record_length (record_length),
    .record_last   (record_last),
    .record_take   (record_take),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_last      (out_last)
  );

  // Header word. Entries shift in from the top, so block 4j ends up in
  // bits 7:0 once the fourth entry is in.
  assign header_write = pack_advance & (slot == 2'd0);

  g2d_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_write | rst),
    .test_enable (scan_mode),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    hdr_data <= {header_entry, hdr_data[31:8]};
    hdr_last <= &block_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hdr_valid <= 1'b0;
    end else begin
      hdr_valid <= (hdr_valid & ~hdr_ready) | (header_write & (&block_index[1:0]));
    end
  end

  // Tile done once the last beat and the last header word are both out.
  // The pack stage runs at most a few records ahead of the window, so the
  // next tile's last header word cannot come before this tile's last beat.
  assign beats_out = beats_seen | (out_valid & out_ready & out_last);
  assign headers_out = headers_seen | (hdr_valid & hdr_ready & hdr_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      beats_seen <= 1'b0;
      headers_seen <= 1'b0;
      tile_done <= 1'b0;
    end else begin
      beats_seen <= beats_out & ~headers_out;
      headers_seen <= headers_out & ~beats_out;
      tile_done <= beats_out & headers_out;
    end
  end

endmodule
