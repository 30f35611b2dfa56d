// Block placement of an unpacker. It walks the blocks of each job in stream
// order and works out, ahead of the word window, where each one is written.
// The source unpacker maps every stored block to its rotated position and
// keeps it only when that lies in the page window. The destination unpacker
// keeps every block at its own position.
module g2d_unpack_place #(
  parameter bit SOURCE = 1'b1
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_mode,

  input  logic       job_valid,
  output logic       job_ready,
  input  logic       job_page,
  input  logic [1:0] job_rotation,
  input  logic [9:0] job_bx0,
  input  logic [9:0] job_bx1,
  input  logic [9:0] job_by0,
  input  logic [9:0] job_by1,
  input  logic [6:0] job_tx0,
  input  logic [6:0] job_tx1,
  input  logic [6:0] job_ty0,
  input  logic [6:0] job_ty1,
  input  logic [9:0] job_nbx_m1,
  input  logic [9:0] job_nby_m1,

  output logic       head_valid,
  output logic       head_keep,
  output logic [7:0] head_addr,
  output logic       head_page,
  output logic [1:0] head_rotation,
  output logic       head_last,
  output logic       head_tile_end,
  input  logic       head_take
);

  logic job_active;
  logic job_take;
  logic head_accept;
  logic job_clk;
  logic head_clk;

  assign job_ready = !rst && !job_active;
  assign job_take = job_valid && job_ready;
  assign head_accept = !head_valid || head_take;

  if (SOURCE) begin : g_source
    logic        page;
    logic [1:0]  rotation;
    logic        swap;
    logic        negate_x;
    logic        negate_y;
    logic [11:0] offset_x;
    logic [11:0] offset_y;
    logic [3:0]  span_x;
    logic [3:0]  span_y;
    logic [6:0]  tile_x_first;
    logic [6:0]  tile_x_last;
    logic [6:0]  tile_y_last;
    logic [6:0]  tile_x;
    logic [6:0]  tile_y;
    logic [2:0]  block_x;
    logic [2:0]  block_y;

    logic        tile_done;
    logic        job_done;
    logic        advance;
    logic [9:0]  base_x;
    logic [9:0]  base_y;
    logic [9:0]  stored_x;
    logic [9:0]  stored_y;
    logic [9:0]  along_x;
    logic [9:0]  along_y;

    logic        position_valid;
    logic [11:0] window_x;
    logic [11:0] window_y;
    logic [3:0]  position_span_x;
    logic [3:0]  position_span_y;
    logic        position_page;
    logic [1:0]  position_rotation;
    logic        position_last;
    logic        position_tile_end;
    logic        position_accept;
    logic        in_window;
    logic        counter_clk;
    logic        position_clk;

    // Per-job constants. Along each window axis the block position is
    // offset +/- one stored coordinate, as in the rotation table.
    assign base_x = job_rotation[0] ? job_nby_m1 : job_nbx_m1;
    assign base_y = job_rotation[0] ? job_nbx_m1 : job_nby_m1;

    g2d_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (job_take || rst),
      .test_enable (scan_mode),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      page <= job_page;
      rotation <= job_rotation;
      offset_x <= ((job_rotation[0] ^ job_rotation[1]) ? {2'd0, base_x} : 12'd0) - {2'd0, job_bx0};
      offset_y <= (job_rotation[1] ? {2'd0, base_y} : 12'd0) - {2'd0, job_by0};
      span_x <= job_bx1[3:0] - job_bx0[3:0];
      span_y <= job_by1[3:0] - job_by0[3:0];
      tile_x_first <= job_tx0;
      tile_x_last <= job_tx1;
      tile_y_last <= job_ty1;
    end

    assign swap = rotation[0];
    assign negate_x = rotation[0] ^ rotation[1];
    assign negate_y = rotation[1];

    // Blocks in raster order within a tile, tiles in stored raster order
    assign tile_done = block_x == 3'd7 && block_y == 3'd7;
    assign job_done = tile_done && tile_x == tile_x_last && tile_y == tile_y_last;
    assign position_accept = !position_valid || head_accept;
    assign advance = job_active && position_accept;

    g2d_clock_gate u_counter_gate (
      .clk         (clk),
      .enable      (job_take || advance || rst),
      .test_enable (scan_mode),
      .gated_clk   (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        job_active <= 1'b0;
      end else if (job_take) begin
        job_active <= 1'b1;
        tile_x <= job_tx0;
        tile_y <= job_ty0;
        block_x <= 3'd0;
        block_y <= 3'd0;
      end else begin
        job_active <= !job_done;
        block_x <= block_x + 3'd1;
        if (block_x == 3'd7) begin
          block_y <= block_y + 3'd1;
        end
        if (tile_done) begin
          tile_x <= (tile_x == tile_x_last) ? tile_x_first : tile_x + 7'd1;
          if (tile_x == tile_x_last) begin
            tile_y <= tile_y + 7'd1;
          end
        end
      end
    end

    // Window-relative block position
    assign stored_x = {tile_x, block_x};
    assign stored_y = {tile_y, block_y};
    assign along_x = swap ? stored_y : stored_x;
    assign along_y = swap ? stored_x : stored_y;

    g2d_clock_gate u_position_gate (
      .clk         (clk),
      .enable      (position_accept || rst),
      .test_enable (scan_mode),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      if (rst) begin
        position_valid <= 1'b0;
      end else begin
        position_valid <= job_active;
        window_x <= negate_x ? offset_x - {2'd0, along_x} : offset_x + {2'd0, along_x};
        window_y <= negate_y ? offset_y - {2'd0, along_y} : offset_y + {2'd0, along_y};
        position_span_x <= span_x;
        position_span_y <= span_y;
        position_page <= page;
        position_rotation <= rotation;
        position_last <= job_done;
        position_tile_end <= tile_done;
      end
    end

    // Window test and bank address of the block's first row pair
    assign in_window = !window_x[11] && window_x[10:4] == 7'd0 && window_x[3:0] <= position_span_x
                    && !window_y[11] && window_y[10:4] == 7'd0 && window_y[3:0] <= position_span_y;

    g2d_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_accept || rst),
      .test_enable (scan_mode),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rst) begin
        head_valid <= 1'b0;
      end else begin
        head_valid <= position_valid;
        head_keep <= in_window;
        head_addr <= {window_y[3:0], 4'd0} + {3'd0, window_y[3:0], 1'b0} + {4'd0, window_x[3:0]};
        head_page <= position_page;
        head_rotation <= position_rotation;
        head_last <= position_last;
        head_tile_end <= position_tile_end;
      end
    end
  end else begin : g_destination
    logic       page;
    logic [5:0] block_index;
    logic       job_done;
    logic       advance;
    logic [5:0] head_block;

    assign job_done = block_index == 6'd63;
    assign advance = job_active && head_accept;

    g2d_clock_gate u_job_gate (
      .clk         (clk),
      .enable      (job_take || advance || rst),
      .test_enable (scan_mode),
      .gated_clk   (job_clk)
    );

    always_ff @(posedge job_clk) begin
      if (rst) begin
        job_active <= 1'b0;
      end else if (job_take) begin
        job_active <= 1'b1;
        page <= job_page;
        block_index <= 6'd0;
      end else begin
        job_active <= !job_done;
        block_index <= block_index + 6'd1;
      end
    end

    g2d_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_accept || rst),
      .test_enable (scan_mode),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rst) begin
        head_valid <= 1'b0;
      end else begin
        head_valid <= job_active;
        head_block <= block_index;
        head_page <= page;
        head_last <= job_done;
      end
    end

    assign head_keep = 1'b1;
    assign head_addr = {2'd0, head_block};
    assign head_rotation = 2'd0;
    assign head_tile_end = head_last;
  end

endmodule
