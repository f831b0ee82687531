// Round-robin arbiter

module top_arbiter #(
  parameter WIDTH = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [WIDTH-1:0] request,
  input  wire             enable,
  output reg  [WIDTH-1:0] grant
);

  reg [WIDTH-1:0] last;
  reg [WIDTH-1:0] after_last;
  reg [WIDTH-1:0] upper;
  reg             found;
  integer         i;

  // Mask the requesters above the last grant
  always @* begin
    after_last = {WIDTH{1'b0}};
    for (i = 1; i < WIDTH; i = i + 1)
      after_last[i] = after_last[i-1] | last[i-1];
  end

  // Take the first request above the last grant, else the first overall
  always @* begin
    upper = request & after_last;
    grant = {WIDTH{1'b0}};
    found = 1'b0;
    for (i = 0; i < WIDTH; i = i + 1) begin
      if (upper[i] && !found) begin
        grant[i] = enable;
        found = 1'b1;
      end
    end
    for (i = 0; i < WIDTH; i = i + 1) begin
      if (request[i] && !found) begin
        grant[i] = enable;
        found = 1'b1;
      end
    end
  end

  // Remember the winner, which gets the lowest priority next
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      last <= {1'b1, {(WIDTH-1){1'b0}}};
    else if (|grant)
      last <= grant;
  end

endmodule
