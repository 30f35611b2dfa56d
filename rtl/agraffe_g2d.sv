// Agraffe-G2D blit and composition engine, top level
module agraffe_g2d
  import g2d_pkg::*;
#(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         cfg_clk,
  input  logic         rst_n,
  input  logic         cfg_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic [127:0] src_tdata,
  input  logic         src_tvalid,
  input  logic         src_tlast,
  output logic         src_tready,
  input  logic [31:0]  srch_tdata,
  input  logic         srch_tvalid,
  input  logic         srch_tlast,
  output logic         srch_tready,

  input  logic [127:0] dst_tdata,
  input  logic         dst_tvalid,
  input  logic         dst_tlast,
  output logic         dst_tready,
  input  logic [31:0]  dsth_tdata,
  input  logic         dsth_tvalid,
  input  logic         dsth_tlast,
  output logic         dsth_tready,

  output logic [127:0] out_tdata,
  output logic         out_tvalid,
  output logic         out_tlast,
  input  logic         out_tready,
  output logic [31:0]  outh_tdata,
  output logic         outh_tvalid,
  output logic         outh_tlast,
  input  logic         outh_tready,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq
);

  // Scan chains are stitched by the flow. The stream tlast inputs are not
  // used, because the unpackers find tile ends from the headers.
  assign scan_out = '0;

  // Resets
  // Each reset pin must stay low for at least four cfg_clk periods (16 ns).
  // A shorter pulse can release one side of a crossing before the other side
  // has entered reset, and the released receiver then sees a false request.
  logic clk_rst;
  logic cfg_rst;
  logic clk_rst_in_cfg;
  logic cfg_rst_in_clk;
  logic cdc_clk_rst;
  logic cdc_cfg_rst;

  g2d_reset_sync u_clk_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (clk_rst)
  );

  g2d_reset_sync u_clk_reset_cfg_sync (
    .clk       (cfg_clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst       (clk_rst_in_cfg)
  );

  g2d_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst)
  );

  g2d_reset_sync u_cfg_reset_clk_sync (
    .clk       (clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst       (cfg_rst_in_clk)
  );

  // Both ends of a crossing stay in reset while either domain is.
  assign cdc_clk_rst = clk_rst | cfg_rst_in_clk;
  assign cdc_cfg_rst = cfg_rst | clk_rst_in_cfg;

  // Register port and crossings
  command_t    cfg_cmd_data;
  logic        cfg_cmd_valid;
  logic        cfg_cmd_ready;
  logic        cfg_cmd_pending;
  logic        cfg_clk_ready;
  logic        cfg_status_valid;
  status_t     cfg_status;
  command_t    clk_cmd_data;
  logic        clk_cmd_valid;
  logic        clk_cmd_ready;
  status_t     clk_status;

  g2d_regs u_regs (
    .cfg_clk      (cfg_clk),
    .rst          (cfg_rst),
    .scan_mode    (scan_mode),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .cmd_valid    (cfg_cmd_valid),
    .cmd_data     (cfg_cmd_data),
    .cmd_ready    (cfg_cmd_ready),
    .cmd_pending  (cfg_cmd_pending),
    .clk_ready    (cfg_clk_ready),
    .status_valid (cfg_status_valid),
    .status       (cfg_status)
  );

  g2d_cmd_cdc u_cmd_cdc (
    .cfg_clk          (cfg_clk),
    .cfg_rst          (cdc_cfg_rst),
    .clk              (clk),
    .clk_rst          (cdc_clk_rst),
    .scan_mode        (scan_mode),
    .cfg_cmd_valid    (cfg_cmd_valid),
    .cfg_cmd_data     (cfg_cmd_data),
    .cfg_cmd_ready    (cfg_cmd_ready),
    .cfg_cmd_pending  (cfg_cmd_pending),
    .cfg_clk_ready    (cfg_clk_ready),
    .cfg_status_valid (cfg_status_valid),
    .cfg_status       (cfg_status),
    .clk_cmd_valid    (clk_cmd_valid),
    .clk_cmd_data     (clk_cmd_data),
    .clk_cmd_ready    (clk_cmd_ready),
    .clk_status       (clk_status)
  );

  // Sequencer
  logic        src_job_valid;
  logic        src_job_ready;
  logic        src_job_page;
  logic [1:0]  src_job_rotation;
  logic [9:0]  src_job_bx0;
  logic [9:0]  src_job_bx1;
  logic [9:0]  src_job_by0;
  logic [9:0]  src_job_by1;
  logic [6:0]  src_job_tx0;
  logic [6:0]  src_job_tx1;
  logic [6:0]  src_job_ty0;
  logic [6:0]  src_job_ty1;
  logic [9:0]  src_job_nbx_m1;
  logic [9:0]  src_job_nby_m1;
  logic        dst_job_valid;
  logic        dst_job_ready;
  logic        dst_job_page;
  logic        lane_job_valid;
  logic        lane_job_ready;
  logic        lane_job_page;
  logic [21:0] lane_job_x_start;
  logic [21:0] lane_job_y_start;
  logic [16:0] lane_job_dx;
  logic [16:0] lane_job_dy;
  logic [5:0]  lane_job_x_last;
  logic [5:0]  lane_job_y_last;
  logic [7:0]  lane_job_alpha;
  logic        src_page_done;
  logic        src_page_done_page;
  logic        dst_page_done;
  logic        dst_page_done_page;
  logic        src_release;
  logic        src_release_page;
  logic        dst_release;
  logic        dst_release_page;
  logic [1:0]  src_owned;
  logic [1:0]  dst_owned;
  logic        tile_done;

  g2d_seq u_seq (
    .clk                (clk),
    .rst                (clk_rst),
    .scan_mode          (scan_mode),
    .cmd_valid          (clk_cmd_valid),
    .cmd_ready          (clk_cmd_ready),
    .cmd_data           (clk_cmd_data),
    .status             (clk_status),
    .src_job_valid      (src_job_valid),
    .src_job_ready      (src_job_ready),
    .src_job_page       (src_job_page),
    .src_job_rotation   (src_job_rotation),
    .src_job_bx0        (src_job_bx0),
    .src_job_bx1        (src_job_bx1),
    .src_job_by0        (src_job_by0),
    .src_job_by1        (src_job_by1),
    .src_job_tx0        (src_job_tx0),
    .src_job_tx1        (src_job_tx1),
    .src_job_ty0        (src_job_ty0),
    .src_job_ty1        (src_job_ty1),
    .src_job_nbx_m1     (src_job_nbx_m1),
    .src_job_nby_m1     (src_job_nby_m1),
    .dst_job_valid      (dst_job_valid),
    .dst_job_ready      (dst_job_ready),
    .dst_job_page       (dst_job_page),
    .lane_job_valid     (lane_job_valid),
    .lane_job_ready     (lane_job_ready),
    .lane_job_page      (lane_job_page),
    .lane_job_x_start   (lane_job_x_start),
    .lane_job_y_start   (lane_job_y_start),
    .lane_job_dx        (lane_job_dx),
    .lane_job_dy        (lane_job_dy),
    .lane_job_x_last    (lane_job_x_last),
    .lane_job_y_last    (lane_job_y_last),
    .lane_job_alpha     (lane_job_alpha),
    .src_page_done      (src_page_done),
    .src_page_done_page (src_page_done_page),
    .dst_page_done      (dst_page_done),
    .dst_page_done_page (dst_page_done_page),
    .src_release        (src_release),
    .src_release_page   (src_release_page),
    .dst_release        (dst_release),
    .dst_release_page   (dst_release_page),
    .src_owned          (src_owned),
    .dst_owned          (dst_owned),
    .tile_done          (tile_done)
  );

  // Source input slices and header FIFO
  logic         src_beat_valid;
  logic         src_beat_ready;
  logic [127:0] src_beat_data;
  logic         srch_word_valid;
  logic         srch_word_ready;
  logic [31:0]  srch_word_data;
  logic         src_hdr_valid;
  logic         src_hdr_ready;
  logic [31:0]  src_hdr_data;

  g2d_axis_skid #(
    .WIDTH (128)
  ) u_src_skid (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_mode (scan_mode),
    .s_valid   (src_tvalid),
    .s_data    (src_tdata),
    .s_ready   (src_tready),
    .m_valid   (src_beat_valid),
    .m_data    (src_beat_data),
    .m_ready   (src_beat_ready)
  );

  g2d_axis_skid #(
    .WIDTH (32)
  ) u_srch_skid (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_mode (scan_mode),
    .s_valid   (srch_tvalid),
    .s_data    (srch_tdata),
    .s_ready   (srch_tready),
    .m_valid   (srch_word_valid),
    .m_data    (srch_word_data),
    .m_ready   (srch_word_ready)
  );

  g2d_hdr_fifo u_hdr_src (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_mode (scan_mode),
    .wr_valid  (srch_word_valid),
    .wr_data   (srch_word_data),
    .wr_ready  (srch_word_ready),
    .rd_valid  (src_hdr_valid),
    .rd_data   (src_hdr_data),
    .rd_ready  (src_hdr_ready),
    .rd_last   ()
  );

  // Destination input slices and header FIFO
  logic         dst_beat_valid;
  logic         dst_beat_ready;
  logic [127:0] dst_beat_data;
  logic         dsth_word_valid;
  logic         dsth_word_ready;
  logic [31:0]  dsth_word_data;
  logic         dst_hdr_valid;
  logic         dst_hdr_ready;
  logic [31:0]  dst_hdr_data;

  g2d_axis_skid #(
    .WIDTH (128)
  ) u_dst_skid (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_mode (scan_mode),
    .s_valid   (dst_tvalid),
    .s_data    (dst_tdata),
    .s_ready   (dst_tready),
    .m_valid   (dst_beat_valid),
    .m_data    (dst_beat_data),
    .m_ready   (dst_beat_ready)
  );

  g2d_axis_skid #(
    .WIDTH (32)
  ) u_dsth_skid (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_mode (scan_mode),
    .s_valid   (dsth_tvalid),
    .s_data    (dsth_tdata),
    .s_ready   (dsth_tready),
    .m_valid   (dsth_word_valid),
    .m_data    (dsth_word_data),
    .m_ready   (dsth_word_ready)
  );

  g2d_hdr_fifo u_hdr_dst (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_mode (scan_mode),
    .wr_valid  (dsth_word_valid),
    .wr_data   (dsth_word_data),
    .wr_ready  (dsth_word_ready),
    .rd_valid  (dst_hdr_valid),
    .rd_data   (dst_hdr_data),
    .rd_ready  (dst_hdr_ready),
    .rd_last   ()
  );

  // Unpackers
  logic         src_wr_page;
  logic         src_wr_even_en;
  logic [7:0]   src_wr_even_addr;
  logic [127:0] src_wr_even_data;
  logic         src_wr_odd_en;
  logic [7:0]   src_wr_odd_addr;
  logic [127:0] src_wr_odd_data;
  logic         dst_wr_page;
  logic         dst_wr_en;
  logic [7:0]   dst_wr_addr;
  logic [127:0] dst_wr_data;

  g2d_unpack #(
    .SOURCE (1)
  ) u_src_unpack (
    .clk            (clk),
    .rst            (clk_rst),
    .scan_mode      (scan_mode),
    .hdr_valid      (src_hdr_valid),
    .hdr_ready      (src_hdr_ready),
    .hdr_data       (src_hdr_data),
    .data_valid     (src_beat_valid),
    .data_ready     (src_beat_ready),
    .data_data      (src_beat_data),
    .job_valid      (src_job_valid),
    .job_ready      (src_job_ready),
    .job_page       (src_job_page),
    .job_rotation   (src_job_rotation),
    .job_bx0        (src_job_bx0),
    .job_bx1        (src_job_bx1),
    .job_by0        (src_job_by0),
    .job_by1        (src_job_by1),
    .job_tx0        (src_job_tx0),
    .job_tx1        (src_job_tx1),
    .job_ty0        (src_job_ty0),
    .job_ty1        (src_job_ty1),
    .job_nbx_m1     (src_job_nbx_m1),
    .job_nby_m1     (src_job_nby_m1),
    .page_writable  (~src_owned),
    .page_done      (src_page_done),
    .page_done_page (src_page_done_page),
    .wr_page        (src_wr_page),
    .wr_even_en     (src_wr_even_en),
    .wr_even_addr   (src_wr_even_addr),
    .wr_even_data   (src_wr_even_data),
    .wr_odd_en      (src_wr_odd_en),
    .wr_odd_addr    (src_wr_odd_addr),
    .wr_odd_data    (src_wr_odd_data)
  );

  g2d_unpack #(
    .SOURCE (0)
  ) u_dst_unpack (
    .clk            (clk),
    .rst            (clk_rst),
    .scan_mode      (scan_mode),
    .hdr_valid      (dst_hdr_valid),
    .hdr_ready      (dst_hdr_ready),
    .hdr_data       (dst_hdr_data),
    .data_valid     (dst_beat_valid),
    .data_ready     (dst_beat_ready),
    .data_data      (dst_beat_data),
    .job_valid      (dst_job_valid),
    .job_ready      (dst_job_ready),
    .job_page       (dst_job_page),
    .job_rotation   (2'd0),
    .job_bx0        (10'd0),
    .job_bx1        (10'd0),
    .job_by0        (10'd0),
    .job_by1        (10'd0),
    .job_tx0        (7'd0),
    .job_tx1        (7'd0),
    .job_ty0        (7'd0),
    .job_ty1        (7'd0),
    .job_nbx_m1     (10'd0),
    .job_nby_m1     (10'd0),
    .page_writable  (~dst_owned),
    .page_done      (dst_page_done),
    .page_done_page (dst_page_done_page),
    .wr_page        (dst_wr_page),
    .wr_even_en     (dst_wr_en),
    .wr_even_addr   (dst_wr_addr),
    .wr_even_data   (dst_wr_data),
    .wr_odd_en      (),
    .wr_odd_addr    (),
    .wr_odd_data    ()
  );

  // Source fetch
  logic                  src_rd_page;
  logic [1:0]            src_rd_ce;
  logic [7:0]            src_rd_addr_even;
  logic [7:0]            src_rd_addr_odd;
  logic [511:0]          src_rdata;
  logic                  dst_rd_page;
  logic                  dst_rd_ce;
  logic [7:0]            dst_rd_addr;
  logic [255:0]          dst_rdata;
  logic                  enc_room;
  logic                  advance;
  logic [LANES*32-1:0]   lane_a_left;
  logic [LANES*32-1:0]   lane_a_right;
  logic [LANES*32-1:0]   lane_b_left;
  logic [LANES*32-1:0]   lane_b_right;
  logic [LANES*6-1:0]    lane_px;
  logic [5:0]            lane_py;
  logic [7:0]            lane_alpha;
  logic [LANES*32-1:0]   lane_dst;
  logic                  row_valid;
  logic [LANES*32-1:0]   row_data;

  g2d_src_fetch #(
    .LANES (LANES)
  ) u_src_fetch (
    .clk              (clk),
    .rst              (clk_rst),
    .scan_mode        (scan_mode),
    .job_valid        (lane_job_valid),
    .job_ready        (lane_job_ready),
    .job_page         (lane_job_page),
    .job_x_start      (lane_job_x_start),
    .job_y_start      (lane_job_y_start),
    .job_dx           (lane_job_dx),
    .job_dy           (lane_job_dy),
    .job_x_last       (lane_job_x_last),
    .job_y_last       (lane_job_y_last),
    .job_alpha        (lane_job_alpha),
    .src_owned        (src_owned),
    .dst_owned        (dst_owned),
    .src_release      (src_release),
    .src_release_page (src_release_page),
    .dst_release      (dst_release),
    .dst_release_page (dst_release_page),
    .src_rd_page      (src_rd_page),
    .src_rd_ce        (src_rd_ce),
    .src_rd_addr_even (src_rd_addr_even),
    .src_rd_addr_odd  (src_rd_addr_odd),
    .src_rdata        (src_rdata),
    .dst_rd_page      (dst_rd_page),
    .dst_rd_ce        (dst_rd_ce),
    .dst_rd_addr      (dst_rd_addr),
    .dst_rdata        (dst_rdata),
    .enc_room         (enc_room),
    .advance          (advance),
    .lane_a_left      (lane_a_left),
    .lane_a_right     (lane_a_right),
    .lane_b_left      (lane_b_left),
    .lane_b_right     (lane_b_right),
    .lane_px          (lane_px),
    .lane_py          (lane_py),
    .lane_alpha       (lane_alpha),
    .lane_dst         (lane_dst),
    .row_valid        (row_valid)
  );

  // Source pages, macro page*2+bank
  logic [3:0]   src_buf_ce;
  logic [3:0]   src_buf_we;
  logic [31:0]  src_buf_addr;
  logic [511:0] src_buf_wdata;

  for (genvar page = 0; page < 2; page++) begin : g_src_page
    assign src_buf_ce[page*2] = src_owned[page] ? src_rd_ce[0] & (src_rd_page == page) : src_wr_even_en & (src_wr_page == page);
    assign src_buf_ce[page*2+1] = src_owned[page] ? src_rd_ce[1] & (src_rd_page == page) : src_wr_odd_en & (src_wr_page == page);
    assign src_buf_we[page*2] = ~src_owned[page];
    assign src_buf_we[page*2+1] = ~src_owned[page];
    assign src_buf_addr[page*16+:8] = src_owned[page] ? src_rd_addr_even : src_wr_even_addr;
    assign src_buf_addr[page*16+8+:8] = src_owned[page] ? src_rd_addr_odd : src_wr_odd_addr;
    assign src_buf_wdata[page*256+:128] = src_wr_even_data;
    assign src_buf_wdata[page*256+128+:128] = src_wr_odd_data;
  end

  g2d_sram_256x128 u_src_buf [3:0] (
    .clk   (clk),
    .ce    (src_buf_ce),
    .we    (src_buf_we),
    .addr  (src_buf_addr),
    .wdata (src_buf_wdata),
    .rdata (src_rdata)
  );

  // Destination pages
  logic [1:0]   dst_buf_ce;
  logic [1:0]   dst_buf_we;
  logic [15:0]  dst_buf_addr;

  for (genvar page = 0; page < 2; page++) begin : g_dst_page
    assign dst_buf_ce[page] = dst_owned[page] ? dst_rd_ce & (dst_rd_page == page) : dst_wr_en & (dst_wr_page == page);
    assign dst_buf_we[page] = ~dst_owned[page];
    assign dst_buf_addr[page*8+:8] = dst_owned[page] ? dst_rd_addr : dst_wr_addr;
  end

  g2d_sram_256x128 u_dst_buf [1:0] (
    .clk   (clk),
    .ce    (dst_buf_ce),
    .we    (dst_buf_we),
    .addr  (dst_buf_addr),
    .wdata ({2{dst_wr_data}}),
    .rdata (dst_rdata)
  );

  // Lanes
  g2d_lane u_lane [LANES-1:0] (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_mode (scan_mode),
    .advance   (advance),
    .a_left    (lane_a_left),
    .a_right   (lane_a_right),
    .b_left    (lane_b_left),
    .b_right   (lane_b_right),
    .px        (lane_px),
    .py        (lane_py),
    .alpha     (lane_alpha),
    .dst       (lane_dst),
    .out_pixel (row_data)
  );

  // Encoder and output slices
  logic         out_word_valid;
  logic         out_word_ready;
  logic [127:0] out_word_data;
  logic         out_word_last;
  logic         out_hdr_valid;
  logic         out_hdr_ready;
  logic [31:0]  out_hdr_data;
  logic         outh_word_valid;
  logic         outh_word_ready;
  logic [31:0]  outh_word_data;
  logic         outh_word_last;

  g2d_encode #(
    .LANES (LANES)
  ) u_encode (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_mode (scan_mode),
    .row_valid (row_valid & advance),
    .row_data  (row_data),
    .room      (enc_room),
    .out_valid (out_word_valid),
    .out_ready (out_word_ready),
    .out_data  (out_word_data),
    .out_last  (out_word_last),
    .hdr_valid (out_hdr_valid),
    .hdr_ready (out_hdr_ready),
    .hdr_data  (out_hdr_data),
    .tile_done (tile_done)
  );

  g2d_axis_skid #(
    .WIDTH (129)
  ) u_out_skid (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_mode (scan_mode),
    .s_valid   (out_word_valid),
    .s_data    ({out_word_last, out_word_data}),
    .s_ready   (out_word_ready),
    .m_valid   (out_tvalid),
    .m_data    ({out_tlast, out_tdata}),
    .m_ready   (out_tready)
  );

  g2d_hdr_fifo u_hdr_out (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_mode (scan_mode),
    .wr_valid  (out_hdr_valid),
    .wr_data   (out_hdr_data),
    .wr_ready  (out_hdr_ready),
    .rd_valid  (outh_word_valid),
    .rd_data   (outh_word_data),
    .rd_ready  (outh_word_ready),
    .rd_last   (outh_word_last)
  );

  g2d_axis_skid #(
    .WIDTH (33)
  ) u_outh_skid (
    .clk       (clk),
    .rst       (clk_rst),
    .scan_mode (scan_mode),
    .s_valid   (outh_word_valid),
    .s_data    ({outh_word_last, outh_word_data}),
    .s_ready   (outh_word_ready),
    .m_valid   (outh_tvalid),
    .m_data    ({outh_tlast, outh_tdata}),
    .m_ready   (outh_tready)
  );

endmodule
