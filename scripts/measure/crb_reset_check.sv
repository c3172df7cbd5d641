// Four-state check that no output of the top or of a partition is unknown after reset.
`timescale 1ns / 1ps
module crb_reset_check;

  localparam real CORE_HALF_NS = 3.571;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CFG_RESET_CYCLES = 8;
  localparam int CHECK_CYCLES = 800;
  localparam int ROW_CYCLES = 300;

  // CLOCKS
  // clk_cfg toggles on every rising edge of clk_core, so it rises edge-aligned on every second one.
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  int   cycle = 0;

  always begin
    #(CORE_HALF_NS);
    clk_core = 1'b1;
    clk_cfg = ~clk_cfg;
    cycle++;
    #(CORE_HALF_NS);
    clk_core = 1'b0;
  end

  // STIMULUS
  // Handshake and mode inputs are held idle. Data inputs stay unknown for the whole run,
  // since nothing may sample them without a transfer.
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         row_sync = 1'b0;
  logic [15:0]  s_axi_awaddr = 'x;
  logic [31:0]  s_axi_wdata = 'x;
  logic [3:0]   s_axi_wstrb = 'x;
  logic [15:0]  s_axi_araddr = 'x;
  logic [207:0] col_data = 'x;
  logic [7:0]   scan_in = 'x;

  // OUTPUTS
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bvalid;
  logic         s_axi_arready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         s_axi_rvalid;
  logic [3:0]   col_req;
  logic [31:0]  col_sel;
  logic [3:0]   dither_sign;
  logic         pix_valid;
  logic         pix_crc;
  logic         pix_first;
  logic [95:0]  pix_data;
  logic [7:0]   scan_out;

  crb_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_scan      (1'b0),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .row_sync      (row_sync),
    .row_first     (row_sync),
    .col_req       (col_req),
    .col_sel       (col_sel),
    .col_valid     (4'b0000),
    .col_data      (col_data),
    .dither_sign   (dither_sign),
    .pix_valid     (pix_valid),
    .pix_crc       (pix_crc),
    .pix_first     (pix_first),
    .pix_data      (pix_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CHECKED SIGNALS
  // Each bus is packed into one word and named once. Partition pins are read through
  // hierarchical names, which the RTL and the netlists share.
  localparam int SIGNALS = 25;
  localparam int WIDTH = 128;
  logic [WIDTH-1:0] value [SIGNALS];
  string            name [SIGNALS];

  `define CHECKED(INDEX, SIGNAL) \
    assign value[INDEX] = WIDTH'(SIGNAL); \
    initial name[INDEX] = `"SIGNAL`";

  `CHECKED(0, s_axi_awready)
  `CHECKED(1, s_axi_wready)
  `CHECKED(2, s_axi_bresp)
  `CHECKED(3, s_axi_bvalid)
  `CHECKED(4, s_axi_arready)
  `CHECKED(5, s_axi_rdata)
  `CHECKED(6, s_axi_rresp)
  `CHECKED(7, s_axi_rvalid)
  `CHECKED(8, col_req)
  `CHECKED(9, col_sel)
  `CHECKED(10, dither_sign)
  `CHECKED(11, pix_valid)
  `CHECKED(12, pix_crc)
  `CHECKED(13, pix_first)
  `CHECKED(14, pix_data)
  `CHECKED(15, scan_out)
  `CHECKED(16, {dut.u_part3.row_error, dut.u_part2.row_error, dut.u_part1.row_error, dut.u_part0.row_error})
  `CHECKED(17, {dut.u_part3.pix_valid, dut.u_part2.pix_valid, dut.u_part1.pix_valid, dut.u_part0.pix_valid})
  `CHECKED(18, {dut.u_part3.coef_done, dut.u_part2.coef_done, dut.u_part1.coef_done, dut.u_part0.coef_done})
  `CHECKED(19, {dut.u_part3.bist_fail, dut.u_part2.bist_fail, dut.u_part1.bist_fail, dut.u_part0.bist_fail})
  `CHECKED(20, {dut.u_part3.col_req, dut.u_part2.col_req, dut.u_part1.col_req, dut.u_part0.col_req})
  `CHECKED(21, {dut.u_part3.dither_sign, dut.u_part2.dither_sign, dut.u_part1.dither_sign, dut.u_part0.dither_sign})
  `CHECKED(22, {dut.u_part3.scan_out, dut.u_part2.scan_out, dut.u_part1.scan_out, dut.u_part0.scan_out})
  `CHECKED(23, {dut.u_part3.col_sel, dut.u_part2.col_sel, dut.u_part1.col_sel, dut.u_part0.col_sel})
  `CHECKED(24, {dut.u_part3.pix_data, dut.u_part2.pix_data, dut.u_part1.pix_data, dut.u_part0.pix_data})

  // RESET
  // Each reset is held for its minimum length from power-up and released between edges.
  // Two row_sync pulses then follow, so that registers read at a row start are used once.
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #1 rst_core_n = 1'b1;
    repeat (2 * CFG_RESET_CYCLES - CORE_RESET_CYCLES) @(posedge clk_core);
    #1 rst_cfg_n = 1'b1;

    repeat (2) begin
      repeat (ROW_CYCLES) @(posedge clk_core);
      #1 row_sync = 1'b1;
      @(posedge clk_core);
      #1 row_sync = 1'b0;
    end
  end

  // CHECK
  // Outputs are sampled just before every core edge from the release of both resets.
  bit unknown [SIGNALS];
  int failures = 0;

  initial begin
    wait (rst_core_n && rst_cfg_n);

    repeat (CHECK_CYCLES) begin
      @(posedge clk_core);
      #(2 * CORE_HALF_NS - 0.1);
      for (int i = 0; i < SIGNALS; i++) begin
        if ($isunknown(value[i]) && !unknown[i]) begin
          unknown[i] = 1'b1;
          failures++;
          $display("unknown: %s = %h at cycle %0d", name[i], value[i], cycle);
        end
      end
    end

    if (failures == 0)
      $display("RESET CHECK PASS: %0d signals known for %0d cycles after reset", SIGNALS, CHECK_CYCLES);
    else
      $display("RESET CHECK FAIL: %0d of %0d signals unknown after reset", failures, SIGNALS);
    $finish;
  end

endmodule
