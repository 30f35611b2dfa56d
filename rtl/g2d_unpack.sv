// Tile unpacker, one for the source stream (SOURCE = 1) and one for the
// destination stream. The word window cuts the beat stream into channel
// records and raw quarters using the header entries, the decoder turns four
// of these into a block, and the writer puts the block into the job's page.
// The placement unit walks each job's blocks ahead of the window and tells it
// which blocks the page keeps and where they go.
module g2d_unpack #(
  parameter bit SOURCE = 1'b1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_mode,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic [31:0]  hdr_data,

  input  logic         data_valid,
  output logic         data_ready,
  input  logic [127:0] data_data,

  input  logic         job_valid,
  output logic         job_ready,
  input  logic         job_page,
  input  logic [1:0]   job_rotation,
  input  logic [9:0]   job_bx0,
  input  logic [9:0]   job_bx1,
  input  logic [9:0]   job_by0,
  input  logic [9:0]   job_by1,
  input  logic [6:0]   job_tx0,
  input  logic [6:0]   job_tx1,
  input  logic [6:0]   job_ty0,
  input  logic [6:0]   job_ty1,
  input  logic [9:0]   job_nbx_m1,
  input  logic [9:0]   job_nby_m1,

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

  logic         head_valid;
  logic         head_keep;
  logic [7:0]   head_addr;
  logic         head_page;
  logic [1:0]   head_rotation;
  logic         head_last;
  logic         head_tile_end;
  logic         head_take;

  logic         item_valid;
  logic         item_ready;
  logic [131:0] item_words;
  logic         item_raw;
  logic         item_token;
  logic [1:0]   item_index;
  logic         item_end;

  logic         block_valid;
  logic         block_take;
  logic [511:0] block_pixels;
  logic         block_token;
  logic         block_page;
  logic [7:0]   block_addr;
  logic [1:0]   block_rotation;
  logic         block_last;

  g2d_unpack_place #(
    .SOURCE (SOURCE)
  ) u_place (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_page      (job_page),
    .job_rotation  (job_rotation),
    .job_bx0       (job_bx0),
    .job_bx1       (job_bx1),
    .job_by0       (job_by0),
    .job_by1       (job_by1),
    .job_tx0       (job_tx0),
    .job_tx1       (job_tx1),
    .job_ty0       (job_ty0),
    .job_ty1       (job_ty1),
    .job_nbx_m1    (job_nbx_m1),
    .job_nby_m1    (job_nby_m1),
    .head_valid    (head_valid),
    .head_keep     (head_keep),
    .head_addr     (head_addr),
    .head_page     (head_page),
    .head_rotation (head_rotation),
    .head_last     (head_last),
    .head_tile_end (head_tile_end),
    .head_take     (head_take)
  );

  g2d_unpack_window u_window (
    .clk           (clk),
    .rst           (rst),
    .scan_mode     (scan_mode),
    .hdr_valid     (hdr_valid),
    .hdr_ready     (hdr_ready),
    .hdr_data      (hdr_data),
    .data_valid    (data_valid),
    .data_ready    (data_ready),
    .data_data     (data_data),
    .head_valid    (head_valid),
    .head_keep     (head_keep),
    .head_last     (head_last),
    .head_tile_end (head_tile_end),
    .head_take     (head_take),
    .item_valid    (item_valid),
    .item_ready    (item_ready),
    .item_words    (item_words),
    .item_raw      (item_raw),
    .item_token    (item_token),
    .item_index    (item_index),
    .item_end      (item_end)
  );

  g2d_unpack_decode u_decode (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .item_valid     (item_valid),
    .item_ready     (item_ready),
    .item_words     (item_words),
    .item_raw       (item_raw),
    .item_token     (item_token),
    .item_index     (item_index),
    .item_end       (item_end),
    .item_page      (head_page),
    .item_addr      (head_addr),
    .item_rotation  (head_rotation),
    .item_last      (head_last),
    .block_valid    (block_valid),
    .block_take     (block_take),
    .block_pixels   (block_pixels),
    .block_token    (block_token),
    .block_page     (block_page),
    .block_addr     (block_addr),
    .block_rotation (block_rotation),
    .block_last     (block_last)
  );

  g2d_unpack_write #(
    .SOURCE (SOURCE)
  ) u_write (
    .clk            (clk),
    .rst            (rst),
    .scan_mode      (scan_mode),
    .block_valid    (block_valid),
    .block_take     (block_take),
    .block_pixels   (block_pixels),
    .block_token    (block_token),
    .block_page     (block_page),
    .block_addr     (block_addr),
    .block_rotation (block_rotation),
    .block_last     (block_last),
    .page_writable  (page_writable),
    .page_done      (page_done),
    .page_done_page (page_done_page),
    .wr_page        (wr_page),
    .wr_even_en     (wr_even_en),
    .wr_even_addr   (wr_even_addr),
    .wr_even_data   (wr_even_data),
    .wr_odd_en      (wr_odd_en),
    .wr_odd_addr    (wr_odd_addr),
    .wr_odd_data    (wr_odd_data)
  );

endmodule
