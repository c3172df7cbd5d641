// Outside a response (valid low), the AXI4-Lite write and read responses read OKAY and the
// read data 0. Proved by make response-proof on rtl/crb_top_regs.sv and seen failing by make
// response-proof-bad on a copy whose read channel keeps its last response after the handshake
// (tests/cases/response/keep_rresp.sed). Reset is held for
// the first two cycles and is free after them; every other input is free in every cycle.
// async2sync takes the asynchronous reset at the clock edges, so the proof says nothing of
// the outputs between a reset's fall and the next edge.
module response_proof(input logic clk, input logic rst_n,
  input logic [15:0] awaddr, araddr, input logic awvalid, wvalid, bready, arvalid, rready,
  input logic [31:0] wdata,
  input logic overrun, bist_busy, bist_done, core_active, core_early_rst_n, core_busy, response,
  input logic response_error,
  input logic [3:0] col_err, input logic [15:0] bist_fail, input logic [10:0] row_number,
  input logic [5:0] cal_count, input logic [63:0] response_rdata);
  logic [1:0] bresp, rresp; logic bvalid, rvalid; logic [31:0] rdata;
  crb_top_regs dut(.clk(clk), .rst_n(rst_n), .s_axi_awaddr(awaddr), .s_axi_awvalid(awvalid), .s_axi_awready(),
    .s_axi_wdata(wdata), .s_axi_wvalid(wvalid), .s_axi_wready(), .s_axi_bresp(bresp), .s_axi_bvalid(bvalid),
    .s_axi_bready(bready), .s_axi_araddr(araddr), .s_axi_arvalid(arvalid), .s_axi_arready(), .s_axi_rdata(rdata),
    .s_axi_rresp(rresp), .s_axi_rvalid(rvalid), .s_axi_rready(rready), .run(), .cal_en(), .mask(), .first_row(),
    .last_row(), .dither_amp(), .overrun(overrun), .col_err(col_err), .status_clear(), .bist_busy(bist_busy),
    .bist_done(bist_done), .bist_fail(bist_fail), .row_number(row_number), .cal_count(cal_count), .cfg_toggle(),
    .cfg_active(), .request(), .request_bist(), .request_write(), .request_column(), .request_wdata(),
    .core_active(core_active), .core_early_rst_n(core_early_rst_n), .core_busy(core_busy), .response(response), .response_error(response_error),
    .response_rdata(response_rdata));

  // RESET FOR THE FIRST TWO CYCLES
  logic [1:0] init = 2'b11;
  always_ff @(posedge clk) init <= {init[0], 1'b0};
  always_comb if (init != 0) assume(!rst_n);

  // RESPONSES OUTSIDE VALID
  always_comb if (init == 0 && rst_n) begin
    assert(bvalid || bresp == 2'b00);
    assert(rvalid || rresp == 2'b00);
    assert(rvalid || rdata == 32'd0);
  end
endmodule
