// Shared sizes and types of the skip/direct decision unit.
package sdu_pkg;

  // LANE ARRAY
  localparam int LANES = 16;

  // STREAM WORDS
  localparam int DESC_WIDTH = 64;
  localparam int DEC_WIDTH = 64;
  localparam int NWB_WIDTH = 64;
  localparam int SRC_WIDTH = 128;
  localparam int MVF_WIDTH = 64;
  localparam int REQ_WIDTH = 64;
  localparam int RSP_WIDTH = 256;

  // STORE SIZES
  localparam int CTU_WORDS = 256;         // 4x4 blocks of a 64x64 CTU
  localparam int WINDOW_ENTRIES = 256;    // 16 CTUs of 16 entries
  localparam int PATCH_ROWS = 23;

  // FIELD WIDTHS
  localparam int TAG_WIDTH = 8;           // picture tag, request tag, cu_id
  localparam int LAMBDA_WIDTH = 20;
  localparam int DIM_WIDTH = 12;          // picture width, height, CU x and y
  localparam int DIST_WIDTH = 8;
  localparam int REFS = 4;                // reference indices per list
  localparam int CAND_MV_WIDTH = 256;     // four sets of {mv1y, mv1x, mv0y, mv0x}

  // REGISTER RING
  localparam int RING_WIDTH = 32;
  localparam int RING_ADDR_WIDTH = 6;
  localparam int RING_DATA_WIDTH = 20;
  localparam logic [3:0] RING_NODE = 4'd5;
  localparam logic [5:0] APPLIED_ADDR = 6'd32;

  // One settings set as the node holds it and the pull carries it.
  typedef struct packed {
    logic [TAG_WIDTH-1:0] tag;
    logic picture_b;                                  // 0 F, 1 B
    logic [LAMBDA_WIDTH-1:0] lambda;
    logic [DIM_WIDTH-1:0] width;
    logic [DIM_WIDTH-1:0] height;
    logic [REFS-1:0][DIST_WIDTH-1:0] distance;
    logic [REFS-1:0][DIST_WIDTH-1:0] col_distance;
  } settings_t;

endpackage
