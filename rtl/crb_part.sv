// Readout partition: 512 columns, two per cycle, with their coefficient and history banks.
module crb_part
  import crb_pkg::*;
(
  input  logic                        clk_core,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        scan_en,
  input  logic [1:0]                  scan_in,
  output logic [1:0]                  scan_out,
  output logic                        col_req,
  output logic [PAIR_BITS-1:0]        col_sel,
  input  logic                        col_valid,
  input  logic [4*DECISIONS-1:0]      col_data,
  output logic                        dither_sign,
  input  logic                        row_start,
  input  logic                        row_cal,
  input  logic [2:0]                  row_phase,
  input  logic                        row_sign,
  input  logic                        row_dither,
  input  logic [7:0]                  row_amp,
  output logic                        row_error,
  output logic                        pix_valid,
  output logic [2*PIXEL_BITS-1:0]     pix_data,
  input  logic                        coef_req,
  input  logic                        coef_write,
  input  logic [PAIR_BITS:0]          coef_addr,
  input  logic [COEFFICIENT_BITS-1:0] coef_wdata,
  output logic                        coef_done,
  output logic [COEFFICIENT_BITS-1:0] coef_rdata,
  input  logic                        bist_en,
  input  logic                        bist_men,
  input  logic                        bist_wen,
  input  logic                        bist_ren,
  input  logic [PAIR_BITS-1:0]        bist_addr,
  input  logic                        bist_data,
  input  logic                        bist_check,
  input  logic                        bist_expect,
  input  logic                        bist_clear,
  output logic [3:0]                  bist_fail
);

  // RESET
  // rst_n is the top's synchronized core reset, one register ahead. Its last
  // stage is here on the partition's own clock, which the top holds open from
  // the edge before, so the partition enters and leaves reset with the top.
  logic reset_stage;
  logic reset_n;

  always_ff @(posedge clk_core) begin
    reset_stage <= rst_n;
  end

  sg13g2_mux2_2 u_reset_bypass (
    .A0 (reset_stage),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (reset_n)
  );

  // SCAN
  // The chains are stitched after placement.
  assign scan_out = '0;

  // NORTH INPUT REGISTERS
  logic                        row_start_q;
  logic                        row_cal_q;
  logic [2:0]                  row_phase_q;
  logic                        row_sign_q;
  logic                        row_dither_q;
  logic [7:0]                  row_amp_q;
  logic                        coef_req_q;
  logic                        coef_write_q;
  logic [PAIR_BITS:0]          coef_addr_q;
  logic [COEFFICIENT_BITS-1:0] coef_wdata_q;
  logic                        bist_en_q;
  logic                        bist_men_q;
  logic                        bist_wen_q;
  logic                        bist_ren_q;
  logic [PAIR_BITS-1:0]        bist_addr_q;
  logic                        bist_data_q;
  logic                        bist_check_q;
  logic                        bist_expect_q;
  logic                        bist_clear_q;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      row_start_q <= 1'b0;
      row_dither_q <= 1'b1;
      coef_req_q <= 1'b0;
      bist_en_q <= 1'b0;
      bist_men_q <= 1'b0;
      bist_wen_q <= 1'b0;
      bist_ren_q <= 1'b0;
      bist_check_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      row_start_q <= row_start;
      row_dither_q <= row_dither;
      coef_req_q <= coef_req;
      bist_en_q <= bist_en;
      bist_men_q <= bist_men;
      bist_wen_q <= bist_wen;
      bist_ren_q <= bist_ren;
      bist_check_q <= bist_check;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge clk_core) begin
    row_cal_q <= row_cal;
    row_phase_q <= row_phase;
    row_sign_q <= row_sign;
    row_amp_q <= row_amp;
    coef_write_q <= coef_write;
    coef_addr_q <= coef_addr;
    coef_wdata_q <= coef_wdata;
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
    bist_expect_q <= bist_expect;
  end

  // SOUTH INPUT REGISTERS
  logic                   col_valid_q;
  logic [4*DECISIONS-1:0] col_data_q;

  always_ff @(posedge clk_core or negedge reset_n) begin
    if (!reset_n) begin
      col_valid_q <= 1'b0;
    end else begin
      col_valid_q <= col_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    col_data_q <= col_data;
  end

  // COLUMN CONTROLLER
  logic                         read_next;
  logic [PAIR_BITS-1:0]         read_pair_next;
  logic                         pair_valid;
  logic [PAIR_BITS-1:0]         pair;
  logic [6:0]                   calibrated;
  logic                         column_datapath_request;
  logic                         column_calibration_request;
  logic [CODE_BITS-1:0]         dither_term;
  logic [HISTORY_CODE_BITS-1:0] lms_term;

  crb_part_column u_column (
    .clk                 (clk_core),
    .rst_n               (reset_n),
    .row_start           (row_start_q),
    .row_cal             (row_cal_q),
    .row_phase           (row_phase_q),
    .row_sign            (row_sign_q),
    .row_dither          (row_dither_q),
    .row_amp             (row_amp_q),
    .col_valid           (col_valid_q),
    .col_req             (col_req),
    .col_sel             (col_sel),
    .dither_sign         (dither_sign),
    .row_error           (row_error),
    .read_next           (read_next),
    .read_pair_next      (read_pair_next),
    .pair_valid          (pair_valid),
    .pair                (pair),
    .calibrated          (calibrated),
    .datapath_request    (column_datapath_request),
    .calibration_request (column_calibration_request),
    .dither_term         (dither_term),
    .lms_term            (lms_term)
  );

  // CLOCK GATES
  logic datapath_clk;
  logic calibration_clk;
  logic datapath_busy;
  logic queue_busy;

  crb_part_gates u_gates (
    .clk                 (clk_core),
    .rst_n               (reset_n),
    .scan_en             (scan_en),
    .datapath_request    (column_datapath_request || datapath_busy),
    .calibration_request (column_calibration_request || queue_busy),
    .datapath_clk        (datapath_clk),
    .calibration_clk     (calibration_clk)
  );

  // SRAM OUTPUT REGISTERS
  logic [COEFFICIENT_BITS-1:0] even_coefficient_dout;
  logic [COEFFICIENT_BITS-1:0] odd_coefficient_dout;
  logic [HISTORY_BITS-1:0]     even_history_dout;
  logic [HISTORY_BITS-1:0]     odd_history_dout;
  logic [COEFFICIENT_BITS-1:0] even_coefficient;
  logic [COEFFICIENT_BITS-1:0] odd_coefficient;
  logic [HISTORY_BITS-1:0]     even_history;
  logic [HISTORY_BITS-1:0]     odd_history;

  always_ff @(posedge clk_core) begin
    even_coefficient <= even_coefficient_dout;
    odd_coefficient <= odd_coefficient_dout;
    even_history <= even_history_dout;
    odd_history <= odd_history_dout;
  end

  // DATAPATH
  logic [PAIR_BITS-1:0]    code_pair;
  logic [CODE_BITS-1:0]    even_reset_code;
  logic [CODE_BITS-1:0]    odd_reset_code;
  logic                    history_write;
  logic [PAIR_BITS-1:0]    history_address;
  logic [HISTORY_BITS-1:0] even_history_word;
  logic [HISTORY_BITS-1:0] odd_history_word;

  crb_part_datapath u_datapath (
    .clk              (datapath_clk),
    .rst_n            (reset_n),
    .pair_valid       (pair_valid),
    .pair             (pair),
    .decisions        (col_data_q),
    .even_coefficient (even_coefficient),
    .odd_coefficient  (odd_coefficient),
    .dither_term      (dither_term),
    .busy             (datapath_busy),
    .code_pair        (code_pair),
    .even_reset_code  (even_reset_code),
    .odd_reset_code   (odd_reset_code),
    .history_write    (history_write),
    .history_address  (history_address),
    .even_history     (even_history_word),
    .odd_history      (odd_history_word),
    .pix_valid        (pix_valid),
    .pix_data         (pix_data)
  );

  // CALIBRATION
  logic [CORRECTION_FIELD-1:0] even_updated;
  logic [CORRECTION_FIELD-1:0] odd_updated;

  crb_part_lms u_even_lms (
    .clk             (calibration_clk),
    .capture         (calibrated[2]),
    .decide          (calibrated[4]),
    .reset_decisions (col_data_q[0 +: DECISIONS]),
    .corrections     (even_coefficient[CORRECTION_FIELD-1:0]),
    .history         (even_history),
    .lms_term        (lms_term),
    .reset_code      (even_reset_code),
    .updated         (even_updated)
  );

  crb_part_lms u_odd_lms (
    .clk             (calibration_clk),
    .capture         (calibrated[2]),
    .decide          (calibrated[4]),
    .reset_decisions (col_data_q[2*DECISIONS +: DECISIONS]),
    .corrections     (odd_coefficient[CORRECTION_FIELD-1:0]),
    .history         (odd_history),
    .lms_term        (lms_term),
    .reset_code      (odd_reset_code),
    .updated         (odd_updated)
  );

  // BANK SCHEDULER
  logic                        even_enable;
  logic                        even_write;
  logic                        even_read;
  logic [PAIR_BITS-1:0]        even_address;
  logic [COEFFICIENT_BITS-1:0] even_wdata;
  logic [COEFFICIENT_BITS-1:0] even_mask;
  logic                        odd_enable;
  logic                        odd_write;
  logic                        odd_read;
  logic [PAIR_BITS-1:0]        odd_address;
  logic [COEFFICIENT_BITS-1:0] odd_wdata;
  logic [COEFFICIENT_BITS-1:0] odd_mask;

  crb_part_scheduler u_scheduler (
    .clk             (clk_core),
    .calibration_clk (calibration_clk),
    .rst_n           (reset_n),
    .read_next       (read_next),
    .read_pair_next  (read_pair_next),
    .coef_req        (coef_req_q),
    .coef_write      (coef_write_q),
    .coef_addr       (coef_addr_q),
    .coef_wdata      (coef_wdata_q),
    .decide          (calibrated[4]),
    .code_pair       (code_pair),
    .push            (calibrated[6]),
    .even_updated    (even_updated),
    .odd_updated     (odd_updated),
    .even_rdata      (even_coefficient),
    .odd_rdata       (odd_coefficient),
    .even_enable     (even_enable),
    .even_write      (even_write),
    .even_read       (even_read),
    .even_address    (even_address),
    .even_wdata      (even_wdata),
    .even_mask       (even_mask),
    .odd_enable      (odd_enable),
    .odd_write       (odd_write),
    .odd_read        (odd_read),
    .odd_address     (odd_address),
    .odd_wdata       (odd_wdata),
    .odd_mask        (odd_mask),
    .coef_done       (coef_done),
    .coef_rdata      (coef_rdata),
    .busy            (queue_busy)
  );

  // BIST COMPARATORS
  crb_part_bist u_bist (
    .clk              (clk_core),
    .rst_n            (reset_n),
    .check            (bist_check_q),
    .expected         (bist_expect_q),
    .clear            (bist_clear_q),
    .even_coefficient (even_coefficient),
    .odd_coefficient  (odd_coefficient),
    .even_history     (even_history),
    .odd_history      (odd_history),
    .fail             (bist_fail)
  );

  // COEFFICIENT BANKS
  crb_sram_sp u_even_coefficients (
    .clk         (clk_core),
    .enable      (even_enable),
    .write       (even_write),
    .read        (even_read),
    .addr        (even_address),
    .wdata       (even_wdata),
    .mask        (even_mask),
    .rdata       (even_coefficient_dout),
    .bist_en     (bist_en_q),
    .bist_enable (bist_men_q),
    .bist_write  (bist_wen_q),
    .bist_read   (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  ({COEFFICIENT_BITS{bist_data_q}})
  );

  crb_sram_sp u_odd_coefficients (
    .clk         (clk_core),
    .enable      (odd_enable),
    .write       (odd_write),
    .read        (odd_read),
    .addr        (odd_address),
    .wdata       (odd_wdata),
    .mask        (odd_mask),
    .rdata       (odd_coefficient_dout),
    .bist_en     (bist_en_q),
    .bist_enable (bist_men_q),
    .bist_write  (bist_wen_q),
    .bist_read   (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  ({COEFFICIENT_BITS{bist_data_q}})
  );

  // HISTORY BANKS
  // Only calibrated pairs read their history, at the same slot as the coefficients.
  crb_sram_tp u_even_history (
    .clk         (clk_core),
    .read        (calibrated[0]),
    .read_addr   (col_sel),
    .rdata       (even_history_dout),
    .write       (history_write),
    .write_addr  (history_address),
    .wdata       (even_history_word),
    .bist_en     (bist_en_q),
    .bist_enable (bist_men_q),
    .bist_write  (bist_wen_q),
    .bist_read   (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  ({HISTORY_BITS{bist_data_q}})
  );

  crb_sram_tp u_odd_history (
    .clk         (clk_core),
    .read        (calibrated[0]),
    .read_addr   (col_sel),
    .rdata       (odd_history_dout),
    .write       (history_write),
    .write_addr  (history_address),
    .wdata       (odd_history_word),
    .bist_en     (bist_en_q),
    .bist_enable (bist_men_q),
    .bist_write  (bist_wen_q),
    .bist_read   (bist_ren_q),
    .bist_addr   (bist_addr_q),
    .bist_wdata  ({HISTORY_BITS{bist_data_q}})
  );

endmodule
