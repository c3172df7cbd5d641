// Shared sizes and constants of the column readout back end.
package crb_pkg;

  localparam int CAL_WEIGHTS = 4;                // calibrated MSB weights, 2 to 4

  localparam int DECISIONS = 13;
  localparam int PAIRS = 256;
  localparam int ROW_CYCLES = 288;
  localparam int GROUP_SLOTS = 9;

  // NOMINAL WEIGHTS IN LSB
  function automatic int nominal_weight(int index);
    case (index)
      0: return 1;
      1: return 2;
      2: return 4;
      3: return 8;
      4: return 15;
      5: return 28;
      6: return 52;
      7: return 96;
      8: return 176;
      9: return 320;
      10: return 576;
      11: return 1024;
      default: return 1800;
    endcase
  endfunction

  // COEFFICIENT WORD
  localparam int CORRECTION_BITS = 10;
  localparam int GAIN_LSB = 40;
  localparam int GAIN_BITS = 14;
  localparam int OFFSET_LSB = 54;
  localparam int OFFSET_BITS = 10;
  localparam int COEFFICIENT_BITS = 64;
  localparam int CORRECTION_FIELD = CAL_WEIGHTS * CORRECTION_BITS;

  // HISTORY WORD
  localparam int HISTORY_CODE_BITS = 12;
  localparam int HISTORY_BITS = 16;

  // DATAPATH WIDTHS
  localparam int CODE_BITS = 16;                 // quarter LSB, signed
  localparam int PRODUCT_BITS = CODE_BITS + GAIN_BITS;
  localparam int PIXEL_BITS = 12;
  localparam int PAIR_BITS = 8;

  // CARRY-SAVE TREE SIZES
  function automatic int adder_tree_rows(int terms, int level);
    int rows;
    rows = terms;
    for (int step = 0; step < level; step++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int adder_tree_levels(int terms);
    int levels;
    levels = 0;
    while (adder_tree_rows(terms, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

endpackage
