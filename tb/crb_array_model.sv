// Converter array model that answers each column request two cycles later.
module crb_array_model (
  input  logic         clk_core,
  input  logic         strobe,
  input  logic         in_reset,
  input  logic         noise,
  input  logic [3:0]   col_req,
  input  logic [31:0]  col_sel,
  output logic [3:0]   col_valid,
  output logic [207:0] col_data
);
  import crb_tb_pkg::*;

  bit [3:0] active = 0;
  longint start [4];
  int next_pair [4];
  int event_of [4];

  bit [3:0] answer_due = 0;
  logic [51:0] answer_data [4];
  bit [3:0] answer_valid = 0;

  initial begin
    col_valid = 4'd0;
    col_data = 208'd0;
  end

  function automatic int event_before(longint at_cycle);
    for (int i = event_count - 1; i >= 0; i--)
      if (row_sync_cycle[i] < at_cycle)
        return i;
    return -1;
  endfunction

  // Partitions that start in the same cycle share one readout record; a start
  // less than a row after the previous one means the partitions left lockstep.
  function automatic void record_start(int partition, int event_index);
    readout_t entry;
    if (readouts.size() > 0 && readouts[$].start == cycle) begin
      entry = readouts[$];
      entry.partitions[partition] = 1'b1;
      readouts[$] = entry;
      return;
    end
    if (readout_starts.size() > 0 && cycle - readout_starts[$] < ROW_CYCLES)
      fail($sformatf("partition %0d started a readout %0d cycles after the previous start", partition,
                     cycle - readout_starts[$]));
    entry.start = cycle;
    entry.partitions = 4'd0;
    entry.partitions[partition] = 1'b1;
    entry.event_index = event_index;
    readouts.push_back(entry);
    readout_starts.push_back(cycle);
    readout_events.push_back(event_index);
  endfunction

  // REQUESTS
  always @(posedge strobe) begin
    for (int p = 0; p < 4; p++) begin
      logic [7:0] pair;
      answer_due[p] = 1'b0;
      pair = col_sel[8 * p +: 8];
      if (in_reset) begin
        active[p] = 1'b0;
        if (col_req[p]) begin
          answer_due[p] = 1'b1;
          answer_data[p] = {20'($urandom), $urandom};
          answer_valid[p] = 1'b1;
        end
        continue;
      end
      if (!col_req[p]) begin
        if (pair != 8'd0)
          fail($sformatf("col_sel of partition %0d is %0d without col_req", p, pair));
        if (active[p] && cycle == start[p] + read_slot(next_pair[p])) begin
          fail($sformatf("partition %0d did not request pair %0d", p, next_pair[p]));
          active[p] = 1'b0;
        end
        continue;
      end
      if (!active[p]) begin
        if (pair != 8'd0)
          fail($sformatf("partition %0d requested pair %0d outside a readout", p, pair));
        event_of[p] = event_before(cycle);
        if (event_of[p] < 0) begin
          fail($sformatf("partition %0d requested a pair before any row_sync", p));
          event_of[p] = 0;
        end
        active[p] = 1'b1;
        start[p] = cycle;
        next_pair[p] = 1;
        record_start(p, event_of[p]);
      end else begin
        if (int'(pair) != next_pair[p] || cycle != start[p] + read_slot(next_pair[p]))
          fail($sformatf("partition %0d requested pair %0d at row cycle %0d, expected pair %0d at %0d", p, pair,
                         cycle - start[p], next_pair[p], read_slot(next_pair[p])));
        next_pair[p] = int'(pair) + 1;
        if (next_pair[p] == PAIRS)
          active[p] = 1'b0;
      end
      answer_due[p] = 1'b1;
      answer_data[p] = answers[answer_index(event_of[p], p, int'(pair))];
      answer_valid[p] = !drop_valid[event_of[p]][p];
    end
  end

  // ANSWERS
  // Outside an answer the bus either holds its last word or, in noise mode,
  // carries random data and a random col_valid that the design must ignore.
  always @(negedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      if (answer_due[p]) begin
        col_data[52 * p +: 52] = answer_data[p];
        col_valid[p] = answer_valid[p];
      end else if (noise) begin
        col_data[52 * p +: 52] = {20'($urandom), $urandom};
        col_valid[p] = 1'($urandom);
      end else begin
        col_valid[p] = 1'b0;
      end
    end
  end

endmodule
