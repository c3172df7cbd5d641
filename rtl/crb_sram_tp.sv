// Two-port 256x16 history bank: port A reads, port B writes.
module crb_sram_tp (
  input  logic        clk,
  input  logic        read,
  input  logic [7:0]  read_addr,
  output logic [15:0] rdata,
  input  logic        write,
  input  logic [7:0]  write_addr,
  input  logic [15:0] wdata,
  input  logic        bist_en,
  input  logic        bist_enable,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_wdata
);

  // March steps run on port A; port B stays idle in BIST mode.
  RM_IHPSG13_2P_256x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read),
    .A_WEN       (1'b0),
    .A_REN       (read),
    .A_ADDR      (read_addr),
    .A_DIN       (16'h0000),
    .A_BM        (16'h0000),
    .A_DLY       (1'b1),
    .A_DOUT      (rdata),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_wdata),
    .A_BIST_BM   (16'hFFFF),
    .B_CLK       (clk),
    .B_MEN       (write),
    .B_WEN       (write),
    .B_REN       (1'b0),
    .B_ADDR      (write_addr),
    .B_DIN       (wdata),
    .B_BM        (16'hFFFF),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'h00),
    .B_BIST_DIN  (16'h0000),
    .B_BIST_BM   (16'h0000)
  );

endmodule
