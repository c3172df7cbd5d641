// Single-port 256x64 SRAM model: the PDK's behavioral core, with a stuck bit that a run can select.
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  // FAULT SELECTION
  // +fault_macro gives the end of this instance's path, for example
  // u_part2.u_even_coefficients.u_macro. Without it the model is the PDK's.
  bit    faulty = 1'b0;
  int    fault_address = 0;
  int    fault_bit = 0;
  int    fault_value = 0;
  string fault_macro;
  string path;

  // The initial block declares nothing, so %m names the instance and not a
  // block inside it.
  initial begin
    path = $sformatf("%m");
    if ($value$plusargs("fault_macro=%s", fault_macro) && fault_macro.len() < path.len()
        && path.substr(path.len() - fault_macro.len() - 1, path.len() - 1) == {".", fault_macro}) begin
      void'($value$plusargs("fault_address=%d", fault_address));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      if (fault_address < 0 || fault_address > 255 || fault_bit < 0 || fault_bit > 63)
        $error("%m: no bit %0d in word %0d", fault_bit, fault_address);
      faulty = 1'b1;
      $display("%m: bit %0d of word %0d stuck at %0d", fault_bit, fault_address, fault_value != 0);
    end
  end

  // STUCK CELL
  // Every write of the faulty word stores the stuck value in that bit, on
  // whichever port the core selects, so reads and write-through see it too.
  // The cell holds its start value until the first such write.
  function automatic logic [63:0] stuck(logic [7:0] address, logic [63:0] data);
    logic [63:0] word;
    word = data;
    if (faulty && address == 8'(fault_address))
      word[fault_bit] = fault_value != 0;
    return word;
  endfunction

  // PDK CORE
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) i_SRAM_1P_behavioral_bm_bist (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (stuck(A_ADDR, A_DIN)),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (stuck(A_BIST_ADDR, A_BIST_DIN)),
    .A_BIST_BM   (A_BIST_BM)
  );

endmodule
