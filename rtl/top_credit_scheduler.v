// Die-credit scheduler

module top_credit_scheduler (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cr_valid,
  input  wire [31:0] cr_dies,
  input  wire [3:0]  die_req,
  output reg  [3:0]  die_grant,
  output wire [11:0] die_grant_id,
  output reg         overflow
);

  reg  [31:0] credit_in;
  reg  [3:0]  requested;
  wire [31:0] lost;

  // Register the credit port and the slice requests
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_in <= 32'd0;
      requested <= 4'd0;
    end else begin
      credit_in <= cr_dies & {32{cr_valid}};
      requested <= die_req;
    end
  end

  genvar s;
  genvar d;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      reg  [4:0] pending;
      reg  [2:0] grant_id;
      reg  [2:0] winner;
      wire [7:0] holds_credit;
      wire [7:0] grant;
      integer    i;

      for (d = 0; d < 8; d = d + 1) begin : g_die
        reg [3:0] count;

        assign holds_credit[d] = count != 4'd0;
        assign lost[8*s+d] = credit_in[8*s+d] & ~grant[d] & (count == 4'd15);

        // Add returns and take grants, both in one cycle
        always @(posedge clk or negedge rst_n) begin
          if (!rst_n)
            count <= 4'd0;
          else if (credit_in[8*s+d] && !grant[d] && count != 4'd15)
            count <= count + 4'd1;
          else if (grant[d] && !credit_in[8*s+d])
            count <= count - 4'd1;
        end
      end

      top_arbiter #(
        .WIDTH (8)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (holds_credit),
        .enable  (pending != 5'd0),
        .grant   (grant)
      );

      always @* begin
        winner = 3'd0;
        for (i = 0; i < 8; i = i + 1) begin
          if (grant[i])
            winner = i[2:0];
        end
      end

      // Count units still waiting for a die
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          pending <= 5'd0;
        else if (requested[s] && !(|grant))
          pending <= pending + 5'd1;
        else if (!requested[s] && (|grant))
          pending <= pending - 5'd1;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          die_grant[s] <= 1'b0;
          grant_id <= 3'd0;
        end else begin
          die_grant[s] <= |grant;
          if (|grant)
            grant_id <= winner;
        end
      end

      assign die_grant_id[3*s+2:3*s] = grant_id;

      always @(posedge clk) begin
        if (rst_n && requested[s])
          assert (pending != 5'd31) else $error("slice %0d: pending die requests overflow", s);
      end
    end
  endgenerate

  // Keep the overflow error until reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      overflow <= 1'b0;
    else if (|lost)
      overflow <= 1'b1;
  end

endmodule
