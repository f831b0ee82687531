// Configuration crossing, core side

module top_config_core (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        update_pending,
  output reg         request,
  input  wire        acknowledge,
  input  wire [34:0] bundle,
  output reg         loaded,
  output reg  [9:0]  idle_limit,
  output reg  [9:0]  hard_limit,
  output reg  [3:0]  inject_enable,
  output reg         inject_double,
  output reg  [5:0]  inject_bit,
  output reg  [4:0]  bist_start
);

  localparam [1:0] IDLE = 2'd0;
  localparam [1:0] REQUEST = 2'd1;
  localparam [1:0] RELEASE = 2'd2;

  reg  [1:0] state;
  reg        needed;
  reg  [1:0] settle;
  wire       pending_sync;
  wire       acknowledge_sync;
  wire       load;

  sync_2ff u_pending_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (update_pending),
    .q     (pending_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  assign load = (state == REQUEST) & acknowledge_sync;

  // Fill the synchronizers after reset
  // The acknowledge synchronizer restarts at 0 with the core, while the
  // ring may still hold the acknowledge of a handshake that the reset cut
  // short, so it is trusted only once it has sampled the ring again.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      settle <= 2'd0;
    else if (settle != 2'd3)
      settle <= settle + 2'd1;
  end

  // Run the four-phase handshake. A new request waits for the acknowledge
  // of an earlier one to fall.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      needed <= 1'b1;
    end else begin
      case (state)
        IDLE: begin
          if ((needed || pending_sync) && !acknowledge_sync && settle == 2'd3) begin
            request <= 1'b1;
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (acknowledge_sync) begin
            request <= 1'b0;
            needed <= 1'b0;
            state <= RELEASE;
          end
        end
        default: begin
          if (!acknowledge_sync)
            state <= IDLE;
        end
      endcase
    end
  end

  // Load the bundle, stable since the acknowledge rose
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      loaded <= 1'b0;
      idle_limit <= 10'h0FF;
      hard_limit <= 10'h3FF;
      inject_enable <= 4'd0;
      inject_double <= 1'b0;
      inject_bit <= 6'd0;
      bist_start <= 5'd0;
    end else begin
      bist_start <= load ? bundle[34:30] : 5'd0;
      if (load) begin
        loaded <= 1'b1;
        idle_limit <= bundle[9:0];
        hard_limit <= bundle[19:10];
        inject_enable <= {4{bundle[20]}} & (4'd1 << bundle[23:22]);
        inject_double <= bundle[21];
        inject_bit <= bundle[29:24];
      end
    end
  end

endmodule
