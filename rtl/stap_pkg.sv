// Suppressor sizes

package stap_pkg;

  // snapshot shape
  localparam int TAPS = 3;
  localparam int CHANNELS = 4;
  localparam int N = CHANNELS * TAPS;
  localparam int SLOTS = TAPS + 1;
  localparam int ECHO_SRAMS = 2 * SLOTS;

  // line and block
  localparam int CELLS = 512;
  localparam int CELL_BITS = 9;
  localparam int TRAIN = 48;

  // rotation schedule
  localparam int SNAP_CYCLES = 18;
  localparam int ROW_CYCLES = 23;
  localparam int TILES = 4;

  // number formats
  localparam int W = 18;
  localparam int CW = 2 * W;
  localparam int SAMPLE_W = 16;
  localparam int EXP_W = 8;
  localparam int ACC_W = 48;

  // unit latencies
  localparam int FEED_LATENCY = 4;
  localparam int FX_LATENCY = 3;
  localparam int RB_LATENCY = 3;

  // identification
  localparam logic [31:0] ID_VALUE = {16'h5354, 8'h01, 8'(TAPS)};

endpackage
