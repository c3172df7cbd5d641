// BIST comparators with a sticky fail bit for each of the partition's macros.
module crb_part_bist
  import crb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        check,
  input  logic                        expected,
  input  logic                        clear,
  input  logic [COEFFICIENT_BITS-1:0] even_coefficient,
  input  logic [COEFFICIENT_BITS-1:0] odd_coefficient,
  input  logic [HISTORY_BITS-1:0]     even_history,
  input  logic [HISTORY_BITS-1:0]     odd_history,
  output logic [3:0]                  fail
);

  // COMPARE ALIGNMENT
  // A read operation reaches the macros one cycle after its input register,
  // and its word is in the output registers one cycle after that.
  logic [1:0] check_delay;
  logic [1:0] expect_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_delay <= '0;
    end else begin
      check_delay <= {check_delay[0], check};
    end
  end

  always_ff @(posedge clk) begin
    expect_delay <= {expect_delay[0], expected};
  end

  // COMPARATORS
  logic [3:0] mismatch;

  assign mismatch[0] = even_coefficient != {COEFFICIENT_BITS{expect_delay[1]}};
  assign mismatch[1] = odd_coefficient != {COEFFICIENT_BITS{expect_delay[1]}};
  assign mismatch[2] = even_history != {HISTORY_BITS{expect_delay[1]}};
  assign mismatch[3] = odd_history != {HISTORY_BITS{expect_delay[1]}};

  // STICKY FAIL BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (clear) begin
      fail <= '0;
    end else if (check_delay[1]) begin
      fail <= fail | mismatch;
    end
  end

endmodule
