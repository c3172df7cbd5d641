// Self-checking top-level testbench of the column readout back end.
module crb_tb;
  import crb_tb_pkg::*;

  localparam longint WATCHDOG_CYCLES = 1500000;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int CORE_SYNC_EDGES = 5;          // clk_core edges from either port edge to the core logic
  localparam int CFG_RESET_CYCLES = 8;
  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABORTED = -1;

  // CLOCKS
  // clk_cfg rises on every second clk_core rising edge. The strobe rises just
  // before each clk_core rising edge, and every output is sampled there.
  real period_ns = 7.142;
  real half_ns;
  real strobe_lead_ns;
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_scan = 1'b0;
  logic strobe = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ns = period_ns / 2.0;
    strobe_lead_ns = period_ns / 20.0;
    forever begin
      #(half_ns - strobe_lead_ns);
      strobe = 1'b1;
      #(strobe_lead_ns);
      strobe = 1'b0;
      cycle++;
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(half_ns);
      clk_core = 1'b0;
    end
  end

  // DUT
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic [15:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic row_sync = 1'b0;
  logic row_first = 1'b0;
  logic [3:0] col_req;
  logic [31:0] col_sel;
  logic [3:0] col_valid;
  logic [207:0] col_data;
  logic [3:0] dither_sign;
  logic pix_valid;
  logic pix_crc;
  logic pix_first;
  logic [95:0] pix_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic [7:0] scan_out;

  crb_top dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .row_sync      (row_sync),
    .row_first     (row_first),
    .col_req       (col_req),
    .col_sel       (col_sel),
    .col_valid     (col_valid),
    .col_data      (col_data),
    .dither_sign   (dither_sign),
    .pix_valid     (pix_valid),
    .pix_crc       (pix_crc),
    .pix_first     (pix_first),
    .pix_data      (pix_data),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // BENCH COMPONENTS
  bit noise = 0;
  bit verbose = 0;
  bit core_ignore = 1'b1;

  crb_axi_master u_axi (
    .clk_core   (clk_core),
    .clk_cfg    (clk_cfg),
    .strobe     (strobe),
    .rst_core_n (rst_core_n),
    .rst_cfg_n  (rst_cfg_n),
    .awaddr     (s_axi_awaddr),
    .awvalid    (s_axi_awvalid),
    .awready    (s_axi_awready),
    .wdata      (s_axi_wdata),
    .wstrb      (s_axi_wstrb),
    .wvalid     (s_axi_wvalid),
    .wready     (s_axi_wready),
    .bresp      (s_axi_bresp),
    .bvalid     (s_axi_bvalid),
    .bready     (s_axi_bready),
    .araddr     (s_axi_araddr),
    .arvalid    (s_axi_arvalid),
    .arready    (s_axi_arready),
    .rdata      (s_axi_rdata),
    .rresp      (s_axi_rresp),
    .rvalid     (s_axi_rvalid),
    .rready     (s_axi_rready)
  );

  crb_array_model u_array (
    .clk_core  (clk_core),
    .strobe    (strobe),
    .in_reset  (core_ignore),
    .noise     (noise),
    .col_req   (col_req),
    .col_sel   (col_sel),
    .col_valid (col_valid),
    .col_data  (col_data)
  );

  crb_pixel_monitor u_monitor (
    .strobe    (strobe),
    .in_reset  (core_ignore),
    .pix_valid (pix_valid),
    .pix_crc   (pix_crc),
    .pix_first (pix_first),
    .pix_data  (pix_data)
  );

  // RESET TRACKING
  longint core_fall = -100;
  longint core_rise = -100;
  bit core_low = 0;

  function automatic longint second_cfg_edge(longint port_cycle);
    return port_cycle + (clk_cfg ? 2 : 1) + 2;
  endfunction

  // The core logic runs on until the edge at which it enters reset, so the
  // outputs are checked against the model up to that edge.
  task automatic core_reset_begin();
    rst_core_n = 1'b0;
    core_low = 1'b1;
    core_fall = cycle;
    core_reset_from.push_back(cycle + CORE_SYNC_EDGES);
    core_reset_to.push_back(WATCHDOG_CYCLES);
    fork
      begin
        longint fall_cycle;
        fall_cycle = core_fall;
        do
          @(posedge clk_core);
        while (cycle < fall_cycle + CORE_SYNC_EDGES);
        if (core_fall == fall_cycle) begin
          core_ignore = 1'b1;
          expected_words.delete();
          expected_reads.delete();
          readouts.delete();
          readout_starts.delete();
          readout_events.delete();
        end
      end
    join_none
  endtask

  task automatic core_reset_end();
    rst_core_n = 1'b1;
    core_low = 1'b0;
    core_rise = cycle;
    core_reset_to[$] = cycle + CORE_SYNC_EDGES;
    model_core_reset();

    // The sequencer ignores a row_sync sampled at the edge that ends the
    // reset and at the next 3, so the model takes row_syncs again from one
    // driven after the third. The flag drops at a rising edge, away from the
    // falling edges at which row_sync is driven.
    fork
      begin
        longint release_cycle;
        release_cycle = core_rise;
        do
          @(posedge clk_core);
        while (cycle < release_cycle + CORE_SYNC_EDGES + 3);
        if (core_rise == release_cycle && !core_low)
          core_ignore = 1'b0;
      end
    join_none
  endtask

  function automatic bit in_core_reset(longint at_cycle);
    return core_reset_from.size() > 0 && at_cycle >= core_reset_from[$] && at_cycle <= core_reset_to[$];
  endfunction

  task automatic cfg_reset_begin();
    rst_cfg_n = 1'b0;
    cfg_reset_from.push_back(second_cfg_edge(cycle));
    cfg_reset_to.push_back(WATCHDOG_CYCLES);
    model_cfg_reset();
  endtask

  task automatic cfg_reset_end();
    rst_cfg_n = 1'b1;
    cfg_reset_to[$] = second_cfg_edge(cycle);
  endtask

  task automatic reset_core(int cycles);
    @(negedge clk_core);
    core_reset_begin();
    repeat (cycles) @(negedge clk_core);
    core_reset_end();
  endtask

  task automatic reset_cfg(int cfg_cycles);
    @(negedge clk_core);
    cfg_reset_begin();
    repeat (2 * cfg_cycles) @(negedge clk_core);
    cfg_reset_end();
  endtask

  task automatic reset_both(int core_cycles, int cfg_cycles);
    @(negedge clk_core);
    core_reset_begin();
    cfg_reset_begin();
    for (int i = 1; i <= 2 * cfg_cycles || i <= core_cycles; i++) begin
      @(negedge clk_core);
      if (i == core_cycles)
        core_reset_end();
      if (i == 2 * cfg_cycles)
        cfg_reset_end();
    end
  endtask

  // WINDOW HANDSHAKES IN A CORE RESET
  // Each channel is checked at every clk_cfg edge on its own, because the
  // address and data of a write need not be taken at the same edge.
  always @(posedge strobe) begin
    if (clk_cfg === 1'b0 && in_core_reset(cycle + 1)) begin
      bit address_taken;
      bit data_taken;
      string taken;
      address_taken = s_axi_awvalid && s_axi_awready;
      data_taken = s_axi_wvalid && s_axi_wready;
      taken = "data";
      if (address_taken && data_taken)
        taken = "address and data";
      else if (address_taken)
        taken = "address";
      if ((address_taken || data_taken) && window_address(s_axi_awaddr))
        fail($sformatf("write of 0x%04h: %s handshake at edge %0d, core logic in reset from edge %0d (fall in cycle %0d)",
                       s_axi_awaddr, taken, cycle + 1, core_reset_from[$], core_fall));
      if (s_axi_arvalid && s_axi_arready && window_address(s_axi_araddr))
        fail($sformatf("read of 0x%04h: address handshake at edge %0d, core logic in reset from edge %0d (fall in cycle %0d)",
                       s_axi_araddr, cycle + 1, core_reset_from[$], core_fall));
    end
  end

  // OUTPUTS IN RESET AND DITHER SIGN
  longint last_row_sync = -100;
  longint previous_row_sync = -100;
  bit sign_before = 0;
  longint close_sign_cycle = -100;       // last row_sync that met the pins still changing
  logic [3:0] close_sign_pins;

  // The top and every partition, gated or not, clear their outputs at the
  // edge at which the core logic enters reset. dither_sign may take 4 more
  // cycles to reach 1.
  always @(posedge strobe) begin
    if (core_fall >= 0 && cycle >= core_fall + CORE_SYNC_EDGES
        && (core_low || cycle <= core_rise + CORE_SYNC_EDGES)) begin
      if (pix_valid || pix_crc || pix_first || pix_data != 96'd0)
        fail("pixel outputs not 0 during a core reset");
      if (col_req != 4'd0 || col_sel != 32'd0)
        fail("column outputs not 0 during a core reset");
    end
    if (core_fall >= 0 && cycle >= core_fall + CORE_SYNC_EDGES + 4
        && (core_low || cycle <= core_rise + CORE_SYNC_EDGES)) begin
      if (dither_sign != 4'hF)
        fail($sformatf("dither_sign %b during a core reset, expected 1111", dither_sign));
    end else if (!core_ignore) begin
      // A row_sync within four cycles of the previous one may still see the
      // pins from before that one's toggle. The array converts with what the
      // pins show, so the model takes the next row's sign from them.
      if (cycle == last_row_sync && last_row_sync <= previous_row_sync + 4) begin
        if (dither_sign != 4'h0 && dither_sign != 4'hF)
          fail($sformatf("dither_sign %b differs between partitions at row_sync", dither_sign));
        previous_sign = dither_sign[0];
        close_sign_cycle = cycle;
        close_sign_pins = dither_sign;
      end else if (cycle == last_row_sync) begin
        if (dither_sign != {4{sign_before}})
          fail($sformatf("dither_sign %b at row_sync, expected %b", dither_sign, {4{sign_before}}));
      end else if (cycle > last_row_sync && cycle <= last_row_sync + 4) begin
        if (dither_sign != 4'h0 && dither_sign != 4'hF)
          fail($sformatf("dither_sign %b differs between partitions", dither_sign));
      end else if (dither_sign != {4{pin_sign}}) begin
        fail($sformatf("dither_sign %b, expected %b", dither_sign, {4{pin_sign}}));
      end
    end
  end

  // WATCHDOG
  always @(posedge strobe) begin
    if (cycle > WATCHDOG_CYCLES) begin
      fail("watchdog expired");
      finish_run();
    end
  end

  // NOISE ON QUIET INPUTS
  always @(negedge clk_core) begin
    if (noise) begin
      scan_in = 8'($urandom);
      if (!row_sync)
        row_first = 1'($urandom);
    end
  end

  // ROW SYNC
  longint row_sync_drive = -100;

  always @(negedge clk_core) begin
    if (row_sync && cycle > row_sync_drive) begin
      row_sync = 1'b0;
      row_first = 1'b0;
    end
  end

  // A row_sync is driven in the current cycle by one server process; the
  // caller is at a falling edge.
  bit row_busy = 0;
  bit row_request_first = 0;
  bit row_request_answers = 0;
  logic [3:0] row_request_drop = 4'd0;

  task automatic pulse_row_sync(bit first);
    row_request_first = first;
    row_request_answers = 1'b0;
    row_busy = 1'b1;
    wait (!row_busy);
  endtask

  task automatic directed_row(bit first, bit drop);
    row_request_first = first;
    row_request_answers = 1'b1;
    row_request_drop = drop ? 4'($urandom) : 4'd0;
    row_busy = 1'b1;
    wait (!row_busy);
  endtask

  initial forever begin
    wait (row_busy);
    if (event_count >= MAX_EVENTS) begin
      fail("too many row_sync events for the testbench tables");
      finish_run();
    end
    if (row_request_answers) begin
      make_answers(event_count);
      drop_valid[event_count] = row_request_drop;
    end
    row_sync = 1'b1;
    row_first = row_request_first;
    row_sync_drive = cycle;
    row_sync_cycle[event_count] = cycle;
    if (!core_ignore && rst_core_n) begin
      sign_before = pin_sign;
      model_row_sync(event_count, row_request_first, cycle);
      previous_row_sync = last_row_sync;
      last_row_sync = cycle;
    end
    event_count++;
    row_busy = 1'b0;
  end

  task automatic wait_until(longint target, string what);
    if (cycle >= target) begin
      fail($sformatf("%s due in cycle %0d, testbench late", what, target));
      @(negedge clk_core);
      return;
    end
    do
      @(negedge clk_core);
    while (cycle < target);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // REGISTER ACCESS
  function automatic void model_write(logic [15:0] address, logic [31:0] data);
    case ({address[15:2], 2'b00})
      ADDR_CTRL: ctrl = data & CTRL_FIELDS;
      ADDR_WINDOW: window = data & WINDOW_FIELDS;
      ADDR_DITHER: dither = data & DITHER_FIELDS;
      ADDR_STATUS: status = status & ~(data & STATUS_FIELDS);
      default: ;
    endcase
  endfunction

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    int response;
    u_axi.write(address, data, response);
    if (response != OKAY)
      fail($sformatf("write of 0x%08h to 0x%04h: response %0d", data, address, response));
    model_write(address, data);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    int response;
    u_axi.read(address, data, response);
    if (response != OKAY)
      fail($sformatf("read of 0x%04h: response %0d", address, response));
  endtask

  task automatic reg_check(logic [15:0] address, logic [31:0] expected, logic [31:0] fields, string what);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & fields) != (expected & fields))
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", what, data & fields, expected & fields));
  endtask

  // An address that holds no register answers SLVERR, reads 0 and writes
  // nothing.
  int unmapped_reads = 0;
  int unmapped_writes = 0;

  task automatic unmapped_read(logic [15:0] address, string what);
    logic [31:0] data;
    int response;
    u_axi.read(address, data, response);
    unmapped_reads++;
    if (response != SLVERR || data != 32'd0)
      fail($sformatf("%s: read of unmapped 0x%04h: response %0d, data 0x%08h, expected SLVERR and 0", what, address,
                     response, data));
  endtask

  task automatic unmapped_write(logic [15:0] address, logic [31:0] data, string what);
    int response;
    u_axi.write(address, data, response);
    unmapped_writes++;
    if (response != SLVERR)
      fail($sformatf("%s: write of 0x%08h to unmapped 0x%04h: response %0d, expected SLVERR", what, data, address,
                     response));
  endtask

  task automatic coef_write(int column, logic [63:0] word);
    reg_write(ADDR_COEF + 16'(8 * column), word[31:0]);
    reg_write(ADDR_COEF + 16'(8 * column + 4), word[63:32]);
    coef[column] = word;
    coef_before[column] = word;
    lms_event[column] = -1;
  endtask

  task automatic coef_read(int column, output logic [63:0] word);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(ADDR_COEF + 16'(8 * column), low);
    reg_read(ADDR_COEF + 16'(8 * column + 4), high);
    word = {high, low};
  endtask

  task automatic coef_check(int column, logic [63:0] expected, string what);
    logic [63:0] word;
    coef_read(column, word);
    if (word != expected)
      fail($sformatf("%s: column %0d reads 0x%016h, expected 0x%016h", what, column, word, expected));
  endtask

  // Checks a column whose last write-back may or may not have landed, and
  // takes what it holds into the model.
  task automatic coef_resync(int column, inout int dropped, input string what);
    logic [63:0] word;
    coef_read(column, word);
    if (word == coef[column])
      return;
    if (word == coef_before[column]) begin
      dropped++;
      coef[column] = word;
      return;
    end
    fail($sformatf("%s: column %0d reads 0x%016h, expected 0x%016h or 0x%016h", what, column, word, coef[column],
                   coef_before[column]));
    coef[column] = word;
  endtask

  task automatic check_all_registers(string what);
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, {what, " ID"});
    reg_check(ADDR_CTRL, ctrl, CTRL_FIELDS, {what, " CTRL"});
    reg_check(ADDR_WINDOW, window, WINDOW_FIELDS, {what, " WINDOW"});
    reg_check(ADDR_DITHER, dither, DITHER_FIELDS, {what, " DITHER"});
  endtask

  task automatic check_row_register(string what);
    reg_check(ADDR_ROW, {10'd0, cal_count, 5'd0, row_number}, 32'h003F07FF, {what, " ROW"});
  endtask

  // STIMULUS DATA
  // Decisions of a redundant SAR conversion of a level in LSB, most
  // significant first against the nominal weights.
  function automatic logic [12:0] sar_decisions(int level);
    logic [12:0] decisions;
    decisions = 13'd0;
    for (int i = 12; i >= 0; i--) begin
      if (level >= WEIGHT[i]) begin
        decisions[i] = 1'b1;
        level -= WEIGHT[i];
      end
    end
    return decisions;
  endfunction

  // Reset levels sit around the largest weight, so its decision and the ones
  // below it change from row to row and the calibration has work to do.
  function automatic void make_answers(int event_index);
    int reset_level;
    int signal_level;
    logic [51:0] answer;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int lane = 0; lane < 2; lane++) begin
          reset_level = 1500 + int'($urandom % 700);
          signal_level = reset_level + int'($urandom % 1800);
          if (signal_level > 4102)
            signal_level = 4102;
          if ($urandom % 16 == 0) begin
            answer[26 * lane +: 13] = 13'($urandom);
            answer[26 * lane + 13 +: 13] = 13'($urandom);
          end else begin
            answer[26 * lane +: 13] = sar_decisions(reset_level);
            answer[26 * lane + 13 +: 13] = sar_decisions(signal_level);
          end
        end
        answers[answer_index(event_index, p, k)] = answer;
      end
    end
  endfunction

  function automatic logic [63:0] random_coef();
    logic [63:0] word;
    word = {$urandom, $urandom};
    word[53:40] = 14'd6000 + 14'($urandom % 4000);
    word[63:54] = 10'($signed(int'($urandom % 64) - 32));
    for (int j = 0; j < N; j++)
      word[10 * j +: 10] = 10'($signed(int'($urandom % 128) - 64));
    return word;
  endfunction

  // Runs BIST to bring every coefficient to zero, then gives a spread of
  // columns random words, so that the model knows every word without
  // writing all 2048.
  task automatic init_coefficients(int written);
    logic [31:0] data;
    int polls;
    reg_write(ADDR_BIST_CTRL, 32'h1);
    polls = 0;
    do begin
      reg_read(ADDR_BIST_CTRL, data);
      polls++;
    end while (data[1] && polls < 5000);
    if (!data[2] || data[1])
      fail($sformatf("BIST did not finish: BIST_CTRL 0x%08h", data));
    for (int c = 0; c < COLUMNS; c++) begin
      coef[c] = 64'd0;
      coef_before[c] = 64'd0;
      lms_event[c] = -1;
    end
    for (int i = 0; i < written; i++)
      coef_write(int'($urandom % COLUMNS), random_coef());
  endtask

  // CASE RUNS
  logic [31:0] case_meta [8];
  logic [63:0] case_setup [COLUMNS];
  logic [63:0] case_rows [MAX_EVENTS];
  logic [99:0] case_expect [MAX_WORDS];
  logic [63:0] case_coef_end [COLUMNS];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s missing", path));
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  longint back_to_back_max = 0;

  task automatic run_case(string name);
    string directory;
    int events;
    int words;
    int checked_columns;
    logic [31:0] new_ctrl;
    logic [31:0] new_window;
    logic [31:0] new_dither;
    logic [63:0] word;
    logic [31:0] data;
    longint target;
    int model_differs;

    directory = {"tests/cases/", name, "/"};
    if (!file_exists({directory, "meta.hex"}) || !file_exists({directory, "setup.hex"})
        || !file_exists({directory, "rows.hex"}) || !file_exists({directory, "cols.hex"})
        || !file_exists({directory, "expect.hex"}) || !file_exists({directory, "coef_end.hex"}))
      return;
    $readmemh({directory, "meta.hex"}, case_meta);
    events = int'(case_meta[0]);
    words = int'(case_meta[1]);
    checked_columns = int'(case_meta[2]);
    if (events < 1 || events > MAX_EVENTS || words > MAX_WORDS || checked_columns > COLUMNS) begin
      fail($sformatf("case %s: %0d events and %0d words do not fit the testbench", name, events, words));
      return;
    end
    $readmemh({directory, "setup.hex"}, case_setup);
    $readmemh({directory, "rows.hex"}, case_rows, 0, events - 1);
    $readmemh({directory, "cols.hex"}, answers, 0, events * 4 * PAIRS - 1);
    if (words > 0)
      $readmemh({directory, "expect.hex"}, case_expect, 0, words - 1);
    $readmemh({directory, "coef_end.hex"}, case_coef_end);
    for (int i = 0; i < events; i++)
      drop_valid[i] = case_rows[i][56:53];

    reset_both(20, 20);
    wait_cycles(20);
    for (int c = 0; c < COLUMNS; c++)
      coef_write(c, case_setup[c]);
    case_stream = 1'b1;
    for (int w = 0; w < words; w++)
      expected_words.push_back(case_expect[w][97:0]);

    target = cycle + 64;
    for (int i = 0; i < events; i++) begin
      new_ctrl = {24'd0, case_rows[i][22:19], 2'b00, case_rows[i][18], case_rows[i][17]};
      new_window = {5'd0, case_rows[i][44:34], 5'd0, case_rows[i][33:23]};
      new_dither = {24'd0, case_rows[i][52:45]};
      if (i == 0 || new_ctrl != ctrl)
        reg_write(ADDR_CTRL, new_ctrl);
      if (i == 0 || new_window != window)
        reg_write(ADDR_WINDOW, new_window);
      if (i == 0 || new_dither != dither)
        reg_write(ADDR_DITHER, new_dither);
      wait_until(target, $sformatf("row_sync event %0d", i));
      pulse_row_sync(case_rows[i][16]);
      target = cycle + longint'(case_rows[i][15:0]);
    end
    wait_until(target, "end of the drain time");

    reg_check(ADDR_STATUS, case_meta[3], 32'hFFFFFFFF, {name, " STATUS"});
    reg_check(ADDR_ROW, case_meta[4], 32'hFFFFFFFF, {name, " ROW"});
    reg_read(ADDR_STATUS, data);
    if ((data & STATUS_FIELDS) != status)
      note($sformatf("STATUS 0x%08h, testbench model 0x%08h", data, status));
    model_differs = 0;
    for (int c = 0; c < checked_columns; c++) begin
      coef_read(c, word);
      if (word != case_coef_end[c])
        fail($sformatf("case %s: column %0d ends 0x%016h, expected 0x%016h", name, c, word, case_coef_end[c]));
      if (case_coef_end[c] != coef[c])
        model_differs++;
    end
    if (model_differs != 0)
      note($sformatf("case %s: %0d final coefficients differ from the testbench's own model", name, model_differs));
    if (u_monitor.model_mismatches != 0)
      note($sformatf("case %s: %0d output words differ from the testbench's own model", name,
                     u_monitor.model_mismatches));
    if (expected_words.size() != 0)
      fail($sformatf("case %s: %0d expected output words never came", name, expected_words.size()));
    if (readouts.size() != 0)
      fail($sformatf("case %s: %0d readouts gave no pixel line", name, readouts.size()));

    // Sustained row period, from back-to-back row_syncs that both started a readout.
    back_to_back_max = 0;
    for (int r = 1; r < readout_starts.size(); r++) begin
      int previous_event;
      int this_event;
      previous_event = readout_events[r - 1];
      this_event = readout_events[r];
      if (this_event == previous_event + 1 && case_rows[previous_event][15:0] == 16'(ROW_CYCLES))
        if (readout_starts[r] - readout_starts[r - 1] > back_to_back_max)
          back_to_back_max = readout_starts[r] - readout_starts[r - 1];
    end
  endtask

  task automatic workload_figures();
    if (readout_starts.size() != int'(case_meta[0]))
      fail($sformatf("%0d of %0d workload row_syncs started a readout", readout_starts.size(), case_meta[0]));
    if (back_to_back_max == 0)
      fail("no back-to-back rows measured");
    $display("FIGURE row_cycles %0d", back_to_back_max);
    $display("FIGURE latency_cycles %0d", latency_max);
    if (latency_min != latency_max)
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    if (latency_max > MAX_LATENCY)
      fail($sformatf("latency %0d cycles over %0d", latency_max, MAX_LATENCY));
  endtask

  // DIRECTED RUNS: SHARED STEPS
  function automatic logic [15:0] coef_low(int column);
    return ADDR_COEF + 16'(8 * column);
  endfunction

  function automatic logic [15:0] coef_high(int column);
    return ADDR_COEF + 16'(8 * column + 4);
  endfunction

  task automatic check_reset_values(string what, bit core_part, bit cfg_part);
    logic [31:0] data;
    if (cfg_part) begin
      reg_check(ADDR_CTRL, CTRL_RESET, 32'hFFFFFFFF, {what, " CTRL"});
      reg_check(ADDR_WINDOW, WINDOW_RESET, 32'hFFFFFFFF, {what, " WINDOW"});
      reg_check(ADDR_DITHER, 32'd0, 32'hFFFFFFFF, {what, " DITHER"});
      reg_check(ADDR_STATUS, 32'd0, 32'hFFFFFFFF, {what, " STATUS"});
      reg_check(ADDR_COEF + 16'h4, 32'd0, 32'hFFFFFFFF, {what, " coefficient hold register"});
    end else begin
      check_all_registers(what);
    end
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, {what, " ID"});
    reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFFFFFF, {what, " BIST_FAIL"});
    reg_read(ADDR_BIST_CTRL, data);
    if (data[1:0] != 2'b00)
      fail($sformatf("%s BIST_CTRL 0x%08h, BIST not idle", what, data));
    if (core_part)
      reg_check(ADDR_ROW, 32'd0, 32'hFFFFFFFF, {what, " ROW"});
  endtask

  task automatic random_registers();
    logic [31:0] value;
    value = {$urandom} & CTRL_FIELDS;
    value[0] = ($urandom % 4 != 0);
    reg_write(ADDR_CTRL, value);
    value = {5'd0, 11'd1087 - 11'($urandom % 3), 5'd0, 11'($urandom % 3)};
    reg_write(ADDR_WINDOW, value);
    reg_write(ADDR_DITHER, 32'($urandom % 64));
  endtask

  // A host read during traffic sees the word before or after the last
  // write-back of its column. Reads are made only in rows that do not
  // calibrate, because a read in a calibrating row displaces a write-back
  // that the model cannot name.
  task automatic random_coef_read();
    int column;
    logic [63:0] word;
    column = int'($urandom % COLUMNS);
    coef_read(column, word);
    if (word != coef[column] && !(lms_event[column] >= event_count - 2 && word == coef_before[column]))
      fail($sformatf("column %0d reads 0x%016h during traffic, expected 0x%016h", column, word, coef[column]));
  endtask

  // Columns whose write-back may have been lost to a core reset.
  task automatic resync_after_core_reset();
    int dropped;
    dropped = 0;
    for (int c = 0; c < COLUMNS; c++)
      if (lms_event[c] >= 0 && lms_event[c] >= event_count - 3)
        coef_resync(c, dropped, "after a core reset");
  endtask

  task automatic traffic_rows(int rows, bit first);
    longint target;
    target = cycle + 2;
    for (int r = 0; r < rows; r++) begin
      wait_until(target, "row_sync");
      directed_row(first && r == 0, $urandom % 4 == 0);
      case ($urandom % 4)
        0: target = cycle + 100 + longint'($urandom % 150);
        1: target = cycle + ROW_CYCLES;
        default: target = cycle + ROW_CYCLES + longint'($urandom % 400);
      endcase
      if ($urandom % 2 == 0 && last_cal == 4'd0)
        random_coef_read();
    end
    wait_until(target, "end of traffic");
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, STATUS_FIELDS);
    reg_check(ADDR_STATUS, 32'd0, STATUS_FIELDS, "STATUS after clearing");
  endtask

  task automatic drain(int cycles);
    wait_cycles(cycles);
    if (expected_words.size() != 0)
      fail($sformatf("%0d expected output words did not come", expected_words.size()));
  endtask

  // RESET RUN
  // Accesses to the coefficient and BIST windows wait through a core reset.
  // The long reset uses the hold register and BIST_CTRL, the short one the
  // low word.
  task automatic held_core_access(int column, logic [63:0] word, bit minimum);
    logic [31:0] data;
    int read_response;
    int write_response;
    fork
      u_axi.read(minimum ? coef_low(column) : coef_high(column), data, read_response);
      u_axi.write(minimum ? coef_low(column) : ADDR_BIST_CTRL, minimum ? word[31:0] : 32'd0, write_response);
    join
    if (read_response != OKAY || write_response != OKAY)
      fail($sformatf("accesses held over a core reset: responses %0d and %0d", read_response, write_response));
    else if (minimum && data != word[31:0]
             && !(lms_event[column] >= event_count - 3 && data == coef_before[column][31:0]))
      fail($sformatf("coefficient read held over a core reset returned 0x%08h, expected 0x%08h", data, word[31:0]));
  endtask

  task automatic cfg_first_accesses();
    logic [31:0] data;
    logic [31:0] amplitude;
    int read_response;
    int write_response;
    amplitude = 32'($urandom % 200) + 32'd1;
    fork
      u_axi.read(ADDR_ID, data, read_response);
      u_axi.write(ADDR_DITHER, amplitude, write_response);
    join
    if (read_response != OKAY || data != ID_VALUE)
      fail($sformatf("first read after a configuration reset: response %0d, ID 0x%08h", read_response, data));
    if (write_response != OKAY)
      fail($sformatf("first write after a configuration reset: response %0d", write_response));
    model_write(ADDR_DITHER, amplitude);
    reg_check(ADDR_DITHER, amplitude, DITHER_FIELDS, "DITHER written in the first cycle after reset");
  endtask

  // kind 0 is the core reset alone, 1 the configuration reset alone, 2 both.
  task automatic reset_scenario(int kind, bit minimum, string what);
    int column;
    int delay;
    logic [63:0] word;
    logic [31:0] ctrl_before;
    logic [31:0] window_before;
    logic [31:0] dither_before;

    if (verbose)
      $display("cycle %0d: %s", cycle, what);

    // RANDOM START STATE
    random_registers();
    clear_status();
    traffic_rows(2 + int'($urandom % 3), 1'b1);

    // RESET IN MID-ROW
    reg_write(ADDR_CTRL, ctrl | 32'h000000F1);
    wait_cycles(ROW_CYCLES);
    directed_row(1'b0, 1'b0);
    delay = 20 + int'($urandom % 250);
    ctrl_before = ctrl;
    window_before = window;
    dither_before = dither;
    column = int'($urandom % COLUMNS);
    word = coef[column];
    wait_cycles(delay);
    fork
      begin
        case (kind)
          0: reset_core(minimum ? CORE_RESET_CYCLES : 40);
          1: reset_cfg(minimum ? CFG_RESET_CYCLES : 20);
          default: reset_both(minimum ? CORE_RESET_CYCLES : 40, minimum ? CFG_RESET_CYCLES : 20);
        endcase
      end
      begin
        if (kind == 0) begin
          wait_cycles(CORE_SYNC_EDGES + 2);
          if (kind == 0 && !minimum)
            check_all_registers({what, " during the core reset"});
          held_core_access(column, word, minimum);
        end
      end
    join
    if (kind != 0)
      cfg_first_accesses();

    // STATE AFTER THE RESET
    if (kind == 0) begin
      ctrl = ctrl_before;
      window = window_before;
      dither = dither_before;
      check_all_registers({what, " kept"});
      check_row_register({what, " ROW"});
      resync_after_core_reset();
    end else begin
      if (kind == 1) begin
        drain(400);
        check_row_register({what, " ROW"});
        wait_until(cycle + 2, "row_sync");
        directed_row(1'b0, 1'b0);
        drain(400);
      end else begin
        resync_after_core_reset();
      end
      reg_check(ADDR_CTRL, CTRL_RESET, 32'hFFFFFFFF, {what, " CTRL"});
      reg_check(ADDR_WINDOW, WINDOW_RESET, 32'hFFFFFFFF, {what, " WINDOW"});
      reg_check(ADDR_STATUS, 32'd0, 32'hFFFFFFFF, {what, " STATUS"});
      reg_check(coef_high(int'($urandom % COLUMNS)), 32'd0, 32'hFFFFFFFF, {what, " coefficient hold register"});
      column = int'($urandom % COLUMNS);
      word = {32'($urandom), 32'd0};
      reg_write(coef_high(column), word[63:32]);
      coef[column] = word;
      lms_event[column] = -1;
      coef_check(column, word, {what, " staged word after reset"});
    end
    if (kind != 1)
      check_row_register({what, " ROW"});

    // NORMAL TRAFFIC AGAIN
    random_registers();
    reg_write(ADDR_CTRL, ctrl | 32'h1);
    clear_status();
    traffic_rows(3, 1'b1);
    drain(400);
    reg_check(ADDR_STATUS, status, STATUS_FIELDS, {what, " STATUS after traffic"});
  endtask

  // A reset that starts in every cycle of one coefficient transfer.
  task automatic reset_sweep(int kind, bit write_access, string what);
    int column;
    int response;
    int landed_with_error;
    longint span;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;
    logic [31:0] data;

    column = int'($urandom % COLUMNS);
    coef_write(column, random_coef());
    span = write_access ? u_axi.write_response_cycle - u_axi.write_accept_cycle : 0;
    if (!write_access) begin
      reg_read(coef_low(column), data);
      span = u_axi.read_response_cycle - u_axi.read_accept_cycle;
    end
    landed_with_error = 0;

    for (int offset = 0; offset <= int'(span) + 2; offset++) begin
      column = int'($urandom % COLUMNS);
      old_word = coef[column];
      new_word = random_coef();
      if (write_access)
        reg_write(coef_low(column), new_word[31:0]);
      fork
        begin
          if (write_access)
            u_axi.write(coef_high(column), new_word[63:32], response);
          else
            u_axi.read(coef_low(column), data, response);
        end
        begin
          if (write_access)
            @(u_axi.write_accepted);
          else
            @(u_axi.read_accepted);
          repeat (offset) @(negedge clk_core);
          case (kind)
            0: reset_core(CORE_RESET_CYCLES);
            1: reset_cfg(CFG_RESET_CYCLES);
            default: reset_both(CORE_RESET_CYCLES, CFG_RESET_CYCLES);
          endcase
        end
      join
      wait_cycles(4);

      if (write_access) begin
        coef_read(column, word);
        if (verbose)
          $display("%s offset %0d: response %0d, %s word", what, offset, response,
                   word == new_word ? "new" : word == old_word ? "old" : "other");
        if (response == OKAY) begin
          if (word != new_word)
            fail($sformatf("%s offset %0d: write answered OKAY, column holds 0x%016h, expected 0x%016h", what,
                           offset, word, new_word));
        end else if (response == SLVERR && kind == 0) begin
          if (word == new_word) begin
            landed_with_error++;
            note($sformatf("%s offset %0d: write answered SLVERR and landed", what, offset));
          end
          else if (word != old_word)
            fail($sformatf("%s offset %0d: SLVERR, column holds 0x%016h, expected 0x%016h", what, offset, word,
                           old_word));
        end else if (response == ABORTED && kind != 0) begin
          if (word != new_word && word != old_word)
            fail($sformatf("%s offset %0d: column holds 0x%016h, neither old nor new word", what, offset, word));
        end else begin
          fail($sformatf("%s offset %0d: write response %0d", what, offset, response));
        end
        coef[column] = word;
        coef_before[column] = word;
      end else begin
        if (response == OKAY && data != old_word[31:0])
          fail($sformatf("%s offset %0d: read answered OKAY with 0x%08h, expected 0x%08h", what, offset, data,
                         old_word[31:0]));
        else if (response != OKAY && !(response == SLVERR && kind == 0) && !(response == ABORTED && kind != 0))
          fail($sformatf("%s offset %0d: read response %0d", what, offset, response));
      end
    end
    if (landed_with_error > 0)
      note($sformatf("%s: %0d writes answered SLVERR landed whole", what, landed_with_error));
  endtask

  // A configuration reset while a coefficient write waits in a row for its
  // bank's write slot. A write that the bridge has taken completes in the
  // core domain with the data that it carried, so the column holds its old
  // or its new word. The target pair is read before the write, which keeps
  // the row's line as the model built it.
  task automatic cfg_reset_in_row(int partition, int delay, int offset, string what);
    int column;
    int response;
    longint sync_cycle;
    longint row_start;
    longint accept;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;

    column = 512 * partition + 2 * int'($urandom % 80) + int'($urandom % 2);
    old_word = random_coef();
    coef_write(column, old_word);
    new_word = random_coef();
    reg_write(coef_low(column), new_word[31:0]);
    reg_write(ADDR_CTRL, 32'h000000F1);

    // ROW CYCLE 0 FROM COL_REQ
    wait_until(cycle + 2, "row_sync");
    directed_row(1'b0, 1'b0);
    sync_cycle = cycle;
    do
      @(posedge strobe);
    while (!col_req[0] && cycle < sync_cycle + 20);
    if (!col_req[0])
      fail($sformatf("%s: no col_req after row_sync", what));
    row_start = cycle;

    // WRITE AND RESET
    wait_until(row_start + 9 * 12 + delay, "coefficient write");
    fork
      u_axi.write(coef_high(column), new_word[63:32], response);
      begin
        @(u_axi.write_accepted);
        accept = cycle + 1;
        repeat (offset) @(negedge clk_core);
        reset_cfg(CFG_RESET_CYCLES);
      end
    join
    wait_until(row_start + ROW_CYCLES + 20, "end of the row");

    // OUTCOME
    coef_read(column, word);
    if (verbose)
      $display("%s, offset %0d: accepted at row cycle %0d, response %0d, %s word", what, offset, accept - row_start,
               response, word == new_word ? "new" : word == old_word ? "old" : "other");
    if (response == OKAY && word != new_word)
      fail($sformatf("%s, offset %0d: write answered OKAY, column holds 0x%016h, expected 0x%016h", what, offset,
                     word, new_word));
    else if (response == ABORTED && word != new_word && word != old_word)
      fail($sformatf("%s, offset %0d: column %0d holds 0x%016h, neither the old word 0x%016h nor the new 0x%016h",
                     what, offset, column, word, old_word, new_word));
    else if (response != OKAY && response != ABORTED)
      fail($sformatf("%s, offset %0d: write response %0d", what, offset, response));
    coef[column] = word;
    coef_before[column] = word;
  endtask

  task automatic status_checks();
    longint target;
    reg_write(ADDR_CTRL, 32'h000000F1);
    clear_status();
    wait_until(cycle + 2, "row_sync");
    directed_row(1'b1, 1'b0);
    target = cycle + 120;
    wait_until(target, "row_sync");
    directed_row(1'b0, 1'b0);
    target = cycle + ROW_CYCLES + 200;
    wait_until(target, "row_sync");
    row_request_first = 1'b0;
    row_request_answers = 1'b1;
    row_request_drop = 4'b0101;
    row_busy = 1'b1;
    wait (!row_busy);
    drain(400);
    if (status != 32'h00000051)
      fail($sformatf("testbench model STATUS 0x%08h, expected 0x00000051", status));
    reg_check(ADDR_STATUS, 32'h00000051, 32'hFFFFFFFF, "STATUS after an overrun and missing col_valid");
    reg_write(ADDR_STATUS, 32'h00000001);
    reg_check(ADDR_STATUS, 32'h00000050, 32'hFFFFFFFF, "STATUS after clearing overrun");
    reg_write(ADDR_STATUS, 32'h00000040);
    reg_check(ADDR_STATUS, 32'h00000010, 32'hFFFFFFFF, "STATUS after clearing col_err of partition 2");
    reg_write(ADDR_STATUS, 32'h00000010);
    reg_check(ADDR_STATUS, 32'h00000000, 32'hFFFFFFFF, "STATUS after clearing");
  endtask

  task automatic address_checks();
    logic [31:0] data;
    reg_check(16'h0003, ID_VALUE, 32'hFFFFFFFF, "ID through an unaligned address");
    reg_check(16'h0006, CTRL_RESET, 32'hFFFFFFFF, "CTRL through an unaligned address");
    unmapped_read(16'h0020, "address checks");
    unmapped_read(16'h3FFC, "address checks");
    unmapped_read(16'h8000, "address checks");
    unmapped_read(16'hFFFC, "address checks");
    unmapped_write(16'h0020, 32'hFFFFFFFF, "address checks");
    unmapped_write(16'h8004, 32'hFFFFFFFF, "address checks");
    unmapped_read(16'h0020, "address checks after a write");
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_BIST_FAIL, 32'hFFFFFFFF);
    reg_write(ADDR_ROW, 32'hFFFFFFFF);
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after a write");
    reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFFFFFF, "BIST_FAIL after a write");
    reg_check(ADDR_ROW, 32'd0, 32'hFFFFFFFF, "ROW after a write");
    reg_write(ADDR_CTRL, 32'hFFFFFFFC);
    model_write(ADDR_CTRL, 32'hFFFFFFFC);
    reg_read(ADDR_CTRL, data);
    if (data != 32'h000000F0)
      note($sformatf("CTRL reads 0x%08h after writing 0xFFFFFFFC", data));
    reg_write(ADDR_CTRL, CTRL_RESET);
    reg_write(ADDR_WINDOW, 32'h0123_0045);
    reg_check(ADDR_WINDOW, 32'h0123_0045, 32'hFFFFFFFF, "WINDOW");
    reg_write(ADDR_WINDOW, WINDOW_RESET);
    reg_write(ADDR_DITHER, 32'h0000_00A5);
    reg_check(ADDR_DITHER, 32'h0000_00A5, 32'hFFFFFFFF, "DITHER");
    reg_write(ADDR_DITHER, 32'd0);
  endtask

  // A row_sync sampled at the edge at which the core logic leaves reset or at
  // one of the next 3 changes nothing, and one sampled after them is taken.
  // The sweep starts one edge before the leaving edge.
  task automatic row_sync_after_core_reset();
    longint drive_cycle;
    int taken;
    reg_write(ADDR_CTRL, CTRL_RESET);
    clear_status();
    taken = 0;
    for (int offset = -1; offset <= 5; offset++) begin
      reset_core(CORE_RESET_CYCLES);
      drive_cycle = core_rise + CORE_SYNC_EDGES + offset - 1;
      wait_until(drive_cycle, "row_sync after a core reset");
      pulse_row_sync(1'b0);
      if (last_row_sync == drive_cycle)
        taken++;
      wait_cycles(8);
      check_row_register($sformatf("row_sync %0d edges after the core logic left reset", offset));
      reg_check(ADDR_STATUS, status, STATUS_FIELDS,
                $sformatf("STATUS after a row_sync %0d edges after the core logic left reset", offset));
    end
    if (taken != 2)
      fail($sformatf("testbench took %0d of the row_syncs after a core reset, expected 2", taken));
  endtask

  // TEST MODE RESET
  // In test_mode the core logic takes rst_core_n in place of the synchronized
  // reset. clk_scan stays low, so both trees are still and only the port can
  // reset the core logic, which must keep its state while the port is high.
  // The mode changes while clk_core and clk_cfg are low, so no tree sees a
  // short pulse at the multiplexers.
  task automatic still_clock_point();
    do
      @(negedge clk_core);
    while (clk_cfg !== 1'b0);
  endtask

  task automatic test_mode_reset();
    int column;
    logic [63:0] word;

    drain(ROW_CYCLES + 50);
    if (row_number == 11'd0)
      fail("test mode: ROW is 0 before the phase, so a reset cannot be seen in it");
    column = 777;
    word = coef[column];
    coef_check(column, word, "before test mode");
    core_ignore = 1'b1;

    // Port high
    still_clock_point();
    test_mode = 1'b1;
    wait_cycles(CORE_RESET_CYCLES);
    still_clock_point();
    test_mode = 1'b0;
    wait_cycles(2);
    check_row_register("after test mode with rst_core_n high,");
    coef_check(column, word, "after test mode with rst_core_n high");

    // Port low
    still_clock_point();
    test_mode = 1'b1;
    wait_cycles(2);
    still_clock_point();
    rst_core_n = 1'b0;
    model_core_reset();
    for (int i = 0; i < CORE_RESET_CYCLES; i++) begin
      @(posedge strobe);
      if (pix_valid || pix_crc || pix_first || pix_data != 96'd0)
        fail("test mode: pixel outputs not 0 while rst_core_n is low");
      if (col_req != 4'd0 || col_sel != 32'd0)
        fail("test mode: column outputs not 0 while rst_core_n is low");
    end
    still_clock_point();
    rst_core_n = 1'b1;
    wait_cycles(2);
    still_clock_point();
    test_mode = 1'b0;

    // Core logic out of reset
    wait_cycles(2);
    check_row_register("after a reset in test mode,");
    coef_write(column, ~word);
    coef_check(column, ~word, "after a reset in test mode");
    coef_write(column, word);
    coef_check(column, word, "after a reset in test mode");
  endtask

  task automatic test_reset();
    string scenario_names [5] = '{"minimum core reset", "minimum configuration reset", "minimum resets together",
                                  "core reset in mid-row", "configuration reset in mid-row"};
    noise = 1'b1;
    u_axi.random_strobes = 1'b1;
    reset_both(20, 20);
    wait_cycles(10);
    check_reset_values("after power-up", 1'b1, 1'b1);
    address_checks();
    init_coefficients(256);
    status_checks();

    for (int s = 0; s < 5; s++)
      reset_scenario(s % 3, s < 3, scenario_names[s]);
    row_sync_after_core_reset();
    test_mode_reset();
    reset_both(CORE_RESET_CYCLES, CFG_RESET_CYCLES);
    wait_cycles(10);
    check_reset_values("after the last reset", 1'b1, 1'b1);
  endtask

  task automatic test_sweep();
    string sweep_names [4] = '{"core reset across a coefficient write", "core reset across a coefficient read",
                               "configuration reset across a coefficient write",
                               "resets together across a coefficient write"};
    int sweep_kinds [4] = '{0, 0, 1, 2};
    noise = 1'b1;
    u_axi.random_strobes = 1'b1;
    reset_both(20, 20);
    wait_cycles(10);
    init_coefficients(64);
    for (int s = 0; s < 4; s++)
      reset_sweep(sweep_kinds[s], s != 1, sweep_names[s]);

    // The write is started in every second cycle of a group, so its accept
    // takes each of the nine positions between two write slots.
    for (int position = 0; position < 9; position++)
      for (int offset = 0; offset < 6; offset++)
        cfg_reset_in_row((position + offset) % 4, 2 * position, offset,
                         "configuration reset across a coefficient write in a row");
  endtask

  // COEFFICIENT RUN
  task automatic torn_word_checks();
    int first;
    int second;
    int third;
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] staged;
    logic [31:0] held;
    first = int'($urandom % 512);
    second = 512 + int'($urandom % 512);
    third = 1024 + int'($urandom % 1024);

    // STAGED LOW WORD
    reg_write(coef_low(first), $urandom);
    staged = $urandom;
    reg_write(coef_low(second), staged);
    coef_check(first, coef[first], "column after a low-word write alone");
    high = $urandom;
    reg_write(coef_high(second), high);
    coef[second] = {high, staged};
    coef_check(second, coef[second], "column after a high-word write");
    high = $urandom;
    reg_write(coef_high(third), high);
    coef[third] = {high, staged};
    coef_check(third, coef[third], "column after a second high-word write");

    // HELD HIGH WORD
    reg_read(coef_low(first), low);
    if (low != coef[first][31:0])
      fail($sformatf("column %0d low word 0x%08h, expected 0x%08h", first, low, coef[first][31:0]));
    held = coef[first][63:32];
    coef_write(first, random_coef());
    reg_check(coef_high(second), held, 32'hFFFFFFFF, "high word of another column after a low-word read");
    reg_check(coef_high(first), held, 32'hFFFFFFFF, "high word held over a write of its column");
    coef_check(first, coef[first], "column after a full write");
    for (int c = 0; c < 8; c++) begin
      int column;
      column = int'($urandom % COLUMNS);
      coef_check(column, coef[column], "column before the first row");
    end
  endtask

  task automatic collision_sweep();
    int latency;
    int phase;
    int partition;
    int pair;
    int lane;
    int column;
    int other;
    int dropped;
    int response;
    int amplitude;
    int this_event;
    int after_read;
    int before_read;
    int racing;
    int new_word_used;
    int word_number;
    int seen;
    bit sign_plus;
    longint row_start;
    longint read_cycle;
    longint write_accept;
    longint write_done;
    longint other_start;
    longint other_end;
    logic [63:0] new_word;
    logic [63:0] trimmed;
    logic [63:0] word;
    logic [15:0] old_history;
    logic [51:0] answer;

    reg_write(ADDR_CTRL, 32'h000000F3);
    reg_write(ADDR_DITHER, 32'd8 + 32'($urandom % 32));
    wait_cycles(20);
    directed_row(1'b1, 1'b0);
    drain(400);
    latency = int'(readout_starts[$] - row_sync_cycle[event_count - 1]);

    after_read = 0;
    before_read = 0;
    racing = 0;
    new_word_used = 0;
    // Each offset is tried in eight consecutive calibrating rows, which
    // between them have all eight phases.
    for (int iteration = 0; iteration < 8 * 17; iteration++) begin
      int offset;
      offset = -30 + 3 * (iteration / 8);
      partition = iteration % 4;
      lane = int'($urandom % 2);
      phase = row_phase(cal_count);
      pair = 8 * (6 + int'($urandom % 24)) + phase;
      column = 512 * partition + 2 * pair + lane;
      new_word = random_coef();
      reg_write(coef_low(column), new_word[31:0]);

      // ROW WITH ONE CALIBRATED COLUMN UNDER WRITE
      wait_until(cycle + 2, "row_sync");
      this_event = event_count;
      make_answers(this_event);
      drop_valid[this_event] = 4'd0;
      answer = answers[answer_index(this_event, partition, pair)];
      sign_plus = previous_sign;
      amplitude = int'(dither[7:0]);
      old_history = history[column];
      word_number = words_checked + expected_words.size() + pair;
      expect_alternate(word_number, 24 * partition + 12 * lane,
                       pixel_value(answer[26 * lane +: 13], answer[26 * lane + 13 +: 13], new_word, sign_plus,
                                   amplitude));
      pulse_row_sync(1'b0);
      if (last_cal != 4'hF)
        fail("collision row does not calibrate");
      row_start = cycle + latency;
      read_cycle = row_start + read_slot(pair);
      trimmed = lms_update(answer[26 * lane +: 13], new_word, old_history, sign_plus, amplitude);

      wait_until(read_cycle + offset - 3, "coefficient write");
      u_axi.write(coef_high(column), new_word[63:32], response);
      if (response != OKAY)
        fail($sformatf("coefficient write racing a calibrated read: response %0d", response));
      write_accept = u_axi.write_accept_cycle;
      write_done = u_axi.write_response_cycle;

      // A READ RACING ANOTHER WRITE-BACK
      // The read goes to the other bank, because any access displaces a
      // write-back of its own bank.
      other = 512 * partition + 2 * (pair + (pair < 200 ? 8 : -8)) + 1 - lane;
      other_start = cycle;
      coef_read(other, word);
      other_end = cycle;
      if (word != coef[other] && word != coef_before[other])
        fail($sformatf("column %0d reads 0x%016h while its write-back is due, expected 0x%016h or 0x%016h", other,
                       word, coef_before[other], coef[other]));

      // OUTCOME
      while (cycle < row_start + 320)
        @(negedge clk_core);
      coef_read(column, word);
      seen = alternate_seen[word_number];
      if (write_accept > read_cycle) begin
        if (word != new_word)
          fail($sformatf("write accepted after the calibrated read (offset %0d): column holds 0x%016h, written 0x%016h",
                         offset, word, new_word));
        if (seen == 1)
          fail($sformatf("conversion read before the write's slot used the new word (offset %0d)", offset));
      end else if (write_done <= read_cycle) begin
        if (word != trimmed)
          fail($sformatf("write done before the calibrated read (offset %0d): column holds 0x%016h, expected 0x%016h",
                         offset, word, trimmed));
        if (seen == 0)
          fail($sformatf("conversion read after the write's slot used the old word (offset %0d)", offset));
      end else begin
        if (word != new_word && word != trimmed)
          fail($sformatf("write racing the calibrated read (offset %0d): column holds 0x%016h, expected 0x%016h or 0x%016h",
                         offset, word, new_word, trimmed));
        if (seen == 1 && word != trimmed)
          fail($sformatf("conversion used the new word but its write-back is missing (offset %0d)", offset));
        if (seen == 0 && word != new_word)
          fail($sformatf("conversion used the old word and its write-back was not cancelled (offset %0d)", offset));
      end
      coef[column] = word;
      coef_before[column] = word;
      lms_event[column] = -1;
      clear_alternates();
      if (write_accept > read_cycle)
        after_read++;
      else if (write_done <= read_cycle)
        before_read++;
      else
        racing++;
      if (seen == 1)
        new_word_used++;

      // WRITE-BACKS THE ACCESSES MAY HAVE DISPLACED
      // Only a write-back due near an access can lose its slot to it; one lost
      // elsewhere shows later as a pixel or coefficient error.
      for (int bank = 0; bank < 2; bank++) begin
        longint window_start;
        longint window_end;
        window_start = (bank == lane) ? write_accept : other_start;
        window_end = (bank == lane) ? write_done : other_end;
        dropped = 0;
        for (int k = phase; k < PAIRS; k += 8)
          if ((k != pair || bank != lane) && row_start + read_slot(k) >= window_start - 30
              && row_start + read_slot(k) <= window_end + 10)
            coef_resync(512 * partition + 2 * k + bank, dropped, "write-back in an accessed bank");
        if (dropped > 1)
          fail($sformatf("one coefficient access displaced %0d write-backs", dropped));
      end
      drain(10);
    end
    drain(400);
    $display("collision sweep: %0d writes before the calibrated read, %0d racing it, %0d after it; %0d conversions used the new word",
             before_read, racing, after_read, new_word_used);
    if (racing == 0 || before_read == 0 || after_read == 0)
      fail("collision sweep missed a case");
  endtask

  task automatic masked_access_checks();
    longint target;
    int column;
    logic [63:0] word;
    logic [3:0] masks [3] = '{4'b0001, 4'b0000, 4'b1111};

    for (int m = 0; m < 3; m++) begin
      reg_write(ADDR_CTRL, {24'd0, masks[m], 2'b00, 1'b1, m != 2});
      target = cycle + 4;
      for (int r = 0; r < 3; r++) begin
        wait_until(target, "row_sync");
        directed_row(r == 0, 1'b0);
        target = cycle + 700;

        // DURING THE ROW, IN A MASKED OR STOPPED PARTITION
        wait_cycles(30);
        column = (m == 0) ? 512 + int'($urandom % 1536) : int'($urandom % COLUMNS);
        word = random_coef();
        coef_write(column, word);
        coef_check(column, word, "access to a masked or stopped partition during a row");

        // IN BLANKING
        wait_until(cycle + 350, "blanking");
        column = int'($urandom % COLUMNS);
        word = random_coef();
        coef_write(column, word);
        coef_check(column, word, "access in blanking");
      end
      wait_until(target, "end of rows");
    end
    drain(400);
  endtask

  task automatic test_coef();
    noise = 1'b1;
    u_axi.random_strobes = 1'b1;
    reset_both(20, 20);
    wait_cycles(10);
    init_coefficients(256);
    torn_word_checks();
    collision_sweep();
    masked_access_checks();
    reg_check(ADDR_STATUS, status, STATUS_FIELDS, "STATUS at the end");
  endtask

  // CANCEL RUN
  // Host writes are placed by their accept cycle relative to the start of the
  // target pair's group (row cycle 9g). From slot_threshold on, a write takes
  // the write slot of the pair's own group, which follows its read.
  typedef struct packed {
    int partition;
    int lane;
    int group;
    int pair;
    int column;
    int offset;                                  // accept cycle minus row cycle 9g
    int word_number;
    int seen;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] trimmed;
    logic [12:0] reset_decisions;
  } host_target_t;

  int slot_threshold;
  int accept_lead = 4;
  int accept_parity = -1;
  int row_latency;
  host_target_t targets [8];

  function automatic int floor_div(int value, int divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  // New answers for one column of a row. A calibrated column gets a reset MSB
  // opposite to its history, so that its write-back changes the word. With
  // other_word given, the two words must also give different pixels and the
  // write-back of other_word must not restore word's corrections.
  function automatic void pick_answer(int event_index, int column, logic [63:0] word, bit check_other,
                                      logic [63:0] other_word, bit calibrated, bit sign_plus, int amplitude);
    int partition;
    int pair;
    int lane;
    int level;
    int signal_level;
    logic [51:0] answer;
    logic [12:0] reset_decisions;
    logic [12:0] signal_decisions;
    logic [63:0] other_trimmed;
    partition = column / 512;
    pair = (column % 512) / 2;
    lane = column % 2;
    answer = answers[answer_index(event_index, partition, pair)];
    for (int attempt = 0; attempt < 32; attempt++) begin
      level = history[column][12] ? 1500 + int'($urandom % 290) : 1810 + int'($urandom % 290);
      signal_level = level + 300 + int'($urandom % 1500);
      if (signal_level > 4102)
        signal_level = 4102;
      reset_decisions = sar_decisions(level);
      signal_decisions = sar_decisions(signal_level);
      answer[26 * lane +: 13] = reset_decisions;
      answer[26 * lane + 13 +: 13] = signal_decisions;
      if (calibrated && lms_update(reset_decisions, word, history[column], sign_plus, amplitude) == word)
        continue;
      if (check_other && pixel_value(reset_decisions, signal_decisions, word, sign_plus, amplitude)
                         == pixel_value(reset_decisions, signal_decisions, other_word, sign_plus, amplitude))
        continue;
      other_trimmed = lms_update(reset_decisions, other_word, history[column], sign_plus, amplitude);
      if (check_other && calibrated && other_trimmed[10 * N - 1:0] == word[10 * N - 1:0])
        continue;
      break;
    end
    answers[answer_index(event_index, partition, pair)] = answer;
  endfunction

  function automatic int row_phase(logic [5:0] count);
    return (int'(count) + int'(count) / 8) % 8;
  endfunction

  function automatic void trim_row_answers(int event_index, int phase);
    for (int column = 0; column < COLUMNS; column++)
      if (((column % 512) / 2) % 8 == phase)
        pick_answer(event_index, column, coef[column], 1'b0, 64'd0, 1'b1, previous_sign, int'(dither[7:0]));
  endfunction

  // One row with a host write to one column of each of the first count
  // banks. Target i goes to partition i / 2, bank i % 2, with its accept
  // cycle at offsets[i]. The writes are issued in order of offset, and each
  // target's group is the first one in which its write is accepted at least
  // ACCESS_SPACING cycles after the previous one, on a clk_cfg edge.
  localparam int ACCESS_SPACING = 30;

  task automatic host_write_row(int offsets [8], int count, bit calibrating);
    int order [8];
    int earliest;
    int phase;
    int this_event;
    int amplitude;
    int response;
    int landing;
    int displaced;
    bit sign_plus;
    bit after_read;
    longint sync_cycle;
    longint row_start;
    longint group_start;
    longint accept_target;
    logic [31:0] staged;
    logic [63:0] fresh;
    logic [63:0] word;
    logic [63:0] expected;
    logic [15:0] old_history [8];

    // STAGED LOW WORD
    fresh = random_coef();
    staged = fresh[31:0];
    reg_write(coef_low(0), staged);
    if (accept_parity < 0)
      accept_parity = int'(u_axi.write_accept_cycle % 2);

    // WRITE ORDER
    for (int i = 0; i < count; i++)
      order[i] = i;
    for (int i = 0; i < count; i++)
      for (int k = i + 1; k < count; k++)
        if (offsets[order[k]] < offsets[order[i]]) begin
          int swap;
          swap = order[i];
          order[i] = order[k];
          order[k] = swap;
        end

    // TARGETS AND ANSWERS
    phase = calibrating ? row_phase(cal_count) : -1;
    this_event = event_count;
    make_answers(this_event);
    drop_valid[this_event] = 4'd0;
    sign_plus = previous_sign;
    amplitude = int'(dither[7:0]);
    sync_cycle = cycle + 4;
    row_start = sync_cycle + row_latency;
    if (calibrating)
      trim_row_answers(this_event, phase);
    earliest = accept_lead - row_latency + 2;
    for (int s = 0; s < count; s++) begin
      host_target_t target;
      target.partition = order[s] / 2;
      target.lane = order[s] % 2;
      target.offset = offsets[order[s]];
      target.group = -floor_div(target.offset - earliest, 9);
      if (s > 0 && target.group <= targets[s - 1].group)
        target.group = targets[s - 1].group + 1;
      if (target.group < 1)
        target.group = 1;
      if (int'((row_start + 9 * target.group + target.offset) % 2) != accept_parity)
        target.group++;
      if (target.group > 31) begin
        fail($sformatf("host write %0d of a row does not fit in the row", s));
        return;
      end
      earliest = 9 * target.group + target.offset + ACCESS_SPACING;
      target.pair = 8 * target.group + (calibrating ? phase : int'($urandom % 8));
      target.column = 512 * target.partition + 2 * target.pair + target.lane;
      target.old_word = coef[target.column];
      do begin
        fresh = random_coef();
        target.new_word = {fresh[63:32], staged};
      end while (target.new_word[10 * N - 1:0] == target.old_word[10 * N - 1:0]);
      pick_answer(this_event, target.column, target.new_word, 1'b1, target.old_word, calibrating, sign_plus,
                  amplitude);
      target.reset_decisions = answers[answer_index(this_event, target.partition, target.pair)][26 * target.lane +: 13];
      old_history[s] = history[target.column];
      target.trimmed = lms_update(target.reset_decisions, target.new_word, old_history[s], sign_plus, amplitude);
      target.word_number = words_checked + expected_words.size() + target.pair;
      expect_alternate(target.word_number, 24 * target.partition + 12 * target.lane,
                       pixel_value(target.reset_decisions,
                                   answers[answer_index(this_event, target.partition, target.pair)][26 * target.lane + 13 +: 13],
                                   target.new_word, sign_plus, amplitude));
      targets[s] = target;
    end

    // ROW
    wait_until(sync_cycle, "row_sync");
    pulse_row_sync(1'b0);
    if (row_sync_cycle[this_event] != sync_cycle)
      fail("row_sync of a host write row was late");
    if (last_reads != 4'hF || last_cal != (calibrating ? 4'hF : 4'h0))
      fail($sformatf("host write row read by %b and calibrated by %b", last_reads, last_cal));

    // WRITES
    for (int s = 0; s < count; s++) begin
      group_start = row_start + 9 * targets[s].group;
      accept_target = group_start + targets[s].offset;
      wait_until(accept_target - accept_lead, "coefficient write");
      u_axi.write(coef_high(targets[s].column), targets[s].new_word[63:32], response);
      if (response != OKAY)
        fail($sformatf("coefficient write in a row: response %0d", response));
      targets[s].offset = int'(u_axi.write_accept_cycle - group_start);
      accept_lead += int'(u_axi.write_accept_cycle - accept_target);
      if (verbose)
        $display("host write to pair %0d: accepted at group offset %0d, answered %0d cycles later, back after %0d",
                 targets[s].pair, targets[s].offset, u_axi.write_response_cycle - u_axi.write_accept_cycle,
                 cycle - u_axi.write_accept_cycle);
    end
    wait_until(row_start + 320, "end of a host write row");

    // OUTCOME
    // The pixel of the target shows on which side of its read the write's
    // slot fell. Calibrating rows run with the threshold known, so that side
    // is predicted, and the write-back of a column written after its read
    // must be cancelled. The write-back due in the write's slot is dropped.
    for (int s = 0; s < count; s++) begin
      host_target_t target;
      target = targets[s];
      target.seen = alternate_seen[target.word_number];
      targets[s] = target;
      after_read = calibrating && target.offset >= slot_threshold;
      if (calibrating && target.seen != (after_read ? 0 : 1))
        fail($sformatf("partition %0d bank %0d pair %0d: write at group offset %0d, conversion pixel %0d, expected the %s word",
                       target.partition, target.lane, target.pair, target.offset, target.seen,
                       after_read ? "old" : "new"));
      coef_read(target.column, word);
      expected = (!calibrating || after_read) ? target.new_word : target.trimmed;
      if (word != expected)
        fail($sformatf("partition %0d bank %0d pair %0d phase %0d: write at group offset %0d leaves 0x%016h, expected 0x%016h",
                       target.partition, target.lane, target.pair, phase, target.offset, word, expected));
      coef[target.column] = word;
      coef_before[target.column] = word;
      lms_event[target.column] = -1;
      history[target.column] = history_word(target.reset_decisions,
                                            (target.seen == 1) ? target.new_word : target.old_word);

      if (calibrating) begin
        landing = target.group + floor_div(target.offset - slot_threshold, 9);
        displaced = (phase == 0) ? 8 * landing : 8 * (landing - 1) + phase;
        if (displaced != target.pair && displaced >= 0 && displaced < PAIRS) begin
          int column;
          column = 512 * target.partition + 2 * displaced + target.lane;
          coef_read(column, word);
          if (word != coef_before[column])
            fail($sformatf("partition %0d bank %0d: write-back of pair %0d not dropped by the write in its slot: 0x%016h, expected 0x%016h",
                           target.partition, target.lane, displaced, word, coef_before[column]));
          coef[column] = word;
        end
      end
    end
    clear_alternates();
  endtask

  // BACKLOG IN A PHASE-0 ROW
  // A phase-7 row followed at once by a phase-0 row leaves the last
  // write-back of the first and the first one of the second together in
  // every queue, and the queue then runs one word behind for the whole row.
  // A host write in the slot of group g must then drop the word of group
  // g - 1 and no other. The written columns get their own word again, with
  // a low half that all of them share, so the staged word is written once.
  task automatic backlog_rows();
    int response;
    int group [8];
    int written [8];
    int dropped [8];
    int kept [8];
    longint sync_cycle;
    longint row_start;
    longint accept_target [8];
    logic [31:0] shared_low;
    logic [63:0] word;

    while (!(row_phase(cal_count) == 7 && row_phase(cal_count + 6'd1) == 0)) begin
      wait_until(cycle + 2, "row_sync");
      directed_row(1'b0, 1'b0);
      wait_cycles(ROW_CYCLES + 40);
    end

    // PLAN
    // The writes are accepted 31 or 32 cycles apart, each in the middle of
    // the window that lands in its group's slot.
    sync_cycle = cycle + 400;
    row_start = sync_cycle + ROW_CYCLES + row_latency;
    word = random_coef();
    shared_low = word[31:0];
    for (int i = 0; i < 8; i++) begin
      accept_target[i] = row_start + 11 + slot_threshold + 31 * i;
      if (int'(accept_target[i] % 2) != accept_parity)
        accept_target[i]++;
      group[i] = floor_div(int'(accept_target[i] - row_start) - slot_threshold, 9);
      written[i] = 512 * (i / 2) + 2 * (8 * (group[i] - 1) + 3) + i % 2;
      dropped[i] = 512 * (i / 2) + 2 * (8 * (group[i] - 1)) + i % 2;
      kept[i] = 512 * (i / 2) + 2 * (8 * group[i]) + i % 2;
      word = random_coef();
      coef_write(written[i], {word[63:32], shared_low});
    end

    // PHASE-7 ROW, THEN PHASE-0 ROW
    make_answers(event_count);
    trim_row_answers(event_count, 7);
    wait_until(sync_cycle, "row_sync");
    pulse_row_sync(1'b0);
    make_answers(event_count);
    sync_cycle += ROW_CYCLES;
    wait_until(sync_cycle, "row_sync");
    trim_row_answers(event_count, 0);
    pulse_row_sync(1'b0);
    if (last_cal != 4'hF || last_phase != 0)
      fail($sformatf("backlog row calibrated by %b at phase %0d", last_cal, last_phase));
    for (int i = 0; i < 8; i++)
      coef[dropped[i]] = coef_before[dropped[i]];

    // HOST WRITES
    for (int i = 0; i < 8; i++) begin
      wait_until(accept_target[i] - accept_lead, "coefficient write");
      u_axi.write(coef_high(written[i]), coef[written[i]][63:32], response);
      if (response != OKAY)
        fail($sformatf("coefficient write in a backlog row: response %0d", response));
      if (floor_div(int'(u_axi.write_accept_cycle - row_start) - slot_threshold, 9) != group[i])
        fail($sformatf("backlog write accepted at row cycle %0d, outside the slot of group %0d",
                       u_axi.write_accept_cycle - row_start, group[i]));
    end

    // NEXT ROW AT ONCE
    sync_cycle += ROW_CYCLES;
    wait_until(sync_cycle, "row_sync");
    directed_row(1'b0, 1'b0);
    drain(400);
    for (int i = 0; i < 8; i++) begin
      coef_check(dropped[i], coef[dropped[i]], "write-back of the group before a host write in a backlog row");
      coef_check(kept[i], coef[kept[i]], "write-back of the host write's own group in a backlog row");
    end
  endtask

  task automatic check_all_coefficients(string what);
    for (int c = 0; c < COLUMNS; c++)
      coef_check(c, coef[c], what);
  endtask

  task automatic test_cancel();
    int offsets [8];
    int base;
    int highest_new;
    int lowest_old;
    int phase;
    int landing;
    int same_group [8][8];
    int earlier [8];
    int later [8];
    host_target_t samples [$];

    // Response backpressure stays off, so that every write is accepted in
    // the cycle that the plan gives it.
    noise = 1'b1;
    u_axi.random_strobes = 1'b0;
    reset_both(20, 20);
    wait_cycles(10);
    init_coefficients(64);
    reg_write(ADDR_CTRL, 32'h000000F1);
    reg_write(ADDR_DITHER, 32'd8 + 32'($urandom % 32));
    wait_cycles(20);
    directed_row(1'b1, 1'b0);
    drain(400);
    row_latency = int'(readout_starts[$] - row_sync_cycle[event_count - 1]);

    // SLOT THRESHOLD
    // Coarse sweeps of seven writes, four cycles apart, move until the
    // conversions change from the new word to the old one. A fine sweep then
    // fills the gap.
    base = -24;
    for (int sweep = 0; sweep < 4; sweep++) begin
      for (int i = 0; i < 7; i++)
        offsets[i] = base + 4 * i;
      host_write_row(offsets, 7, 1'b0);
      highest_new = -1000;
      lowest_old = 1000;
      for (int s = 0; s < 7; s++) begin
        samples.push_back(targets[s]);
        if (targets[s].seen == 1 && targets[s].offset > highest_new)
          highest_new = targets[s].offset;
        if (targets[s].seen == 0 && targets[s].offset < lowest_old)
          lowest_old = targets[s].offset;
      end
      if (lowest_old == 1000)
        base += 28;
      else if (highest_new == -1000)
        base -= 28;
      else
        break;
    end
    if (highest_new == -1000 || lowest_old == 1000) begin
      fail($sformatf("no slot threshold found between group offsets %0d and %0d", base - 84, base + 24));
      return;
    end
    for (int i = 0; i < 5; i++)
      offsets[i] = highest_new + i;
    host_write_row(offsets, 5, 1'b0);
    for (int s = 0; s < 5; s++)
      samples.push_back(targets[s]);
    highest_new = -1000;
    lowest_old = 1000;
    foreach (samples[i]) begin
      if (samples[i].seen == 1 && samples[i].offset > highest_new)
        highest_new = samples[i].offset;
      if (samples[i].seen == 0 && samples[i].offset < lowest_old)
        lowest_old = samples[i].offset;
      if (samples[i].seen != 0 && samples[i].seen != 1)
        fail($sformatf("write at group offset %0d: conversion pixel %0d", samples[i].offset, samples[i].seen));
    end
    if (highest_new + 1 != lowest_old) begin
      fail($sformatf("conversions used the new word up to group offset %0d and the old one from %0d", highest_new,
                     lowest_old));
      return;
    end
    slot_threshold = lowest_old;
    $display("host write slot threshold: group offset %0d", slot_threshold);

    // WRITES AROUND THE PAIR'S OWN SLOT
    // In each row one bank gets its write in the slot before the read, one in
    // the slot after the pair's own group, and the other six in the pair's
    // own slot. At phase 2 that slot is the cycle in which the write-back is
    // pushed into the queue, at 0 and 1 the write-back is already queued.
    for (int i = 0; i < 8; i++) begin
      earlier[i] = 0;
      later[i] = 0;
      for (int p = 0; p < 8; p++)
        same_group[i][p] = 0;
    end
    reg_write(ADDR_CTRL, 32'h000000F3);
    for (int r = 0; r < 16; r++) begin
      phase = row_phase(cal_count);
      for (int i = 0; i < 8; i++) begin
        if (r % 8 == i)
          offsets[i] = slot_threshold - 1 - 3 * (r % 3);
        else if ((r + 4) % 8 == i)
          offsets[i] = slot_threshold + 9 + 3 * (r % 3);
        else
          offsets[i] = slot_threshold + (5 * r + 3 * i) % 9;
      end
      host_write_row(offsets, 8, 1'b1);
      for (int s = 0; s < 8; s++) begin
        int i;
        i = 2 * targets[s].partition + targets[s].lane;
        landing = floor_div(targets[s].offset - slot_threshold, 9);
        if (landing < 0)
          earlier[i]++;
        else if (landing == 0)
          same_group[i][phase]++;
        else
          later[i]++;
      end
    end

    // COVERAGE
    for (int i = 0; i < 8; i++) begin
      int pushed;
      int queued;
      int before_push;
      pushed = same_group[i][2];
      queued = same_group[i][0] + same_group[i][1];
      before_push = 0;
      for (int p = 3; p < 8; p++)
        before_push += same_group[i][p];
      if (verbose)
        $display("partition %0d bank %0d: %0d writes in the slot before the read, %0d queued, %0d at the push, %0d before it, %0d later",
                 i / 2, i % 2, earlier[i], queued, pushed, before_push, later[i]);
      if (earlier[i] == 0 || later[i] == 0 || pushed == 0 || queued == 0 || before_push == 0)
        fail($sformatf("partition %0d bank %0d: a write placement was not reached", i / 2, i % 2));
    end

    backlog_rows();
    drain(400);
    check_all_coefficients("after the host write rows");
    reg_check(ADDR_STATUS, status, STATUS_FIELDS, "STATUS at the end");
  endtask

  // FRAMES RUN
  // Frames of eight rows with a window of four. The first row of the window
  // has no history, so three rows of each frame calibrate, and the counter
  // runs on across row_first through all eight phases. The row before each
  // frame comes too early and is ignored.
  task automatic test_frames();
    int gaps [8] = '{290, 290, 288, 288, 288, 300, 150, 600};
    logic [3:0] masks [3] = '{4'b1111, 4'b0111, 4'b1111};
    bit [7:0] phases_seen;
    longint target;

    noise = 1'b1;
    u_axi.random_strobes = 1'b1;
    reset_both(20, 20);
    wait_cycles(10);
    init_coefficients(128);
    reg_write(ADDR_DITHER, 32'd16 + 32'($urandom % 48));
    reg_write(ADDR_WINDOW, {5'd0, 11'd5, 5'd0, 11'd2});
    clear_status();
    phases_seen = 8'd0;
    for (int frame = 0; frame < 3; frame++) begin
      reg_write(ADDR_CTRL, {24'd0, masks[frame], 4'b0011});
      if (frame == 0)
        target = cycle + 4;
      for (int r = 0; r < 8; r++) begin
        wait_until(target, "row_sync");
        directed_row(r == 0, 1'b0);
        target = cycle + gaps[r];
        if (last_cal != 4'd0)
          phases_seen[last_phase] = 1'b1;
      end
      check_row_register($sformatf("end of frame %0d", frame));
    end
    drain(400);
    if (phases_seen != 8'hFF)
      fail($sformatf("calibrating rows of the frames had phases %b", phases_seen));
    check_all_coefficients("after the frames");
    reg_check(ADDR_STATUS, status, STATUS_FIELDS, "STATUS at the end");
  endtask

  // CLOSE ROW_SYNC RUN
  // Levels well inside the code range, so that either dither sign leaves
  // every pixel unclamped and a wrong sign moves each one by 2 D x gain.
  function automatic void unclamped_answers(int event_index);
    int reset_level;
    int signal_level;
    logic [51:0] answer;
    for (int p = 0; p < 4; p++) begin
      for (int k = 0; k < PAIRS; k++) begin
        for (int lane = 0; lane < 2; lane++) begin
          reset_level = 1500 + int'($urandom % 700);
          signal_level = reset_level + 200 + int'($urandom % 1500);
          answer[26 * lane +: 13] = sar_decisions(reset_level);
          answer[26 * lane + 13 +: 13] = sar_decisions(signal_level);
        end
        answers[answer_index(event_index, p, k)] = answer;
      end
    end
  endfunction

  // Accepted row_syncs A, 288 cycles apart, each followed 1 to 4 cycles
  // later by an ignored row_sync B. The next A reads the row that B started,
  // with the sign that the pins showed at B. Two passes, one row apart, give
  // A both pin values.
  task automatic test_close_sync();
    logic [63:0] unity;
    longint target;
    longint accept_cycle;
    bit accept_pins;
    int accept_event;
    int accepted_rows;
    int first_line;
    int close_case;
    int spacings [8];
    logic [3:0] close_pins [8];
    bit pins_toggled [8];
    int read_line [8];
    string toggle;

    reset_both(20, 20);
    wait_cycles(10);
    unity = {10'd0, 14'd8192, 40'd0};
    for (int c = 0; c < COLUMNS; c++)
      coef_write(c, unity);
    reg_write(ADDR_CTRL, 32'h000000F1);
    reg_write(ADDR_DITHER, 32'd255);
    clear_status();
    first_line = u_monitor.wrong_by_line.size();
    accepted_rows = 0;
    close_case = 0;

    target = cycle + 4;
    for (int pass = 0; pass < 2; pass++) begin
      if (pass == 1) begin
        wait_until(target, "row_sync between the passes");
        unclamped_answers(event_count);
        pulse_row_sync(1'b0);
        accepted_rows++;
        target = cycle + ROW_CYCLES;
      end
      for (int spacing = 1; spacing <= 4; spacing++) begin

        // ACCEPTED ROW_SYNC
        wait_until(target, "accepted row_sync");
        accept_event = event_count;
        unclamped_answers(accept_event);
        pulse_row_sync(pass == 0 && spacing == 1);
        accepted_rows++;
        accept_cycle = cycle;
        accept_pins = sign_before;
        if (!last_accepted)
          fail($sformatf("row_sync in cycle %0d ignored, 288 cycles after the last accepted one", accept_cycle));

        // IGNORED ROW_SYNC
        // The array model gives a readout the answers of the last row_sync
        // before its first request, which can be B, so B repeats A's answers.
        for (int p = 0; p < 4; p++)
          for (int k = 0; k < PAIRS; k++)
            answers[answer_index(event_count, p, k)] = answers[answer_index(accept_event, p, k)];
        wait_until(accept_cycle + spacing, "close row_sync");
        pulse_row_sync(1'b0);
        if (last_accepted)
          fail($sformatf("row_sync %0d cycles after an accepted one was accepted", spacing));
        wait_cycles(1);
        if (close_sign_cycle != accept_cycle + spacing)
          fail($sformatf("dither_sign not sampled at the row_sync %0d cycles after an accepted one", spacing));
        spacings[close_case] = spacing;
        close_pins[close_case] = close_sign_pins;
        pins_toggled[close_case] = close_sign_pins[0] != accept_pins;
        read_line[close_case] = first_line + accepted_rows;
        close_case++;
        reg_check(ADDR_STATUS, 32'h00000001, STATUS_FIELDS,
                  $sformatf("STATUS after a row_sync %0d cycles after an accepted one", spacing));
        clear_status();
        target = accept_cycle + ROW_CYCLES;
      end
    end

    // LAST ROW
    wait_until(target, "last row_sync");
    unclamped_answers(event_count);
    pulse_row_sync(1'b0);
    if (!last_accepted)
      fail("last row_sync ignored");
    drain(400);
    reg_check(ADDR_STATUS, status, STATUS_FIELDS, "STATUS at the end");
    check_row_register("after the close row_syncs");

    // SUMMARY
    for (int i = 0; i < 8; i++) begin
      toggle = pins_toggled[i] ? "after" : "before";
      if (read_line[i] >= u_monitor.wrong_by_line.size())
        fail($sformatf("line of the row started %0d cycles after an accepted row_sync never came", spacings[i]));
      else
        $display("row_sync %0d cycles after an accepted one: dither_sign %b (%s its toggle), %0d words wrong",
                 spacings[i], close_pins[i], toggle, u_monitor.wrong_by_line[read_line[i]]);
    end
  endtask

  // BIST RUN
  task automatic bist_until_done(longint started, longint minimum_cycles, string what,
                                 logic [31:0] expected_fail = 32'd0);
    logic [31:0] data;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_BIST_CTRL, data);
      polls++;
    end while (data[1] && polls < 5000);
    if (data[1] || !data[2])
      fail($sformatf("%s: BIST_CTRL 0x%08h at the end", what, data));
    if (cycle - started < minimum_cycles)
      fail($sformatf("%s: BIST ran only %0d cycles", what, cycle - started));
    reg_check(ADDR_BIST_FAIL, expected_fail, 32'hFFFFFFFF, {what, " BIST_FAIL"});
  endtask

  task automatic test_bist();
    logic [31:0] data;
    logic [63:0] word;
    int response;
    int column;
    longint started;
    noise = 1'b1;
    u_axi.random_strobes = 1'b1;
    reset_both(20, 20);
    wait_cycles(10);
    init_coefficients(64);

    // START WHILE RUN IS 1
    reg_write(ADDR_CTRL, 32'h000000F1);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    wait_cycles(20);
    reg_read(ADDR_BIST_CTRL, data);
    if (data[2:0] != 3'b100)
      fail($sformatf("BIST started while run is 1: BIST_CTRL 0x%08h", data));

    // START DURING A ROW
    wait_until(cycle + 2, "row_sync");
    directed_row(1'b1, 1'b0);
    wait_cycles(10);
    reg_write(ADDR_CTRL, 32'h000000F0);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    reg_read(ADDR_BIST_CTRL, data);
    if (data[2:0] != 3'b100)
      fail($sformatf("BIST started during a row: BIST_CTRL 0x%08h", data));
    drain(400);
    for (int i = 0; i < 16; i++) begin
      column = int'($urandom % COLUMNS);
      coef_check(column, coef[column], "column after an ignored BIST start");
    end

    // ALL REGIONS GATED
    reg_write(ADDR_CTRL, 32'h00000000);
    for (int r = 0; r < 4; r++) begin
      wait_until(cycle + 2, "row_sync");
      directed_row(r == 0, 1'b0);
      wait_cycles(300);
    end
    reg_write(ADDR_BIST_CTRL, 32'h1);
    started = u_axi.write_accept_cycle;
    bist_running = 1'b1;
    reg_read(ADDR_BIST_CTRL, data);
    if (data[2:0] != 3'b010)
      fail($sformatf("BIST_CTRL 0x%08h just after the start, expected busy", data));
    column = int'($urandom % COLUMNS);
    u_axi.write(coef_low(column), $urandom, response);
    u_axi.write(coef_high(column), $urandom, response);
    if (response != SLVERR)
      fail($sformatf("coefficient write during BIST: response %0d", response));
    u_axi.read(coef_low(column), data, response);
    if (response != SLVERR)
      fail($sformatf("coefficient read during BIST: response %0d", response));
    reg_write(ADDR_CTRL, 32'h000000F3);
    wait_until(cycle + 2, "row_sync");
    directed_row(1'b0, 1'b0);
    wait_cycles(300);
    reg_write(ADDR_CTRL, 32'h00000000);
    bist_until_done(started, 2560, "BIST with every region gated");
    bist_running = 1'b0;
    for (int c = 0; c < COLUMNS; c++) begin
      coef_read(c, word);
      if (word != 64'd0)
        fail($sformatf("column %0d holds 0x%016h after BIST", c, word));
      coef[c] = 64'd0;
      coef_before[c] = 64'd0;
      lms_event[c] = -1;
    end

    // SECOND START CLEARS DONE
    reg_write(ADDR_BIST_CTRL, 32'h1);
    started = u_axi.write_accept_cycle;
    reg_read(ADDR_BIST_CTRL, data);
    if (data[2:0] != 3'b010)
      fail($sformatf("BIST_CTRL 0x%08h just after the second start", data));
    bist_until_done(started, 2560, "second BIST");

    // ROWS AFTER BIST
    for (int i = 0; i < 64; i++)
      coef_write(int'($urandom % COLUMNS), random_coef());
    reg_write(ADDR_CTRL, 32'h000000F3);
    reg_write(ADDR_DITHER, 32'd20);
    for (int r = 0; r < 4; r++) begin
      wait_until(cycle + 2, "row_sync");
      directed_row(r == 0, 1'b0);
      wait_cycles(ROW_CYCLES + int'($urandom % 2) * 200);
    end
    drain(400);
    reg_check(ADDR_STATUS, status, STATUS_FIELDS, "STATUS at the end");
  endtask

  // BIST WITH A FAULTY MACRO
  // The SRAM models stick one bit of the macro that +fault_macro names, and
  // BIST_FAIL must then hold that macro's bit alone.
  task automatic test_bist_fault();
    string banks [4] = '{"u_even_coefficients", "u_odd_coefficients", "u_even_history", "u_odd_history"};
    string faulty;
    int fail_bit;
    longint started;
    fail_bit = -1;
    void'($value$plusargs("fault_macro=%s", faulty));
    for (int p = 0; p < 4; p++)
      for (int m = 0; m < 4; m++)
        if (faulty == $sformatf("u_part%0d.%s.u_macro", p, banks[m]))
          fail_bit = 4 * p + m;
    if (fail_bit < 0) begin
      fail($sformatf("+fault_macro=%s names no macro", faulty));
      return;
    end

    noise = 1'b1;
    u_axi.random_strobes = 1'b1;
    reset_both(20, 20);
    wait_cycles(10);
    reg_write(ADDR_CTRL, 32'h00000000);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    started = u_axi.write_accept_cycle;
    bist_running = 1'b1;
    bist_until_done(started, 2560, "BIST with a stuck bit", 32'd1 << fail_bit);
    bist_running = 1'b0;
  endtask

  // UNMAPPED RUN
  localparam logic [15:0] UNMAPPED_BOUNDS [4] = '{16'h0020, 16'h3FFC, 16'h8000, 16'hFFFC};

  int read_accept_delay = -1;
  int write_accept_delay = -1;
  logic [31:0] register_snapshot [8];
  string register_names [8] = '{"ID", "CTRL", "WINDOW", "DITHER", "STATUS", "BIST_CTRL", "BIST_FAIL", "ROW"};

  function automatic logic [15:0] random_unmapped();
    if ($urandom % 2 == 0)
      return 16'h0020 + 16'($urandom % 32'h3FE0);
    return {1'b1, 15'($urandom)};
  endfunction

  // An unmapped address that agrees with a register or coefficient address
  // in its low bits, so that a decoder short of address bits would hit it.
  function automatic logic [15:0] alias_of(logic [15:0] address);
    if (address[15:14] == 2'b01)
      return {1'b1, 1'($urandom), address[13:0]};
    if ($urandom % 2 == 0)
      return {2'b00, 9'($urandom % 511 + 1), address[4:0]};
    return {1'b1, 10'($urandom), address[4:0]};
  endfunction

  // Image 0 moves a coefficient address to 0x8000 up, image 1 to 0xC000 up.
  function automatic logic [15:0] coef_image(logic [15:0] address, int image);
    return {1'b1, image == 1, address[13:0]};
  endfunction

  task automatic take_snapshot();
    for (int r = 0; r < 8; r++)
      reg_read(16'(4 * r), register_snapshot[r]);
  endtask

  task automatic compare_snapshot(string what);
    logic [31:0] data;
    for (int r = 0; r < 8; r++) begin
      reg_read(16'(4 * r), data);
      if (data != register_snapshot[r])
        fail($sformatf("%s: %s reads 0x%08h, 0x%08h before", what, register_names[r], data, register_snapshot[r]));
    end
  endtask

  task automatic unmapped_during_bist();
    logic [31:0] data;
    int response;
    int column;
    longint started;

    reg_write(ADDR_CTRL, 32'h00000000);
    reg_write(ADDR_BIST_CTRL, 32'h1);
    started = u_axi.write_accept_cycle;
    bist_running = 1'b1;
    while (cycle < started + 1800) begin
      column = int'($urandom % COLUMNS);
      fork
        unmapped_read(random_unmapped(), "during BIST");
        unmapped_write(random_unmapped(), $urandom, "during BIST");
      join
      fork
        begin
          u_axi.read(coef_low(column), data, response);
          if (response != SLVERR)
            fail($sformatf("coefficient read during BIST: response %0d", response));
        end
        unmapped_write(alias_of(coef_high(column)), $urandom, "during BIST");
      join
      fork
        begin
          u_axi.write(coef_high(column), $urandom, response);
          if (response != SLVERR)
            fail($sformatf("coefficient write during BIST: response %0d", response));
        end
        unmapped_read(alias_of(coef_low(column)), "during BIST");
      join
      reg_read(ADDR_BIST_CTRL, data);
      if (data[2:0] != 3'b010)
        fail($sformatf("BIST_CTRL 0x%08h during BIST with unmapped accesses, expected busy", data));
    end
    bist_until_done(started, 2560, "BIST with unmapped accesses");
    bist_running = 1'b0;

    for (int c = 0; c < COLUMNS; c++) begin
      coef[c] = 64'd0;
      coef_before[c] = 64'd0;
      lms_event[c] = -1;
    end
    for (int i = 0; i < 16; i++) begin
      column = int'($urandom % COLUMNS);
      coef_check(column, 64'd0, "column after BIST with unmapped accesses");
    end
  endtask

  task automatic unmapped_idle();
    int column;
    int other;
    logic [15:0] address;
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] staged;
    logic [31:0] high;

    // STICKY STATUS BITS
    reg_write(ADDR_CTRL, 32'h000000F1);
    clear_status();
    wait_until(cycle + 2, "row_sync");
    row_request_first = 1'b1;
    row_request_answers = 1'b1;
    row_request_drop = 4'b1010;
    row_busy = 1'b1;
    wait (!row_busy);
    wait_cycles(100);
    directed_row(1'b0, 1'b0);
    drain(400);

    // REGISTERS AWAY FROM THEIR RESET VALUES
    reg_write(ADDR_CTRL, 32'h000000A2);
    reg_write(ADDR_WINDOW, {5'd0, 11'd700 + 11'($urandom % 300), 5'd0, 11'd1 + 11'($urandom % 300)});
    reg_write(ADDR_DITHER, 32'd1 + 32'($urandom % 255));
    take_snapshot();
    if (register_snapshot[0] != ID_VALUE)
      fail($sformatf("ID reads 0x%08h, expected 0x%08h", register_snapshot[0], ID_VALUE));
    if (register_snapshot[4] != status || status != 32'h000000A1)
      fail($sformatf("STATUS 0x%08h before the unmapped writes, model 0x%08h, expected 0x000000A1",
                     register_snapshot[4], status));
    if (register_snapshot[5] != 32'h00000004 || register_snapshot[6] != 32'd0)
      fail($sformatf("BIST_CTRL 0x%08h and BIST_FAIL 0x%08h before the unmapped writes", register_snapshot[5],
                     register_snapshot[6]));
    check_all_registers("before the unmapped writes");
    check_row_register("before the unmapped writes");

    // BOUNDS OF BOTH RANGES
    // The first two accesses also give the slave's accept delay in idle.
    foreach (UNMAPPED_BOUNDS[i]) begin
      unmapped_read(UNMAPPED_BOUNDS[i], "bound");
      unmapped_write(UNMAPPED_BOUNDS[i], $urandom, "bound");
      if (i == 0) begin
        read_accept_delay = int'(u_axi.read_accept_cycle - u_axi.read_present_cycle);
        write_accept_delay = int'(u_axi.write_accept_cycle - u_axi.write_present_cycle);
      end
      unmapped_read(UNMAPPED_BOUNDS[i] | 16'h0003, "bound");
      unmapped_write(UNMAPPED_BOUNDS[i] | 16'h0003, $urandom, "bound");
    end
    compare_snapshot("after unmapped writes at the bounds");

    // MAPPED NEIGHBOURS OF THE BOUNDS
    reg_check(16'h001F, {10'd0, cal_count, 5'd0, row_number}, 32'hFFFFFFFF, "ROW through 0x001F");
    reg_check(16'h4000, coef[0][31:0], 32'hFFFFFFFF, "COEF_LO[0] at 0x4000");
    reg_check(16'h7FFC, coef[0][63:32], 32'hFFFFFFFF, "hold register through COEF_HI[2047] at 0x7FFC");
    reg_check(16'h7FFF, coef[0][63:32], 32'hFFFFFFFF, "hold register through 0x7FFF");
    coef_check(COLUMNS - 1, coef[COLUMNS - 1], "column 2047 at the top of the coefficient window");

    // ALIASES OF THE REGISTERS
    for (int r = 0; r < 8; r++) begin
      address = alias_of(16'(4 * r) | 16'($urandom % 4));
      value = (r == 4) ? 32'hFFFFFFFF : (r == 5) ? 32'h00000001 : ~register_snapshot[r];
      unmapped_read(address, "alias of a register");
      unmapped_write(address, value, "alias of a register");
    end
    compare_snapshot("after unmapped writes at the aliases of the registers");

    // ONE ADDRESS BIT MORE
    // Every register address with one more address bit set, from bit 5 to
    // bit 15. Bit 14 alone leads into the coefficient window, so it is set
    // together with bit 15.
    for (int b = 5; b < 16; b++) begin
      for (int r = 0; r < 8; r++) begin
        address = (b == 14) ? 16'hC000 | 16'(4 * r) : 16'(4 * r) | (16'd1 << b);
        value = (r == 4) ? 32'hFFFFFFFF : (r == 5) ? 32'h00000001 : ~register_snapshot[r];
        unmapped_read(address, "register address with one more bit");
        unmapped_write(address, value, "register address with one more bit");
      end
    end
    compare_snapshot("after unmapped writes at register addresses with one more bit");

    // RANDOM ADDRESSES
    for (int i = 0; i < 48; i++) begin
      address = random_unmapped();
      unmapped_read(address, "random address");
      unmapped_write(address, $urandom, "random address");
    end
    compare_snapshot("after unmapped writes at random addresses");

    // IMAGES OF THE COEFFICIENT WINDOW
    for (int image = 0; image < 2; image++) begin
      column = int'($urandom % COLUMNS);
      other = (column + 1 + int'($urandom % (COLUMNS - 1))) % COLUMNS;
      reg_read(coef_low(column), data);
      unmapped_read(coef_image(coef_low(other), image), "image of a low word");
      unmapped_read(coef_image(coef_high(other), image), "image of a high word");
      reg_check(coef_high(other), coef[column][63:32], 32'hFFFFFFFF,
                "hold register after unmapped reads at images of coefficient addresses");
      staged = $urandom;
      reg_write(coef_low(column), staged);
      unmapped_write(coef_image(coef_low(column), image), ~staged, "image of a low word");
      unmapped_write(coef_image(coef_high(other), image), $urandom, "image of a high word");
      high = $urandom;
      reg_write(coef_high(column), high);
      coef[column] = {high, staged};
      coef_before[column] = coef[column];
      lms_event[column] = -1;
      coef_check(column, coef[column], "column written around unmapped writes at images of its addresses");
      coef_check(other, coef[other], "column after an unmapped write at an image of its address");
    end
    compare_snapshot("after the images of the coefficient window");
  endtask

  // Read and write by kind:
  // 0 unmapped, unmapped
  // 1 unmapped, DITHER
  // 2 CTRL, unmapped
  // 3 unmapped, coefficient high word
  // 4 coefficient low word, unmapped
  // 5 ID, unmapped
  // 6 unmapped, ID
  task automatic unmapped_pair(int kind, string what);
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] staged;
    int read_response;
    int write_response;
    int column;

    column = int'($urandom % COLUMNS);
    value = $urandom;
    staged = $urandom;
    if (kind == 3)
      reg_write(coef_low(column), staged);
    read_response = SLVERR;
    write_response = SLVERR;
    fork
      case (kind)
        1: unmapped_read(alias_of(ADDR_DITHER), what);
        2: u_axi.read(ADDR_CTRL, data, read_response);
        4: u_axi.read(coef_low(column), data, read_response);
        5: u_axi.read(ADDR_ID, data, read_response);
        6: unmapped_read(alias_of(ADDR_ID), what);
        default: unmapped_read(random_unmapped(), what);
      endcase
      case (kind)
        1: u_axi.write(ADDR_DITHER, value, write_response);
        2: unmapped_write(alias_of(ADDR_CTRL), ~ctrl, what);
        3: u_axi.write(coef_high(column), value, write_response);
        4: unmapped_write(alias_of(coef_high(column)), value, what);
        6: u_axi.write(ADDR_ID, value, write_response);
        default: unmapped_write(random_unmapped(), value, what);
      endcase
    join
    if (u_axi.read_accept_cycle != u_axi.write_accept_cycle)
      fail($sformatf("%s, kind %0d: read accepted in cycle %0d, write in cycle %0d", what, kind,
                     u_axi.read_accept_cycle, u_axi.write_accept_cycle));

    case (kind)
      1: begin
        if (write_response != OKAY)
          fail($sformatf("%s: DITHER write beside an unmapped read: response %0d", what, write_response));
        model_write(ADDR_DITHER, value);
        reg_check(ADDR_DITHER, dither, 32'hFFFFFFFF, {what, ": DITHER written beside an unmapped read"});
      end
      2: begin
        if (read_response != OKAY || data != ctrl)
          fail($sformatf("%s: CTRL read beside an unmapped write: response %0d, 0x%08h, expected 0x%08h", what,
                         read_response, data, ctrl));
        reg_check(ADDR_CTRL, ctrl, 32'hFFFFFFFF, {what, ": CTRL after an unmapped write at its alias"});
      end
      3: begin
        if (write_response != OKAY)
          fail($sformatf("%s: coefficient write beside an unmapped read: response %0d", what, write_response));
        coef[column] = {value, staged};
        coef_before[column] = coef[column];
        lms_event[column] = -1;
        coef_check(column, coef[column], {what, ": column written beside an unmapped read"});
      end
      4: begin
        if (read_response != OKAY || data != coef[column][31:0])
          fail($sformatf("%s: coefficient read beside an unmapped write: response %0d, 0x%08h, expected 0x%08h",
                         what, read_response, data, coef[column][31:0]));
        coef_check(column, coef[column], {what, ": column after an unmapped write at its alias"});
      end
      5: begin
        if (read_response != OKAY || data != ID_VALUE)
          fail($sformatf("%s: ID read beside an unmapped write: response %0d, 0x%08h", what, read_response, data));
      end
      6: begin
        if (write_response != OKAY)
          fail($sformatf("%s: ID write beside an unmapped read: response %0d, expected OKAY", what, write_response));
        reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, {what, ": ID after a write"});
      end
      default: ;
    endcase
  endtask

  // Unmapped accesses on one channel while a coefficient access of the other
  // is in the core domain. In a row the column is one whose pair has been
  // read already, so the line keeps the word that the model gave it.
  task automatic unmapped_beside_coefficient(bit in_row, string what);
    logic [31:0] data;
    logic [31:0] staged;
    logic [31:0] high;
    int response;
    int column;
    int overlapped;
    bit open;
    longint accepts [$];
    longint responses [$];

    if (in_row) begin
      reg_write(ADDR_CTRL, 32'h000000F1);
      reg_write(ADDR_WINDOW, WINDOW_RESET);
      wait_until(cycle + 2, "row_sync");
      directed_row(1'b0, 1'b0);
      if (last_reads != 4'hF)
        fail($sformatf("%s: row read by %b", what, last_reads));
      wait_cycles(100);
    end
    column = 512 * int'($urandom % 4) + int'($urandom % 16);

    // COEFFICIENT READ
    open = 1'b1;
    fork
      begin
        u_axi.read(coef_low(column), data, response);
        open = 1'b0;
      end
      begin
        @(u_axi.read_accepted);
        while (open) begin
          unmapped_write(random_unmapped(), $urandom, what);
          accepts.push_back(u_axi.write_accept_cycle);
          responses.push_back(u_axi.write_response_cycle);
        end
      end
    join
    if (response != OKAY || data != coef[column][31:0])
      fail($sformatf("%s: coefficient read beside unmapped writes: response %0d, 0x%08h, expected 0x%08h", what,
                     response, data, coef[column][31:0]));
    overlapped = 0;
    foreach (accepts[i])
      if (accepts[i] > u_axi.read_accept_cycle && responses[i] < u_axi.read_response_cycle)
        overlapped++;
    if (overlapped == 0)
      fail($sformatf("%s: no unmapped write answered while a coefficient read waited", what));

    // COEFFICIENT WRITE
    staged = $urandom;
    high = $urandom;
    reg_write(coef_low(column), staged);
    accepts.delete();
    responses.delete();
    open = 1'b1;
    fork
      begin
        u_axi.write(coef_high(column), high, response);
        open = 1'b0;
      end
      begin
        @(u_axi.write_accepted);
        while (open) begin
          unmapped_read(alias_of(coef_low(column)), what);
          accepts.push_back(u_axi.read_accept_cycle);
          responses.push_back(u_axi.read_response_cycle);
        end
      end
    join
    if (response != OKAY)
      fail($sformatf("%s: coefficient write beside unmapped reads: response %0d", what, response));
    coef[column] = {high, staged};
    coef_before[column] = coef[column];
    lms_event[column] = -1;
    overlapped = 0;
    foreach (accepts[i])
      if (accepts[i] > u_axi.write_accept_cycle && responses[i] < u_axi.write_response_cycle)
        overlapped++;
    if (overlapped == 0)
      fail($sformatf("%s: no unmapped read answered while a coefficient write waited", what));
    coef_check(column, coef[column], {what, ": column written beside unmapped reads"});
    if (in_row)
      drain(400);
  endtask

  // Half of the addresses alias a column of the row's calibration phase.
  function automatic logic [15:0] traffic_address();
    int column;
    if ($urandom % 2 == 0)
      return random_unmapped();
    column = 512 * int'($urandom % 4) + 2 * (8 * int'($urandom % 32) + last_phase) + int'($urandom % 2);
    return alias_of(($urandom % 2 == 0) ? coef_low(column) : coef_high(column));
  endfunction

  // Both channels carry unmapped accesses through calibrating rows. Any SRAM
  // access would displace a write-back, which the checks of the calibrated
  // columns would show.
  task automatic unmapped_traffic(int rows);
    int first_event;
    int checked;
    longint target;

    reg_write(ADDR_CTRL, 32'h000000F3);
    reg_write(ADDR_WINDOW, WINDOW_RESET);
    reg_write(ADDR_DITHER, 32'd8 + 32'($urandom % 32));
    clear_status();
    first_event = event_count;
    target = cycle + 2;
    for (int r = 0; r < rows; r++) begin
      wait_until(target, "row_sync");
      directed_row(r == 0, 1'b0);
      target = cycle + ROW_CYCLES + ((r % 2 == 0) ? 0 : longint'($urandom % 200));
      fork
        while (cycle < target - 40)
          unmapped_read(traffic_address(), "in a calibrating row");
        while (cycle < target - 40)
          unmapped_write(traffic_address(), $urandom, "in a calibrating row");
      join
    end
    wait_until(target, "end of the calibrating rows");
    drain(400);

    checked = 0;
    for (int c = 0; c < COLUMNS; c++)
      if (lms_event[c] >= first_event) begin
        coef_check(c, coef[c], "calibrated column after unmapped accesses in its row");
        checked++;
      end
    if (checked == 0)
      fail("no column calibrated in the rows with unmapped accesses");
    reg_check(ADDR_STATUS, status, STATUS_FIELDS, "STATUS after the rows with unmapped accesses");
    check_all_registers("after the rows with unmapped accesses");
  endtask

  // A long core reset in mid-row. A coefficient read, then a BIST_CTRL write,
  // waits with ready low on one channel while unmapped accesses on the other
  // are accepted and answered.
  task automatic unmapped_core_reset();
    logic [31:0] data;
    int response;
    int column;
    int in_reset;

    reg_write(ADDR_CTRL, 32'h000000F1);
    for (int held = 0; held < 2; held++) begin
      wait_until(cycle + 2, "row_sync");
      directed_row(1'b0, 1'b0);
      wait_cycles(60 + int'($urandom % 100));
      column = int'($urandom % COLUMNS);
      in_reset = 0;
      fork
        reset_core(64);
        begin
          wait_cycles(CORE_SYNC_EDGES + 2);
          fork
            begin
              if (held == 0)
                u_axi.read(coef_low(column), data, response);
              else
                u_axi.write(ADDR_BIST_CTRL, 32'd0, response);
            end
            while (core_low && cycle < core_fall + 48) begin
              if (held == 0) begin
                unmapped_write(($urandom % 2 == 0) ? random_unmapped() : alias_of(16'(4 * ($urandom % 8))), $urandom,
                               "during a core reset");
                if (in_core_reset(u_axi.write_accept_cycle))
                  in_reset++;
              end else begin
                unmapped_read(random_unmapped(), "during a core reset");
                if (in_core_reset(u_axi.read_accept_cycle))
                  in_reset++;
              end
            end
          join
        end
      join
      if (held == 0 && (response != OKAY || data != coef[column][31:0]))
        fail($sformatf("coefficient read held over a core reset: response %0d, 0x%08h, expected 0x%08h", response,
                       data, coef[column][31:0]));
      if (held == 1 && response != OKAY)
        fail($sformatf("BIST_CTRL write held over a core reset: response %0d", response));
      if (in_reset < 4)
        fail($sformatf("%0d unmapped %s accepted during a core reset, expected at least 4", in_reset,
                       held == 0 ? "writes" : "reads"));
      resync_after_core_reset();
    end
    check_all_registers("after core resets with unmapped accesses");
    reg_check(ADDR_STATUS, status, STATUS_FIELDS, "STATUS after core resets with unmapped accesses");
    check_row_register("after core resets with unmapped accesses");
  endtask

  // Accesses on both channels are presented together on each clk_cfg edge
  // from two before the end of a core reset to three after it. Steps 0 and 1
  // also pair an unmapped access with a coefficient access.
  task automatic core_reset_end_sweep();
    logic [31:0] data;
    logic [31:0] value;
    int read_response;
    int write_response;
    int column;
    longint first_edge;
    longint target;

    for (int variant = 0; variant < 3; variant++)
      for (int step = -2; step <= 3; step++) begin
        if (variant > 0 && step != 0 && step != 1)
          continue;
        column = int'($urandom % COLUMNS);
        value = $urandom;
        if (variant == 2)
          reg_write(coef_low(column), coef[column][31:0]);
        fork
          reset_core(CORE_RESET_CYCLES);
          begin
            wait (core_low);
            first_edge = core_fall + CORE_RESET_CYCLES + CORE_SYNC_EDGES + 1;
            if (first_edge % 2 == 0)
              first_edge++;
            target = first_edge + 2 * step;
            while (cycle < target - 3)
              @(negedge clk_core);
            read_response = SLVERR;
            write_response = SLVERR;
            fork
              if (variant == 1)
                u_axi.read(coef_low(column), data, read_response);
              else
                unmapped_read(random_unmapped(), "at the end of a core reset");
              if (variant == 2)
                u_axi.write(coef_high(column), value, write_response);
              else
                unmapped_write(random_unmapped(), value, "at the end of a core reset");
            join
          end
        join
        if (u_axi.read_present_cycle != target || u_axi.write_present_cycle != target)
          fail($sformatf("accesses at the end of a core reset presented in cycles %0d and %0d, planned for %0d",
                         u_axi.read_present_cycle, u_axi.write_present_cycle, target));
        if (variant != 1 && u_axi.read_accept_cycle != target + read_accept_delay)
          fail($sformatf("unmapped read presented in cycle %0d at the end of a core reset accepted in cycle %0d",
                         target, u_axi.read_accept_cycle));
        if (variant != 2 && u_axi.write_accept_cycle != target + write_accept_delay)
          fail($sformatf("unmapped write presented in cycle %0d at the end of a core reset accepted in cycle %0d",
                         target, u_axi.write_accept_cycle));
        if (verbose)
          $display("core reset end, variant %0d step %0d: target %0d, accepted %0d and %0d, last reset cycle %0d",
                   variant, step, target, u_axi.read_accept_cycle, u_axi.write_accept_cycle, core_reset_to[$]);
        if (variant == 1 && (read_response != OKAY || data != coef[column][31:0]))
          fail($sformatf("coefficient read at the end of a core reset: response %0d, 0x%08h, expected 0x%08h",
                         read_response, data, coef[column][31:0]));
        if (variant == 2) begin
          if (write_response != OKAY)
            fail($sformatf("coefficient write at the end of a core reset: response %0d", write_response));
          coef[column] = {value, coef[column][31:0]};
          coef_before[column] = coef[column];
          lms_event[column] = -1;
          coef_check(column, coef[column], "column written at the end of a core reset");
        end
      end
    check_all_registers("after the core reset end sweep");
  endtask

  // Read and write by kind:
  // 0 unmapped, unmapped
  // 1 unmapped, DITHER
  // 2 ID, unmapped
  // 3 unmapped, unmapped, after both resets
  task automatic cfg_reset_end_checks();
    logic [31:0] data;
    logic [31:0] amplitude;
    int read_response;
    int write_response;
    longint target;

    for (int kind = 0; kind < 4; kind++) begin
      if (kind == 3)
        reset_both(CORE_RESET_CYCLES, CFG_RESET_CYCLES);
      else
        reset_cfg(CFG_RESET_CYCLES);
      target = cfg_reset_to[$] + 2;
      amplitude = 32'd1 + 32'($urandom % 255);
      read_response = SLVERR;
      write_response = SLVERR;
      fork
        if (kind == 2)
          u_axi.read(ADDR_ID, data, read_response);
        else
          unmapped_read(random_unmapped(), "in the first cycle after a configuration reset");
        if (kind == 1)
          u_axi.write(ADDR_DITHER, amplitude, write_response);
        else
          unmapped_write(random_unmapped(), $urandom, "in the first cycle after a configuration reset");
      join
      if (u_axi.read_present_cycle >= target || u_axi.write_present_cycle >= target)
        fail($sformatf("accesses after a configuration reset presented in cycles %0d and %0d, not before cycle %0d",
                       u_axi.read_present_cycle, u_axi.write_present_cycle, target));
      if (u_axi.read_accept_cycle != target + read_accept_delay
          || u_axi.write_accept_cycle != target + write_accept_delay)
        fail($sformatf("accesses waiting as a configuration reset ends accepted in cycles %0d and %0d, expected %0d and %0d",
                       u_axi.read_accept_cycle, u_axi.write_accept_cycle, target + read_accept_delay,
                       target + write_accept_delay));
      if (kind == 1) begin
        if (write_response != OKAY)
          fail($sformatf("DITHER write after a configuration reset: response %0d", write_response));
        model_write(ADDR_DITHER, amplitude);
      end
      if (kind == 2 && (read_response != OKAY || data != ID_VALUE))
        fail($sformatf("ID read after a configuration reset: response %0d, 0x%08h", read_response, data));
      check_all_registers("after a configuration reset and unmapped accesses");
      reg_check(ADDR_STATUS, 32'd0, 32'hFFFFFFFF, "STATUS after a configuration reset and unmapped accesses");
    end
  endtask

  // Only the first errors of a run are printed, so each part of the run
  // reports its own count and first error.
  task automatic part_errors(string part, int unsigned errors_before);
    if (error_count != errors_before)
      $display("unmapped run, %s: %0d errors, first: %s", part, error_count - errors_before,
               error_messages[errors_before]);
  endtask

  task automatic test_unmapped();
    int unsigned errors_before;
    noise = 1'b1;
    u_axi.random_strobes = 1'b1;
    reset_both(20, 20);
    wait_cycles(10);
    reg_check(ADDR_ID, ID_VALUE, 32'hFFFFFFFF, "ID after power-up");

    errors_before = error_count;
    unmapped_during_bist();
    part_errors("during BIST", errors_before);
    for (int i = 0; i < 64; i++)
      coef_write(int'($urandom % COLUMNS), random_coef());
    coef_write(0, random_coef());
    coef_write(COLUMNS - 1, random_coef());

    errors_before = error_count;
    unmapped_idle();
    part_errors("idle", errors_before);
    errors_before = error_count;
    for (int kind = 0; kind < 7; kind++)
      unmapped_pair(kind, "both channels in one cycle");
    part_errors("both channels in one cycle", errors_before);
    errors_before = error_count;
    unmapped_beside_coefficient(1'b0, "beside a coefficient access");
    unmapped_beside_coefficient(1'b1, "beside a coefficient access in a row");
    part_errors("beside a coefficient access", errors_before);
    errors_before = error_count;
    unmapped_traffic(4);
    part_errors("calibrating rows", errors_before);
    errors_before = error_count;
    unmapped_core_reset();
    part_errors("during a core reset", errors_before);
    errors_before = error_count;
    core_reset_end_sweep();
    part_errors("around the end of a core reset", errors_before);
    errors_before = error_count;
    cfg_reset_end_checks();
    part_errors("first cycle after a configuration reset", errors_before);
    $display("unmapped addresses: %0d reads and %0d writes checked", unmapped_reads, unmapped_writes);
  endtask

  // RESET ENTRY RUN
  // A coefficient or BIST window access is presented on a clk_cfg edge, and a
  // minimum core reset falls in each cycle from 6 before that edge to 3 after
  // it, at four points of the cycle, so that the core logic enters reset on
  // even and odd edges. An access accepted before the entry edge keeps its
  // response or gets SLVERR, and one that meets the reset waits and is
  // answered OKAY after it.
  real fall_fractions [4] = '{0.1, 0.4, 0.7, 0.91};
  string window_names [4] = '{"COEF_LO", "COEF_HI", "BIST_CTRL", "BIST_FAIL"};
  string channel_names [3] = '{"read", "write", "read and write"};

  int entry_before_fall = 0;
  int entry_before_edge = 0;
  int entry_errors = 0;
  int entry_in_reset = 0;
  int entry_accepted [2] = '{0, 0};            // by parity of the entry edge
  int entry_held [2] = '{0, 0};
  longint entry_wait_min = 1000;
  longint entry_wait_max = -1;

  // Counts one access by its handshake edge, and tells whether it must have
  // done its work.
  function automatic bit entry_outcome(longint accept, longint response_cycle, int response, longint fall,
                                       string what);
    longint entry;
    longint leave;
    entry = fall + CORE_SYNC_EDGES;
    leave = fall + CORE_RESET_CYCLES + CORE_SYNC_EDGES;
    if (verbose)
      $display("%s: accepted at edge %0d, response %0d at edge %0d", what, accept, response, response_cycle);
    if (accept >= entry && accept <= leave) begin
      entry_in_reset++;
      return 1'b0;
    end
    if (accept > leave) begin
      entry_held[entry % 2]++;
      if (accept - leave < entry_wait_min)
        entry_wait_min = accept - leave;
      if (accept - leave > entry_wait_max)
        entry_wait_max = accept - leave;
      if (response != OKAY)
        fail($sformatf("%s: held over the reset, accepted at edge %0d, response %0d", what, accept, response));
      return response == OKAY;
    end
    entry_accepted[entry % 2]++;
    if (accept <= fall)
      entry_before_fall++;
    else
      entry_before_edge++;
    if (response == SLVERR) begin
      entry_errors++;
      if (response_cycle <= entry)
        fail($sformatf("%s: answered SLVERR at edge %0d, no later than the edge %0d at which the core logic enters reset",
                       what, response_cycle, entry));
      return 1'b0;
    end
    if (response != OKAY)
      fail($sformatf("%s: accepted at edge %0d, response %0d", what, accept, response));
    return response == OKAY;
  endfunction

  // target: 0 COEF_LO, 1 COEF_HI, 2 BIST_CTRL, 3 BIST_FAIL.
  // channels: 0 read, 1 write, 2 both in the same cycle.
  task automatic entry_access(int target, int channels, int lead, real fraction);
    int column;
    int read_response;
    int write_response;
    bit done;
    longint present;
    longint fall;
    string what;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] expected;
    logic [31:0] staged_before;
    logic [63:0] old_word;
    logic [63:0] new_word;
    logic [63:0] word;

    // KNOWN WORD, STAGED WORD AND HOLD REGISTER
    column = int'($urandom % COLUMNS);
    coef_write(column, random_coef());
    old_word = coef[column];
    new_word = random_coef();
    reg_read(coef_low(column), data);
    staged_before = old_word[31:0];
    if (target == 1 && channels != 0) begin
      reg_write(coef_low(column), new_word[31:0]);
      staged_before = new_word[31:0];
    end
    case (target)
      0: begin
        address = coef_low(column);
        value = new_word[31:0];
        expected = old_word[31:0];
      end
      1: begin
        address = coef_high(column);
        value = new_word[63:32];
        expected = old_word[63:32];
      end
      2: begin
        address = ADDR_BIST_CTRL;
        value = $urandom & 32'hFFFFFFFE;
        expected = 32'd0;
      end
      default: begin
        address = ADDR_BIST_FAIL;
        value = $urandom;
        expected = 32'd0;
      end
    endcase

    // ACCESS AND RESET
    present = cycle + 8;
    if (present % 2 == 0)
      present++;
    fall = present + lead;
    what = $sformatf("%s %s presented at edge %0d, fall in cycle %0d at %.2f of the cycle", window_names[target],
                     channel_names[channels], present, fall, fraction);
    read_response = OKAY;
    write_response = OKAY;
    fork
      begin
        while (cycle < present - 3)
          @(negedge clk_core);
        fork
          if (channels != 1)
            u_axi.read(address, data, read_response);
          if (channels != 0)
            u_axi.write(address, value, write_response);
        join
      end
      begin
        while (cycle < fall)
          @(posedge clk_core);
        #(fraction * period_ns);
        core_reset_begin();
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #(fraction * period_ns);
        core_reset_end();
      end
    join
    while (cycle <= fall + CORE_RESET_CYCLES + CORE_SYNC_EDGES)
      @(negedge clk_core);
    if ((channels != 1 && u_axi.read_present_cycle != present)
        || (channels != 0 && u_axi.write_present_cycle != present))
      fail($sformatf("%s: presented at edges %0d and %0d, testbench late", what, u_axi.read_present_cycle,
                     u_axi.write_present_cycle));

    // READ
    if (channels != 1) begin
      done = entry_outcome(u_axi.read_accept_cycle, u_axi.read_response_cycle, read_response, fall,
                           {what, ", read"});
      if (done && data != expected)
        fail($sformatf("%s: read returned 0x%08h, expected 0x%08h", what, data, expected));
    end

    // WRITE
    // A write that was not answered OKAY may or may not have done its work.
    if (channels != 0) begin
      done = entry_outcome(u_axi.write_accept_cycle, u_axi.write_response_cycle, write_response, fall,
                           {what, ", write"});
      case (target)
        0: begin
          reg_write(coef_high(column), new_word[63:32]);
          coef_read(column, word);
          if (word != {new_word[63:32], value} && (done || word != {new_word[63:32], staged_before}))
            fail($sformatf("%s: column %0d reads 0x%016h after the high word, low word 0x%08h staged", what, column,
                           word, value));
        end
        1: begin
          coef_read(column, word);
          if (word != new_word && (done || word != old_word))
            fail($sformatf("%s: column %0d reads 0x%016h, expected 0x%016h", what, column, word, new_word));
        end
        2: reg_check(ADDR_BIST_CTRL, 32'd0, 32'hFFFFFFFF, {what, ", BIST_CTRL after the write"});
        default: reg_check(ADDR_BIST_FAIL, 32'd0, 32'hFFFFFFFF, {what, ", BIST_FAIL after the write"});
      endcase
      if (target < 2) begin
        coef[column] = word;
        coef_before[column] = word;
      end
    end
  endtask

  task automatic test_reset_entry();
    noise = 1'b1;
    u_axi.random_strobes = 1'b1;
    reset_both(20, 20);
    wait_cycles(10);
    for (int target = 0; target < 4; target++)
      for (int channels = 0; channels < 3; channels++)
        for (int lead = -6; lead <= 3; lead++)
          foreach (fall_fractions[i])
            entry_access(target, channels, lead, fall_fractions[i]);

    // SUMMARY
    $display("reset entry: %0d window accesses accepted before the fall, %0d between the fall and the entry edge (%0d answered SLVERR), %0d held over the reset and accepted %0d to %0d edges after the leaving edge, %0d accepted in reset",
             entry_before_fall, entry_before_edge, entry_errors, entry_held[0] + entry_held[1], entry_wait_min,
             entry_wait_max, entry_in_reset);
    if (entry_in_reset != 0)
      fail($sformatf("reset entry: %0d window accesses accepted while the core logic was in reset", entry_in_reset));
    for (int parity = 0; parity < 2; parity++)
      if (entry_accepted[parity] == 0 || entry_held[parity] == 0)
        fail($sformatf("reset entry on edges of parity %0d: %0d accesses accepted before it and %0d held over it",
                       parity, entry_accepted[parity], entry_held[parity]));
  endtask

  // END OF RUN
  task automatic finish_run();
    $display("checked %0d output words in %0d lines; longest coefficient access %0d clk_cfg cycles", words_checked,
             lines_checked, u_axi.max_coef_latency);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL %s", first_error);
    end
    $finish;
  endtask

  // One run may chain tests, separated by commas, because signoff allows a
  // bench twelve runs. A case test numbers its row_sync events from 0, so it
  // can only come first.
  initial begin
    string test;
    string parts [$];
    int from;
    int seed;
    model_init();
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    u_axi.random_strobes = 1'b0;
    verbose = $test$plusargs("verbose");
    from = 0;
    for (int i = 0; i <= test.len(); i++)
      if (i == test.len() || test[i] == ",") begin
        parts.push_back(test.substr(from, i - 1));
        from = i + 1;
      end
    foreach (parts[i]) begin
      case_stream = 1'b0;
      model_words.delete();
      case (parts[i])
        "workload", "window", "overrun", "flat", "colvalid": begin
          if (event_count != 0)
            fail($sformatf("case test %s after another test", parts[i]));
          else
            run_case(parts[i]);
          if (parts[i] == "workload")
            workload_figures();
        end
        "reset": test_reset();
        "sweep": test_sweep();
        "coef": test_coef();
        "cancel": test_cancel();
        "frames": test_frames();
        "closesync": test_close_sync();
        "bist": test_bist();
        "bistfault": test_bist_fault();
        "unmapped": test_unmapped();
        "resetentry": test_reset_entry();
        default: fail($sformatf("unknown test %s", parts[i]));
      endcase
    end
    finish_run();
  end

endmodule
