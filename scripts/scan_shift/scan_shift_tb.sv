// Scan shift testbench that flushes a random pattern through every chain and measures each chain's length.
module scan_shift_tb;

  parameter int CHAINS = 2;
  parameter int BITS = 4096;        // pattern length, longer than any chain
  parameter int MARGIN = 64;        // bits compared at least once a length is found
  parameter int SEED = 1;

  localparam time HALF_PERIOD = 20ns;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  bit pattern [CHAINS][BITS];
  bit seen    [CHAINS][BITS];

  scan_dut u_dut (
    .clk      (clk),
    .test_mode(1'b1),
    .scan_en  (1'b1),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Bit t goes in before rising edge t. After that edge the last flop of a chain of length n
  // holds bit t - n + 1, and scan_out is sampled just before the falling edge.
  function automatic int chain_length(int chain);
    for (int length = 1; length <= BITS - MARGIN; length++) begin
      bit match = 1'b1;
      for (int t = length - 1; t < BITS && match; t++) begin
        match = seen[chain][t] == pattern[chain][t - length + 1];
      end
      if (match) begin
        return length;
      end
    end
    return 0;
  endfunction

  initial begin
    int flops;
    int total;
    int failures;
    int length;

    if (!$value$plusargs("flops=%d", flops)) begin
      $fatal(1, "scan shift: +flops=N (scan flops in the netlist) is missing");
    end
    void'($urandom(SEED));
    foreach (pattern[chain, t]) begin
      pattern[chain][t] = 1'($urandom());
    end

    // SHIFT
    for (int t = 0; t < BITS; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][t];
      end
      #HALF_PERIOD clk = 1'b1;
      #HALF_PERIOD;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][t] = scan_out[chain];
      end
      clk = 1'b0;
    end

    // LENGTHS
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      if (length == 0) begin
        $display("chain %0d: BROKEN, scan_out matches no delay of scan_in up to %0d bits", chain,
                 BITS - MARGIN);
        failures++;
      end else begin
        $display("chain %0d: %0d flops, %0d bits compared", chain, length, BITS - length + 1);
        total += length;
      end
    end
    if (failures == 0 && total != flops) begin
      $display("chains hold %0d flops, the netlist has %0d scan flops", total, flops);
      failures++;
    end

    if (failures != 0) begin
      $fatal(1, "SCAN SHIFT FAIL");
    end
    $display("SCAN SHIFT PASS (%0d chains, %0d flops)", CHAINS, total);
    $finish;
  end

endmodule
