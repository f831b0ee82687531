// Scatter crossbar

module top_crossbar (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire [15:0]  head_valid,
  input  wire [991:0] head_entry,
  input  wire [15:0]  captured,
  output wire [15:0]  pop,
  input  wire [3:0]   in_credit,
  input  wire [3:0]   stop,
  input  wire [3:0]   lane_stall,
  output reg  [3:0]   out_valid,
  output wire [243:0] out_desc,
  output reg          hold_ages,
  output reg  [15:0]  parity_drop
);

  // Lane L, slice s sits at index 4L+s of the head vectors
  reg  [3:0]  credit_returned;
  wire [15:0] drop;
  wire [15:0] grant_flat;

  genvar s;
  genvar lane;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_slice
      reg  [3:0]  credit;
      reg  [60:0] desc;
      reg  [60:0] granted_entry;
      wire [3:0]  request;
      wire [3:0]  grant;
      wire [3:0]  holding;
      wire [3:0]  corrupt;
      wire        open;
      wire        desc_clk;
      integer     i;

      for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
        assign holding[lane] = head_valid[4*lane+s];
        assign corrupt[lane] = head_entry[62*(4*lane+s)+61];
        assign request[lane] = holding[lane] & ~corrupt[lane];
        assign grant_flat[4*lane+s] = grant[lane];
        assign drop[4*lane+s] = holding[lane] & corrupt[lane];
      end

      assign open = (credit != 4'd0) & ~stop[s];

      top_arbiter #(
        .WIDTH (4)
      ) u_arbiter (
        .clk     (clk),
        .rst_n   (rst_n),
        .request (request),
        .enable  (open),
        .grant   (grant)
      );

      // Select the granted head
      always @* begin
        granted_entry = 61'd0;
        for (i = 0; i < 4; i = i + 1) begin
          if (grant[i])
            granted_entry = granted_entry | head_entry[62*(4*i+s)+60 -: 61];
        end
      end

      // Count intake credits of the slice
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          credit <= 4'd0;
        else if (credit_returned[s] && !(|grant))
          credit <= credit + 4'd1;
        else if (!credit_returned[s] && (|grant))
          credit <= credit - 4'd1;
      end

      // Load the crossbar output register
      always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
          out_valid[s] <= 1'b0;
        else
          out_valid[s] <= |grant;
      end

      clock_gate u_desc_gate (
        .clk         (clk),
        .enable      (|grant),
        .test_enable (test_mode),
        .gated_clk   (desc_clk)
      );

      always @(posedge desc_clk or negedge rst_n) begin
        if (!rst_n)
          desc <= 61'd0;
        else
          desc <= granted_entry;
      end

      assign out_desc[61*s+60:61*s] = desc;

      // Check the first half of the six-cycle chain: a descriptor written
      // into an empty queue for an uncontended slice leaves on the next edge.
      always @(posedge clk) begin
        for (i = 0; i < 4; i = i + 1) begin
          if (rst_n && captured[4*i+s] && request[i] && request == (4'd1 << i) && open)
            assert (grant[i]) else $error("slice %0d: lane %0d descriptor missed the crossbar output register", s, i);
        end
      end

      always @(posedge clk) begin
        if (rst_n && credit_returned[s])
          assert (credit != 4'd15) else $error("slice %0d: intake credit count overflow", s);
      end
    end
  endgenerate

  // Pop granted heads and drop corrupt ones
  assign pop = grant_flat | drop;

  // Register the slice and lane inputs
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_returned <= 4'd0;
      hold_ages <= 1'b0;
      parity_drop <= 16'd0;
    end else begin
      credit_returned <= in_credit;
      hold_ages <= |lane_stall;
      parity_drop <= drop;
    end
  end

endmodule
