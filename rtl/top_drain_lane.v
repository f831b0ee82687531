// Drain lane

module top_drain_lane (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         test_mode,
  input  wire         header_valid,
  input  wire [31:0]  header_data,
  output wire         header_take,
  input  wire         beat_valid,
  input  wire [127:0] beat_data,
  input  wire         beat_last,
  output reg          beat_credit,
  output reg          dr_valid,
  output reg  [127:0] dr_data,
  output reg          dr_last,
  input  wire         dr_ready,
  output reg          unit_drained,
  output wire         idle
);

  reg          arrived;
  reg  [128:0] arrived_beat;
  wire [128:0] buffer [0:3];
  reg  [1:0]   head;
  reg  [1:0]   tail;
  reg  [2:0]   count;
  reg  [2:0]   owed;
  reg          in_unit;
  wire         advance;
  wire         header_offered;
  wire         send_header;
  wire         send_beat;
  wire [128:0] head_beat;
  wire         output_clk;

  // Register the slice beats
  // Bits 63:60 and 127:124 of a slot beat are 0 by format, so they are not
  // taken from the slice, whose abstract gives those constant outputs no arc.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrived <= 1'b0;
      arrived_beat <= 129'd0;
    end else begin
      arrived <= beat_valid;
      arrived_beat <= {beat_last, 4'd0, beat_data[123:64], 4'd0, beat_data[59:0]};
    end
  end

  // Load the output register whenever it is empty or taken
  // A header waits while the output register holds a last beat, so the lane
  // is idle for the cycle after a taken last beat. The condition qualifies
  // the header queue's valid, not the ready path.
  assign advance = ~dr_valid | dr_ready;
  assign head_beat = buffer[head];
  assign header_offered = header_valid & ~(dr_valid & dr_last);
  assign send_header = advance & ~in_unit & header_offered;
  assign send_beat = advance & in_unit & (count != 3'd0);
  assign header_take = send_header;

  // Queue beats in the four-entry buffer
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      reg  [128:0] beat;
      wire         entry_clk;

      clock_gate u_gate (
        .clk         (clk),
        .enable      (arrived & (tail == e)),
        .test_enable (test_mode),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk or negedge rst_n) begin
        if (!rst_n)
          beat <= 129'd0;
        else
          beat <= arrived_beat;
      end

      assign buffer[e] = beat;
    end
  endgenerate

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (arrived)
        tail <= tail + 2'd1;
      if (send_beat)
        head <= head + 2'd1;
      if (arrived && !send_beat)
        count <= count + 3'd1;
      else if (send_beat && !arrived)
        count <= count - 3'd1;
    end
  end

  // Return one beat credit per freed entry, four after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      owed <= 3'd4;
      beat_credit <= 1'b0;
    end else begin
      owed <= owed + {2'd0, send_beat} - {2'd0, owed != 3'd0};
      beat_credit <= owed != 3'd0;
    end
  end

  // Send the header beat, then slot beats up to the last
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_unit <= 1'b0;
      dr_valid <= 1'b0;
    end else begin
      if (send_header)
        in_unit <= 1'b1;
      else if (send_beat && head_beat[128])
        in_unit <= 1'b0;

      if (advance)
        dr_valid <= send_header | send_beat;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send_header | send_beat),
    .test_enable (test_mode),
    .gated_clk   (output_clk)
  );

  always @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dr_data <= 128'd0;
      dr_last <= 1'b0;
    end else if (send_header) begin
      dr_data <= {96'd0, header_data};
      dr_last <= 1'b0;
    end else begin
      dr_data <= head_beat[127:0];
      dr_last <= head_beat[128];
    end
  end

  // Count a unit when its last beat is taken
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      unit_drained <= 1'b0;
    else
      unit_drained <= dr_valid & dr_ready & dr_last;
  end

  assign idle = ~in_unit & ~dr_valid & (count == 3'd0) & ~arrived;

  always @(posedge clk) begin
    if (rst_n && arrived)
      assert (count != 3'd4 || send_beat) else $error("beat buffer overflows");
  end

endmodule
