package g2d_pkg;

  // Command as staged in the registers
  typedef struct packed {
    logic [16:0] dy;
    logic [16:0] dx;
    logic [27:0] y0;
    logic [27:0] x0;
    logic [12:0] src_height;
    logic [12:0] src_width;
    logic [6:0]  height_tiles;
    logic [6:0]  width_tiles;
    logic [7:0]  alpha;
    logic [1:0]  rotation;
  } command_t;

  // Status sent back to the register port
  typedef struct packed {
    logic [15:0] done_count;
    logic [1:0]  queue_level;
    logic        busy;
  } status_t;

endpackage
