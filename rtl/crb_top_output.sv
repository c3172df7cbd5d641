// Output stage that gathers the partitions' pixels and closes each line with its CRC.
module crb_top_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable_next,
  input  logic        line_first,
  input  logic [3:0]  part_pix_valid,
  input  logic [95:0] part_pix_data,
  output logic        pix_valid,
  output logic        pix_crc,
  output logic        pix_first,
  output logic [95:0] pix_data
);

  localparam logic [15:0] CRC_INIT = 16'hFFFF;
  localparam logic [15:0] CRC_POLY = 16'h1021;

  logic        enable;
  logic        stage_clk;
  logic [3:0]  tap_valid;
  logic [95:0] tap_data;
  logic        gather_valid;
  logic [95:0] gather_data;
  logic [7:0]  word_count;
  logic        crc_due;
  logic [15:0] crc;
  logic [15:0] crc_next;

  // LINE CRC EQUATIONS
  // The serial register (bit 95 first) is linear, so each bit of the next CRC
  // is the XOR of the state and data bits whose single-bit response reaches
  // it. The sets are found here at elaboration, so that each bit becomes one
  // balanced XOR tree and not a chain of 96 steps.
  function automatic logic [111:0] crc_taps(input logic [3:0] target);
    logic [111:0] taps;
    logic [15:0]  state;
    logic [95:0]  word;
    for (int source = 0; source < 112; source++) begin
      {state, word} = 112'(1) << source;
      for (int position = 95; position >= 0; position--) begin
        state = {state[14:0], 1'b0} ^ ((state[15] ^ word[position]) ? CRC_POLY : 16'h0000);
      end
      taps[source] = state[target];
    end
    return taps;
  endfunction

  for (genvar target = 0; target < 16; target++) begin : gen_crc
    localparam logic [111:0] TAPS = crc_taps(4'(target));
    assign crc_next[target] = ^(TAPS & {crc, gather_data});
  end

  // STAGE GATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b1;
    end else begin
      enable <= enable_next;
    end
  end

  crb_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // TAP AND GATHER REGISTERS
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= '0;
      tap_data <= '0;
      gather_valid <= 1'b0;
      gather_data <= '0;
    end else begin
      tap_valid <= part_pix_valid;
      tap_data <= part_pix_data;
      gather_valid <= tap_valid != '0;
      for (int lane = 0; lane < 4; lane++) begin
        gather_data[24*lane +: 24] <= tap_valid[lane] ? tap_data[24*lane +: 24] : 24'd0;
      end
    end
  end

  // OUTPUT REGISTER AND LINE CRC
  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_crc <= 1'b0;
      pix_first <= 1'b0;
      pix_data <= '0;
      word_count <= '0;
      crc_due <= 1'b0;
      crc <= CRC_INIT;
    end else if (gather_valid) begin
      pix_valid <= 1'b1;
      pix_crc <= 1'b0;
      pix_first <= line_first && word_count == '0;
      pix_data <= gather_data;
      word_count <= word_count + 8'd1;
      crc_due <= word_count == 8'hFF;
      crc <= crc_next;
    end else if (crc_due) begin
      pix_valid <= 1'b0;
      pix_crc <= 1'b1;
      pix_first <= 1'b0;
      pix_data <= {80'd0, crc};
      crc_due <= 1'b0;
      crc <= CRC_INIT;
    end else begin
      pix_valid <= 1'b0;
      pix_crc <= 1'b0;
      pix_first <= 1'b0;
      pix_data <= '0;
    end
  end

endmodule
