// Reset synchronizer that times both assertion and release to the local clock.
module crb_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic first_stage;
  logic second_stage;

  // The raw reset is sampled, not used as a clear, so a reset that falls
  // between edges reaches the logic on a clock edge and every path it starts
  // is timed. Scan controls the reset directly in test mode.
  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
  end

  sg13g2_mux2_2 u_bypass (
    .A0 (second_stage),
    .A1 (raw_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
