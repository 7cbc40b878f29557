package rop_pkg;

  // block sizes
  localparam int LAYERS = 8;
  localparam int BANKS = 8;
  localparam int LANES = 2;
  localparam int SLOTS = 32;
  localparam int SCAN_CHAINS = 32;

  // address widths
  localparam int COORD_W = 12;
  localparam int TILE_W = 34;
  localparam int LINE_W = 36;
  localparam int TAG_W = 29;
  localparam int SLOT_W = 5;
  localparam int BANK_W = 3;
  localparam int PITCH_W = 12;
  localparam int BEAT_ADDR_W = 35;

  // data widths
  localparam int LINE_BITS = 128;
  localparam int BEAT_BITS = 256;
  localparam int BEAT_BYTES = 32;

  // queue depths
  localparam int BANK_FIFO_DEPTH = 4;
  localparam int EVICT_QUEUE_DEPTH = 6;
  localparam int L2_CREDITS = 16;
  localparam int LANE_QUEUE_DEPTH = 5;
  localparam int LANE_CREDIT_W = 3;

  // register map
  localparam int APB_ADDR_W = 12;
  localparam int APB_DATA_W = 32;
  localparam logic [31:0] BLOCK_ID = 32'h524F_5001;

  typedef struct packed {
    logic [LINE_BITS-1:0] color;
    logic [3:0] coverage;
    logic [COORD_W-1:0] x;
    logic [COORD_W-1:0] y;
    logic [LAYERS-1:0] layer_mask;
  } quad_t;

  localparam int QUAD_W = LINE_BITS + 4 + 2 * COORD_W + LAYERS;

endpackage
