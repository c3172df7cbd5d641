// Column controller and bank scheduler against the mutated scheduler, with the row spacing rule.
module queue_miter
  import crb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        row_start,
  input  logic                        row_cal,
  input  logic [2:0]                  row_phase,
  input  logic                        row_sign,
  input  logic                        row_dither,
  input  logic [7:0]                  row_amp,
  input  logic                        col_valid,
  input  logic                        coef_req,
  input  logic                        coef_write,
  input  logic [PAIR_BITS:0]          coef_addr,
  input  logic [COEFFICIENT_BITS-1:0] coef_wdata,
  input  logic [PAIR_BITS-1:0]        code_pair,
  input  logic [CORRECTION_FIELD-1:0] even_updated,
  input  logic [CORRECTION_FIELD-1:0] odd_updated,
  input  logic [COEFFICIENT_BITS-1:0] even_rdata,
  input  logic [COEFFICIENT_BITS-1:0] odd_rdata
);

  // COLUMN CONTROLLER
  // The controller is not mutated, so one copy drives both schedulers.
  logic                         read_next;
  logic [PAIR_BITS-1:0]         read_pair_next;
  logic [6:0]                   calibrated;

  crb_part_column u_column (
    .clk                 (clk),
    .rst_n               (rst_n),
    .row_start           (row_start),
    .row_cal             (row_cal),
    .row_phase           (row_phase),
    .row_sign            (row_sign),
    .row_dither          (row_dither),
    .row_amp             (row_amp),
    .col_valid           (col_valid),
    .col_req             (),
    .col_sel             (),
    .dither_sign         (),
    .row_error           (),
    .read_next           (read_next),
    .read_pair_next      (read_pair_next),
    .pair_valid          (),
    .pair                (),
    .calibrated          (calibrated),
    .datapath_request    (),
    .calibration_request (),
    .dither_term         (),
    .lms_term            ()
  );

  // BOTH SCHEDULERS
  // code_pair comes from the datapath and is left free.
  scheduler_miter u_schedulers (
    .clk            (clk),
    .rst_n          (rst_n),
    .read_next      (read_next),
    .read_pair_next (read_pair_next),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .decide         (calibrated[4]),
    .code_pair      (code_pair),
    .push           (calibrated[6]),
    .even_updated   (even_updated),
    .odd_updated    (odd_updated),
    .even_rdata     (even_rdata),
    .odd_rdata      (odd_rdata)
  );

  // ROW SPACING
  // Accepted rows start at least ROW_CYCLES apart, and a row may start as soon as the
  // reset ends.
  logic [8:0] since_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since_start <= 9'(ROW_CYCLES);
    end else if (row_start) begin
      since_start <= 9'd1;
    end else if (since_start != 9'(ROW_CYCLES)) begin
      since_start <= since_start + 9'd1;
    end
  end

  always_comb begin
    if (row_start) begin
      assume (rst_n && since_start == 9'(ROW_CYCLES));
    end
  end

`ifndef PORTS_ONLY
  // INDUCTION INVARIANTS
  // The schedule follows the spacing monitor. Both entries of a queue are valid only in a
  // cycle that decides a write slot, so the order flag is never read after a cycle in which
  // the mutant alone has changed it.
  logic [8:0] row_cycle;

  assign row_cycle = 9'(u_column.group) * 9'd9 + 9'(u_column.slot);

  always_comb begin
    if (!u_schedulers.start) begin
      assert (u_column.slot <= 4'd8);
      assert (!u_column.active || since_start == row_cycle + 9'd1);
      assert (u_column.active || since_start == 9'(ROW_CYCLES));
      assert (u_schedulers.u_original.u_odd.entry_valid != 2'b11 || !read_next);
      assert (u_schedulers.u_original.u_even.entry_valid != 2'b11 || !read_next);
    end
  end
`endif

endmodule
