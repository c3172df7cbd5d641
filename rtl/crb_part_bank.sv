// Slot owner of one coefficient bank, with its write-back queue and the cancel rule.
module crb_part_bank
  import crb_pkg::*;
(
  input  logic                        clk,
  input  logic                        calibration_clk,
  input  logic                        rst_n,
  input  logic                        read_next,
  input  logic [PAIR_BITS-1:0]        read_pair_next,
  input  logic                        host_next,          // host access takes the next slot
  input  logic                        host_write,         // held until the access is done
  input  logic [PAIR_BITS-1:0]        host_pair,
  input  logic [CORRECTION_FIELD-1:0] host_corrections,
  input  logic                        push,               // pair cycle 4, queued at 5
  input  logic [PAIR_BITS-1:0]        push_pair,
  input  logic [CORRECTION_FIELD-1:0] push_corrections,
  output logic                        macro_enable,
  output logic                        macro_write,
  output logic                        macro_read,
  output logic [PAIR_BITS-1:0]        macro_address,
  output logic [CORRECTION_FIELD-1:0] macro_corrections,
  output logic                        host_slot,          // the macro serves the host in this cycle
  output logic                        busy
);

  localparam logic [2:0] AGE_OLD = 3'd7;
  localparam logic [2:0] AGE_RECENT = 3'd5;

  // HOST WRITE IN PROGRESS
  logic host_writing;

  assign host_writing = host_slot && host_write;

  // QUEUE STATE
  logic [1:0]                  entry_valid;
  logic                        older;               // entry pushed first, while both are valid
  logic [PAIR_BITS-1:0]        entry_pair [2];
  logic [CORRECTION_FIELD-1:0] entry_corrections [2];

  // CANCEL BY A HOST WRITE
  logic [1:0] eligible;

  for (genvar entry = 0; entry < 2; entry++) begin : g_cancel
    assign eligible[entry] = entry_valid[entry] && !(host_writing && entry_pair[entry] == host_pair);
  end

  // A pair that was read before a host write to its column and is pushed after
  // it must not be queued. Such a write is either in progress in the push cycle
  // or is the last one recorded, with an age below AGE_RECENT, which places it
  // after the pair's read slot. The host has one access outstanding, so its
  // writes are at least eight cycles apart and one record is enough.
  logic [PAIR_BITS-1:0] last_write_pair;
  logic [2:0]           last_write_age;
  logic                 push_cancel;
  logic                 keep;

  assign push_cancel = (host_writing && host_pair == push_pair) || (last_write_age < AGE_RECENT && last_write_pair == push_pair);
  assign keep = push && !push_cancel;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_age <= AGE_OLD;
    end else if (host_writing) begin
      last_write_age <= '0;
    end else if (last_write_age != AGE_OLD) begin
      last_write_age <= last_write_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (host_writing) begin
      last_write_pair <= host_pair;
    end
  end

  // SLOT OF THE NEXT CYCLE
  // A host access in a slot drops the write-back that it displaces.
  logic head;
  logic serve;
  logic write_back_next;
  logic target;

  assign head = eligible[older] ? older : !older;
  assign serve = !read_next && eligible != '0;
  assign write_back_next = serve && !host_next;
  assign target = entry_valid[0];

  // QUEUE UPDATE
  logic [1:0] remaining;

  for (genvar entry = 0; entry < 2; entry++) begin : g_remaining
    assign remaining[entry] = eligible[entry] && !(serve && head == entry);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
      older <= 1'b0;
    end else begin
      entry_valid <= remaining;
      if (keep) begin
        entry_valid[target] <= 1'b1;
        older <= remaining[!target] ? !target : target;
      end
    end
  end

  always_ff @(posedge calibration_clk) begin
    if (push) begin
      entry_pair[target] <= push_pair;
      entry_corrections[target] <= push_corrections;
    end
  end

  assign busy = entry_valid != '0;

  // MACRO CONTROL
  logic source;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macro_enable <= 1'b0;
      macro_write <= 1'b0;
      macro_read <= 1'b0;
      host_slot <= 1'b0;
    end else begin
      macro_enable <= read_next || host_next || write_back_next;
      macro_write <= (host_next && host_write) || write_back_next;
      macro_read <= read_next || (host_next && !host_write);
      host_slot <= host_next;
    end
  end

  always_ff @(posedge clk) begin
    source <= head;
    if (read_next) begin
      macro_address <= read_pair_next;
    end else if (host_next) begin
      macro_address <= host_pair;
    end else begin
      macro_address <= entry_pair[head];
    end
  end

  // The entry stays intact while the macro writes it, since a push goes only
  // to an entry that was free before the edge.
  assign macro_corrections = host_slot ? host_corrections : entry_corrections[source];

endmodule
