// Core side of the configuration bridge, which hands accesses to the partitions.
module crb_top_bridge (
  input  logic         clk,
  input  logic         rst_n,

  // CONFIGURATION SIDE
  input  logic         cfg_toggle,
  input  logic         cfg_active,
  input  logic         request,
  input  logic         request_bist,
  input  logic [1:0]   request_partition,
  output logic         cfg_aligned,              // this cycle began on a clk_cfg edge
  output logic         core_active,
  output logic         core_busy,
  output logic         response,
  output logic         response_error,
  output logic [63:0]  response_rdata,

  // CORE SIDE
  input  logic         bist_busy,
  output logic         bist_start,
  output logic [3:0]   coef_issue,
  output logic [3:0]   access_busy,
  input  logic [3:0]   coef_done,
  input  logic [255:0] coef_rdata
);

  logic        toggle_seen;
  logic        toggle_seen_last;
  logic [1:0]  partition;
  logic        orphan;                           // requester was reset meanwhile
  logic        response_pending;

  logic        capture;
  logic        issue;
  logic        refuse;
  logic        done;
  logic        deliver;

  // CLOCK PHASE
  // clk_cfg rises on every second clk_core edge. The toggle register of the
  // configuration side changes on those edges, so a change seen between the
  // last two samples marks the cycle that began on a common edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      toggle_seen_last <= 1'b0;
      cfg_aligned <= 1'b0;
      core_active <= 1'b0;
    end else begin
      toggle_seen <= cfg_toggle;
      toggle_seen_last <= toggle_seen;
      cfg_aligned <= toggle_seen ^ toggle_seen_last;
      core_active <= 1'b1;
    end
  end

  // REQUEST
  // A request is held for one clk_cfg cycle and taken at the middle edge.
  assign capture = request && cfg_aligned;
  assign bist_start = capture && request_bist;
  assign issue = capture && !request_bist && !bist_busy;
  assign refuse = capture && !request_bist && bist_busy;
  assign done = core_busy && coef_done[partition];
  assign deliver = bist_start || refuse || (done && !orphan && cfg_active);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      partition <= '0;
      orphan <= 1'b0;
      coef_issue <= '0;
    end else begin
      coef_issue <= issue ? 4'(1) << request_partition : '0;
      if (issue) begin
        core_busy <= 1'b1;
        partition <= request_partition;
        orphan <= 1'b0;
      end else begin
        if (done) begin
          core_busy <= 1'b0;
        end
        if (core_busy && !cfg_active) begin
          orphan <= 1'b1;
        end
      end
    end
  end

  always_comb begin
    access_busy = '0;
    access_busy[partition] = core_busy;
  end

  // RESPONSE
  // The response changes only on edges between clk_cfg edges, so it is held
  // across exactly one clk_cfg edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= 1'b0;
      response_pending <= 1'b0;
      response_error <= 1'b0;
      response_rdata <= '0;
    end else begin
      if (!cfg_active) begin
        response <= 1'b0;
        response_pending <= 1'b0;
      end else if (cfg_aligned) begin
        response <= deliver || response_pending;
        response_pending <= 1'b0;
      end else if (deliver) begin
        response_pending <= 1'b1;
      end
      if (deliver) begin
        response_error <= refuse;
        response_rdata <= coef_rdata[64*partition +: 64];
      end
    end
  end

endmodule
