// Column controller: row schedule, column requests and the constants of each row.
module crb_part_column
  import crb_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         row_start,
  input  logic                         row_cal,
  input  logic [2:0]                   row_phase,
  input  logic                         row_sign,
  input  logic                         row_dither,
  input  logic [7:0]                   row_amp,
  input  logic                         col_valid,
  output logic                         col_req,
  output logic [PAIR_BITS-1:0]         col_sel,
  output logic                         dither_sign,
  output logic                         row_error,
  output logic                         read_next,          // the next cycle is a read slot
  output logic [PAIR_BITS-1:0]         read_pair_next,
  output logic                         pair_valid,         // pair cycle 0
  output logic [PAIR_BITS-1:0]         pair,               // pair cycle 0
  output logic [6:0]                   calibrated,         // bit n: calibrated pair at pair cycle n-2
  output logic                         datapath_request,
  output logic                         calibration_request,
  output logic [CODE_BITS-1:0]         dither_term,        // 4 + s D
  output logic [HISTORY_CODE_BITS-1:0] lms_term            // 1 - 2 s D, modulo 4096
);

  localparam int GROUPS = PAIRS / (GROUP_SLOTS - 1);
  localparam int WRITE_SLOT = GROUP_SLOTS - 1;

  // ROW SCHEDULE
  logic       active;
  logic [4:0] group;
  logic [3:0] slot;
  logic       active_next;
  logic [4:0] group_next;
  logic [3:0] slot_next;

  always_comb begin
    active_next = active;
    group_next = group;
    slot_next = slot;
    if (row_start) begin
      active_next = 1'b1;
      group_next = '0;
      slot_next = '0;
    end else if (active) begin
      if (slot == 4'(WRITE_SLOT)) begin
        slot_next = '0;
        group_next = group + 5'd1;
        active_next = group != 5'(GROUPS - 1);
      end else begin
        slot_next = slot + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      group <= '0;
      slot <= '0;
    end else begin
      active <= active_next;
      group <= group_next;
      slot <= slot_next;
    end
  end

  assign read_next = active_next && slot_next != 4'(WRITE_SLOT);
  assign read_pair_next = {group_next, slot_next[2:0]};

  // ROW SETTINGS
  logic       row_calibrate;
  logic [2:0] row_phase_held;
  logic       row_sign_held;
  logic       row_started;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_calibrate <= 1'b0;
      row_phase_held <= '0;
      row_sign_held <= 1'b1;
      row_started <= 1'b0;
    end else begin
      row_started <= row_start;
      if (row_start) begin
        row_calibrate <= row_cal;
        row_phase_held <= row_phase;
        row_sign_held <= row_sign;
      end
    end
  end

  logic       calibrate_next;
  logic [2:0] phase_next;

  assign calibrate_next = row_start ? row_cal : row_calibrate;
  assign phase_next = row_start ? row_phase : row_phase_held;

  // DATAPATH CONSTANTS
  // They change at the end of row cycle 0. The last pair of the previous row
  // uses the old values in that cycle, and the first pair of this row needs
  // the new ones in row cycle 2.
  logic [CODE_BITS-1:0]         amplitude;
  logic [HISTORY_CODE_BITS-1:0] double_amplitude;

  assign amplitude = CODE_BITS'(row_amp);
  assign double_amplitude = HISTORY_CODE_BITS'({row_amp, 1'b0});

  always_ff @(posedge clk) begin
    if (row_started) begin
      dither_term <= row_sign_held ? 16'd4 + amplitude : 16'd4 - amplitude;
      lms_term <= row_sign_held ? 12'd1 - double_amplitude : 12'd1 + double_amplitude;
    end
  end

  // COLUMN REQUESTS
  logic                 calibrated_next;
  logic [1:0]           request_delay;
  logic [PAIR_BITS-1:0] request_pair;

  assign calibrated_next = read_next && calibrate_next && slot_next[2:0] == phase_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_req <= 1'b0;
      col_sel <= '0;
      request_delay <= '0;
      calibrated <= '0;
    end else begin
      col_req <= read_next;
      col_sel <= read_next ? read_pair_next : '0;
      request_delay <= {request_delay[0], col_req};
      calibrated <= {calibrated[5:0], calibrated_next};
    end
  end

  always_ff @(posedge clk) begin
    request_pair <= col_sel;
    pair <= request_pair;
  end

  assign pair_valid = request_delay[1];

  // ANSWER CHECK
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_error <= 1'b0;
    end else begin
      row_error <= pair_valid && !col_valid;
    end
  end

  // DITHER SIGN
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dither_sign <= 1'b1;
    end else begin
      dither_sign <= row_dither;
    end
  end

  // GATE REQUESTS
  assign datapath_request = read_next || col_req || request_delay != '0;
  assign calibration_request = (active_next && calibrate_next) || calibrated[5:0] != '0;

endmodule
