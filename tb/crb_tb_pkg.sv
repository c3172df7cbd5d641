// Reference arithmetic, row sequencer model and shared state of the top-level testbench.
package crb_tb_pkg;

  localparam int N = crb_pkg::CAL_WEIGHTS;
  localparam int COLUMNS = 2048;
  localparam int PAIRS = 256;
  localparam int ROW_CYCLES = 288;
  localparam int LATENCY = 9;
  localparam int MAX_LATENCY = 13;
  localparam int CRC_ROW_CYCLE = 298;
  localparam int MAX_EVENTS = 512;
  localparam int MAX_WORDS = MAX_EVENTS * (PAIRS + 1);
  localparam int COEF_ACCESS_CFG_CYCLES = 24;

  localparam logic [31:0] ID_VALUE = 32'h43524204;
  localparam logic [31:0] CTRL_RESET = 32'h000000F0;
  localparam logic [31:0] WINDOW_RESET = 32'h043F0000;
  localparam logic [31:0] CTRL_FIELDS = 32'h000000F3;
  localparam logic [31:0] WINDOW_FIELDS = 32'h07FF07FF;
  localparam logic [31:0] DITHER_FIELDS = 32'h000000FF;
  localparam logic [31:0] STATUS_FIELDS = 32'h000000F1;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_WINDOW = 16'h0008;
  localparam logic [15:0] ADDR_DITHER = 16'h000C;
  localparam logic [15:0] ADDR_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_BIST_CTRL = 16'h0014;
  localparam logic [15:0] ADDR_BIST_FAIL = 16'h0018;
  localparam logic [15:0] ADDR_ROW = 16'h001C;
  localparam logic [15:0] ADDR_COEF = 16'h4000;

  localparam int WEIGHT [13] = '{1, 2, 4, 8, 15, 28, 52, 96, 176, 320, 576, 1024, 1800};

  // REPORTING
  longint cycle = 0;
  int unsigned error_count = 0;
  string first_error = "";
  string error_messages [$];
  int unsigned note_count = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    error_messages.push_back(message);
    if (error_count <= 30)
      $display("ERROR at cycle %0d: %s", cycle, message);
  endfunction

  function automatic void note(string message);
    note_count++;
    if (note_count <= 20)
      $display("NOTE at cycle %0d: %s", cycle, message);
  endfunction

  // RESET INTERVALS
  // The core logic is in reset from the fifth rising clk_core edge after the
  // port falls to the fifth one after it rises, and the configuration logic
  // from the second rising clk_cfg edge to the second. Both ends are included.
  // No access may be accepted on an edge of a configuration reset, and no
  // coefficient or BIST window access on an edge of a core reset.
  longint core_reset_from [$];
  longint core_reset_to [$];
  longint cfg_reset_from [$];
  longint cfg_reset_to [$];

  function automatic bit window_address(logic [15:0] address);
    return (address >= ADDR_COEF && address < ADDR_COEF + 16'h4000) || address[15:2] == ADDR_BIST_CTRL[15:2]
           || address[15:2] == ADDR_BIST_FAIL[15:2];
  endfunction

  // The core intervals are checked on every channel by the testbench's own
  // handshake monitor.
  function automatic void check_accept(logic [15:0] address, longint accept_cycle, string what);
    for (int i = 0; i < cfg_reset_from.size(); i++)
      if (accept_cycle >= cfg_reset_from[i] && accept_cycle <= cfg_reset_to[i])
        fail($sformatf("%s of 0x%04h accepted in cycle %0d during a configuration reset", what, address,
                       accept_cycle));
  endfunction

  // ROW SCHEDULE
  function automatic int read_slot(int pair);
    return 9 * (pair / 8) + pair % 8;
  endfunction

  // LINE CRC
  function automatic logic [15:0] crc_update(logic [15:0] crc, logic [95:0] data);
    logic feedback;
    for (int i = 95; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // CODES AND PIXELS
  function automatic int correction(logic [63:0] coef, int j);
    logic signed [9:0] value;
    value = coef[10 * j +: 10];
    return int'(value);
  endfunction

  function automatic int conversion_code(logic [12:0] decisions, logic [63:0] coef);
    int code;
    code = 0;
    for (int i = 0; i < 13; i++)
      if (decisions[i])
        code += 4 * WEIGHT[i];
    for (int j = 0; j < N; j++)
      if (decisions[12 - j])
        code += correction(coef, j);
    return code;
  endfunction

  function automatic logic [11:0] pixel_value(logic [12:0] reset_decisions, logic [12:0] signal_decisions,
                                              logic [63:0] coef, bit sign_plus, int amplitude);
    longint reset_code;
    longint signal_code;
    longint offset;
    longint gain;
    longint difference;
    longint product;
    longint rounded;
    logic signed [9:0] offset_field;
    reset_code = conversion_code(reset_decisions, coef);
    signal_code = conversion_code(signal_decisions, coef);
    offset_field = coef[63:54];
    offset = longint'(offset_field);
    gain = longint'({50'd0, coef[53:40]});
    difference = signal_code - (reset_code - (sign_plus ? amplitude : -amplitude)) - 4 * offset;
    product = difference * gain;
    rounded = (product + 64'sd16384) >>> 15;
    if (rounded < 0)
      rounded = 0;
    if (rounded > 4095)
      rounded = 4095;
    return rounded[11:0];
  endfunction

  // CALIBRATION
  function automatic logic [15:0] history_word(logic [12:0] reset_decisions, logic [63:0] coef);
    logic [15:0] word;
    int code;
    code = conversion_code(reset_decisions, coef);
    word = 16'd0;
    word[11:0] = code[11:0];
    for (int j = 0; j < N; j++)
      word[12 + j] = reset_decisions[12 - j];
    return word;
  endfunction

  function automatic logic [63:0] lms_update(logic [12:0] reset_decisions, logic [63:0] coef, logic [15:0] history,
                                             bit sign_plus, int amplitude);
    int code;
    int error;
    int error_sign;
    int delta;
    int value;
    logic [11:0] wrapped;
    logic [63:0] result;
    code = conversion_code(reset_decisions, coef);
    wrapped = 12'(code - int'(history[11:0]) - 2 * (sign_plus ? amplitude : -amplitude));
    error = int'(signed'(wrapped));
    error_sign = (error > 0) ? 1 : (error < 0) ? -1 : 0;
    result = coef;
    for (int j = 0; j < N; j++) begin
      if (reset_decisions[12 - j] != history[12 + j]) begin
        delta = reset_decisions[12 - j] ? 1 : -1;
        value = correction(coef, j) - error_sign * delta;
        if (value < -512)
          value = -512;
        if (value > 511)
          value = 511;
        result[10 * j +: 10] = value[9:0];
      end
    end
    return result;
  endfunction

  // CONVERTER ARRAY ANSWERS AND ROW SYNC EVENTS
  logic [51:0] answers [MAX_EVENTS * 4 * PAIRS];
  logic [3:0] drop_valid [MAX_EVENTS];
  longint row_sync_cycle [MAX_EVENTS];
  int event_count = 0;

  function automatic int answer_index(int event_index, int partition, int pair);
    return (event_index * 4 + partition) * PAIRS + pair;
  endfunction

  // READOUTS SEEN ON THE COLUMN BUS
  typedef struct packed {
    longint start;
    logic [3:0] partitions;
    int event_index;
  } readout_t;

  readout_t readouts [$];
  longint readout_starts [$];
  int readout_events [$];

  // EXPECTED OUTPUT
  logic [97:0] expected_words [$];
  logic [97:0] model_words [$];
  logic [3:0] expected_reads [$];
  bit case_stream = 0;
  int words_checked = 0;
  int lines_checked = 0;
  int latency_min = 1000;
  int latency_max = -1;

  // One pixel lane of an expected word may take either of two values, when a
  // coefficient write races the conversion that reads it. The entries are
  // keyed by word number; seen is 0 for the old word, 1 for the new one, -1
  // when both give the same pixel and -2 until the word has come.
  int alternate_lsb [int];
  logic [11:0] alternate_pixel [int];
  int alternate_seen [int];

  function automatic void expect_alternate(int word, int lsb, logic [11:0] pixel);
    alternate_lsb[word] = lsb;
    alternate_pixel[word] = pixel;
    alternate_seen[word] = -2;
  endfunction

  function automatic void clear_alternates();
    alternate_lsb.delete();
    alternate_pixel.delete();
    alternate_seen.delete();
  endfunction

  // MODEL REGISTERS
  logic [31:0] ctrl = CTRL_RESET;
  logic [31:0] window = WINDOW_RESET;
  logic [31:0] dither = 32'd0;
  logic [31:0] status = 32'd0;

  // MODEL SEQUENCER
  logic [10:0] row_number;
  logic [5:0] cal_count;
  bit pin_sign = 1'b1;
  bit previous_sign = 1'b1;
  bit accepted_once = 0;
  longint last_accept;
  bit [3:0] read_previous;
  bit first_pending = 0;
  bit bist_running = 0;
  bit last_accepted;
  bit [3:0] last_reads;
  bit [3:0] last_cal;
  int last_phase;

  // MODEL MEMORIES
  logic [63:0] coef [COLUMNS];
  logic [63:0] coef_before [COLUMNS];
  logic [15:0] history [COLUMNS];
  int lms_event [COLUMNS];

  function automatic void model_core_reset();
    row_number = 11'd0;
    cal_count = 6'd0;
    pin_sign = 1'b1;
    previous_sign = 1'b1;
    accepted_once = 1'b0;
    read_previous = 4'd0;
    first_pending = 1'b0;
    bist_running = 1'b0;
  endfunction

  function automatic void model_cfg_reset();
    ctrl = CTRL_RESET;
    window = WINDOW_RESET;
    dither = 32'd0;
    status = 32'd0;
  endfunction

  function automatic void model_init();
    for (int c = 0; c < COLUMNS; c++) begin
      coef[c] = 64'd0;
      coef_before[c] = 64'd0;
      history[c] = 16'd0;
      lms_event[c] = -1;
    end
    for (int i = 0; i < MAX_EVENTS; i++)
      drop_valid[i] = 4'd0;
    model_core_reset();
    model_cfg_reset();
  endfunction

  // One row_sync as the specification's sequencer sees it. The expected line is
  // built at once, because no read of the row can see a write-back of the same row.
  function automatic void model_row_sync(int event_index, bit first, longint at_cycle);
    bit [3:0] reads;
    bit [3:0] cal;
    bit sign_plus;
    int phase;
    int amplitude;
    int column;
    logic [10:0] first_row;
    logic [10:0] last_row;
    logic [51:0] answer;
    logic [12:0] reset_decisions;
    logic [12:0] signal_decisions;
    logic [15:0] new_history;
    logic [95:0] word;
    logic [15:0] crc;
    logic [97:0] entry;

    row_number = first ? 11'd0 : row_number + 11'd1;
    sign_plus = previous_sign;
    previous_sign = pin_sign;
    pin_sign = !pin_sign;

    last_accepted = !accepted_once || (at_cycle - last_accept >= ROW_CYCLES);
    if (last_accepted) begin
      accepted_once = 1'b1;
      last_accept = at_cycle;
    end else begin
      status[0] = 1'b1;
    end

    first_row = window[10:0];
    last_row = window[26:16];
    amplitude = int'(dither[7:0]);
    for (int p = 0; p < 4; p++) begin
      reads[p] = last_accepted && ctrl[0] && ctrl[4 + p] && !bist_running
                 && (row_number >= first_row) && (row_number <= last_row);
      cal[p] = ctrl[1] && reads[p] && read_previous[p] && !first;
      read_previous[p] = reads[p];
    end
    if (first)
      first_pending = 1'b1;
    phase = (int'(cal_count) + int'(cal_count) / 8) % 8;
    if (cal != 4'd0)
      cal_count = cal_count + 6'd1;
    last_reads = reads;
    last_cal = cal;
    last_phase = phase;
    if (reads == 4'd0)
      return;

    for (int p = 0; p < 4; p++)
      if (reads[p] && drop_valid[event_index][p])
        status[4 + p] = 1'b1;

    crc = 16'hFFFF;
    for (int k = 0; k < PAIRS; k++) begin
      word = 96'd0;
      for (int p = 0; p < 4; p++) begin
        if (!reads[p])
          continue;
        answer = answers[answer_index(event_index, p, k)];
        for (int lane = 0; lane < 2; lane++) begin
          column = 512 * p + 2 * k + lane;
          reset_decisions = answer[26 * lane +: 13];
          signal_decisions = answer[26 * lane + 13 +: 13];
          word[24 * p + 12 * lane +: 12] = pixel_value(reset_decisions, signal_decisions, coef[column],
                                                       sign_plus, amplitude);
          new_history = history_word(reset_decisions, coef[column]);
          if (cal[p] && (k % 8 == phase)) begin
            coef_before[column] = coef[column];
            coef[column] = lms_update(reset_decisions, coef[column], history[column], sign_plus, amplitude);
            lms_event[column] = event_index;
          end
          history[column] = new_history;
        end
      end
      entry = {(k == 0) && first_pending, 1'b0, word};
      if (case_stream)
        model_words.push_back(entry);
      else
        expected_words.push_back(entry);
      crc = crc_update(crc, word);
    end
    entry = {1'b0, 1'b1, 80'd0, crc};
    if (case_stream)
      model_words.push_back(entry);
    else
      expected_words.push_back(entry);
    first_pending = 1'b0;
    expected_reads.push_back(reads);
  endfunction

endpackage
