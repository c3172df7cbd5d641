// Sign-sign LMS update of one lane's corrections.
module crb_part_lms
  import crb_pkg::*;
(
  input  logic                         clk,
  input  logic                         capture,            // calibrated pair at pair cycle 0
  input  logic                         decide,             // calibrated pair at pair cycle 2
  input  logic [DECISIONS-1:0]         reset_decisions,    // pair cycle 0
  input  logic [CORRECTION_FIELD-1:0]  corrections,        // pair cycle 0
  input  logic [HISTORY_BITS-1:0]      history,            // pair cycle 0
  input  logic [HISTORY_CODE_BITS-1:0] lms_term,
  input  logic [CODE_BITS-1:0]         reset_code,         // pair cycle 2
  output logic [CORRECTION_FIELD-1:0]  updated             // queued at pair cycle 5
);

  localparam logic [CORRECTION_BITS-1:0] CORRECTION_MAX = {1'b0, {(CORRECTION_BITS-1){1'b1}}};
  localparam logic [CORRECTION_BITS-1:0] CORRECTION_MIN = {1'b1, {(CORRECTION_BITS-1){1'b0}}};

  // The stage registers load only for calibrated pairs and each holds its pair
  // for two cycles. Calibrated pairs are at least two cycles apart (row cycle
  // 286 of one row and row cycle 0 of the next), so none is overwritten in use.

  // PAIR CYCLE 1: CAPTURE
  logic [CAL_WEIGHTS-1:0]       msb_decisions;
  logic [CAL_WEIGHTS-1:0]       msb_history;
  logic [HISTORY_CODE_BITS-1:0] history_term;

  for (genvar weight = 0; weight < CAL_WEIGHTS; weight++) begin : g_msb
    assign msb_decisions[weight] = reset_decisions[DECISIONS - 1 - weight];
    assign msb_history[weight] = history[HISTORY_CODE_BITS + weight];
  end

  assign history_term = ~history[HISTORY_CODE_BITS-1:0] + lms_term;

  logic [CORRECTION_FIELD-1:0]  captured_corrections;
  logic [CAL_WEIGHTS-1:0]       captured_changed;
  logic [CAL_WEIGHTS-1:0]       captured_decisions;
  logic [HISTORY_CODE_BITS-1:0] captured_history_term;

  always_ff @(posedge clk) begin
    if (capture) begin
      captured_corrections <= corrections;
      captured_changed <= msb_decisions ^ msb_history;
      captured_decisions <= msb_decisions;
      captured_history_term <= history_term;
    end
  end

  // PAIR CYCLE 3: ERROR SIGN
  logic [HISTORY_CODE_BITS-1:0] error;

  assign error = reset_code[HISTORY_CODE_BITS-1:0] + captured_history_term;

  logic [CORRECTION_FIELD-1:0] decided_corrections;
  logic [CAL_WEIGHTS-1:0]      decided_changed;
  logic [CAL_WEIGHTS-1:0]      decided_decisions;
  logic                        error_nonzero;
  logic                        error_negative;

  always_ff @(posedge clk) begin
    if (decide) begin
      decided_corrections <= captured_corrections;
      decided_changed <= captured_changed;
      decided_decisions <= captured_decisions;
      error_nonzero <= error != '0;
      error_negative <= error[HISTORY_CODE_BITS-1];
    end
  end

  // PAIR CYCLE 4: STEP AND SATURATE
  // A weight whose decision rose moves against sign(e), one that fell moves with it.
  for (genvar weight = 0; weight < CAL_WEIGHTS; weight++) begin : g_update
    logic [CORRECTION_BITS-1:0] correction;
    logic                       step;
    logic                       up;
    assign correction = decided_corrections[weight*CORRECTION_BITS +: CORRECTION_BITS];
    assign step = decided_changed[weight] && error_nonzero;
    assign up = error_negative == decided_decisions[weight];
    always_comb begin
      updated[weight*CORRECTION_BITS +: CORRECTION_BITS] = correction;
      if (step && up && correction != CORRECTION_MAX) begin
        updated[weight*CORRECTION_BITS +: CORRECTION_BITS] = correction + 1'b1;
      end else if (step && !up && correction != CORRECTION_MIN) begin
        updated[weight*CORRECTION_BITS +: CORRECTION_BITS] = correction - 1'b1;
      end
    end
  end

endmodule
