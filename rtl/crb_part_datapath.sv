// Pair datapath behind the datapath gate: both lanes, the history write and the pixel output.
module crb_part_datapath
  import crb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        pair_valid,         // pair cycle 0
  input  logic [PAIR_BITS-1:0]        pair,               // pair cycle 0
  input  logic [4*DECISIONS-1:0]      decisions,          // pair cycle 0
  input  logic [COEFFICIENT_BITS-1:0] even_coefficient,   // pair cycle 0
  input  logic [COEFFICIENT_BITS-1:0] odd_coefficient,    // pair cycle 0
  input  logic [CODE_BITS-1:0]        dither_term,
  output logic                        busy,
  output logic [PAIR_BITS-1:0]        code_pair,          // pair cycle 2
  output logic [CODE_BITS-1:0]        even_reset_code,    // pair cycle 2
  output logic [CODE_BITS-1:0]        odd_reset_code,     // pair cycle 2
  output logic                        history_write,
  output logic [PAIR_BITS-1:0]        history_address,
  output logic [HISTORY_BITS-1:0]     even_history,
  output logic [HISTORY_BITS-1:0]     odd_history,
  output logic                        pix_valid,
  output logic [2*PIXEL_BITS-1:0]     pix_data
);

  // PIPELINE CONTROL
  logic [6:1]           stage_valid;                     // bit n: pair cycle n
  logic [PAIR_BITS-1:0] adder_pair;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[5:1], pair_valid};
    end
  end

  always_ff @(posedge clk) begin
    adder_pair <= pair;
    code_pair <= adder_pair;
  end

  assign busy = stage_valid[5:1] != '0;
  assign pix_valid = stage_valid[6];

  // LANES
  logic [PIXEL_BITS-1:0] even_pixel;
  logic [PIXEL_BITS-1:0] odd_pixel;

  crb_part_lane u_even (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_decisions  (decisions[0 +: DECISIONS]),
    .signal_decisions (decisions[DECISIONS +: DECISIONS]),
    .coefficient      (even_coefficient),
    .dither_term      (dither_term),
    .output_valid     (stage_valid[5]),
    .reset_code       (even_reset_code),
    .history          (even_history),
    .pixel            (even_pixel)
  );

  crb_part_lane u_odd (
    .clk              (clk),
    .rst_n            (rst_n),
    .reset_decisions  (decisions[2*DECISIONS +: DECISIONS]),
    .signal_decisions (decisions[3*DECISIONS +: DECISIONS]),
    .coefficient      (odd_coefficient),
    .dither_term      (dither_term),
    .output_valid     (stage_valid[5]),
    .reset_code       (odd_reset_code),
    .history          (odd_history),
    .pixel            (odd_pixel)
  );

  assign pix_data = {odd_pixel, even_pixel};

  // HISTORY WRITE
  // Port B of both history banks takes the pair cycle 2 registers directly,
  // so the banks write at pair cycle 3.
  assign history_write = stage_valid[2];
  assign history_address = code_pair;

endmodule
