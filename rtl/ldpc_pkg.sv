// Cinnamony-LDPC shared parameters

package ldpc_pkg;

  // sizing
  localparam int LANES = 64;
  localparam int LIFT = 64;
  localparam int COLUMNS = 24;
  localparam int TRANSMITTED = 22;
  localparam int ROWS = 6;
  localparam int EDGES = 7;

  // arithmetic
  localparam int LLR_W = 6;
  localparam int POST_W = 8;
  localparam int MAG_W = 5;
  localparam int OFFSET = 5;
  localparam int RECORD_W = 20;

  // link
  localparam int LINK_W = 384;
  localparam int TAG_W = 8;
  localparam int SHIFT_BEATS = 52;

  // slot
  localparam int DECODE_CYCLES = 60;
  localparam int SHIFT_CYCLES = 56;

  // streams
  localparam int LLR_BEATS = 88;
  localparam int DEC_BEATS = 44;

  // test
  localparam int SCAN_CHAINS = 64;
  localparam int PART_MACROS = 16;
  localparam int ALL_MACROS = 68;

endpackage
