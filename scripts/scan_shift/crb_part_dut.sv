// Partition under scan shift, with the scan clock on clk_core and every other input held low.
module scan_dut (
  input  logic       clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [1:0] scan_in,
  output logic [1:0] scan_out
);

  crb_part u_part (
    .clk_core  (clk),
    .rst_n     (1'b1),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
