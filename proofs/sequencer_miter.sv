// Row sequencer against its mutated copy, with row_phase seen as the partitions sample it.
module sequencer_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        row_sync,
  input  logic        row_first,
  input  logic        run,
  input  logic        cal_en,
  input  logic [3:0]  mask,
  input  logic [10:0] first_row,
  input  logic [10:0] last_row,
  input  logic [7:0]  dither_amp,
  input  logic        bist_busy,
  input  logic [3:0]  access_busy,
  input  logic [3:0]  row_error,
  input  logic [4:0]  status_clear,
  input  logic        cfg_aligned,
  input  logic        cfg_active
);

  // OUTPUTS OF BOTH COPIES
  logic        overrun [2];
  logic [3:0]  col_err [2];
  logic [10:0] row_number [2];
  logic [5:0]  cal_count [2];
  logic        sync_pulse [2];
  logic [3:0]  row_start [2];
  logic [3:0]  row_cal [2];
  logic [2:0]  row_phase [2];
  logic        row_sign [2];
  logic [7:0]  row_amp [2];
  logic        line_first [2];
  logic        row_active [2];
  logic [3:0]  tap_enable_next [2];
  logic        output_enable_next [2];

  crb_top_sequencer u_original (
    .clk                (clk),
    .rst_n              (rst_n),
    .row_sync           (row_sync),
    .row_first          (row_first),
    .run                (run),
    .cal_en             (cal_en),
    .mask               (mask),
    .first_row          (first_row),
    .last_row           (last_row),
    .dither_amp         (dither_amp),
    .bist_busy          (bist_busy),
    .access_busy        (access_busy),
    .row_error          (row_error),
    .status_clear       (status_clear),
    .cfg_aligned        (cfg_aligned),
    .cfg_active         (cfg_active),
    .overrun            (overrun[0]),
    .col_err            (col_err[0]),
    .row_number         (row_number[0]),
    .cal_count          (cal_count[0]),
    .sync_pulse         (sync_pulse[0]),
    .row_start          (row_start[0]),
    .row_cal            (row_cal[0]),
    .row_phase          (row_phase[0]),
    .row_sign           (row_sign[0]),
    .row_amp            (row_amp[0]),
    .line_first         (line_first[0]),
    .row_active         (row_active[0]),
    .tap_enable_next    (tap_enable_next[0]),
    .output_enable_next (output_enable_next[0])
  );

  crb_top_sequencer_mutant u_mutant (
    .clk                (clk),
    .rst_n              (rst_n),
    .row_sync           (row_sync),
    .row_first          (row_first),
    .run                (run),
    .cal_en             (cal_en),
    .mask               (mask),
    .first_row          (first_row),
    .last_row           (last_row),
    .dither_amp         (dither_amp),
    .bist_busy          (bist_busy),
    .access_busy        (access_busy),
    .row_error          (row_error),
    .status_clear       (status_clear),
    .cfg_aligned        (cfg_aligned),
    .cfg_active         (cfg_active),
    .overrun            (overrun[1]),
    .col_err            (col_err[1]),
    .row_number         (row_number[1]),
    .cal_count          (cal_count[1]),
    .sync_pulse         (sync_pulse[1]),
    .row_start          (row_start[1]),
    .row_cal            (row_cal[1]),
    .row_phase          (row_phase[1]),
    .row_sign           (row_sign[1]),
    .row_amp            (row_amp[1]),
    .line_first         (line_first[1]),
    .row_active         (row_active[1]),
    .tap_enable_next    (tap_enable_next[1]),
    .output_enable_next (output_enable_next[1])
  );

  // START IN RESET
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  always_comb begin
    if (start) begin
      assume (!rst_n);
    end
  end

  // PORTS
  // row_phase reaches a partition through the tap's and the partition's input registers,
  // beside row_start, and the column controller takes it only with row_start.
  always_comb begin
    if (!start) begin
      assert (overrun[0] == overrun[1]);
      assert (col_err[0] == col_err[1]);
      assert (row_number[0] == row_number[1]);
      assert (cal_count[0] == cal_count[1]);
      assert (sync_pulse[0] == sync_pulse[1]);
      assert (row_start[0] == row_start[1]);
      assert (row_cal[0] == row_cal[1]);
      assert (row_start[0] == '0 || row_phase[0] == row_phase[1]);
      assert (row_sign[0] == row_sign[1]);
      assert (row_amp[0] == row_amp[1]);
      assert (line_first[0] == line_first[1]);
      assert (row_active[0] == row_active[1]);
      assert (tap_enable_next[0] == tap_enable_next[1]);
      assert (output_enable_next[0] == output_enable_next[1]);
    end
  end

`ifndef PORTS_ONLY
  // INDUCTION INVARIANTS
  // Away from an accepting edge the mutant's row_phase follows the calibration counter.
  always_comb begin
    if (!start) begin
      assert (u_original.row_sync_q == u_mutant.row_sync_q);
      assert (u_original.row_first_q == u_mutant.row_first_q);
      assert (u_original.settle == u_mutant.settle);
      assert (u_original.row_count == u_mutant.row_count);
      assert (u_original.row_reads == u_mutant.row_reads);
      assert (u_original.last_reads == u_mutant.last_reads);
      assert (u_original.previous_reads == u_mutant.previous_reads);
      assert (u_original.dither == u_mutant.dither);
      assert (u_original.previous_sign == u_mutant.previous_sign);
      assert (u_original.first_pending == u_mutant.first_pending);
      assert (u_original.dither_hold == u_mutant.dither_hold);
      assert (u_original.row_count != 9'd0);
      assert (row_start[0] == '0 || u_original.row_count == 9'd1);
`ifdef PHASE_HELD
      assert (u_original.row_count == 9'd1 || row_phase[1] == cal_count[1][2:0] + cal_count[1][5:3]);
      assert (u_original.row_count != 9'd1 || row_phase[0] == row_phase[1]);
`endif
    end
  end
`endif

endmodule
