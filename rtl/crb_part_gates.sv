// Datapath and calibration clock gates with their enable flops.
module crb_part_gates (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic datapath_request,       // busy in the next cycle
  input  logic calibration_request,    // busy in the next cycle
  output logic datapath_clk,
  output logic calibration_clk
);

  // ENABLE FLOPS
  // Each flop drives its gate's enable pin directly and is placed beside it.
  logic datapath_enable;
  logic calibration_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      datapath_enable <= 1'b1;
      calibration_enable <= 1'b1;
    end else begin
      datapath_enable <= datapath_request;
      calibration_enable <= calibration_request;
    end
  end

  // GATES
  crb_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  crb_clock_gate u_calibration_gate (
    .clk         (clk),
    .enable      (calibration_enable),
    .test_enable (scan_en),
    .gated_clk   (calibration_clk)
  );

endmodule
