// Bank scheduler: host coefficient accesses and LMS write-backs in the coefficient banks' free slots.
module crb_part_scheduler
  import crb_pkg::*;
(
  input  logic                        clk,
  input  logic                        calibration_clk,
  input  logic                        rst_n,
  input  logic                        read_next,
  input  logic [PAIR_BITS-1:0]        read_pair_next,
  input  logic                        coef_req,
  input  logic                        coef_write,
  input  logic [PAIR_BITS:0]          coef_addr,
  input  logic [COEFFICIENT_BITS-1:0] coef_wdata,
  input  logic                        decide,             // calibrated pair at pair cycle 2
  input  logic [PAIR_BITS-1:0]        code_pair,          // pair cycle 2
  input  logic                        push,               // calibrated pair at pair cycle 4
  input  logic [CORRECTION_FIELD-1:0] even_updated,
  input  logic [CORRECTION_FIELD-1:0] odd_updated,
  input  logic [COEFFICIENT_BITS-1:0] even_rdata,
  input  logic [COEFFICIENT_BITS-1:0] odd_rdata,
  output logic                        even_enable,
  output logic                        even_write,
  output logic                        even_read,
  output logic [PAIR_BITS-1:0]        even_address,
  output logic [COEFFICIENT_BITS-1:0] even_wdata,
  output logic [COEFFICIENT_BITS-1:0] even_mask,
  output logic                        odd_enable,
  output logic                        odd_write,
  output logic                        odd_read,
  output logic [PAIR_BITS-1:0]        odd_address,
  output logic [COEFFICIENT_BITS-1:0] odd_wdata,
  output logic [COEFFICIENT_BITS-1:0] odd_mask,
  output logic                        coef_done,
  output logic [COEFFICIENT_BITS-1:0] coef_rdata,
  output logic                        busy
);

  // HOST ACCESS
  logic                        pending;
  logic                        host_write;
  logic                        host_odd;
  logic [PAIR_BITS-1:0]        host_pair;
  logic [COEFFICIENT_BITS-1:0] host_wdata;
  logic                        even_host_next;
  logic                        odd_host_next;

  assign even_host_next = pending && !host_odd && !read_next;
  assign odd_host_next = pending && host_odd && !read_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else if (coef_req) begin
      pending <= 1'b1;
    end else if (even_host_next || odd_host_next) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (coef_req) begin
      host_write <= coef_write;
      host_odd <= coef_addr[0];
      host_pair <= coef_addr[PAIR_BITS:1];
      host_wdata <= coef_wdata;
    end
  end

  // WRITE-BACK ADDRESS
  logic [PAIR_BITS-1:0] push_pair;

  always_ff @(posedge calibration_clk) begin
    if (decide) begin
      push_pair <= code_pair;
    end
  end

  // BANKS
  logic [CORRECTION_FIELD-1:0] even_corrections;
  logic [CORRECTION_FIELD-1:0] odd_corrections;
  logic                        even_host_slot;
  logic                        odd_host_slot;
  logic                        even_busy;
  logic                        odd_busy;

  crb_part_bank u_even (
    .clk               (clk),
    .calibration_clk   (calibration_clk),
    .rst_n             (rst_n),
    .read_next         (read_next),
    .read_pair_next    (read_pair_next),
    .host_next         (even_host_next),
    .host_write        (host_write),
    .host_pair         (host_pair),
    .host_corrections  (host_wdata[CORRECTION_FIELD-1:0]),
    .push              (push),
    .push_pair         (push_pair),
    .push_corrections  (even_updated),
    .macro_enable      (even_enable),
    .macro_write       (even_write),
    .macro_read        (even_read),
    .macro_address     (even_address),
    .macro_corrections (even_corrections),
    .host_slot         (even_host_slot),
    .busy              (even_busy)
  );

  crb_part_bank u_odd (
    .clk               (clk),
    .calibration_clk   (calibration_clk),
    .rst_n             (rst_n),
    .read_next         (read_next),
    .read_pair_next    (read_pair_next),
    .host_next         (odd_host_next),
    .host_write        (host_write),
    .host_pair         (host_pair),
    .host_corrections  (host_wdata[CORRECTION_FIELD-1:0]),
    .push              (push),
    .push_pair         (push_pair),
    .push_corrections  (odd_updated),
    .macro_enable      (odd_enable),
    .macro_write       (odd_write),
    .macro_read        (odd_read),
    .macro_address     (odd_address),
    .macro_corrections (odd_corrections),
    .host_slot         (odd_host_slot),
    .busy              (odd_busy)
  );

  assign busy = even_busy || odd_busy;

  // WRITE DATA AND BIT MASK
  // A write-back writes the correction field only. Its other bits carry the
  // host's held word, which the mask keeps out of the array.
  localparam int UPPER_BITS = COEFFICIENT_BITS - CORRECTION_FIELD;

  assign even_wdata = {host_wdata[COEFFICIENT_BITS-1:CORRECTION_FIELD], even_corrections};
  assign odd_wdata = {host_wdata[COEFFICIENT_BITS-1:CORRECTION_FIELD], odd_corrections};
  assign even_mask = {{UPPER_BITS{even_host_slot}}, {CORRECTION_FIELD{1'b1}}};
  assign odd_mask = {{UPPER_BITS{odd_host_slot}}, {CORRECTION_FIELD{1'b1}}};

  // RESPONSE
  // The read word leaves the macro one cycle after the slot and is registered
  // at its pins one cycle later.
  logic [1:0] response_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_delay <= '0;
      coef_done <= 1'b0;
      coef_rdata <= '0;
    end else begin
      response_delay <= {response_delay[0], even_host_slot || odd_host_slot};
      coef_done <= response_delay[1];
      if (response_delay[1] && !host_write) begin
        coef_rdata <= host_odd ? odd_rdata : even_rdata;
      end else begin
        coef_rdata <= '0;
      end
    end
  end

endmodule
