package mf_pkg;

  localparam int TILE_BYTES = 16;
  localparam int TILES = 8;
  localparam int PASS_BYTES = TILES * TILE_BYTES;
  localparam int CHUNK_BYTES = 32;
  localparam int WINDOW_BYTES = 4096;
  localparam int WINDOW_CHUNKS = WINDOW_BYTES / CHUNK_BYTES;
  localparam int PASS_CHUNKS = TILE_BYTES / 4;
  localparam int PASS_BEATS = PASS_BYTES / 8;

  localparam int RUN_BITS = 6;
  localparam int EDGE_BITS = 5;
  localparam int DIAGONAL_BITS = 6;
  localparam int ROW_BITS = 5;
  localparam int DISTANCE_BITS = 13;
  localparam int CHUNK_INDEX_BITS = 7;

  localparam int STAGE_WORDS = 256;
  localparam int RECORD_WORDS = 256;
  localparam int BANK_WORDS = 64;
  localparam int STAGE_SLOTS = STAGE_WORDS / PASS_BEATS;

  localparam int MIN_LEN_RESET = 3;
  localparam int MIN_LEN_MAX = 2 * TILE_BYTES;

  // the version fields are driven by tie pairs in mf_revision
  localparam logic [7:0] ID_VERSION = 8'h01;
  localparam logic [3:0] IDCODE_VERSION = 4'h0;
  localparam logic [31:0] ID_VALUE = {16'h4D46, ID_VERSION, 8'(TILE_BYTES)};
  localparam logic [31:0] IDCODE_VALUE = {IDCODE_VERSION, 28'h4D4_6001};

  typedef struct packed {
    logic [RUN_BITS-1:0] min_len;
    logic enable;
    logic stream_end;
    logic marker;
    logic [3:0] blocks;
  } pass_tag_t;

endpackage
