// SEC-DED decoder

module slice_ecc_decode (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [63:0] word,
  output wire [56:0] entry,
  output wire        corrected,
  output wire        uncorrectable
);

  function [5:0] data_position;
    input integer data_bit;
    integer index;
    integer position;
    begin
      position = 3;
      for (index = 0; index < data_bit; index = index + 1) begin
        if ((position & (position - 1)) == 0)
          position = position + 1;
        position = position + 1;
      end
      if ((position & (position - 1)) == 0)
        position = position + 1;
      data_position = position[5:0];
    end
  endfunction

  wire [6:0]  expected;
  reg  [56:0] stage_entry;
  reg  [5:0]  syndrome;
  reg         parity_error;
  wire [56:0] flip;

  // Recompute the check bits
  slice_ecc_encode u_encode (
    .entry (word[56:0]),
    .check (expected)
  );

  // Split the decode at the syndrome, which fans out to every entry bit
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_entry <= 57'd0;
      syndrome <= 6'd0;
      parity_error <= 1'b0;
    end else begin
      stage_entry <= word[56:0];
      syndrome <= expected[5:0] ^ word[62:57];
      parity_error <= ^{expected, word[63:57]};
    end
  end

  // Flip the entry bit that the syndrome names
  genvar data_index;
  generate
    for (data_index = 0; data_index < 57; data_index = data_index + 1) begin : g_flip
      localparam [5:0] POSITION = data_position(data_index);
      assign flip[data_index] = parity_error && (syndrome == POSITION);
    end
  endgenerate

  assign entry = stage_entry ^ flip;
  assign corrected = parity_error;
  assign uncorrectable = !parity_error && (syndrome != 6'd0);

endmodule
