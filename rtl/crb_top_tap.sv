// Tap region above one partition: its regional clock gate and north interface registers.
module crb_top_tap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        tap_rst_n,
  input  logic        raw_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // GATE
  input  logic        enable_next,
  output logic        part_clk,

  // FROM THE TOP
  input  logic        sync_pulse,
  input  logic        row_start,
  input  logic        row_cal,
  input  logic [2:0]  row_phase,
  input  logic        row_sign,
  input  logic [7:0]  row_amp,
  input  logic        coef_issue,
  input  logic        coef_write,
  input  logic [8:0]  coef_addr,
  input  logic [63:0] coef_wdata,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_check,
  input  logic        bist_expect,
  input  logic        bist_clear,

  // TO THE TOP
  output logic        row_error,
  output logic        coef_done,
  output logic [63:0] coef_rdata,
  output logic [3:0]  bist_fail,

  // PARTITION NORTH PINS
  output logic        part_row_start,
  output logic        part_row_cal,
  output logic [2:0]  part_row_phase,
  output logic        part_row_sign,
  output logic        part_row_dither,
  output logic [7:0]  part_row_amp,
  input  logic        part_row_error,
  output logic        part_coef_req,
  output logic        part_coef_write,
  output logic [8:0]  part_coef_addr,
  output logic [63:0] part_coef_wdata,
  input  logic        part_coef_done,
  input  logic [63:0] part_coef_rdata,
  output logic        part_bist_en,
  output logic        part_bist_men,
  output logic        part_bist_wen,
  output logic        part_bist_ren,
  output logic [7:0]  part_bist_addr,
  output logic        part_bist_data,
  output logic        part_bist_check,
  output logic        part_bist_expect,
  output logic        part_bist_clear,
  input  logic [3:0]  part_bist_fail,
  output logic        part_rst_n
);

  logic enable;
  logic reset_stage;

  // REGIONAL GATE
  // The enable flop sits beside the gate on the ungated clock and drives it
  // with no logic in between. It opens on the reset warning and resets open,
  // so that the partition's own reset register sees both edges of the reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= enable_next || !early_rst_n;
    end
  end

  // PARTITION RESET
  // One copy per tap, kept apart so that each stays beside its partition.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_stage <= tap_rst_n;
  end

  sg13g2_mux2_2 u_reset_bypass (
    .A0 (reset_stage),
    .A1 (raw_rst_n),
    .S  (test_mode),
    .X  (part_rst_n)
  );

  crb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (part_clk)
  );

  // OUTBOUND REGISTERS
  // The four taps receive identical data. Keep each copy, because synthesis
  // would otherwise merge them into one register far from three partitions.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_row_start <= 1'b0;
      part_row_cal <= 1'b0;
      part_row_phase <= '0;
      part_row_sign <= 1'b1;
      part_row_dither <= 1'b1;
      part_row_amp <= '0;
      part_coef_req <= 1'b0;
      part_coef_write <= 1'b0;
      part_coef_addr <= '0;
      part_coef_wdata <= '0;
      part_bist_en <= 1'b0;
      part_bist_men <= 1'b0;
      part_bist_wen <= 1'b0;
      part_bist_ren <= 1'b0;
      part_bist_addr <= '0;
      part_bist_data <= 1'b0;
      part_bist_check <= 1'b0;
      part_bist_expect <= 1'b0;
      part_bist_clear <= 1'b0;
    end else begin
      part_row_start <= row_start;
      part_row_cal <= row_cal;
      part_row_phase <= row_phase;
      part_row_sign <= row_sign;
      part_row_dither <= part_row_dither ^ sync_pulse;
      part_row_amp <= row_amp;
      part_coef_req <= coef_issue;
      part_coef_write <= coef_write;
      part_coef_addr <= coef_addr;
      part_coef_wdata <= coef_wdata;
      part_bist_en <= bist_en;
      part_bist_men <= bist_men;
      part_bist_wen <= bist_wen;
      part_bist_ren <= bist_ren;
      part_bist_addr <= bist_addr;
      part_bist_data <= bist_data;
      part_bist_check <= bist_check;
      part_bist_expect <= bist_expect;
      part_bist_clear <= bist_clear;
    end
  end

  // INBOUND REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_error <= 1'b0;
      coef_done <= 1'b0;
      coef_rdata <= '0;
      bist_fail <= '0;
    end else begin
      row_error <= part_row_error;
      coef_done <= part_coef_done;
      coef_rdata <= part_coef_rdata;
      bist_fail <= part_bist_fail;
    end
  end

endmodule
