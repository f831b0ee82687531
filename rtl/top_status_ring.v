// Status crossing, ring side

module top_status_ring (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  output reg         request,
  input  wire        acknowledge,
  input  wire [93:0] snapshot,
  output reg  [93:0] status
);

  wire acknowledge_sync;
  wire status_clk;

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // Request snapshots continuously and copy each one
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      request <= 1'b0;
    else if (!request && !acknowledge_sync)
      request <= 1'b1;
    else if (request && acknowledge_sync)
      request <= 1'b0;
  end

  clock_gate u_status_gate (
    .clk         (clk),
    .enable      (request & acknowledge_sync),
    .test_enable (test_mode),
    .gated_clk   (status_clk)
  );

  always @(posedge status_clk or negedge rst_n) begin
    if (!rst_n)
      status <= 94'd0;
    else
      status <= snapshot;
  end

endmodule
