// Page writer of an unpacker. It holds one decoded block and writes it while
// the decoder assembles the next. The source writer rotates the block on the
// way out and writes two window rows a cycle, one to each bank. The
// destination writer writes one pixel row a cycle.
module g2d_unpack_write #(
  parameter bit SOURCE = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         block_valid,
  output logic         block_take,
  input  logic [511:0] block_pixels,
  input  logic         block_token,
  input  logic         block_page,
  input  logic [7:0]   block_addr,
  input  logic [1:0]   block_rotation,
  input  logic         block_last,

  input  logic [1:0]   page_writable,
  output logic         page_done,
  output logic         page_done_page,

  output logic         wr_page,
  output logic         wr_even_en,
  output logic [7:0]   wr_even_addr,
  output logic [127:0] wr_even_data,
  output logic         wr_odd_en,
  output logic [7:0]   wr_odd_addr,
  output logic [127:0] wr_odd_data
);

  logic         held_valid;
  logic [511:0] held_pixels;
  logic         held_last;
  logic         write;
  logic         finish;
  logic         done_next;
  logic         pixel_clk;
  logic         tag_clk;

  // The rows of a block after its first go out on consecutive cycles. The
  // page stays writable until our own page_done, so a block's last row is
  // sure to be written and the next block can be taken in that cycle
  // without looking at page_writable.
  assign block_take = block_valid && (!held_valid || finish);

  g2d_clock_gate u_pixel_gate (
    .clk         (clk),
    .enable      (block_take || rst),
    .test_enable (scan_mode),
    .gated_clk   (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    held_pixels <= block_pixels;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid <= 1'b0;
      page_done <= 1'b0;
      page_done_page <= 1'b0;
    end else begin
      held_valid <= block_take || (held_valid && !finish);
      page_done <= done_next;
      page_done_page <= wr_page;
    end
  end

  if (SOURCE) begin : g_source
    logic       held_token;
    logic       held_half;
    logic [7:0] held_addr;
    logic [7:0][1:0] word_rotation;
    logic [7:0]      word_half;
    logic [1:0] writable_before;
    logic       token_done;

    // A dropped last block only reports the page. It waits until the page
    // was writable in the previous cycle, so that page_done never reaches a
    // page the lanes still own.
    assign token_done = held_valid && held_token && writable_before[wr_page];
    assign write = held_valid && !held_token && page_writable[wr_page];
    assign finish = held_token ? token_done : held_half;
    assign done_next = (write && held_last && !held_half) || token_done;

    g2d_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (block_take || write || rst),
      .test_enable (scan_mode),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (rst) begin
        held_half <= 1'b0;
        wr_page <= 1'b0;
      end else if (block_take) begin
        held_half <= 1'b0;
        wr_page <= block_page;
        held_token <= block_token;
        held_addr <= block_addr;
        held_last <= block_last;
      end else begin
        held_half <= 1'b1;
        held_addr <= held_addr + 8'd9;
      end
    end

    // Copies of the rotation and half for each 32-bit word of the write
    // data. One pair of registers drove all 256 selects through a chain of
    // placement buffers into the SRAM inputs. The keep stops synthesis from
    // merging the copies, and each copy has a process of its own so that
    // its bits are not merged inside one register either.
    for (genvar word = 0; word < 8; word++) begin : g_word
      (* keep *)
      always_ff @(posedge tag_clk) begin
        if (rst) begin
          word_half[word] <= 1'b0;
        end else if (block_take) begin
          word_half[word] <= 1'b0;
          word_rotation[word] <= block_rotation;
        end else begin
          word_half[word] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        writable_before <= 2'd0;
      end else begin
        writable_before <= page_writable;
      end
    end

    // Stored pixel of the block for rotated row v, pixel u
    function automatic int stored_pixel(int rotation, int v, int u);
      case (rotation)
        0: return 4 * v + u;
        1: return 4 * (3 - u) + v;
        2: return 4 * (3 - v) + 3 - u;
        default: return 4 * u + 3 - v;
      endcase
    endfunction

    // Row pairs for each rotation and half. The AND-OR select maps to about
    // half the cells of an indexed one.
    logic [255:0] row_pairs [8];

    for (genvar rotation = 0; rotation < 4; rotation++) begin : g_rotation
      for (genvar half = 0; half < 2; half++) begin : g_half
        for (genvar v = 0; v < 2; v++) begin : g_row
          for (genvar u = 0; u < 4; u++) begin : g_pixel
            assign row_pairs[2*rotation+half][128*v + 32*u +: 32] = held_pixels[32*stored_pixel(rotation, 2*half+v, u) +: 32];
          end
        end
      end
    end

    logic [255:0] pair_data;

    always_comb begin
      pair_data = '0;
      for (int word = 0; word < 8; word++) begin
        for (int pair = 0; pair < 8; pair++) begin
          if (int'({word_rotation[word], word_half[word]}) == pair) begin
            pair_data[32*word +: 32] = pair_data[32*word +: 32] | row_pairs[pair][32*word +: 32];
          end
        end
      end
    end

    assign {wr_odd_data, wr_even_data} = pair_data;

    assign wr_even_en = write;
    assign wr_even_addr = held_addr;
    assign wr_odd_en = write;
    assign wr_odd_addr = held_addr;
  end else begin : g_destination
    logic [1:0] held_row;
    logic [5:0] held_block;

    assign write = held_valid && page_writable[wr_page];
    assign finish = held_row == 2'd3;
    assign done_next = write && held_last && held_row == 2'd2;

    g2d_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (block_take || write || rst),
      .test_enable (scan_mode),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      if (rst) begin
        held_row <= 2'd0;
        wr_page <= 1'b0;
      end else if (block_take) begin
        held_row <= 2'd0;
        wr_page <= block_page;
        held_block <= block_addr[5:0];
        held_last <= block_last;
      end else begin
        held_row <= held_row + 2'd1;
      end
    end

    always_comb begin
      case (held_row)
        2'd0: wr_even_data = held_pixels[127:0];
        2'd1: wr_even_data = held_pixels[255:128];
        2'd2: wr_even_data = held_pixels[383:256];
        default: wr_even_data = held_pixels[511:384];
      endcase
    end

    assign wr_even_en = write;
    assign wr_even_addr = {held_block[5:3], held_row, held_block[2:0]};
    assign wr_odd_en = 1'b0;
    assign wr_odd_addr = 8'd0;
    assign wr_odd_data = 128'd0;
  end

endmodule
