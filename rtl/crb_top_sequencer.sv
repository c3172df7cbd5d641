// Row sequencer with the readout window, calibration schedule, dither sign and gate enables.
module crb_top_sequencer
  import crb_pkg::ROW_CYCLES;
(
  input  logic        clk,
  input  logic        rst_n,

  // ROW SYNC
  input  logic        row_sync,
  input  logic        row_first,

  // CONTROL
  input  logic        run,
  input  logic        cal_en,
  input  logic [3:0]  mask,
  input  logic [10:0] first_row,
  input  logic [10:0] last_row,
  input  logic [7:0]  dither_amp,
  input  logic        bist_busy,
  input  logic [3:0]  access_busy,

  // STATUS
  input  logic [3:0]  row_error,
  input  logic [4:0]  status_clear,
  input  logic        cfg_aligned,
  input  logic        cfg_active,
  output logic        overrun,
  output logic [3:0]  col_err,
  output logic [10:0] row_number,
  output logic [5:0]  cal_count,

  // ROW CONTROL TO THE TAPS
  output logic        sync_pulse,
  output logic [3:0]  row_start,
  output logic [3:0]  row_cal,
  output logic [2:0]  row_phase,
  output logic        row_sign,
  output logic [7:0]  row_amp,
  output logic        line_first,
  output logic        row_active,

  // GATE ENABLES, ONE CYCLE AHEAD
  output logic [3:0]  tap_enable_next,
  output logic        output_enable_next
);

  localparam int COUNT_BITS = 9;

  // row_count is 1 in the cycle after the accepting edge, and row cycle 0 is
  // row_count 4. A reading partition keeps its tap gate open up to row cycle
  // 302, past the last write-back slot (296) and the CRC word (298).
  localparam int ROW_DRAIN = 306;
  localparam int TAIL_DRAIN = ROW_DRAIN - ROW_CYCLES;
  localparam int OUTPUT_OPEN = 8;
  localparam logic [2:0] DITHER_HOLD = 3'd4;

  logic                  row_sync_q;
  logic                  row_first_q;
  logic [3:0]            settle;
  logic [COUNT_BITS-1:0] row_count;              // cycles since the last accepted row_sync
  logic [3:0]            row_reads;
  logic [3:0]            last_reads;             // previous row, while it drains
  logic [3:0]            previous_reads;         // row of the previous row_sync
  logic                  dither;
  logic [2:0]            pin_sign;               // dither as the pins show it, 1 to 3 cycles late
  logic                  previous_sign;          // pins at the previous row_sync
  logic                  first_pending;
  logic [2:0]            dither_hold;

  logic                  ready;
  logic                  accept;
  logic [10:0]           row_next;
  logic                  in_window;
  logic [3:0]            reads;
  logic [3:0]            cal;
  logic                  row_drain;
  logic                  tail_drain;
  logic [3:0]            row_busy;

  // INPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_sync_q <= 1'b0;
      row_first_q <= 1'b0;
    end else begin
      row_sync_q <= row_sync;
      row_first_q <= row_first;
    end
  end

  // STARTUP
  // Rows are held off for four cycles after reset, because a partition's own
  // reset synchronizer may release one cycle after this one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  assign ready = settle[3];
  assign sync_pulse = row_sync_q && ready;

  // ROW DECISION
  assign row_next = row_first_q ? '0 : row_number + 11'd1;
  assign accept = sync_pulse && row_count >= COUNT_BITS'(ROW_CYCLES);
  assign in_window = row_next >= first_row && row_next <= last_row;
  assign reads = mask & {4{accept && run && !bist_busy && in_window}};
  assign cal = reads & previous_reads & {4{cal_en && !row_first_q}};

  // DITHER SIGN ON THE PINS
  // The pins follow dither through the tap, the partition and the column
  // registers, so a row_sync samples the value that dither had three edges
  // before. Rows started by close row_syncs need that value, not dither.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pin_sign <= '1;
    end else begin
      pin_sign <= {pin_sign[1:0], dither};
    end
  end

  // EVERY ROW SYNC
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_number <= '0;
      dither <= 1'b1;
      previous_sign <= 1'b1;
      previous_reads <= '0;
      first_pending <= 1'b0;
      line_first <= 1'b0;
    end else if (sync_pulse) begin
      row_number <= row_next;
      dither <= !dither;
      previous_sign <= pin_sign[2];
      previous_reads <= reads;
      if (reads != '0) begin
        line_first <= first_pending || row_first_q;
        first_pending <= 1'b0;
      end else begin
        first_pending <= first_pending || row_first_q;
      end
    end
  end

  // ACCEPTED ROWS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_count <= '1;
      row_reads <= '0;
      last_reads <= '0;
      row_cal <= '0;
      row_phase <= '0;
      row_sign <= 1'b1;
      row_amp <= '0;
      cal_count <= '0;
    end else if (accept) begin
      row_count <= COUNT_BITS'(1);
      row_reads <= reads;
      last_reads <= row_reads & {4{row_drain}};
      row_cal <= cal;
      row_phase <= cal_count[2:0] + cal_count[5:3];
      row_sign <= previous_sign;
      row_amp <= dither_amp;
      if (cal != '0) begin
        cal_count <= cal_count + 6'd1;
      end
    end else if (row_count != '1) begin
      row_count <= row_count + COUNT_BITS'(1);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_start <= '0;
    end else begin
      row_start <= reads;
    end
  end

  // GATE ENABLES
  assign row_drain = row_count < COUNT_BITS'(ROW_DRAIN);
  assign tail_drain = row_count < COUNT_BITS'(TAIL_DRAIN);
  assign row_busy = (row_reads & {4{row_drain}}) | (last_reads & {4{tail_drain}});
  assign row_active = row_busy != '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither_hold <= '0;
    end else if (sync_pulse) begin
      dither_hold <= DITHER_HOLD;
    end else if (dither_hold != '0) begin
      dither_hold <= dither_hold - 3'd1;
    end
  end

  assign tap_enable_next = row_busy | access_busy | {4{!ready || sync_pulse || dither_hold != '0 || bist_busy}};
  assign output_enable_next = !ready
                              || (row_reads != '0 && row_count >= COUNT_BITS'(OUTPUT_OPEN) && row_drain)
                              || (last_reads != '0 && tail_drain);

  // STATUS
  // A set wins over a clear in the same cycle. A configuration reset clears
  // the sticky bits together with the register file.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overrun <= 1'b0;
      col_err <= '0;
    end else begin
      overrun <= (sync_pulse && !accept) || (overrun && cfg_active && !(cfg_aligned && status_clear[0]));
      col_err <= row_error | (col_err & {4{cfg_active}} & ~({4{cfg_aligned}} & status_clear[4:1]));
    end
  end

endmodule
