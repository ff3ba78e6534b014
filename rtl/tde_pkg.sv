package tde_pkg;

  // header tag of a configuration packet
  localparam logic [13:0] PACKET_TAG = 14'h3A5C;

  // one frame's configuration
  typedef struct packed {
    logic [7:0]           frame_width;
    logic [7:0]           frame_height;
    logic [15:0]          flat_threshold_y;
    logic [15:0]          flat_threshold_cb;
    logic [15:0]          flat_threshold_cr;
    logic [3:0]           sad_shift;
    logic [3:0]           margin_shift;
    logic [3:0]           dither_phase;
    logic                 scene_cut;
    logic                 history;
    logic [3:0][8:0][7:0] knot;
  } config_bank_t;

  // the tile held in a tile buffer
  typedef struct packed {
    logic       bank;
    logic [7:0] column;
    logic [6:0] row;
    logic       last_column;
    logic       last_row;
    logic       half;
  } tile_t;

endpackage
