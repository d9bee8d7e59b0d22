// Pinite-TEQ package

package pinite_teq_pkg;

  // Sizing
  localparam int TAPS = 2;
  localparam int BRANCHES = 4;

  // Block and ring geometry
  localparam int BLOCK_SYMBOLS = 256;
  localparam int SUB_BLOCK_SYMBOLS = 32;
  localparam int SUB_BLOCKS = BLOCK_SYMBOLS / SUB_BLOCK_SYMBOLS;
  localparam int RING_ADDR_BITS = 10;
  localparam int MAX_SKEW_SYMBOLS = 32;

  // Pass schedule
  localparam int PASS_GAP_SHORT = 263;
  localparam int PASS_GAP_LONG = 264;
  localparam int PASS_TIMEOUT = 263;

  // Number formats
  localparam int SAMPLE_BITS = 10;
  localparam int SOFT_BITS = 12;
  localparam int VAR_BITS = 8;
  localparam int TAP_BITS = 16;
  localparam int LLR_BITS = 8;

  // Elastic buffer
  localparam int FIFO_DEPTH = 8;
  localparam int FIFO_PTR_BITS = 4;
  localparam int LANE_WORD_BITS = 21;

  // Scan
  localparam int SCAN_CHAINS = 16;

endpackage
