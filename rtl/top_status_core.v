// Status crossing, core side

module top_status_core (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        request,
  output reg         acknowledge,
  input  wire [93:0] status,
  output reg  [93:0] snapshot
);

  wire request_sync;
  wire snapshot_clk;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // Acknowledge each ring request with a fresh snapshot
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      acknowledge <= 1'b0;
    else if (request_sync && !acknowledge)
      acknowledge <= 1'b1;
    else if (!request_sync && acknowledge)
      acknowledge <= 1'b0;
  end

  // Take the snapshot without a reset, so a core reset never changes it
  // while the ring may be copying it.
  clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (request_sync & ~acknowledge),
    .test_enable (test_mode),
    .gated_clk   (snapshot_clk)
  );

  always @(posedge snapshot_clk) begin
    snapshot <= status;
  end

endmodule
