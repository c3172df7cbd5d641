// Code of one conversion, summed in carry-save form and then by one final add.
module crb_part_code
  import crb_pkg::*;
(
  input  logic                        clk,
  input  logic [DECISIONS-1:0]        decisions,     // pair cycle 0
  input  logic [CORRECTION_FIELD-1:0] corrections,
  input  logic [CODE_BITS-1:0]        offset_term,
  input  logic [CODE_BITS-1:0]        dither_term,
  output logic [CODE_BITS-1:0]        code           // pair cycle 2
);

  localparam int TERMS = DECISIONS + CAL_WEIGHTS + 2;
  localparam int LEVELS = adder_tree_levels(TERMS);

  // GATED WEIGHTS
  logic [CODE_BITS-1:0] terms [TERMS];

  for (genvar index = 0; index < DECISIONS; index++) begin : g_weight
    assign terms[index] = decisions[index] ? CODE_BITS'(4 * nominal_weight(index)) : '0;
  end

  for (genvar weight = 0; weight < CAL_WEIGHTS; weight++) begin : g_correction
    logic signed [CORRECTION_BITS-1:0] correction;
    assign correction = corrections[weight*CORRECTION_BITS +: CORRECTION_BITS];
    assign terms[DECISIONS + weight] = decisions[DECISIONS - 1 - weight] ? CODE_BITS'(correction) : '0;
  end

  assign terms[TERMS - 2] = offset_term;
  assign terms[TERMS - 1] = dither_term;

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [CODE_BITS-1:0] rows [adder_tree_rows(TERMS, level)];
    if (level == 0) begin : g_input
      assign rows = terms;
    end else begin : g_compress
      localparam int ABOVE = adder_tree_rows(TERMS, level - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [CODE_BITS-1:0] first;
        logic [CODE_BITS-1:0] second;
        logic [CODE_BITS-1:0] third;
        logic [CODE_BITS-1:0] majority;
        assign first = g_level[level - 1].rows[3 * group];
        assign second = g_level[level - 1].rows[3 * group + 1];
        assign third = g_level[level - 1].rows[3 * group + 2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign rows[2 * group] = first ^ second ^ third;
        assign rows[2 * group + 1] = {majority[CODE_BITS-2:0], 1'b0};
      end
      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign rows[2 * GROUPS + rest] = g_level[level - 1].rows[3 * GROUPS + rest];
      end
    end
  end

  // PAIR CYCLE 1
  logic [CODE_BITS-1:0] partial_sum;
  logic [CODE_BITS-1:0] partial_carry;

  always_ff @(posedge clk) begin
    partial_sum <= g_level[LEVELS].rows[0];
    partial_carry <= g_level[LEVELS].rows[1];
  end

  // PAIR CYCLE 2
  always_ff @(posedge clk) begin
    code <= partial_sum + partial_carry;
  end

endmodule
