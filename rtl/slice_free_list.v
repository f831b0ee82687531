// Unit context free list

module slice_free_list #(
  parameter OPEN_UNITS = 16
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       clear,
  input  wire       pop,
  input  wire       release_valid,
  input  wire [4:0] release_unit,
  output reg        head_valid,
  output reg  [4:0] head_unit,
  output wire       all_free
);

  reg  [OPEN_UNITS-1:0] free_mask;
  reg  [OPEN_UNITS-1:0] mask_next;
  reg  [4:0]            first_free;
  wire [31:0]           free_padded;

  integer index;
  integer search;

  // Remove the popped head and add the released context
  always @(*) begin
    mask_next = free_mask;
    for (index = 0; index < OPEN_UNITS; index = index + 1) begin
      if (pop && head_unit == index[4:0])
        mask_next[index] = 1'b0;
      if (release_valid && release_unit == index[4:0])
        mask_next[index] = 1'b1;
    end
  end

  // Find the lowest free context for the next cycle
  always @(*) begin
    first_free = 5'd0;
    for (search = OPEN_UNITS - 1; search >= 0; search = search - 1) begin
      if (mask_next[search])
        first_free = search[4:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_mask <= {OPEN_UNITS{1'b1}};
      head_valid <= 1'b1;
      head_unit <= 5'd0;
    end else if (clear) begin
      free_mask <= {OPEN_UNITS{1'b1}};
      head_valid <= 1'b1;
      head_unit <= 5'd0;
    end else begin
      free_mask <= mask_next;
      head_valid <= |mask_next;
      head_unit <= first_free;
    end
  end

  assign all_free = &free_mask;
  assign free_padded = {{(32 - OPEN_UNITS){1'b0}}, free_mask};

  // Check that only free contexts leave and only busy ones return
  always @(posedge clk) begin
    if (rst_n && pop)
      assert (head_valid) else $error("context taken from an empty free list");
    if (rst_n && release_valid)
      assert (!free_padded[release_unit]) else $error("free context released");
  end

endmodule
