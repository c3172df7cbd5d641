// Activity of the rows of a bench run, dumped for power analysis.
`timescale 1ns / 1ps
module crb_power_tb;

  localparam int QUIET_CYCLES = 1000;

  crb_tb bench ();

  // ACTIVITY WINDOW
  // The dump opens at the first row_sync. Rows of the workload follow each other every 288
  // cycles, so a long quiet stretch marks the end of the last row and its drain.
  string dump_file;
  bit    started = 1'b0;
  int    quiet = 0;
  int    rows = 0;
  real   start_ns;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $fatal(1, "no +dump=FILE given");
    end
  end

  always @(posedge bench.clk_core) begin
    if (bench.row_sync) begin
      if (!started) begin
        $dumpfile(dump_file);
        $dumpvars(0, bench.dut);
        started = 1'b1;
        start_ns = $realtime;
      end
      rows++;
      quiet = 0;
    end else if (started) begin
      quiet++;
      if (quiet == QUIET_CYCLES) begin
        $display("POWER WINDOW %0d rows, %.1f ns to %.1f ns", rows, start_ns, $realtime);
        $dumpflush;
        $finish;
      end
    end
  end

endmodule
