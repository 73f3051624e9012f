// Sizes, formats and deadlines shared by every level of the canceller.
package rmc_pkg;

  // SIZING
  localparam int CONV_UNITS = 3;                                  // complex MAC units a lane, 1 to 3
  localparam int BIN_INTERVAL = (7 + CONV_UNITS - 1) / CONV_UNITS; // cycles a lane bin

  // SYMBOL
  localparam int BINS = 4096;
  localparam int BIN_BITS = 12;
  localparam int TAPS = 7;
  localparam int ROW_SLOTS = 8;
  localparam int ROW_CAP = 64;
  localparam int QUEUE_DEPTH = 64;
  localparam int ENTRIES = 35;                                    // 28 Gram and 7 cross entries
  localparam int TAG_BITS = 3;
  localparam int TAGS = 8;

  // WORD FORMATS
  localparam int BIN_WIDTH = 32;
  localparam int ROW_WIDTH = 256;
  localparam int KERNEL_WIDTH = 224;
  localparam int SUM_WIDTH = 40;
  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_PILOT = 2'd1;
  localparam logic [1:0] TYPE_NULL = 2'd2;
  localparam logic [1:0] TYPE_CONFIG = 2'd3;

  // END-OF-SYMBOL FIELDS
  localparam int EOS_QUEUED_LSB = 0;
  localparam int EOS_DROPPED_LSB = 7;
  localparam int EOS_CUT_SHORT = 19;
  localparam int EOS_SYMBOL_DROPPED = 20;
  localparam int EOS_ENABLE_OFF = 21;
  localparam int EOS_LATE_BINS = 22;

  // DEADLINES AND WINDOWS
  localparam int SKEW_WINDOW = 64;
  localparam int CLOSE_WAIT = 1024;
  localparam int KERNEL_WAIT = 6400;

  // CONFIGURATION
  localparam logic [29:0] THRESHOLD_RESET = 30'h0100_0000;
  localparam logic [15:0] LAMBDA_RESET = 16'd256;
  localparam logic [15:0] LAMBDA_FLOOR = 16'd16;

  // SCAN
  localparam int LANE_CHAINS = 12;
  localparam int ESTIMATOR_CHAINS = 14;
  localparam int TOP_CHAINS = 12;

endpackage
