// Row operations, source page reads and tap selection for the lanes. G walks a
// tile's rows and keeps the exact X of each lane's pixel and the Y of the row,
// F clamps them to taps and issues one or two word reads of each bank, C
// captures the words and T picks each lane's four pixels. The module also
// makes the lanes' advance, tracks which lane stages hold rows and reads the
// destination word for the row in M.
module g2d_src_fetch #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_mode,
  input  logic                 job_valid,
  output logic                 job_ready,
  input  logic                 job_page,
  input  logic [21:0]          job_x_start,
  input  logic [21:0]          job_y_start,
  input  logic [16:0]          job_dx,
  input  logic [16:0]          job_dy,
  input  logic [5:0]           job_x_last,
  input  logic [5:0]           job_y_last,
  input  logic [7:0]           job_alpha,
  input  logic [1:0]           src_owned,
  input  logic [1:0]           dst_owned,
  output logic                 src_release,
  output logic                 src_release_page,
  output logic                 dst_release,
  output logic                 dst_release_page,
  output logic                 src_rd_page,
  output logic [1:0]           src_rd_ce,
  output logic [7:0]           src_rd_addr_even,
  output logic [7:0]           src_rd_addr_odd,
  input  logic [511:0]         src_rdata,
  output logic                 dst_rd_page,
  output logic                 dst_rd_ce,
  output logic [7:0]           dst_rd_addr,
  input  logic [255:0]         dst_rdata,
  input  logic                 enc_room,
  output logic                 advance,
  output logic [LANES*32-1:0]  lane_a_left,
  output logic [LANES*32-1:0]  lane_a_right,
  output logic [LANES*32-1:0]  lane_b_left,
  output logic [LANES*32-1:0]  lane_b_right,
  output logic [LANES*6-1:0]   lane_px,
  output logic [5:0]           lane_py,
  output logic [7:0]           lane_alpha,
  output logic [LANES*32-1:0]  lane_dst,
  output logic                 row_valid
);

  // With two lanes every row is issued twice, and the pass is the lowest bit
  // of the operation count.
  localparam int PASS_BITS = (LANES == 2) ? 1 : 0;
  localparam int COUNT_BITS = 8 + PASS_BITS;
  localparam int STEP_SHIFT = (LANES == 4) ? 2 : 1;

  function automatic logic [5:0] first_tap(input logic [6:0] position, input logic [5:0] last);
    return (position > {1'b0, last}) ? last : position[5:0];
  endfunction

  function automatic logic [5:0] second_tap(input logic [5:0] first, input logic [5:0] phase, input logic [5:0] last);
    return (phase != 6'd0 && first != last) ? first + 6'd1 : first;
  endfunction

  // Word of a bank, two window rows of nine words per row pair
  function automatic logic [7:0] bank_address(input logic [4:0] row_pair, input logic [3:0] word);
    return {row_pair, 3'b000} + {3'b000, row_pair} + {4'b0000, word};
  endfunction

  // LANES steps of dx, from one operation's pixels to the next pass or block
  function automatic logic [22:0] lane_step(input logic [16:0] dx);
    return 23'(dx) << STEP_SHIFT;
  endfunction

  // Operation count {by, bx, k} to destination address {by, k, bx}
  function automatic logic [7:0] destination_address(input logic [COUNT_BITS-1:0] count);
    return {count[PASS_BITS+5 +: 3], count[PASS_BITS +: 2], count[PASS_BITS+2 +: 3]};
  endfunction

  // Stage valid bits and the lanes' advance
  logic g_valid_q;
  logic f_valid;
  logic r_valid;
  logic c_valid_q;
  logic t_valid_q;
  logic v_valid_q;
  logic h_valid_q;
  logic m_valid_q;
  logic s_valid_q;
  logic d_valid_q;
  logic o_valid_q;
  logic m_read_q;
  logic m_held_q;
  logic m_waiting;
  logic pipe_busy;

  // Everything holds while the encoder has no room or while the row in M has
  // no destination word yet.
  assign m_waiting = m_valid_q & ~m_read_q & ~m_held_q;
  assign advance = enc_room & ~m_waiting;
  assign row_valid = o_valid_q & advance;

  // G: job registers and row counters

  // X and Y keep seven integer bits, since a start clamped to column 35 plus
  // 31 steps of 1.0 reaches 66. The steps are added modulo 2^23, and the step
  // back to a block row's first block (j_wrap_q) is negative.
  logic                       j_page_q;
  logic [16:0]                j_dx_q;
  logic [16:0]                j_dy_q;
  logic [22:0]                j_wrap_q;
  logic [5:0]                 j_x_last_q;
  logic [5:0]                 j_y_last_q;
  logic [7:0]                 j_alpha_q;
  logic [COUNT_BITS-1:0]      g_count_q;
  logic [LANES-1:0][22:0]     g_x_q;
  logic [22:0]                g_y_q;
  logic [22:0]                g_y_block_q;

  logic                       f_hold;
  logic                       g_issue;
  logic                       g_last;
  logic                       job_load;
  logic                       pass_last;
  logic                       row_last;
  logic                       column_last;
  logic                       block_row_end;
  logic                       x_moves;
  logic [22:0]                x_forward;
  logic [22:0]                x_step;
  logic [22:0]                y_stepped;
  logic [LANES-1:0][22:0]     lane_start;
  logic                       job_clk;
  logic                       count_clk;
  logic                       x_clk;
  logic                       y_clk;
  logic                       y_block_clk;

  assign g_issue = advance & g_valid_q & src_owned[j_page_q] & ~f_hold;
  assign g_last = &g_count_q;
  assign job_ready = ~rst & (~g_valid_q | (g_last & g_issue));
  assign job_load = job_valid & job_ready;

  assign row_last = &g_count_q[PASS_BITS +: 2];
  assign column_last = &g_count_q[PASS_BITS+2 +: 3];
  assign block_row_end = pass_last & row_last & column_last;

  assign x_forward = lane_step(j_dx_q);
  assign y_stepped = g_y_q + 23'(j_dy_q);

  // X of the first row's pixels
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_start[lane] = 23'(job_x_start) + 23'(job_dx) * 23'(lane);
    end
  end

  if (LANES == 4) begin : gen_step_four
    assign pass_last = 1'b1;
    assign x_moves = row_last;
    assign x_step = column_last ? j_wrap_q : x_forward;
  end else begin : gen_step_two
    // step back to the first pass for the next row of the block
    logic [22:0] j_back_q;

    always_ff @(posedge job_clk) begin
      j_back_q <= 23'd0 - lane_step(job_dx);
    end

    assign pass_last = g_count_q[0];
    assign x_moves = 1'b1;
    assign x_step = ~pass_last ? x_forward :
                    ~row_last  ? j_back_q :
                    column_last ? j_wrap_q : x_forward;
  end

  g2d_clock_gate u_gate_job (
    .clk         (clk),
    .enable      (job_load | rst),
    .test_enable (scan_mode),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    j_page_q <= job_page;
    j_dx_q <= job_dx;
    j_dy_q <= job_dy;
    j_wrap_q <= lane_step(job_dx) - (23'(job_dx) << 5);
    j_x_last_q <= job_x_last;
    j_y_last_q <= job_y_last;
    j_alpha_q <= job_alpha;
  end

  g2d_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (job_load | g_issue | rst),
    .test_enable (scan_mode),
    .gated_clk   (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (rst) begin
      g_valid_q <= 1'b0;
      g_count_q <= '0;
    end else begin
      g_valid_q <= job_load | ~g_last;
      g_count_q <= job_load ? '0 : g_count_q + 1'b1;
    end
  end

  g2d_clock_gate u_gate_x (
    .clk         (clk),
    .enable      (job_load | (g_issue & x_moves) | rst),
    .test_enable (scan_mode),
    .gated_clk   (x_clk)
  );

  always_ff @(posedge x_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      g_x_q[lane] <= job_load ? lane_start[lane] : g_x_q[lane] + x_step;
    end
  end

  g2d_clock_gate u_gate_y (
    .clk         (clk),
    .enable      (job_load | (g_issue & pass_last) | rst),
    .test_enable (scan_mode),
    .gated_clk   (y_clk)
  );

  // back to the block's first row unless the block row ends
  always_ff @(posedge y_clk) begin
    if (job_load) begin
      g_y_q <= 23'(job_y_start);
    end else if (row_last & ~column_last) begin
      g_y_q <= g_y_block_q;
    end else begin
      g_y_q <= y_stepped;
    end
  end

  g2d_clock_gate u_gate_y_block (
    .clk         (clk),
    .enable      (job_load | (g_issue & block_row_end) | rst),
    .test_enable (scan_mode),
    .gated_clk   (y_block_clk)
  );

  always_ff @(posedge y_block_clk) begin
    g_y_block_q <= job_load ? 23'(job_y_start) : y_stepped;
  end

  // F: taps, phases and bank addresses

  logic [LANES-1:0][5:0] x_first;
  logic [LANES-1:0][5:0] x_second;
  logic [LANES-1:0][5:0] x_phase;
  logic [LANES-1:0][2:0] left_index;
  logic [LANES-1:0][2:0] right_index;
  logic [5:0]            y_first;
  logic [5:0]            y_second;
  logic [5:0]            y_phase;
  logic [3:0]            word_low;
  logic                  two_words;
  logic                  y_split;
  logic [1:0]            bank_read;
  logic [7:0]            address_even;
  logic [7:0]            address_odd;

  // taps as offsets from lane 0's left tap
  for (genvar lane = 0; lane < LANES; lane++) begin : g_taps
    assign x_phase[lane] = g_x_q[lane][15:10];
    assign x_first[lane] = first_tap(g_x_q[lane][22:16], j_x_last_q);
    assign x_second[lane] = second_tap(x_first[lane], x_phase[lane], j_x_last_q);
    assign left_index[lane] = 3'(x_first[lane] - x_first[0]);
    assign right_index[lane] = 3'(x_second[lane] - x_first[0]);
  end

  assign y_phase = g_y_q[15:10];
  assign y_first = first_tap(g_y_q[22:16], j_y_last_q);
  assign y_second = second_tap(y_first, y_phase, j_y_last_q);
  assign y_split = y_second != y_first;

  assign word_low = x_first[0][5:2];
  assign two_words = x_second[LANES-1][5:2] != word_low;

  // Rows y and y + 1 lie in different banks, and when y is odd the even bank
  // gives y + 1 from the next row pair. A single row reads one bank.
  assign bank_read = {y_first[0] | y_split, ~y_first[0] | y_split};
  assign address_even = bank_address(y_first[5:1] + 5'(y_first[0]), word_low);
  assign address_odd = bank_address(y_first[5:1], word_low);

  logic [1:0]             f_ce_q;
  logic                   f_upper_q;
  logic                   f_two_q;
  logic                   f_tile_last_q;
  logic                   f_page_q;
  logic [7:0]             f_address_even_q;
  logic [7:0]             f_address_odd_q;
  logic [1:0]             f_base_q;
  logic [LANES-1:0][2:0]  f_left_index_q;
  logic [LANES-1:0][2:0]  f_right_index_q;
  logic [LANES-1:0][5:0]  f_px_q;
  logic [5:0]             f_py_q;
  logic                   f_a_bank_q;
  logic                   f_b_bank_q;
  logic [7:0]             f_alpha_q;
  logic                   f_control_clk;
  logic                   f_address_clk;
  logic                   f_data_clk;

  assign f_valid = |f_ce_q;
  assign f_hold = f_valid & f_two_q & ~f_upper_q;

  g2d_clock_gate u_gate_f_control (
    .clk         (clk),
    .enable      ((advance & f_valid) | g_issue | rst),
    .test_enable (scan_mode),
    .gated_clk   (f_control_clk)
  );

  // A two-word row stays for a second cycle to read the upper word.
  always_ff @(posedge f_control_clk) begin
    if (rst) begin
      f_ce_q <= 2'b00;
      f_upper_q <= 1'b0;
    end else if (f_hold) begin
      f_upper_q <= 1'b1;
    end else begin
      f_ce_q <= g_issue ? bank_read : 2'b00;
      f_upper_q <= 1'b0;
    end
  end

  g2d_clock_gate u_gate_f_address (
    .clk         (clk),
    .enable      ((advance & f_hold) | g_issue | rst),
    .test_enable (scan_mode),
    .gated_clk   (f_address_clk)
  );

  always_ff @(posedge f_address_clk) begin
    if (f_hold) begin
      f_address_even_q <= f_address_even_q + 8'd1;
      f_address_odd_q <= f_address_odd_q + 8'd1;
    end else begin
      f_address_even_q <= address_even;
      f_address_odd_q <= address_odd;
    end
  end

  g2d_clock_gate u_gate_f_data (
    .clk         (clk),
    .enable      (g_issue | rst),
    .test_enable (scan_mode),
    .gated_clk   (f_data_clk)
  );

  always_ff @(posedge f_data_clk) begin
    f_two_q <= two_words;
    f_tile_last_q <= g_last;
    f_page_q <= j_page_q;
    f_base_q <= x_first[0][1:0];
    f_left_index_q <= left_index;
    f_right_index_q <= right_index;
    f_px_q <= x_phase;
    f_py_q <= y_phase;
    f_a_bank_q <= y_first[0];
    f_b_bank_q <= y_second[0];
    f_alpha_q <= j_alpha_q;
  end

  // R: source page read

  logic [1:0]             r_ce_q;
  logic                   r_upper_q;
  logic                   r_row_end_q;
  logic                   r_tile_last_q;
  logic                   r_page_q;
  logic [7:0]             r_address_even_q;
  logic [7:0]             r_address_odd_q;
  logic [1:0]             r_base_q;
  logic [LANES-1:0][2:0]  r_left_index_q;
  logic [LANES-1:0][2:0]  r_right_index_q;
  logic [LANES-1:0][5:0]  r_px_q;
  logic [5:0]             r_py_q;
  logic                   r_a_bank_q;
  logic                   r_b_bank_q;
  logic [7:0]             r_alpha_q;
  logic                   r_data_clk;

  assign r_valid = |r_ce_q;

  // The macros see the next state of R, so a held R reads its word again.
  assign src_rd_ce = advance ? f_ce_q : r_ce_q;
  assign src_rd_page = advance ? f_page_q : r_page_q;
  assign src_rd_addr_even = advance ? f_address_even_q : r_address_even_q;
  assign src_rd_addr_odd = advance ? f_address_odd_q : r_address_odd_q;

  // The release is qualified by advance rather than registered, so the owner
  // flag turns in the cycle in which the tile's last read leaves R.
  assign src_release = advance & r_valid & r_tile_last_q;
  assign src_release_page = r_page_q;

  g2d_clock_gate u_gate_r_data (
    .clk         (clk),
    .enable      ((advance & f_valid) | rst),
    .test_enable (scan_mode),
    .gated_clk   (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    r_upper_q <= f_upper_q;
    r_row_end_q <= ~f_two_q | f_upper_q;
    r_tile_last_q <= f_tile_last_q & (~f_two_q | f_upper_q);
    r_page_q <= f_page_q;
    r_address_even_q <= f_address_even_q;
    r_address_odd_q <= f_address_odd_q;
    r_base_q <= f_base_q;
    r_left_index_q <= f_left_index_q;
    r_right_index_q <= f_right_index_q;
    r_px_q <= f_px_q;
    r_py_q <= f_py_q;
    r_a_bank_q <= f_a_bank_q;
    r_b_bank_q <= f_b_bank_q;
    r_alpha_q <= f_alpha_q;
  end

  // C: page mux and span capture

  logic [127:0]           even_word;
  logic [127:0]           odd_word;
  logic [127:0]           c_even_low_q;
  logic [127:0]           c_even_high_q;
  logic [127:0]           c_odd_low_q;
  logic [127:0]           c_odd_high_q;
  logic                   c_page_q;
  logic [1:0]             c_base_q;
  logic [LANES-1:0][2:0]  c_left_index_q;
  logic [LANES-1:0][2:0]  c_right_index_q;
  logic [LANES-1:0][5:0]  c_px_q;
  logic [5:0]             c_py_q;
  logic                   c_a_bank_q;
  logic                   c_b_bank_q;
  logic [7:0]             c_alpha_q;
  logic                   c_even_low_clk;
  logic                   c_even_high_clk;
  logic                   c_odd_low_clk;
  logic                   c_odd_high_clk;
  logic                   c_data_clk;

  assign even_word = r_page_q ? src_rdata[2*128 +: 128] : src_rdata[0 +: 128];
  assign odd_word = r_page_q ? src_rdata[3*128 +: 128] : src_rdata[1*128 +: 128];

  // low halves take the lower or only word, high halves the upper word
  g2d_clock_gate u_gate_c_even_low (
    .clk         (clk),
    .enable      ((advance & r_ce_q[0] & ~r_upper_q) | rst),
    .test_enable (scan_mode),
    .gated_clk   (c_even_low_clk)
  );

  g2d_clock_gate u_gate_c_even_high (
    .clk         (clk),
    .enable      ((advance & r_ce_q[0] & r_upper_q) | rst),
    .test_enable (scan_mode),
    .gated_clk   (c_even_high_clk)
  );

  g2d_clock_gate u_gate_c_odd_low (
    .clk         (clk),
    .enable      ((advance & r_ce_q[1] & ~r_upper_q) | rst),
    .test_enable (scan_mode),
    .gated_clk   (c_odd_low_clk)
  );

  g2d_clock_gate u_gate_c_odd_high (
    .clk         (clk),
    .enable      ((advance & r_ce_q[1] & r_upper_q) | rst),
    .test_enable (scan_mode),
    .gated_clk   (c_odd_high_clk)
  );

  always_ff @(posedge c_even_low_clk) begin
    c_even_low_q <= even_word;
  end

  always_ff @(posedge c_even_high_clk) begin
    c_even_high_q <= even_word;
  end

  always_ff @(posedge c_odd_low_clk) begin
    c_odd_low_q <= odd_word;
  end

  always_ff @(posedge c_odd_high_clk) begin
    c_odd_high_q <= odd_word;
  end

  g2d_clock_gate u_gate_c_data (
    .clk         (clk),
    .enable      ((advance & r_valid & r_row_end_q) | rst),
    .test_enable (scan_mode),
    .gated_clk   (c_data_clk)
  );

  always_ff @(posedge c_data_clk) begin
    c_page_q <= r_page_q;
    c_base_q <= r_base_q;
    c_left_index_q <= r_left_index_q;
    c_right_index_q <= r_right_index_q;
    c_px_q <= r_px_q;
    c_py_q <= r_py_q;
    c_a_bank_q <= r_a_bank_q;
    c_b_bank_q <= r_b_bank_q;
    c_alpha_q <= r_alpha_q;
  end

  // T: tap selection

  // Lane l's taps lie at most l + 1 pixels right of lane 0's left tap, so each
  // bank is first cut to LANES + 1 pixels starting at that tap.
  logic [7:0][31:0]      even_span;
  logic [7:0][31:0]      odd_span;
  logic [LANES:0][31:0]  even_window;
  logic [LANES:0][31:0]  odd_window;
  logic [LANES:0][31:0]  a_window;
  logic [LANES:0][31:0]  b_window;
  logic [LANES-1:0][31:0] a_left;
  logic [LANES-1:0][31:0] a_right;
  logic [LANES-1:0][31:0] b_left;
  logic [LANES-1:0][31:0] b_right;

  assign even_span = {c_even_high_q, c_even_low_q};
  assign odd_span = {c_odd_high_q, c_odd_low_q};

  always_comb begin
    for (int position = 0; position <= LANES; position++) begin
      case (c_base_q)
        2'd0: even_window[position] = even_span[position];
        2'd1: even_window[position] = even_span[position + 1];
        2'd2: even_window[position] = even_span[position + 2];
        default: even_window[position] = even_span[position + 3];
      endcase
      case (c_base_q)
        2'd0: odd_window[position] = odd_span[position];
        2'd1: odd_window[position] = odd_span[position + 1];
        2'd2: odd_window[position] = odd_span[position + 2];
        default: odd_window[position] = odd_span[position + 3];
      endcase
      a_window[position] = c_a_bank_q ? odd_window[position] : even_window[position];
      b_window[position] = c_b_bank_q ? odd_window[position] : even_window[position];
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      a_left[lane] = a_window[0];
      b_left[lane] = b_window[0];
      a_right[lane] = a_window[0];
      b_right[lane] = b_window[0];
      for (int position = 1; position <= LANES; position++) begin
        if (position <= lane && c_left_index_q[lane] == 3'(position)) begin
          a_left[lane] = a_window[position];
          b_left[lane] = b_window[position];
        end
        if (position <= lane + 1 && c_right_index_q[lane] == 3'(position)) begin
          a_right[lane] = a_window[position];
          b_right[lane] = b_window[position];
        end
      end
    end
  end

  logic [LANES-1:0][31:0] t_a_left_q;
  logic [LANES-1:0][31:0] t_a_right_q;
  logic [LANES-1:0][31:0] t_b_left_q;
  logic [LANES-1:0][31:0] t_b_right_q;
  logic [LANES-1:0][5:0]  t_px_q;
  logic [7:0]             t_alpha_q;
  logic                   t_page_q;
  logic                   t_clk;

  g2d_clock_gate u_gate_t (
    .clk         (clk),
    .enable      ((advance & c_valid_q) | rst),
    .test_enable (scan_mode),
    .gated_clk   (t_clk)
  );

  always_ff @(posedge t_clk) begin
    t_a_left_q <= a_left;
    t_a_right_q <= a_right;
    t_b_left_q <= b_left;
    t_b_right_q <= b_right;
    t_px_q <= c_px_q;
    t_alpha_q <= c_alpha_q;
    t_page_q <= c_page_q;
  end

  assign lane_a_left = t_a_left_q;
  assign lane_a_right = t_a_right_q;
  assign lane_b_left = t_b_left_q;
  assign lane_b_right = t_b_right_q;
  assign lane_px = t_px_q;
  // Each lane registers the vertical phase in its own stage T, so that no
  // single register drives the phase select of every lane.
  assign lane_py = c_py_q;
  assign lane_alpha = t_alpha_q;

  // Valid bits of R to O

  logic v_page_q;
  logic h_page_q;
  logic m_page_q;
  logic valid_clk;

  assign pipe_busy = f_valid | r_valid | c_valid_q | t_valid_q | v_valid_q | h_valid_q | m_valid_q | s_valid_q | d_valid_q | o_valid_q;

  g2d_clock_gate u_gate_valid (
    .clk         (clk),
    .enable      ((advance & pipe_busy) | rst),
    .test_enable (scan_mode),
    .gated_clk   (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (rst) begin
      r_ce_q <= 2'b00;
      c_valid_q <= 1'b0;
      t_valid_q <= 1'b0;
      v_valid_q <= 1'b0;
      h_valid_q <= 1'b0;
      m_valid_q <= 1'b0;
      s_valid_q <= 1'b0;
      d_valid_q <= 1'b0;
      o_valid_q <= 1'b0;
    end else begin
      r_ce_q <= f_ce_q;
      c_valid_q <= r_valid & r_row_end_q;
      t_valid_q <= c_valid_q;
      v_valid_q <= t_valid_q;
      h_valid_q <= v_valid_q;
      m_valid_q <= h_valid_q;
      s_valid_q <= m_valid_q;
      d_valid_q <= s_valid_q;
      o_valid_q <= d_valid_q;
    end
    v_page_q <= t_page_q;
    h_page_q <= v_page_q;
    m_page_q <= h_page_q;
  end

  // M: destination read

  // Rows reach M in the order in which the unpacker writes the page, so a
  // count of the rows gives the address. The word is read once and kept in
  // m_word_q while M is held, which lets the page go in the cycle of its last
  // read.
  logic [COUNT_BITS-1:0]  m_next_q;
  logic [COUNT_BITS-1:0]  m_count_q;
  logic [127:0]           dst_word;
  logic [LANES*32-1:0]    dst_pixels;
  logic [LANES*32-1:0]    m_word_q;
  logic [LANES*32-1:0]    s_dst_q;
  logic                   m_count_clk;
  logic                   m_word_clk;
  logic                   s_dst_clk;

  assign dst_rd_page = advance ? h_page_q : m_page_q;
  assign dst_rd_addr = advance ? destination_address(m_next_q) : destination_address(m_count_q);
  assign dst_rd_ce = advance ? h_valid_q & dst_owned[h_page_q] : m_waiting & dst_owned[m_page_q];

  assign dst_release = dst_rd_ce & (advance ? &m_next_q : &m_count_q);
  assign dst_release_page = dst_rd_page;

  g2d_clock_gate u_gate_m_count (
    .clk         (clk),
    .enable      ((advance & h_valid_q) | rst),
    .test_enable (scan_mode),
    .gated_clk   (m_count_clk)
  );

  always_ff @(posedge m_count_clk) begin
    if (rst) begin
      m_next_q <= '0;
    end else begin
      m_next_q <= m_next_q + 1'b1;
    end
    m_count_q <= m_next_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_read_q <= 1'b0;
      m_held_q <= 1'b0;
    end else begin
      m_read_q <= dst_rd_ce;
      m_held_q <= (m_read_q | m_held_q) & ~advance;
    end
  end

  assign dst_word = m_page_q ? dst_rdata[255:128] : dst_rdata[127:0];

  if (LANES == 4) begin : gen_dst_four
    assign dst_pixels = dst_word;
  end else begin : gen_dst_two
    assign dst_pixels = m_count_q[0] ? dst_word[127:64] : dst_word[63:0];
  end

  g2d_clock_gate u_gate_m_word (
    .clk         (clk),
    .enable      ((m_read_q & ~advance) | rst),
    .test_enable (scan_mode),
    .gated_clk   (m_word_clk)
  );

  always_ff @(posedge m_word_clk) begin
    m_word_q <= dst_pixels;
  end

  // S: destination pixels for the lanes' D stage
  g2d_clock_gate u_gate_s_dst (
    .clk         (clk),
    .enable      ((advance & m_valid_q) | rst),
    .test_enable (scan_mode),
    .gated_clk   (s_dst_clk)
  );

  always_ff @(posedge s_dst_clk) begin
    s_dst_q <= m_read_q ? dst_pixels : m_word_q;
  end

  assign lane_dst = s_dst_q;

endmodule
