// Slice timeout engine

module slice_timeout #(
  parameter OPEN_UNITS = 16
) (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       clear,
  input  wire       hold,
  input  wire       hold_ages,
  input  wire [9:0] idle_limit,
  input  wire [9:0] hard_limit,
  output reg  [9:0] idle_clock,
  output reg  [9:0] hard_clock,
  output reg  [4:0] check_unit,
  input  wire       check_filling,
  input  wire [2:0] check_stream,
  input  wire [9:0] check_idle_stamp,
  input  wire [9:0] check_hard_stamp,
  input  wire       check_idle_saturated,
  input  wire       check_hard_saturated,
  input  wire       sector_take,
  input  wire [4:0] sector_unit,
  output wire       timeout_valid,
  output wire [4:0] timeout_unit,
  output wire [1:0] timeout_cause,
  output wire [2:0] timeout_stream,
  output wire       saturate_idle,
  output wire       saturate_hard
);

  localparam [9:0] AGE_MAX = 10'h3ff;
  localparam [4:0] LAST_UNIT = OPEN_UNITS[4:0] - 5'd1;

  reg  [7:0] prescaler;
  reg        snap_valid;
  reg  [4:0] snap_unit;
  reg  [2:0] snap_stream;
  reg  [9:0] snap_idle_age;
  reg  [9:0] snap_hard_age;
  reg        snap_idle_saturated;
  reg        snap_hard_saturated;

  wire       tick;
  wire [9:0] idle_age;
  wire [9:0] hard_age;
  wire       idle_expired;
  wire       hard_expired;

  // Ticks and age clocks
  assign tick = prescaler == 8'hff;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prescaler <= 8'd0;
      idle_clock <= 10'd0;
      hard_clock <= 10'd0;
    end else if (clear) begin
      prescaler <= 8'd0;
      idle_clock <= 10'd0;
      hard_clock <= 10'd0;
    end else begin
      prescaler <= prescaler + 8'd1;
      if (tick)
        hard_clock <= hard_clock + 10'd1;
      if (tick && !hold_ages)
        idle_clock <= idle_clock + 10'd1;
    end
  end

  // Ages are the clocks less the stamps taken at the last sector. A context
  // is checked many times at age 1023, so it is marked saturated there
  // before the difference can wrap.
  assign idle_age = check_idle_saturated ? AGE_MAX : idle_clock - check_idle_stamp;
  assign hard_age = check_hard_saturated ? AGE_MAX : hard_clock - check_hard_stamp;

  // Step the round-robin pointer
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      check_unit <= 5'd0;
    else if (clear || check_unit == LAST_UNIT)
      check_unit <= 5'd0;
    else
      check_unit <= check_unit + 5'd1;
  end

  // Snapshot one context. A sector written to it in this cycle cancels the
  // check, because the snapshot still shows the ages before the sector.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
      snap_unit <= 5'd0;
      snap_stream <= 3'd0;
      snap_idle_age <= 10'd0;
      snap_hard_age <= 10'd0;
      snap_idle_saturated <= 1'b0;
      snap_hard_saturated <= 1'b0;
    end else begin
      snap_valid <= !hold && !clear && check_filling && !(sector_take && sector_unit == check_unit);
      snap_unit <= check_unit;
      snap_stream <= check_stream;
      snap_idle_age <= idle_age;
      snap_hard_age <= hard_age;
      snap_idle_saturated <= check_idle_saturated;
      snap_hard_saturated <= check_hard_saturated;
    end
  end

  // Compare with the limits
  assign idle_expired = (idle_limit != 10'd0) && (snap_idle_age >= idle_limit);
  assign hard_expired = (hard_limit != 10'd0) && (snap_hard_age >= hard_limit);

  assign timeout_valid = snap_valid && (idle_expired || hard_expired);
  assign timeout_unit = snap_unit;
  assign timeout_stream = snap_stream;
  assign timeout_cause = idle_expired ? 2'd2 : 2'd3;

  assign saturate_idle = snap_valid && !timeout_valid && !snap_idle_saturated && (snap_idle_age == AGE_MAX);
  assign saturate_hard = snap_valid && !timeout_valid && !snap_hard_saturated && (snap_hard_age == AGE_MAX);

endmodule
