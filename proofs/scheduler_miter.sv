// Bank scheduler against its mutated copy, with the coefficient access rule of the north pins.
module scheduler_miter
  import crb_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        read_next,
  input  logic [PAIR_BITS-1:0]        read_pair_next,
  input  logic                        coef_req,
  input  logic                        coef_write,
  input  logic [PAIR_BITS:0]          coef_addr,
  input  logic [COEFFICIENT_BITS-1:0] coef_wdata,
  input  logic                        decide,
  input  logic [PAIR_BITS-1:0]        code_pair,
  input  logic                        push,
  input  logic [CORRECTION_FIELD-1:0] even_updated,
  input  logic [CORRECTION_FIELD-1:0] odd_updated,
  input  logic [COEFFICIENT_BITS-1:0] even_rdata,
  input  logic [COEFFICIENT_BITS-1:0] odd_rdata
);

  // OUTPUTS OF BOTH COPIES
  logic                        even_enable [2];
  logic                        even_write [2];
  logic                        even_read [2];
  logic [PAIR_BITS-1:0]        even_address [2];
  logic [COEFFICIENT_BITS-1:0] even_wdata [2];
  logic [COEFFICIENT_BITS-1:0] even_mask [2];
  logic                        odd_enable [2];
  logic                        odd_write [2];
  logic                        odd_read [2];
  logic [PAIR_BITS-1:0]        odd_address [2];
  logic [COEFFICIENT_BITS-1:0] odd_wdata [2];
  logic [COEFFICIENT_BITS-1:0] odd_mask [2];
  logic                        coef_done [2];
  logic [COEFFICIENT_BITS-1:0] coef_rdata [2];
  logic                        busy [2];

  // The calibration gate is open in every cycle with decide or push, so the flops on
  // calibration_clk load as they would on clk.
  crb_part_scheduler u_original (
    .clk             (clk),
    .calibration_clk (clk),
    .rst_n           (rst_n),
    .read_next       (read_next),
    .read_pair_next  (read_pair_next),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .decide          (decide),
    .code_pair       (code_pair),
    .push            (push),
    .even_updated    (even_updated),
    .odd_updated     (odd_updated),
    .even_rdata      (even_rdata),
    .odd_rdata       (odd_rdata),
    .even_enable     (even_enable[0]),
    .even_write      (even_write[0]),
    .even_read       (even_read[0]),
    .even_address    (even_address[0]),
    .even_wdata      (even_wdata[0]),
    .even_mask       (even_mask[0]),
    .odd_enable      (odd_enable[0]),
    .odd_write       (odd_write[0]),
    .odd_read        (odd_read[0]),
    .odd_address     (odd_address[0]),
    .odd_wdata       (odd_wdata[0]),
    .odd_mask        (odd_mask[0]),
    .coef_done       (coef_done[0]),
    .coef_rdata      (coef_rdata[0]),
    .busy            (busy[0])
  );

  crb_part_scheduler_mutant u_mutant (
    .clk             (clk),
    .calibration_clk (clk),
    .rst_n           (rst_n),
    .read_next       (read_next),
    .read_pair_next  (read_pair_next),
    .coef_req        (coef_req),
    .coef_write      (coef_write),
    .coef_addr       (coef_addr),
    .coef_wdata      (coef_wdata),
    .decide          (decide),
    .code_pair       (code_pair),
    .push            (push),
    .even_updated    (even_updated),
    .odd_updated     (odd_updated),
    .even_rdata      (even_rdata),
    .odd_rdata       (odd_rdata),
    .even_enable     (even_enable[1]),
    .even_write      (even_write[1]),
    .even_read       (even_read[1]),
    .even_address    (even_address[1]),
    .even_wdata      (even_wdata[1]),
    .even_mask       (even_mask[1]),
    .odd_enable      (odd_enable[1]),
    .odd_write       (odd_write[1]),
    .odd_read        (odd_read[1]),
    .odd_address     (odd_address[1]),
    .odd_wdata       (odd_wdata[1]),
    .odd_mask        (odd_mask[1]),
    .coef_done       (coef_done[1]),
    .coef_rdata      (coef_rdata[1]),
    .busy            (busy[1])
  );

  // START IN RESET
  logic start = 1'b1;

  always_ff @(posedge clk) begin
    start <= 1'b0;
  end

  // Flops without a reset power up alike in both copies.
  always_comb begin
    if (start) begin
      assume (!rst_n);
      assume (u_original.host_write == u_mutant.host_write);
      assume (u_original.host_odd == u_mutant.host_odd);
      assume (u_original.host_pair == u_mutant.host_pair);
      assume (u_original.host_wdata == u_mutant.host_wdata);
      assume (u_original.push_pair == u_mutant.push_pair);
      assume (u_original.u_even.last_write_pair == u_mutant.u_even.last_write_pair);
      assume (u_original.u_odd.last_write_pair == u_mutant.u_odd.last_write_pair);
      assume (u_original.u_even.entry_pair[0] == u_mutant.u_even.entry_pair[0]);
      assume (u_original.u_even.entry_pair[1] == u_mutant.u_even.entry_pair[1]);
      assume (u_original.u_odd.entry_pair[0] == u_mutant.u_odd.entry_pair[0]);
      assume (u_original.u_odd.entry_pair[1] == u_mutant.u_odd.entry_pair[1]);
      assume (u_original.u_even.entry_corrections[0] == u_mutant.u_even.entry_corrections[0]);
      assume (u_original.u_even.entry_corrections[1] == u_mutant.u_even.entry_corrections[1]);
      assume (u_original.u_odd.entry_corrections[0] == u_mutant.u_odd.entry_corrections[0]);
      assume (u_original.u_odd.entry_corrections[1] == u_mutant.u_odd.entry_corrections[1]);
      assume (u_original.u_even.source == u_mutant.u_even.source);
      assume (u_original.u_odd.source == u_mutant.u_odd.source);
      assume (u_original.u_even.macro_address == u_mutant.u_even.macro_address);
      assume (u_original.u_odd.macro_address == u_mutant.u_odd.macro_address);
    end
  end

  // ACCESS RULE
  // One access is outstanding from coef_req until coef_done. The partition's input and
  // output registers add a cycle each way, so the rule at the pins is stricter than this.
  logic outstanding;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 1'b0;
    end else if (coef_req) begin
      outstanding <= 1'b1;
    end else if (coef_done[0]) begin
      outstanding <= 1'b0;
    end
  end

  always_comb begin
    if (coef_req) begin
      assume (rst_n && !outstanding);
    end
  end

  // PORTS SEEN BY THE MACROS AND THE NORTH PINS
  // A macro samples its address only when enabled, and its data only in the bits that a
  // write's mask selects.
  always_comb begin
    if (!start) begin
      assert (even_enable[0] == even_enable[1]);
      assert (even_write[0] == even_write[1]);
      assert (even_read[0] == even_read[1]);
      assert (!even_enable[0] || even_address[0] == even_address[1]);
      assert (!even_write[0] || even_mask[0] == even_mask[1]);
      assert (!even_write[0] || (even_wdata[0] & even_mask[0]) == (even_wdata[1] & even_mask[0]));
      assert (odd_enable[0] == odd_enable[1]);
      assert (odd_write[0] == odd_write[1]);
      assert (odd_read[0] == odd_read[1]);
      assert (!odd_enable[0] || odd_address[0] == odd_address[1]);
      assert (!odd_write[0] || odd_mask[0] == odd_mask[1]);
      assert (!odd_write[0] || (odd_wdata[0] & odd_mask[0]) == (odd_wdata[1] & odd_mask[0]));
      assert (coef_done[0] == coef_done[1]);
      assert (coef_rdata[0] == coef_rdata[1]);
      assert (busy[0] == busy[1]);
    end
  end

`ifndef PORTS_ONLY
  // INDUCTION INVARIANTS
  // They are proved with the ports. The records and the order flag may differ only where
  // the mutant leaves them unused.
  always_comb begin
    if (!start) begin
      assert ($countones({u_original.pending, u_original.u_even.host_slot, u_original.u_odd.host_slot,
                          u_original.response_delay, coef_done[0]}) <= 1);
      assert (!(u_original.pending || u_original.u_even.host_slot || u_original.u_odd.host_slot
                || u_original.response_delay != '0 || coef_done[0]) || outstanding);
      assert (u_original.pending == u_mutant.pending);
      assert (u_original.host_write == u_mutant.host_write);
      assert (u_original.host_odd == u_mutant.host_odd);
      assert (u_original.host_pair == u_mutant.host_pair);
      assert (u_original.host_wdata == u_mutant.host_wdata);
      assert (u_original.push_pair == u_mutant.push_pair);
      assert (u_original.response_delay == u_mutant.response_delay);
      assert (u_original.u_even.entry_valid == u_mutant.u_even.entry_valid);
      assert (u_original.u_even.older == u_mutant.u_even.older);
      assert (u_original.u_even.last_write_age == u_mutant.u_even.last_write_age);
      assert (u_original.u_even.last_write_pair == u_mutant.u_even.last_write_pair);
      assert (u_original.u_even.host_slot == u_mutant.u_even.host_slot);
      assert (u_original.u_odd.entry_valid == u_mutant.u_odd.entry_valid);
      assert (u_original.u_odd.last_write_age == u_mutant.u_odd.last_write_age);
      assert (u_original.u_odd.host_slot == u_mutant.u_odd.host_slot);
      for (int entry = 0; entry < 2; entry++) begin
        assert (!u_original.u_even.entry_valid[entry] || u_original.u_even.entry_pair[entry] == u_mutant.u_even.entry_pair[entry]);
        assert (!u_original.u_even.entry_valid[entry] || u_original.u_even.entry_corrections[entry] == u_mutant.u_even.entry_corrections[entry]);
        assert (!u_original.u_odd.entry_valid[entry] || u_original.u_odd.entry_pair[entry] == u_mutant.u_odd.entry_pair[entry]);
        assert (!u_original.u_odd.entry_valid[entry] || u_original.u_odd.entry_corrections[entry] == u_mutant.u_odd.entry_corrections[entry]);
      end
`ifdef ORDER_USED
      assert (u_original.u_odd.last_write_pair == u_mutant.u_odd.last_write_pair);
      assert (u_original.u_odd.entry_valid != 2'b11 || u_original.u_odd.older == u_mutant.u_odd.older);
`endif
`ifdef RECORD_USED
      assert (u_original.u_odd.last_write_age != 3'd0 || u_original.response_delay[0]);
      assert (u_original.u_odd.last_write_age != 3'd1 || u_original.response_delay[1]);
      assert (u_original.u_odd.last_write_age != 3'd2 || coef_done[0]);
      assert (u_original.u_odd.last_write_age > 3'd3 || u_mutant.u_odd.last_write_pair == u_original.host_pair);
      assert (u_original.u_odd.last_write_age > 3'd3 || u_original.u_odd.last_write_pair == u_original.host_pair);
      assert (u_original.u_odd.last_write_age >= 3'd5 || u_original.u_odd.last_write_pair == u_mutant.u_odd.last_write_pair);
      assert (u_original.u_odd.older == u_mutant.u_odd.older);
`endif
    end
  end
`endif

endmodule
