// SEC-DED encoder

module slice_ecc_encode (
  input  wire [56:0] entry,
  output wire [6:0]  check
);

  // Entry bits take the Hamming positions from 3 to 63 that are not powers
  // of two, and check bit i covers every position with bit i set.
  function [56:0] coverage;
    input integer check_bit;
    integer data_bit;
    integer position;
    begin
      coverage = 57'd0;
      position = 3;
      for (data_bit = 0; data_bit < 57; data_bit = data_bit + 1) begin
        if ((position & (position - 1)) == 0)
          position = position + 1;
        coverage[data_bit] = ((position >> check_bit) % 2) == 1;
        position = position + 1;
      end
    end
  endfunction

  wire [5:0] hamming;

  genvar check_index;
  generate
    for (check_index = 0; check_index < 6; check_index = check_index + 1) begin : g_check
      localparam [56:0] COVER = coverage(check_index);
      assign hamming[check_index] = ^(entry & COVER);
    end
  endgenerate

  // Overall parity makes the whole word even
  assign check = {^{hamming, entry}, hamming};

endmodule
