// Activity of the bench's rows, or of the idle design, dumped for power analysis.
module crb_power_tb;

  // The window's times are printed in whole picoseconds, as the SAIF counts them.
  timeunit 1ps;
  timeprecision 1ps;

  localparam int QUIET_CYCLES = 1000;
  localparam int SETTLE_CYCLES = 64;
  localparam int IDLE_CYCLES = 2000;

  crb_tb bench ();

  string dump_file;
  bit    idle;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file)) begin
      $fatal(1, "no +dump=FILE given");
    end
    idle = $test$plusargs("idle");
  end

  // LOAD WINDOW
  // The dump opens at the first row_sync. Rows of the workload follow each other every 288
  // cycles, so a long quiet stretch marks the end of the last row and its drain.
  bit     started = 1'b0;
  int     quiet = 0;
  int     rows = 0;
  longint start_ps;

  always @(posedge bench.clk_core) begin
    if (!idle && bench.row_sync) begin
      if (!started) begin
        $dumpfile(dump_file);
        $dumpvars(0, bench.dut);
        started = 1'b1;
        start_ps = $time;
      end
      rows++;
      quiet = 0;
    end else if (started) begin
      quiet++;
      if (quiet == QUIET_CYCLES) begin
        $display("POWER WINDOW load: %0d rows, from %0d ps to %0d ps", rows, start_ps,
                 $time);
        $dumpflush;
        $finish;
      end
    end
  end

  // IDLE WINDOW
  // The bench's transfers and row starts are held off at the design's pins, so after reset
  // nothing opens a clock gate. The bench reports the lost transfers, which are ignored.
  // +scan_en=1 holds scan_en high as well, which opens every gate.
  int scan_en = 0;
  int partition_edges = 0;

  always @(posedge bench.dut.u_part0.clk_core) partition_edges++;
  always @(posedge bench.dut.u_part1.clk_core) partition_edges++;
  always @(posedge bench.dut.u_part2.clk_core) partition_edges++;
  always @(posedge bench.dut.u_part3.clk_core) partition_edges++;

  initial begin
    #0;
    if (idle) begin
      void'($value$plusargs("scan_en=%d", scan_en));
      force bench.s_axi_awvalid = 1'b0;
      force bench.s_axi_wvalid = 1'b0;
      force bench.s_axi_arvalid = 1'b0;
      force bench.row_sync = 1'b0;
      if (scan_en != 0) begin
        force bench.scan_en = 1'b1;
      end

      wait (bench.rst_core_n === 1'b0);
      wait (bench.rst_core_n === 1'b1 && bench.rst_cfg_n === 1'b1);
      repeat (SETTLE_CYCLES) @(posedge bench.clk_core);

      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      start_ps = $time;
      partition_edges = 0;
      repeat (IDLE_CYCLES) @(posedge bench.clk_core);
      $display("POWER WINDOW idle: %0d cycles, from %0d ps to %0d ps, %0d partition clock edges",
               IDLE_CYCLES, start_ps, $time, partition_edges);
      $dumpflush;
      $finish;
    end
  end

endmodule
