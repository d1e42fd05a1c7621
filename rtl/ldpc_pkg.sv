// Sizes, word layouts and pipeline constants shared by the decoder units.
package ldpc_pkg;

  // CODE
  localparam int GF_BITS = 6;
  localparam int COLUMNS = 12;
  localparam int INFO_COLUMNS = 10;
  localparam int LAYERS = 2;
  localparam int CIRCULANT = 64;
  localparam int BEATS_PER_FRAME = 192;
  localparam int DECISION_BEATS = 60;

  // MESSAGES
  localparam int CANDIDATES = 4;
  localparam int POSTERIOR_COST_BITS = 8;
  localparam int MESSAGE_COST_BITS = 6;
  localparam int SLOTS = 8;
  localparam int GRID_ROWS = 6;
  localparam int TAG_BITS = 4;
  localparam logic [3:0] TAG_S0 = 4'd12;
  localparam logic [3:0] TAG_EMPTY = 4'd15;

  // MEMORIES
  localparam int WORD_BITS = 64;
  localparam int ADDRESS_BITS = 7;

  // SCHEDULE
  localparam int PHASES = 8;
  localparam int CNU_LATENCY = 18;   // CNU input register to write-back register

endpackage
