// Header queue SRAM wrapper

module sram_512x32 (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enable,
  input  wire        write,
  input  wire [8:0]  address,
  input  wire [31:0] write_data,
  output wire [31:0] read_data,
  input  wire        bist_enable,
  input  wire        bist_memory_enable,
  input  wire        bist_write,
  input  wire        bist_read,
  input  wire [8:0]  bist_address,
  input  wire [31:0] bist_write_data
);

  reg read_last;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   ({32{1'b1}})
  );

  // Track reads for the multicycle check
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      read_last <= 1'b0;
    else
      read_last <= enable & ~write & ~bist_enable;
  end

  // Read data is captured two edges after the read, as the timing
  // constraints allow, so no access may follow a read in the next cycle.
  always @(posedge clk) begin
    if (rst_n && read_last)
      assert (!enable) else $error("header SRAM accessed in the cycle after a read");
  end

endmodule
