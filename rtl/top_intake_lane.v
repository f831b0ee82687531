// Intake lane

module top_intake_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         enable,
  input  wire         in_valid,
  input  wire [63:0]  in_desc,
  output reg          in_ready,
  output wire         stall,
  output wire [3:0]   head_valid,
  output wire [247:0] head_entry,
  input  wire [3:0]   pop,
  output wire [3:0]   captured,
  output wire         empty
);

  // Entry: parity error, close, local stream, pointer, LBA
  wire [61:0] pin_entry;
  wire        accept;
  wire [3:0]  full_next;

  assign accept = in_valid & in_ready;
  assign stall = in_valid & ~in_ready;
  assign pin_entry = {^in_desc, in_desc[63], in_desc[60:58], in_desc[56:0]};

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : g_queue
      reg  [61:0] entry0;
      reg  [61:0] entry1;
      reg  [1:0]  count;
      reg  [1:0]  count_next;
      reg         fresh;
      wire        push;
      wire        write0;
      wire        write1;
      wire        entry0_clk;
      wire        entry1_clk;

      assign push = accept & (in_desc[62:61] == s);

      always @* begin
        count_next = count;
        if (push && !pop[s])
          count_next = count + 2'd1;
        else if (pop[s] && !push)
          count_next = count - 2'd1;
      end

      // Keep the head in entry0 so the crossbar reads a fixed register
      assign write0 = (pop[s] & (count == 2'd2)) | (push & ((count == 2'd0) | ((count == 2'd1) & pop[s])));
      assign write1 = push & (((count == 2'd1) & ~pop[s]) | (count == 2'd2));

      clock_gate u_entry0_gate (
        .clk         (clk),
        .enable      (write0),
        .test_enable (test_mode),
        .gated_clk   (entry0_clk)
      );

      clock_gate u_entry1_gate (
        .clk         (clk),
        .enable      (write1),
        .test_enable (test_mode),
        .gated_clk   (entry1_clk)
      );

      always @(posedge entry0_clk or negedge rst_n) begin
        if (!rst_n)
          entry0 <= 62'd0;
        else if (count == 2'd2)
          entry0 <= entry1;
        else
          entry0 <= pin_entry;
      end

      always @(posedge entry1_clk or negedge rst_n) begin
        if (!rst_n)
          entry1 <= 62'd0;
        else
          entry1 <= pin_entry;
      end

      always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= 2'd0;
          fresh <= 1'b0;
        end else begin
          count <= count_next;
          fresh <= push & (count == 2'd0);
        end
      end

      assign full_next[s] = count_next[1];
      assign head_valid[s] = count != 2'd0;
      assign head_entry[62*s+61:62*s] = entry0;
      assign captured[s] = fresh;
    end
  endgenerate

  // Offer the next transfer only if every queue could take it
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= enable & ~|full_next;
  end

  assign empty = ~|head_valid;

endmodule
