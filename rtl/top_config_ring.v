// Configuration crossing, ring side

module top_config_ring (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire [9:0]  timeout_idle,
  input  wire [9:0]  timeout_hard,
  input  wire [9:0]  ecc_inject,
  input  wire        config_write,
  input  wire [4:0]  start_set,
  output wire        update_pending,
  input  wire        request,
  output reg         acknowledge,
  output reg  [34:0] bundle
);

  reg        pending;
  reg  [4:0] start_pending;
  reg  [4:0] start_carried;
  wire       request_sync;
  wire       copy;
  wire       release_bundle;
  wire       bundle_clk;

  sync_2ff u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign copy = request_sync & ~acknowledge;
  assign release_bundle = ~request_sync & acknowledge;

  // Raise update pending after every write, and once after reset
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      pending <= 1'b1;
    else if (config_write)
      pending <= 1'b1;
    else if (copy)
      pending <= 1'b0;
  end

  // Keep start requests until the bundle that carried them is released
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 5'd0;
      start_carried <= 5'd0;
      acknowledge <= 1'b0;
    end else begin
      if (release_bundle)
        start_pending <= (start_pending & ~start_carried) | start_set;
      else
        start_pending <= start_pending | start_set;

      if (copy)
        start_carried <= start_pending;

      if (copy)
        acknowledge <= 1'b1;
      else if (release_bundle)
        acknowledge <= 1'b0;
    end
  end

  // Copy the registers into the bundle and hold them for the core. The
  // bundle has no reset, so a ring reset never changes it while the core
  // may be loading it.
  clock_gate u_bundle_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_mode),
    .gated_clk   (bundle_clk)
  );

  always @(posedge bundle_clk) begin
    bundle <= {start_pending, ecc_inject, timeout_hard, timeout_idle};
  end

  assign update_pending = pending;

endmodule
