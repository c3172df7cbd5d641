// Column lane: codes, correlated double sampling, offset, gain and clamp.
module crb_part_lane
  import crb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [DECISIONS-1:0]        reset_decisions,   // pair cycle 0
  input  logic [DECISIONS-1:0]        signal_decisions,  // pair cycle 0
  input  logic [COEFFICIENT_BITS-1:0] coefficient,       // pair cycle 0
  input  logic [CODE_BITS-1:0]        dither_term,
  input  logic                        output_valid,      // pair cycle 5
  output logic [CODE_BITS-1:0]        reset_code,        // pair cycle 2
  output logic [HISTORY_BITS-1:0]     history,           // pair cycle 2
  output logic [PIXEL_BITS-1:0]       pixel              // pair cycle 6
);

  localparam int SCALE_SHIFT = 15;                       // quarter LSB and 1.13 gain
  localparam int SCALED_BITS = PRODUCT_BITS - SCALE_SHIFT;
  localparam int TERMS = GAIN_BITS + 1;
  localparam int LEVELS = adder_tree_levels(TERMS);

  // COEFFICIENT FIELDS
  logic [CORRECTION_FIELD-1:0] corrections;
  logic [GAIN_BITS-1:0]        gain;
  logic [OFFSET_BITS-1:0]      offset;
  logic [CODE_BITS-1:0]        offset_term;

  assign corrections = coefficient[CORRECTION_FIELD-1:0];
  assign gain = coefficient[GAIN_LSB +: GAIN_BITS];
  assign offset = coefficient[OFFSET_LSB +: OFFSET_BITS];

  // The inverted offset times four is -4 o - 4. The 4 is part of dither_term.
  assign offset_term = CODE_BITS'(signed'({~offset, 2'b00}));

  // CODES
  logic [CODE_BITS-1:0] signal_code;

  crb_part_code u_reset_code (
    .clk         (clk),
    .decisions   (reset_decisions),
    .corrections (corrections),
    .offset_term ('0),
    .dither_term ('0),
    .code        (reset_code)
  );

  crb_part_code u_signal_code (
    .clk         (clk),
    .decisions   (signal_decisions),
    .corrections (corrections),
    .offset_term (offset_term),
    .dither_term (dither_term),
    .code        (signal_code)
  );

  // HISTORY WORD
  logic [CAL_WEIGHTS-1:0] msb_decisions;
  logic [CAL_WEIGHTS-1:0] msb_first;
  logic [CAL_WEIGHTS-1:0] msb_second;

  for (genvar weight = 0; weight < CAL_WEIGHTS; weight++) begin : g_msb
    assign msb_decisions[weight] = reset_decisions[DECISIONS - 1 - weight];
  end

  always_ff @(posedge clk) begin
    msb_first <= msb_decisions;
    msb_second <= msb_first;
  end

  assign history = HISTORY_BITS'({msb_second, reset_code[HISTORY_CODE_BITS-1:0]});

  // GAIN ALONG THE PIPELINE
  logic [GAIN_BITS-1:0] gain_first;
  logic [GAIN_BITS-1:0] gain_second;
  logic [GAIN_BITS-1:0] gain_third;

  always_ff @(posedge clk) begin
    gain_first <= gain;
    gain_second <= gain_first;
    gain_third <= gain_second;
  end

  // PAIR CYCLE 3: CDS
  // The signal code already holds -4 o + s D, so one difference remains.
  logic signed [CODE_BITS-1:0] difference;

  always_ff @(posedge clk) begin
    difference <= signal_code - reset_code;
  end

  // PAIR CYCLE 4: PARTIAL PRODUCTS
  logic [PRODUCT_BITS-1:0] terms [TERMS];
  logic [PRODUCT_BITS-1:0] difference_wide;

  assign difference_wide = PRODUCT_BITS'(difference);

  for (genvar index = 0; index < GAIN_BITS; index++) begin : g_product
    assign terms[index] = gain_third[index] ? difference_wide << index : '0;
  end

  assign terms[GAIN_BITS] = PRODUCT_BITS'(1) << (SCALE_SHIFT - 1);

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    logic [PRODUCT_BITS-1:0] rows [adder_tree_rows(TERMS, level)];
    if (level == 0) begin : g_input
      assign rows = terms;
    end else begin : g_compress
      localparam int ABOVE = adder_tree_rows(TERMS, level - 1);
      localparam int GROUPS = ABOVE / 3;
      for (genvar group = 0; group < GROUPS; group++) begin : g_adder
        logic [PRODUCT_BITS-1:0] first;
        logic [PRODUCT_BITS-1:0] second;
        logic [PRODUCT_BITS-1:0] third;
        logic [PRODUCT_BITS-1:0] majority;
        assign first = g_level[level - 1].rows[3 * group];
        assign second = g_level[level - 1].rows[3 * group + 1];
        assign third = g_level[level - 1].rows[3 * group + 2];
        assign majority = (first & second) | (first & third) | (second & third);
        assign rows[2 * group] = first ^ second ^ third;
        assign rows[2 * group + 1] = {majority[PRODUCT_BITS-2:0], 1'b0};
      end
      for (genvar rest = 0; rest < ABOVE % 3; rest++) begin : g_pass
        assign rows[2 * GROUPS + rest] = g_level[level - 1].rows[3 * GROUPS + rest];
      end
    end
  end

  logic [PRODUCT_BITS-1:0] product_sum;
  logic [PRODUCT_BITS-1:0] product_carry;

  always_ff @(posedge clk) begin
    product_sum <= g_level[LEVELS].rows[0];
    product_carry <= g_level[LEVELS].rows[1];
  end

  // PAIR CYCLE 5: FINAL ADD AND ROUNDING
  logic [PRODUCT_BITS-1:0] product;
  logic [SCALED_BITS-1:0]  scaled;

  assign product = product_sum + product_carry;

  always_ff @(posedge clk) begin
    scaled <= product[PRODUCT_BITS-1:SCALE_SHIFT];
  end

  // PAIR CYCLE 6: CLAMP
  logic negative;
  logic overflow;

  assign negative = scaled[SCALED_BITS-1];
  assign overflow = scaled[SCALED_BITS-2:PIXEL_BITS] != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pixel <= '0;
    end else if (!output_valid || negative) begin
      pixel <= '0;
    end else if (overflow) begin
      pixel <= '1;
    end else begin
      pixel <= scaled[PIXEL_BITS-1:0];
    end
  end

endmodule
