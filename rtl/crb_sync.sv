// Two-stage synchronizer for a level that comes from outside the clock domain.
module crb_sync #(
  parameter logic RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic in,
  output logic out
);

  logic first_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      out <= RESET_VALUE;
    end else begin
      first_stage <= in;
      out <= first_stage;
    end
  end

endmodule
