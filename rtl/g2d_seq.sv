// Command sequencer.
//
// Commands wait in a queue of two and run one at a time. For a new command we
// derive the surface limits and the padded start in two cycles, then walk the
// output tiles in raster order, working out each tile's window over three
// cycles and pushing its three jobs into a shared two-slot job store, where
// slot n mod 2 is also the page of tile n. The next command starts once the
// encoder has reported the last tile of the running one.
module g2d_seq
  import g2d_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_mode,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  command_t    cmd_data,
  output status_t     status,

  output logic        src_job_valid,
  input  logic        src_job_ready,
  output logic        src_job_page,
  output logic [1:0]  src_job_rotation,
  output logic [9:0]  src_job_bx0,
  output logic [9:0]  src_job_bx1,
  output logic [9:0]  src_job_by0,
  output logic [9:0]  src_job_by1,
  output logic [6:0]  src_job_tx0,
  output logic [6:0]  src_job_tx1,
  output logic [6:0]  src_job_ty0,
  output logic [6:0]  src_job_ty1,
  output logic [9:0]  src_job_nbx_m1,
  output logic [9:0]  src_job_nby_m1,

  output logic        dst_job_valid,
  input  logic        dst_job_ready,
  output logic        dst_job_page,

  output logic        lane_job_valid,
  input  logic        lane_job_ready,
  output logic        lane_job_page,
  output logic [21:0] lane_job_x_start,
  output logic [21:0] lane_job_y_start,
  output logic [16:0] lane_job_dx,
  output logic [16:0] lane_job_dy,
  output logic [5:0]  lane_job_x_last,
  output logic [5:0]  lane_job_y_last,
  output logic [7:0]  lane_job_alpha,

  input  logic        src_page_done,
  input  logic        src_page_done_page,
  input  logic        dst_page_done,
  input  logic        dst_page_done_page,
  input  logic        src_release,
  input  logic        src_release_page,
  input  logic        dst_release,
  input  logic        dst_release_page,
  output logic [1:0]  src_owned,
  output logic [1:0]  dst_owned,

  input  logic        tile_done
);

  typedef enum logic [2:0] {
    GEN_IDLE,
    GEN_LOAD,
    GEN_ORIGIN,
    GEN_WINDOW_1,
    GEN_WINDOW_2,
    GEN_WINDOW_3,
    GEN_PUSH
  } gen_state_t;

  gen_state_t state;
  logic       running;
  logic       push;
  logic       last_tile;
  logic       finish;

  // Command queue
  command_t   queue_slot_0;
  command_t   queue_slot_1;
  logic       queue_write;
  logic       queue_read;
  logic [1:0] queue_count;
  logic       queue_take;
  logic       queue_pop;
  logic       queue_slot_0_clk;
  logic       queue_slot_1_clk;
  command_t   head;

  assign cmd_ready = ~rst & (queue_count != 2'd2);
  assign queue_take = cmd_valid & cmd_ready;
  assign queue_pop = (state == GEN_ORIGIN);
  assign head = queue_read ? queue_slot_1 : queue_slot_0;

  g2d_clock_gate u_queue_slot_0_gate (
    .clk         (clk),
    .enable      ((queue_take & ~queue_write) | rst),
    .test_enable (scan_mode),
    .gated_clk   (queue_slot_0_clk)
  );

  always_ff @(posedge queue_slot_0_clk) begin
    queue_slot_0 <= cmd_data;
  end

  g2d_clock_gate u_queue_slot_1_gate (
    .clk         (clk),
    .enable      ((queue_take & queue_write) | rst),
    .test_enable (scan_mode),
    .gated_clk   (queue_slot_1_clk)
  );

  always_ff @(posedge queue_slot_1_clk) begin
    queue_slot_1 <= cmd_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= '0;
    end else begin
      if (queue_take) begin
        queue_write <= ~queue_write;
      end
      if (queue_pop) begin
        queue_read <= ~queue_read;
      end
      queue_count <= queue_count + {1'b0, queue_take} - {1'b0, queue_pop};
    end
  end

  // Generator state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= GEN_IDLE;
    end else begin
      case (state)
        GEN_IDLE: begin
          if (queue_count != '0 && !running) begin
            state <= GEN_LOAD;
          end
        end
        GEN_LOAD: state <= GEN_ORIGIN;
        GEN_ORIGIN: state <= GEN_WINDOW_1;
        GEN_WINDOW_1: state <= GEN_WINDOW_2;
        GEN_WINDOW_2: state <= GEN_WINDOW_3;
        GEN_WINDOW_3: state <= GEN_PUSH;
        GEN_PUSH: begin
          if (push && last_tile) begin
            state <= GEN_IDLE;
          end else if (push) begin
            state <= GEN_WINDOW_1;
          end
        end
        default: state <= GEN_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (state == GEN_LOAD) begin
      running <= 1'b1;
    end else if (finish) begin
      running <= 1'b0;
    end
  end

  // Command constants
  logic [1:0]  rotation;
  logic [7:0]  alpha;
  logic [16:0] dx;
  logic [16:0] dy;
  logic [6:0]  width_tiles;
  logic [6:0]  height_tiles;
  logic [11:0] width_m1;
  logic [11:0] height_m1;
  logic [4:0]  pad_width;
  logic [4:0]  pad_height;
  logic [20:0] dx31;
  logic [20:0] dy31;
  logic [6:0]  ntx_m1;
  logic [6:0]  nty_m1;
  logic        command_clk;

  g2d_clock_gate u_command_gate (
    .clk         (clk),
    .enable      ((state == GEN_LOAD) | rst),
    .test_enable (scan_mode),
    .gated_clk   (command_clk)
  );

  // Sizes are 1 to 4096, so W-1 fits 12 bits, and Wp-W is -W modulo 32.
  always_ff @(posedge command_clk) begin
    rotation <= head.rotation;
    alpha <= head.alpha;
    dx <= head.dx;
    dy <= head.dy;
    width_tiles <= head.width_tiles;
    height_tiles <= head.height_tiles;
    width_m1 <= 12'(head.src_width - 13'd1);
    height_m1 <= 12'(head.src_height - 13'd1);
    pad_width <= 5'(-head.src_width);
    pad_height <= 5'(-head.src_height);
    dx31 <= 21'({head.dx, 5'd0} - 22'(head.dx));
    dy31 <= 21'({head.dy, 5'd0} - 22'(head.dy));
  end

  assign ntx_m1 = width_m1[11:5];
  assign nty_m1 = height_m1[11:5];

  // Limits and padded origin
  logic [11:0] x_lim;
  logic [11:0] y_lim;
  logic [4:0]  pad_u;
  logic [4:0]  pad_v;
  logic [28:0] x_origin;
  logic [28:0] x_start_padded;
  logic [28:0] y_start_padded;
  logic        origin_clk;

  always_comb begin
    case (rotation)
      2'd1: pad_u = pad_height;
      2'd2: pad_u = pad_width;
      default: pad_u = '0;
    endcase
    case (rotation)
      2'd2: pad_v = pad_height;
      2'd3: pad_v = pad_width;
      default: pad_v = '0;
    endcase
  end

  assign x_start_padded = {1'b0, head.x0} + {8'd0, pad_u, 16'd0};
  assign y_start_padded = {1'b0, head.y0} + {8'd0, pad_v, 16'd0};

  g2d_clock_gate u_origin_gate (
    .clk         (clk),
    .enable      ((state == GEN_ORIGIN) | rst),
    .test_enable (scan_mode),
    .gated_clk   (origin_clk)
  );

  always_ff @(posedge origin_clk) begin
    case (rotation)
      2'd0: x_lim <= width_m1;
      2'd1: x_lim <= {nty_m1, 5'h1f};
      2'd2: x_lim <= {ntx_m1, 5'h1f};
      default: x_lim <= height_m1;
    endcase
    case (rotation)
      2'd0: y_lim <= height_m1;
      2'd1: y_lim <= width_m1;
      2'd2: y_lim <= {nty_m1, 5'h1f};
      default: y_lim <= {ntx_m1, 5'h1f};
    endcase
    x_origin <= x_start_padded;
  end

  // Tile position
  logic [28:0] x_pos;
  logic [28:0] y_pos;
  logic [6:0]  tile_x;
  logic [6:0]  tile_y;
  logic        position_clk;

  assign last_tile = (tile_x == width_tiles) & (tile_y == height_tiles);

  g2d_clock_gate u_position_gate (
    .clk         (clk),
    .enable      ((state == GEN_ORIGIN) | push | rst),
    .test_enable (scan_mode),
    .gated_clk   (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (state == GEN_ORIGIN) begin
      x_pos <= x_start_padded;
      y_pos <= y_start_padded;
      tile_x <= '0;
      tile_y <= '0;
    end else if (tile_x == width_tiles) begin
      x_pos <= x_origin;
      y_pos <= y_pos + {7'd0, dy, 5'd0};
      tile_x <= '0;
      tile_y <= tile_y + 7'd1;
    end else begin
      x_pos <= x_pos + {7'd0, dx, 5'd0};
      tile_x <= tile_x + 7'd1;
    end
  end

  // Tile window, three cycles
  logic [29:0] x_end_sum;
  logic [29:0] y_end_sum;
  logic [19:0] x_end;
  logic [19:0] y_end;
  logic        x_over;
  logic        y_over;
  logic [9:0]  bx0;
  logic [9:0]  by0;
  logic [17:0] x_start;
  logic [17:0] y_start;
  logic [13:0] x_end_up;
  logic [13:0] y_end_up;
  logic [9:0]  bx1;
  logic [9:0]  by1;
  logic [9:0]  x_room;
  logic [9:0]  y_room;
  logic        window_clk;

  g2d_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((state == GEN_WINDOW_1) | (state == GEN_WINDOW_2) | (state == GEN_WINDOW_3) | rst),
    .test_enable (scan_mode),
    .gated_clk   (window_clk)
  );

  assign x_end_sum = {1'b0, x_pos} + {9'd0, dx31};
  assign y_end_sum = {1'b0, y_pos} + {9'd0, dy31};

  // The three steps load together in every window cycle, so each step holds
  // its final value once the one before it has settled.
  always_ff @(posedge window_clk) begin
    x_end <= x_end_sum[29:10];
    y_end <= y_end_sum[29:10];
    x_over <= x_pos[28:16] > {1'b0, x_lim};
    y_over <= y_pos[28:16] > {1'b0, y_lim};

    bx0 <= x_over ? x_lim[11:2] : x_pos[27:18];
    by0 <= y_over ? y_lim[11:2] : y_pos[27:18];
    x_start <= x_over ? {x_lim[1:0], 16'd0} : x_pos[17:0];
    y_start <= y_over ? {y_lim[1:0], 16'd0} : y_pos[17:0];
    x_end_up <= x_end[19:6] + {13'd0, x_end[5:0] != 6'd0};
    y_end_up <= y_end[19:6] + {13'd0, y_end[5:0] != 6'd0};

    bx1 <= (x_end_up > {2'd0, x_lim}) ? x_lim[11:2] : x_end_up[11:2];
    by1 <= (y_end_up > {2'd0, y_lim}) ? y_lim[11:2] : y_end_up[11:2];
    x_room <= x_lim[11:2] - bx0;
    y_room <= y_lim[11:2] - by0;
  end

  // Stored tile range
  logic [6:0] tu0;
  logic [6:0] tu1;
  logic [6:0] tv0;
  logic [6:0] tv1;
  logic [6:0] tx0;
  logic [6:0] tx1;
  logic [6:0] ty0;
  logic [6:0] ty1;
  logic [5:0] x_last;
  logic [5:0] y_last;

  assign tu0 = bx0[9:3];
  assign tu1 = bx1[9:3];
  assign tv0 = by0[9:3];
  assign tv1 = by1[9:3];

  always_comb begin
    case (rotation)
      2'd0: begin
        tx0 = tu0;
        tx1 = tu1;
        ty0 = tv0;
        ty1 = tv1;
      end
      2'd1: begin
        tx0 = tv0;
        tx1 = tv1;
        ty0 = nty_m1 - tu1;
        ty1 = nty_m1 - tu0;
      end
      2'd2: begin
        tx0 = ntx_m1 - tu1;
        tx1 = ntx_m1 - tu0;
        ty0 = nty_m1 - tv1;
        ty1 = nty_m1 - tv0;
      end
      default: begin
        tx0 = ntx_m1 - tv1;
        tx1 = ntx_m1 - tv0;
        ty0 = tu0;
        ty1 = tu1;
      end
    endcase
  end

  // Last real column and row, window-relative, clamped to the 36-pixel page
  assign x_last = (x_room > 10'd8) ? 6'd35 : {x_room[3:0], x_lim[1:0]};
  assign y_last = (y_room > 10'd8) ? 6'd35 : {y_room[3:0], y_lim[1:0]};

  // Job store
  typedef struct packed {
    logic [9:0]  bx0;
    logic [9:0]  bx1;
    logic [9:0]  by0;
    logic [9:0]  by1;
    logic [6:0]  tx0;
    logic [6:0]  tx1;
    logic [6:0]  ty0;
    logic [6:0]  ty1;
    logic [17:0] x_start;
    logic [17:0] y_start;
    logic [5:0]  x_last;
    logic [5:0]  y_last;
  } job_t;

  job_t       job_next;
  job_t       job_slot_0;
  job_t       job_slot_1;
  job_t       src_job;
  job_t       lane_job;
  logic       job_write;
  logic [1:0] src_pending;
  logic [1:0] dst_pending;
  logic [1:0] lane_pending;
  logic       src_read;
  logic       dst_read;
  logic       lane_read;
  logic       room;
  logic       job_slot_0_clk;
  logic       job_slot_1_clk;

  assign room = ~src_pending[job_write] & ~dst_pending[job_write] & ~lane_pending[job_write];
  assign push = (state == GEN_PUSH) & room;

  assign job_next.bx0 = bx0;
  assign job_next.bx1 = bx1;
  assign job_next.by0 = by0;
  assign job_next.by1 = by1;
  assign job_next.tx0 = tx0;
  assign job_next.tx1 = tx1;
  assign job_next.ty0 = ty0;
  assign job_next.ty1 = ty1;
  assign job_next.x_start = x_start;
  assign job_next.y_start = y_start;
  assign job_next.x_last = x_last;
  assign job_next.y_last = y_last;

  g2d_clock_gate u_job_slot_0_gate (
    .clk         (clk),
    .enable      ((push & ~job_write) | rst),
    .test_enable (scan_mode),
    .gated_clk   (job_slot_0_clk)
  );

  always_ff @(posedge job_slot_0_clk) begin
    job_slot_0 <= job_next;
  end

  g2d_clock_gate u_job_slot_1_gate (
    .clk         (clk),
    .enable      ((push & job_write) | rst),
    .test_enable (scan_mode),
    .gated_clk   (job_slot_1_clk)
  );

  always_ff @(posedge job_slot_1_clk) begin
    job_slot_1 <= job_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      job_write <= 1'b0;
      src_pending <= '0;
      dst_pending <= '0;
      lane_pending <= '0;
      src_read <= 1'b0;
      dst_read <= 1'b0;
      lane_read <= 1'b0;
    end else begin
      if (push) begin
        job_write <= ~job_write;
      end
      if (src_job_valid && src_job_ready) begin
        src_read <= ~src_read;
      end
      if (dst_job_valid && dst_job_ready) begin
        dst_read <= ~dst_read;
      end
      if (lane_job_valid && lane_job_ready) begin
        lane_read <= ~lane_read;
      end
      for (int slot = 0; slot < 2; slot++) begin
        src_pending[slot] <= (src_pending[slot] & ~(src_job_valid & src_job_ready & (src_read == 1'(slot)))) | (push & (job_write == 1'(slot)));
        dst_pending[slot] <= (dst_pending[slot] & ~(dst_job_valid & dst_job_ready & (dst_read == 1'(slot)))) | (push & (job_write == 1'(slot)));
        lane_pending[slot] <= (lane_pending[slot] & ~(lane_job_valid & lane_job_ready & (lane_read == 1'(slot)))) | (push & (job_write == 1'(slot)));
      end
    end
  end

  // Job outputs
  assign src_job = src_read ? job_slot_1 : job_slot_0;
  assign lane_job = lane_read ? job_slot_1 : job_slot_0;

  assign src_job_valid = src_pending[src_read];
  assign src_job_page = src_read;
  assign src_job_rotation = rotation;
  assign src_job_bx0 = src_job.bx0;
  assign src_job_bx1 = src_job.bx1;
  assign src_job_by0 = src_job.by0;
  assign src_job_by1 = src_job.by1;
  assign src_job_tx0 = src_job.tx0;
  assign src_job_tx1 = src_job.tx1;
  assign src_job_ty0 = src_job.ty0;
  assign src_job_ty1 = src_job.ty1;
  assign src_job_nbx_m1 = {ntx_m1, 3'b111};
  assign src_job_nby_m1 = {nty_m1, 3'b111};

  assign dst_job_valid = dst_pending[dst_read];
  assign dst_job_page = dst_read;

  assign lane_job_valid = lane_pending[lane_read];
  assign lane_job_page = lane_read;
  assign lane_job_x_start = {4'd0, lane_job.x_start};
  assign lane_job_y_start = {4'd0, lane_job.y_start};
  assign lane_job_dx = dx;
  assign lane_job_dy = dy;
  assign lane_job_x_last = lane_job.x_last;
  assign lane_job_y_last = lane_job.y_last;
  assign lane_job_alpha = alpha;

  // Page owners
  always_ff @(posedge clk) begin
    if (rst) begin
      src_owned <= '0;
      dst_owned <= '0;
    end else begin
      for (int page = 0; page < 2; page++) begin
        src_owned[page] <= (src_owned[page] & ~(src_release & (src_release_page == 1'(page)))) | (src_page_done & (src_page_done_page == 1'(page)));
        dst_owned[page] <= (dst_owned[page] & ~(dst_release & (dst_release_page == 1'(page)))) | (dst_page_done & (dst_page_done_page == 1'(page)));
      end
    end
  end

  // Finished tiles and commands
  logic [6:0]  done_x;
  logic [6:0]  done_y;
  logic [15:0] done_count;
  logic        done_clk;

  assign finish = tile_done & (done_x == width_tiles) & (done_y == height_tiles);

  g2d_clock_gate u_done_gate (
    .clk         (clk),
    .enable      (tile_done | rst),
    .test_enable (scan_mode),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    if (rst) begin
      done_x <= '0;
      done_y <= '0;
      done_count <= '0;
    end else if (done_x != width_tiles) begin
      done_x <= done_x + 7'd1;
    end else begin
      done_x <= '0;
      if (done_y != height_tiles) begin
        done_y <= done_y + 7'd1;
      end else begin
        done_y <= '0;
        done_count <= done_count + 16'd1;
      end
    end
  end

  assign status.done_count = done_count;
  assign status.queue_level = queue_count;
  assign status.busy = running | (queue_count != '0);

endmodule
