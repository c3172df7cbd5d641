// Top of the column readout back end: clock root, control, clock taps and output stage.
module crb_top (
  // CLOCKS AND RESETS
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,

  // AXI4-LITE
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,

  // ROW SYNC
  input  logic         row_sync,
  input  logic         row_first,

  // COLUMN BUS
  output logic [3:0]   col_req,
  output logic [31:0]  col_sel,
  input  logic [3:0]   col_valid,
  input  logic [207:0] col_data,
  output logic [3:0]   dither_sign,

  // PIXELS
  output logic         pix_valid,
  output logic         pix_crc,
  output logic         pix_first,
  output logic [95:0]  pix_data,

  // TEST
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic         core_clk;
  logic         cfg_clk;
  logic         core_rst_n;
  logic         core_early_rst_n;
  logic         core_tap_rst_n;
  logic         cfg_rst_n;

  logic         run;
  logic         cal_en;
  logic [3:0]   mask;
  logic [10:0]  first_row;
  logic [10:0]  last_row;
  logic [7:0]   dither_amp;
  logic [4:0]   status_clear;
  logic         overrun;
  logic [3:0]   col_err;
  logic [10:0]  row_number;
  logic [5:0]   cal_count;

  logic         cfg_toggle;
  logic         cfg_active;
  logic         cfg_aligned;
  logic         request;
  logic         request_bist;
  logic         request_write;
  logic [10:0]  request_column;
  logic [63:0]  request_wdata;
  logic         core_active;
  logic         core_busy;
  logic         response;
  logic         response_error;
  logic [63:0]  response_rdata;
  logic [3:0]   coef_issue;
  logic [3:0]   access_busy;

  logic         bist_start;
  logic         bist_busy;
  logic         bist_done;
  logic         bist_en;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [7:0]   bist_addr;
  logic         bist_data;
  logic         bist_check;
  logic         bist_expect;
  logic         bist_clear;

  logic         sync_pulse;
  logic [3:0]   row_start;
  logic [3:0]   row_cal;
  logic [2:0]   row_phase;
  logic         row_sign;
  logic [7:0]   row_amp;
  logic         line_first;
  logic         row_active;
  logic [3:0]   tap_enable_next;
  logic         output_enable_next;

  logic [3:0]   tap_row_error;
  logic [3:0]   tap_coef_done;
  logic [255:0] tap_coef_rdata;
  logic [15:0]  tap_bist_fail;

  // PARTITION NORTH PINS
  logic [3:0]   part_clk;
  logic [3:0]   part_rst_n;
  logic [3:0]   part_row_start;
  logic [3:0]   part_row_cal;
  logic [2:0]   part_row_phase [4];
  logic [3:0]   part_row_sign;
  logic [3:0]   part_row_dither;
  logic [7:0]   part_row_amp [4];
  logic [3:0]   part_row_error;
  logic [3:0]   part_pix_valid;
  logic [95:0]  part_pix_data;
  logic [3:0]   part_coef_req;
  logic [3:0]   part_coef_write;
  logic [8:0]   part_coef_addr [4];
  logic [63:0]  part_coef_wdata [4];
  logic [3:0]   part_coef_done;
  logic [63:0]  part_coef_rdata [4];
  logic [3:0]   part_bist_en;
  logic [3:0]   part_bist_men;
  logic [3:0]   part_bist_wen;
  logic [3:0]   part_bist_ren;
  logic [7:0]   part_bist_addr [4];
  logic [3:0]   part_bist_data;
  logic [3:0]   part_bist_check;
  logic [3:0]   part_bist_expect;
  logic [3:0]   part_bist_clear;
  logic [3:0]   part_bist_fail [4];

  // CLOCK ROOT
  crb_clock_mux u_core_clock_mux (
    .functional_clk (clk_core),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk            (core_clk)
  );

  crb_clock_mux u_cfg_clock_mux (
    .functional_clk (clk_cfg),
    .scan_clk       (clk_scan),
    .test_mode      (test_mode),
    .clk            (cfg_clk)
  );

  // RESET SYNCHRONIZERS
  crb_core_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .raw_rst_n   (rst_core_n),
    .test_mode   (test_mode),
    .early_rst_n (core_early_rst_n),
    .tap_rst_n   (core_tap_rst_n),
    .rst_n       (core_rst_n)
  );

  crb_reset_sync u_cfg_reset_sync (
    .clk       (cfg_clk),
    .raw_rst_n (rst_cfg_n),
    .test_mode (test_mode),
    .rst_n     (cfg_rst_n)
  );

  // REGISTER FILE
  crb_top_regs u_regs (
    .clk            (cfg_clk),
    .rst_n          (cfg_rst_n),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .run            (run),
    .cal_en         (cal_en),
    .mask           (mask),
    .first_row      (first_row),
    .last_row       (last_row),
    .dither_amp     (dither_amp),
    .overrun        (overrun),
    .col_err        (col_err),
    .status_clear   (status_clear),
    .bist_busy      (bist_busy),
    .bist_done      (bist_done),
    .bist_fail      (tap_bist_fail),
    .row_number     (row_number),
    .cal_count      (cal_count),
    .cfg_toggle     (cfg_toggle),
    .cfg_active     (cfg_active),
    .request        (request),
    .request_bist   (request_bist),
    .request_write  (request_write),
    .request_column (request_column),
    .request_wdata  (request_wdata),
    .core_active    (core_active),
    .core_early_rst_n (core_early_rst_n),
    .core_busy      (core_busy),
    .response       (response),
    .response_error (response_error),
    .response_rdata (response_rdata)
  );

  // CONFIGURATION BRIDGE
  crb_top_bridge u_bridge (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .cfg_toggle        (cfg_toggle),
    .cfg_active        (cfg_active),
    .request           (request),
    .request_bist      (request_bist),
    .request_partition (request_column[10:9]),
    .cfg_aligned       (cfg_aligned),
    .core_active       (core_active),
    .core_busy         (core_busy),
    .response          (response),
    .response_error    (response_error),
    .response_rdata    (response_rdata),
    .bist_busy         (bist_busy),
    .bist_start        (bist_start),
    .coef_issue        (coef_issue),
    .access_busy       (access_busy),
    .coef_done         (tap_coef_done),
    .coef_rdata        (tap_coef_rdata)
  );

  // ROW SEQUENCER
  crb_top_sequencer u_sequencer (
    .clk                (core_clk),
    .rst_n              (core_rst_n),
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
    .row_error          (tap_row_error),
    .status_clear       (status_clear),
    .cfg_aligned        (cfg_aligned),
    .cfg_active         (cfg_active),
    .overrun            (overrun),
    .col_err            (col_err),
    .row_number         (row_number),
    .cal_count          (cal_count),
    .sync_pulse         (sync_pulse),
    .row_start          (row_start),
    .row_cal            (row_cal),
    .row_phase          (row_phase),
    .row_sign           (row_sign),
    .row_amp            (row_amp),
    .line_first         (line_first),
    .row_active         (row_active),
    .tap_enable_next    (tap_enable_next),
    .output_enable_next (output_enable_next)
  );

  // SRAM BIST
  crb_top_bist u_bist (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .start_request (bist_start),
    .run           (run),
    .row_active    (row_active),
    .busy          (bist_busy),
    .done          (bist_done),
    .bist_en       (bist_en),
    .bist_men      (bist_men),
    .bist_wen      (bist_wen),
    .bist_ren      (bist_ren),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_check    (bist_check),
    .bist_expect   (bist_expect),
    .bist_clear    (bist_clear)
  );

  // OUTPUT STAGE
  crb_top_output u_output (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .enable_next    (output_enable_next),
    .line_first     (line_first),
    .part_pix_valid (part_pix_valid),
    .part_pix_data  (part_pix_data),
    .pix_valid      (pix_valid),
    .pix_crc        (pix_crc),
    .pix_first      (pix_first),
    .pix_data       (pix_data)
  );

  // CLOCK TAPS

  crb_top_tap u_tap0 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .early_rst_n      (core_early_rst_n),
    .tap_rst_n        (core_tap_rst_n),
    .raw_rst_n        (rst_core_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .enable_next      (tap_enable_next[0]),
    .part_clk         (part_clk[0]),
    .sync_pulse       (sync_pulse),
    .row_start        (row_start[0]),
    .row_cal          (row_cal[0]),
    .row_phase        (row_phase),
    .row_sign         (row_sign),
    .row_amp          (row_amp),
    .coef_issue       (coef_issue[0]),
    .coef_write       (request_write),
    .coef_addr        (request_column[8:0]),
    .coef_wdata       (request_wdata),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .row_error        (tap_row_error[0]),
    .coef_done        (tap_coef_done[0]),
    .coef_rdata       (tap_coef_rdata[0+:64]),
    .bist_fail        (tap_bist_fail[0+:4]),
    .part_row_start   (part_row_start[0]),
    .part_row_cal     (part_row_cal[0]),
    .part_row_phase   (part_row_phase[0]),
    .part_row_sign    (part_row_sign[0]),
    .part_row_dither  (part_row_dither[0]),
    .part_row_amp     (part_row_amp[0]),
    .part_row_error   (part_row_error[0]),
    .part_coef_req    (part_coef_req[0]),
    .part_coef_write  (part_coef_write[0]),
    .part_coef_addr   (part_coef_addr[0]),
    .part_coef_wdata  (part_coef_wdata[0]),
    .part_coef_done   (part_coef_done[0]),
    .part_coef_rdata  (part_coef_rdata[0]),
    .part_bist_en     (part_bist_en[0]),
    .part_bist_men    (part_bist_men[0]),
    .part_bist_wen    (part_bist_wen[0]),
    .part_bist_ren    (part_bist_ren[0]),
    .part_bist_addr   (part_bist_addr[0]),
    .part_bist_data   (part_bist_data[0]),
    .part_bist_check  (part_bist_check[0]),
    .part_bist_expect (part_bist_expect[0]),
    .part_bist_clear  (part_bist_clear[0]),
    .part_bist_fail   (part_bist_fail[0]),
    .part_rst_n       (part_rst_n[0])
  );

  crb_top_tap u_tap1 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .early_rst_n      (core_early_rst_n),
    .tap_rst_n        (core_tap_rst_n),
    .raw_rst_n        (rst_core_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .enable_next      (tap_enable_next[1]),
    .part_clk         (part_clk[1]),
    .sync_pulse       (sync_pulse),
    .row_start        (row_start[1]),
    .row_cal          (row_cal[1]),
    .row_phase        (row_phase),
    .row_sign         (row_sign),
    .row_amp          (row_amp),
    .coef_issue       (coef_issue[1]),
    .coef_write       (request_write),
    .coef_addr        (request_column[8:0]),
    .coef_wdata       (request_wdata),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .row_error        (tap_row_error[1]),
    .coef_done        (tap_coef_done[1]),
    .coef_rdata       (tap_coef_rdata[64+:64]),
    .bist_fail        (tap_bist_fail[4+:4]),
    .part_row_start   (part_row_start[1]),
    .part_row_cal     (part_row_cal[1]),
    .part_row_phase   (part_row_phase[1]),
    .part_row_sign    (part_row_sign[1]),
    .part_row_dither  (part_row_dither[1]),
    .part_row_amp     (part_row_amp[1]),
    .part_row_error   (part_row_error[1]),
    .part_coef_req    (part_coef_req[1]),
    .part_coef_write  (part_coef_write[1]),
    .part_coef_addr   (part_coef_addr[1]),
    .part_coef_wdata  (part_coef_wdata[1]),
    .part_coef_done   (part_coef_done[1]),
    .part_coef_rdata  (part_coef_rdata[1]),
    .part_bist_en     (part_bist_en[1]),
    .part_bist_men    (part_bist_men[1]),
    .part_bist_wen    (part_bist_wen[1]),
    .part_bist_ren    (part_bist_ren[1]),
    .part_bist_addr   (part_bist_addr[1]),
    .part_bist_data   (part_bist_data[1]),
    .part_bist_check  (part_bist_check[1]),
    .part_bist_expect (part_bist_expect[1]),
    .part_bist_clear  (part_bist_clear[1]),
    .part_bist_fail   (part_bist_fail[1]),
    .part_rst_n       (part_rst_n[1])
  );

  crb_top_tap u_tap2 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .early_rst_n      (core_early_rst_n),
    .tap_rst_n        (core_tap_rst_n),
    .raw_rst_n        (rst_core_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .enable_next      (tap_enable_next[2]),
    .part_clk         (part_clk[2]),
    .sync_pulse       (sync_pulse),
    .row_start        (row_start[2]),
    .row_cal          (row_cal[2]),
    .row_phase        (row_phase),
    .row_sign         (row_sign),
    .row_amp          (row_amp),
    .coef_issue       (coef_issue[2]),
    .coef_write       (request_write),
    .coef_addr        (request_column[8:0]),
    .coef_wdata       (request_wdata),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .row_error        (tap_row_error[2]),
    .coef_done        (tap_coef_done[2]),
    .coef_rdata       (tap_coef_rdata[128+:64]),
    .bist_fail        (tap_bist_fail[8+:4]),
    .part_row_start   (part_row_start[2]),
    .part_row_cal     (part_row_cal[2]),
    .part_row_phase   (part_row_phase[2]),
    .part_row_sign    (part_row_sign[2]),
    .part_row_dither  (part_row_dither[2]),
    .part_row_amp     (part_row_amp[2]),
    .part_row_error   (part_row_error[2]),
    .part_coef_req    (part_coef_req[2]),
    .part_coef_write  (part_coef_write[2]),
    .part_coef_addr   (part_coef_addr[2]),
    .part_coef_wdata  (part_coef_wdata[2]),
    .part_coef_done   (part_coef_done[2]),
    .part_coef_rdata  (part_coef_rdata[2]),
    .part_bist_en     (part_bist_en[2]),
    .part_bist_men    (part_bist_men[2]),
    .part_bist_wen    (part_bist_wen[2]),
    .part_bist_ren    (part_bist_ren[2]),
    .part_bist_addr   (part_bist_addr[2]),
    .part_bist_data   (part_bist_data[2]),
    .part_bist_check  (part_bist_check[2]),
    .part_bist_expect (part_bist_expect[2]),
    .part_bist_clear  (part_bist_clear[2]),
    .part_bist_fail   (part_bist_fail[2]),
    .part_rst_n       (part_rst_n[2])
  );

  crb_top_tap u_tap3 (
    .clk              (core_clk),
    .rst_n            (core_rst_n),
    .early_rst_n      (core_early_rst_n),
    .tap_rst_n        (core_tap_rst_n),
    .raw_rst_n        (rst_core_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .enable_next      (tap_enable_next[3]),
    .part_clk         (part_clk[3]),
    .sync_pulse       (sync_pulse),
    .row_start        (row_start[3]),
    .row_cal          (row_cal[3]),
    .row_phase        (row_phase),
    .row_sign         (row_sign),
    .row_amp          (row_amp),
    .coef_issue       (coef_issue[3]),
    .coef_write       (request_write),
    .coef_addr        (request_column[8:0]),
    .coef_wdata       (request_wdata),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_check       (bist_check),
    .bist_expect      (bist_expect),
    .bist_clear       (bist_clear),
    .row_error        (tap_row_error[3]),
    .coef_done        (tap_coef_done[3]),
    .coef_rdata       (tap_coef_rdata[192+:64]),
    .bist_fail        (tap_bist_fail[12+:4]),
    .part_row_start   (part_row_start[3]),
    .part_row_cal     (part_row_cal[3]),
    .part_row_phase   (part_row_phase[3]),
    .part_row_sign    (part_row_sign[3]),
    .part_row_dither  (part_row_dither[3]),
    .part_row_amp     (part_row_amp[3]),
    .part_row_error   (part_row_error[3]),
    .part_coef_req    (part_coef_req[3]),
    .part_coef_write  (part_coef_write[3]),
    .part_coef_addr   (part_coef_addr[3]),
    .part_coef_wdata  (part_coef_wdata[3]),
    .part_coef_done   (part_coef_done[3]),
    .part_coef_rdata  (part_coef_rdata[3]),
    .part_bist_en     (part_bist_en[3]),
    .part_bist_men    (part_bist_men[3]),
    .part_bist_wen    (part_bist_wen[3]),
    .part_bist_ren    (part_bist_ren[3]),
    .part_bist_addr   (part_bist_addr[3]),
    .part_bist_data   (part_bist_data[3]),
    .part_bist_check  (part_bist_check[3]),
    .part_bist_expect (part_bist_expect[3]),
    .part_bist_clear  (part_bist_clear[3]),
    .part_bist_fail   (part_bist_fail[3]),
    .part_rst_n       (part_rst_n[3])
  );

  // PARTITIONS, WEST TO EAST
  // Column, dither and scan pins connect straight to the partitions. The flow
  // puts the top's own scan segment ahead of each partition chain.

  crb_part u_part0 (
    .clk_core    (part_clk[0]),
    .rst_n       (part_rst_n[0]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[0+:2]),
    .scan_out    (scan_out[0+:2]),
    .col_req     (col_req[0]),
    .col_sel     (col_sel[0+:8]),
    .col_valid   (col_valid[0]),
    .col_data    (col_data[0+:52]),
    .dither_sign (dither_sign[0]),
    .row_start   (part_row_start[0]),
    .row_cal     (part_row_cal[0]),
    .row_phase   (part_row_phase[0]),
    .row_sign    (part_row_sign[0]),
    .row_dither  (part_row_dither[0]),
    .row_amp     (part_row_amp[0]),
    .row_error   (part_row_error[0]),
    .pix_valid   (part_pix_valid[0]),
    .pix_data    (part_pix_data[0+:24]),
    .coef_req    (part_coef_req[0]),
    .coef_write  (part_coef_write[0]),
    .coef_addr   (part_coef_addr[0]),
    .coef_wdata  (part_coef_wdata[0]),
    .coef_done   (part_coef_done[0]),
    .coef_rdata  (part_coef_rdata[0]),
    .bist_en     (part_bist_en[0]),
    .bist_men    (part_bist_men[0]),
    .bist_wen    (part_bist_wen[0]),
    .bist_ren    (part_bist_ren[0]),
    .bist_addr   (part_bist_addr[0]),
    .bist_data   (part_bist_data[0]),
    .bist_check  (part_bist_check[0]),
    .bist_expect (part_bist_expect[0]),
    .bist_clear  (part_bist_clear[0]),
    .bist_fail   (part_bist_fail[0])
  );

  crb_part u_part1 (
    .clk_core    (part_clk[1]),
    .rst_n       (part_rst_n[1]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[2+:2]),
    .scan_out    (scan_out[2+:2]),
    .col_req     (col_req[1]),
    .col_sel     (col_sel[8+:8]),
    .col_valid   (col_valid[1]),
    .col_data    (col_data[52+:52]),
    .dither_sign (dither_sign[1]),
    .row_start   (part_row_start[1]),
    .row_cal     (part_row_cal[1]),
    .row_phase   (part_row_phase[1]),
    .row_sign    (part_row_sign[1]),
    .row_dither  (part_row_dither[1]),
    .row_amp     (part_row_amp[1]),
    .row_error   (part_row_error[1]),
    .pix_valid   (part_pix_valid[1]),
    .pix_data    (part_pix_data[24+:24]),
    .coef_req    (part_coef_req[1]),
    .coef_write  (part_coef_write[1]),
    .coef_addr   (part_coef_addr[1]),
    .coef_wdata  (part_coef_wdata[1]),
    .coef_done   (part_coef_done[1]),
    .coef_rdata  (part_coef_rdata[1]),
    .bist_en     (part_bist_en[1]),
    .bist_men    (part_bist_men[1]),
    .bist_wen    (part_bist_wen[1]),
    .bist_ren    (part_bist_ren[1]),
    .bist_addr   (part_bist_addr[1]),
    .bist_data   (part_bist_data[1]),
    .bist_check  (part_bist_check[1]),
    .bist_expect (part_bist_expect[1]),
    .bist_clear  (part_bist_clear[1]),
    .bist_fail   (part_bist_fail[1])
  );

  crb_part u_part2 (
    .clk_core    (part_clk[2]),
    .rst_n       (part_rst_n[2]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[4+:2]),
    .scan_out    (scan_out[4+:2]),
    .col_req     (col_req[2]),
    .col_sel     (col_sel[16+:8]),
    .col_valid   (col_valid[2]),
    .col_data    (col_data[104+:52]),
    .dither_sign (dither_sign[2]),
    .row_start   (part_row_start[2]),
    .row_cal     (part_row_cal[2]),
    .row_phase   (part_row_phase[2]),
    .row_sign    (part_row_sign[2]),
    .row_dither  (part_row_dither[2]),
    .row_amp     (part_row_amp[2]),
    .row_error   (part_row_error[2]),
    .pix_valid   (part_pix_valid[2]),
    .pix_data    (part_pix_data[48+:24]),
    .coef_req    (part_coef_req[2]),
    .coef_write  (part_coef_write[2]),
    .coef_addr   (part_coef_addr[2]),
    .coef_wdata  (part_coef_wdata[2]),
    .coef_done   (part_coef_done[2]),
    .coef_rdata  (part_coef_rdata[2]),
    .bist_en     (part_bist_en[2]),
    .bist_men    (part_bist_men[2]),
    .bist_wen    (part_bist_wen[2]),
    .bist_ren    (part_bist_ren[2]),
    .bist_addr   (part_bist_addr[2]),
    .bist_data   (part_bist_data[2]),
    .bist_check  (part_bist_check[2]),
    .bist_expect (part_bist_expect[2]),
    .bist_clear  (part_bist_clear[2]),
    .bist_fail   (part_bist_fail[2])
  );

  crb_part u_part3 (
    .clk_core    (part_clk[3]),
    .rst_n       (part_rst_n[3]),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[6+:2]),
    .scan_out    (scan_out[6+:2]),
    .col_req     (col_req[3]),
    .col_sel     (col_sel[24+:8]),
    .col_valid   (col_valid[3]),
    .col_data    (col_data[156+:52]),
    .dither_sign (dither_sign[3]),
    .row_start   (part_row_start[3]),
    .row_cal     (part_row_cal[3]),
    .row_phase   (part_row_phase[3]),
    .row_sign    (part_row_sign[3]),
    .row_dither  (part_row_dither[3]),
    .row_amp     (part_row_amp[3]),
    .row_error   (part_row_error[3]),
    .pix_valid   (part_pix_valid[3]),
    .pix_data    (part_pix_data[72+:24]),
    .coef_req    (part_coef_req[3]),
    .coef_write  (part_coef_write[3]),
    .coef_addr   (part_coef_addr[3]),
    .coef_wdata  (part_coef_wdata[3]),
    .coef_done   (part_coef_done[3]),
    .coef_rdata  (part_coef_rdata[3]),
    .bist_en     (part_bist_en[3]),
    .bist_men    (part_bist_men[3]),
    .bist_wen    (part_bist_wen[3]),
    .bist_ren    (part_bist_ren[3]),
    .bist_addr   (part_bist_addr[3]),
    .bist_data   (part_bist_data[3]),
    .bist_check  (part_bist_check[3]),
    .bist_expect (part_bist_expect[3]),
    .bist_clear  (part_bist_clear[3]),
    .bist_fail   (part_bist_fail[3])
  );

endmodule
