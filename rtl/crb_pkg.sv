// Shared sizes and constants of the column readout back end.
package crb_pkg;

  localparam int CAL_WEIGHTS = 3;                // calibrated MSB weights, 2 to 4

  localparam int DECISIONS = 13;
  localparam int PAIRS = 256;
  localparam int ROW_CYCLES = 288;
  localparam int GROUP_SLOTS = 9;

  // NOMINAL WEIGHTS IN LSB
  localparam int WEIGHT [DECISIONS] = '{1, 2, 4, 8, 15, 28, 52, 96, 176, 320, 576, 1024, 1800};

  // COEFFICIENT WORD
  localparam int CORRECTION_BITS = 10;
  localparam int GAIN_LSB = 40;
  localparam int GAIN_BITS = 14;
  localparam int OFFSET_LSB = 54;
  localparam int OFFSET_BITS = 10;

  // HISTORY WORD
  localparam int HISTORY_CODE_BITS = 12;

endpackage
