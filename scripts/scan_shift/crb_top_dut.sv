// Top with its four partitions under scan shift, with the functional clocks and every other input held low.
module scan_dut (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out
);

  crb_top u_top (
    .clk_core   (1'b0),
    .clk_cfg    (1'b0),
    .clk_scan   (clk),
    .rst_core_n (1'b1),
    .rst_cfg_n  (1'b1),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
