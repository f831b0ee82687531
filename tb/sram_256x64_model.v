`timescale 1ns/1ps
// Slot-map SRAM model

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

  wire  [63:0] array_dout;
  logic [63:0] stuck_mask;
  logic [63:0] stuck_value;
  string       stuck_text;
  string       path;
  int          slice;
  int          bank;
  int          bit_index;
  int          value;

  // The kit's own array and BIST multiplexer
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
    .A_DIN       (A_DIN),
    .A_DOUT      (array_dout),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  function automatic bit has_text(input string whole, input string part);
    for (int start = 0; start + part.len() <= whole.len(); start++)
      if (whole.substr(start, start + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Take a stuck read-data bit from +stuck_bit=SLICE.BANK.BIT.VALUE
  // The bank is found by its instance name, which keeps the text g_bank[N]
  // in the RTL and in every netlist of the slice.
  initial begin
    stuck_mask = 64'd0;
    stuck_value = 64'd0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_bit=%s", stuck_text)
        && $sscanf(stuck_text, "%d.%d.%d.%d", slice, bank, bit_index, value) == 4
        && has_text(path, $sformatf("u_slice%0d", slice))
        && has_text(path, $sformatf("g_bank[%0d]", bank))) begin
      stuck_mask[bit_index] = 1'b1;
      stuck_value[bit_index] = value[0];
      $display("%s: A_DOUT[%0d] stuck at %0d", path, bit_index, value[0]);
    end
  end

  assign A_DOUT = (array_dout & ~stuck_mask) | (stuck_value & stuck_mask);

endmodule
