// Unit context

module slice_unit_context (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       test_mode,
  input  wire       sector_write,
  input  wire       complete,
  input  wire       release_unit,
  input  wire       saturate_idle,
  input  wire       saturate_hard,
  input  wire [5:0] sector_fill,
  input  wire [2:0] sector_stream,
  input  wire [1:0] sector_cause,
  input  wire [1:0] timeout_cause,
  input  wire [9:0] idle_clock,
  input  wire [9:0] hard_clock,
  output reg  [1:0] state,
  output reg  [1:0] cause,
  output reg  [5:0] fill,
  output reg  [2:0] stream,
  output reg  [9:0] idle_stamp,
  output reg  [9:0] hard_stamp,
  output reg        idle_saturated,
  output reg        hard_saturated
);

  localparam FREE      = 2'd0;
  localparam FILLING   = 2'd1;
  localparam COMPLETED = 2'd2;

  wire sector_clk;

  // Gate the fields that only a sector writes, so they need no hold mux
  clock_gate u_gate (
    .clk         (clk),
    .enable      (sector_write),
    .test_enable (test_mode),
    .gated_clk   (sector_clk)
  );

  always @(posedge sector_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= 6'd0;
      stream <= 3'd0;
      idle_stamp <= 10'd0;
      hard_stamp <= 10'd0;
    end else begin
      fill <= sector_fill;
      stream <= sector_stream;
      idle_stamp <= idle_clock;
      hard_stamp <= hard_clock;
    end
  end

  // State, cause and saturation
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FREE;
      cause <= 2'd0;
      idle_saturated <= 1'b0;
      hard_saturated <= 1'b0;
    end else begin
      if (release_unit)
        state <= FREE;
      else if (complete)
        state <= COMPLETED;
      else if (sector_write)
        state <= FILLING;

      if (complete)
        cause <= sector_write ? sector_cause : timeout_cause;

      if (sector_write)
        idle_saturated <= 1'b0;
      else if (saturate_idle)
        idle_saturated <= 1'b1;

      if (sector_write)
        hard_saturated <= 1'b0;
      else if (saturate_hard)
        hard_saturated <= 1'b1;
    end
  end

endmodule
