package grebe_pkg;

  // sizing
  localparam int LANES = 16;
  localparam int SCANLINES = LANES * 5 / 2;
  localparam int TILES = 8;
  localparam int TILE_CHANNELS = 8;
  localparam int CHANNELS = TILES * TILE_CHANNELS;
  localparam int HALVES = 16 / LANES;
  localparam int RUN_WINDOWS = SCANLINES * TILE_CHANNELS * HALVES;

  // sample and arithmetic widths
  localparam int SAMPLE_BITS = 14;
  localparam int LANE_BITS = 16;
  localparam int WORD_BITS = 256;
  localparam int INTERP_BITS = 17;
  localparam int SUM_BITS = 20;
  localparam int WEIGHT_BITS = 10;
  localparam int PARTIAL_BITS = 30;
  localparam int TREE_BITS = 33;
  localparam int OUTPUT_BITS = 16;
  localparam int ROUND_SHIFT = 14;

  // delay format, unsigned 8.3 after the clamp
  localparam int BASE_BITS = 11;
  localparam int STEP_BITS = 12;
  localparam int DELAY_MAX = 1919;

  // reset
  localparam int RESET_CYCLES = 4;

  // memory
  localparam int ADDRESS_BITS = 6;
  localparam int SRAM_WORDS = 64;

  // ports
  localparam int TAG_BITS = 11;
  localparam int LINE_BITS = 6;
  localparam int RING_BITS = 32;
  localparam int BEAT_LANES = 4;
  localparam int BEAT_BITS = BEAT_LANES * PARTIAL_BITS;
  localparam int TOP_CHAINS = 32;
  localparam int TILE_CHAINS = 4;

  // ring word fields
  localparam int RING_DATA_BITS = 24;
  localparam int RING_ADDRESS_BITS = 5;
  localparam int WEIGHT_ADDRESS_FIRST = 8;

endpackage
