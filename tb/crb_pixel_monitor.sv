// Pixel output monitor with its own line CRC, timing checks and scoreboard.
module crb_pixel_monitor (
  input logic        strobe,
  input logic        in_reset,
  input logic        pix_valid,
  input logic        pix_crc,
  input logic        pix_first,
  input logic [95:0] pix_data
);
  import crb_tb_pkg::*;

  bit in_line = 0;
  bit missing_reported = 0;
  bit latency_reported = 0;
  int word_index = 0;
  logic [15:0] crc;
  readout_t line;
  longint last_word_cycle = 0;
  int model_mismatches = 0;
  bit crc_from_words = 0;
  int line_wrong = 0;
  int wrong_by_line [$];                 // wrong words of each finished line

  function automatic longint next_word_cycle();
    if (word_index < PAIRS)
      return line.start + read_slot(word_index) + 2 + LATENCY;
    return last_word_cycle + 1;
  endfunction

  function automatic void start_line();
    logic [3:0] reads;
    if (readouts.size() == 0) begin
      fail("pixel line without a readout on the column bus");
      line.start = cycle - 2 - LATENCY;
      line.partitions = 4'd0;
      line.event_index = -1;
    end else begin
      line = readouts.pop_front();
    end
    if (expected_reads.size() > 0) begin
      reads = expected_reads.pop_front();
      if (reads != line.partitions)
        fail($sformatf("row of row_sync event %0d read by partitions %b, expected %b", line.event_index,
                       line.partitions, reads));
    end
    in_line = 1'b1;
    line_wrong = 0;
    word_index = 0;
    crc = 16'hFFFF;
    missing_reported = 1'b0;
    latency_reported = 1'b0;
  endfunction

  function automatic void check_word();
    logic [97:0] actual;
    logic [97:0] expected;
    int latency;
    actual = {pix_first, pix_crc, pix_data};

    // LINE STRUCTURE
    if (pix_valid && pix_crc)
      fail("pix_valid and pix_crc together");
    if (!in_line) begin
      if (pix_crc)
        fail("CRC word outside a line");
      else
        start_line();
    end
    if (in_line && pix_valid) begin
      if (word_index >= PAIRS)
        fail("more than 256 data words in a line");
      latency = int'(cycle - (line.start + read_slot(word_index) + 2));
      if (latency < latency_min)
        latency_min = latency;
      if (latency > latency_max)
        latency_max = latency;
      if (latency != LATENCY && !latency_reported) begin
        fail($sformatf("pixel word %0d came %0d cycles after its pair was sampled, expected %0d", word_index,
                       latency, LATENCY));
        latency_reported = 1'b1;
      end
      crc = crc_update(crc, pix_data);
      word_index++;
      last_word_cycle = cycle;
    end else if (in_line && pix_crc) begin
      if (word_index != PAIRS)
        fail($sformatf("CRC word after %0d data words", word_index));
      if (cycle != last_word_cycle + 1 || cycle != line.start + CRC_ROW_CYCLE)
        fail($sformatf("CRC word at row cycle %0d, expected %0d", cycle - line.start, CRC_ROW_CYCLE));
      if (pix_data[15:0] != crc)
        fail($sformatf("line CRC 0x%04h, own CRC of the words received 0x%04h", pix_data[15:0], crc));
      if (pix_data[95:16] != 80'd0 || pix_first)
        fail("CRC word with bits above 15 or pix_first set");
      in_line = 1'b0;
      lines_checked++;
    end

    // SCOREBOARD
    if (expected_words.size() == 0) begin
      line_wrong++;
      fail($sformatf("unexpected output word %0d: 0x%025h", words_checked, actual));
    end else begin
      expected = expected_words.pop_front();
      if (alternate_lsb.exists(words_checked)) begin
        logic [97:0] other;
        other = expected;
        other[alternate_lsb[words_checked] +: 12] = alternate_pixel[words_checked];
        if (actual == expected && actual != other) begin
          alternate_seen[words_checked] = 0;
        end else if (actual == other && actual != expected) begin
          alternate_seen[words_checked] = 1;
          crc_from_words = 1'b1;
        end else if (actual == expected) begin
          alternate_seen[words_checked] = -1;
        end else begin
          line_wrong++;
          fail($sformatf("output word %0d: data 0x%024h, expected 0x%024h or 0x%024h", words_checked,
                         actual[95:0], expected[95:0], other[95:0]));
        end
        expected = actual;
      end
      if (pix_crc && crc_from_words) begin
        crc_from_words = 1'b0;
        expected = actual;
      end
      if (expected != actual) begin
        line_wrong++;
        fail($sformatf("output word %0d: got first %b crc %b data 0x%024h, expected first %b crc %b data 0x%024h",
                       words_checked, actual[97], actual[96], actual[95:0], expected[97], expected[96],
                       expected[95:0]));
      end
    end
    if (pix_crc)
      wrong_by_line.push_back(line_wrong);
    if (case_stream) begin
      if (model_words.size() == 0) begin
        model_mismatches++;
      end else begin
        expected = model_words.pop_front();
        if (expected != actual) begin
          model_mismatches++;
          note($sformatf("output word %0d differs from the testbench's own model: 0x%025h", words_checked,
                         expected));
        end
      end
    end
    words_checked++;
  endfunction

  always @(posedge strobe) begin
    if (in_reset) begin
      in_line = 1'b0;
    end else if (pix_valid || pix_crc) begin
      check_word();
    end else begin
      if (pix_first || pix_data != 96'd0)
        fail("pix_first or pix_data not 0 in a cycle without a word");
      if (in_line && !missing_reported && cycle >= next_word_cycle()) begin
        fail($sformatf("word %0d of the line missing at row cycle %0d", word_index, cycle - line.start));
        missing_reported = 1'b1;
      end
    end
  end

endmodule
