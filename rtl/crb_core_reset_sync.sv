// Core reset synchronizer that warns of a reset before the core logic enters it.
module crb_core_reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic test_mode,
  output logic early_rst_n,                     // low from the second stage on
  output logic tap_rst_n,                       // third stage, for the tap registers
  output logic rst_n
);

  logic first_stage;
  logic second_stage;
  logic third_stage;
  logic fourth_stage;
  logic fifth_stage;

  // The core logic enters reset three edges after the second stage has resolved
  // the raw port, so the register file on clk_cfg can withdraw the window ready
  // before then. The partitions take the third stage through a tap register and
  // a register of their own, so they enter reset at the same edge as the top.
  always_ff @(posedge clk) begin
    first_stage <= raw_rst_n;
    second_stage <= first_stage;
    third_stage <= second_stage;
    fourth_stage <= third_stage;
    fifth_stage <= fourth_stage;
  end

  // Any low that the second stage has passed holds the warning until the
  // fifth stage, and with it the core logic, is in reset.
  assign early_rst_n = second_stage && third_stage && fourth_stage && fifth_stage;
  assign tap_rst_n = third_stage;

  sg13g2_mux2_2 u_bypass (
    .A0 (fifth_stage),
    .A1 (raw_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
