`timescale 1ns/1ps
// Gate-level BIST testbench

module bist_gate_tb;

  parameter [4:0] TARGETS = 5'h0F;
  parameter integer RUN_LIMIT = 12000;

  localparam [5:0] NODE = 6'h15;
  localparam [7:0] REG_ID = 8'h00;
  localparam [7:0] REG_BIST_START = 8'h05;
  localparam [7:0] REG_BIST_STATUS = 8'h10;
  localparam [1:0] OP_WRITE = 2'd0;
  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_READ_RESPONSE = 2'd2;
  localparam [1:0] OP_WRITE_ACK = 2'd3;

  // Clocks, resets and pins
  reg          core_clk;
  reg          ring_clk;
  reg          core_rst_n;
  reg          ring_rst_n;
  reg          ring_in_valid;
  reg  [15:0]  ring_in_data;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  wire [3:0]   in_ready;
  wire [3:0]   dr_valid;
  wire [3:0]   dr_last;
  wire [511:0] dr_data;
  wire [20:0]  scan_out;

  // Lanes and credits stay quiet, and every receiver is ready
  pua_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in0_valid      (1'b0),
    .in0_desc       (64'd0),
    .in0_ready      (in_ready[0]),
    .in1_valid      (1'b0),
    .in1_desc       (64'd0),
    .in1_ready      (in_ready[1]),
    .in2_valid      (1'b0),
    .in2_desc       (64'd0),
    .in2_ready      (in_ready[2]),
    .in3_valid      (1'b0),
    .in3_desc       (64'd0),
    .in3_ready      (in_ready[3]),
    .cr_valid       (1'b0),
    .cr_dies        (32'd0),
    .dr0_valid      (dr_valid[0]),
    .dr0_data       (dr_data[127:0]),
    .dr0_last       (dr_last[0]),
    .dr0_ready      (1'b1),
    .dr1_valid      (dr_valid[1]),
    .dr1_data       (dr_data[255:128]),
    .dr1_last       (dr_last[1]),
    .dr1_ready      (1'b1),
    .dr2_valid      (dr_valid[2]),
    .dr2_data       (dr_data[383:256]),
    .dr2_last       (dr_last[2]),
    .dr2_ready      (1'b1),
    .dr3_valid      (dr_valid[3]),
    .dr3_data       (dr_data[511:384]),
    .dr3_last       (dr_last[3]),
    .dr3_ready      (1'b1),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  // Core clock at 8.333 ns, ring clock at 25 ns in an unrelated phase
  initial begin
    core_clk = 1'b0;
    forever #4.1665 core_clk = ~core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever #12.5 ring_clk = ~ring_clk;
  end

  integer cycle;
  initial cycle = 0;
  always @(posedge core_clk)
    cycle = cycle + 1;

  // Stop with a verdict
  task automatic finish_fail(input string reason);
    begin
      $display("[%0d] BIST_GATE FAIL %0s", cycle, reason);
      $finish;
    end
  endtask

  // Pair the flits leaving the ring node into packets
  reg        out_second_due;
  reg [15:0] out_first;
  reg        response_seen;
  reg [1:0]  response_op;
  reg [7:0]  response_address;
  reg [15:0] response_data;

  initial begin
    out_second_due = 1'b0;
    response_seen = 1'b0;
  end

  always @(posedge ring_clk) begin
    if (ring_rst_n && ring_out_valid === 1'b1) begin
      if (!out_second_due) begin
        out_first = ring_out_data;
        out_second_due = 1'b1;
      end else begin
        out_second_due = 1'b0;
        if (out_first[13:8] == NODE && out_first[15:14] >= OP_READ_RESPONSE) begin
          response_op = out_first[15:14];
          response_address = out_first[7:0];
          response_data = ring_out_data;
          response_seen = 1'b1;
        end
      end
    end else begin
      out_second_due = 1'b0;
    end
  end

  // Send one request and wait for its answer in place
  task automatic ring_access(input [1:0] operation, input [7:0] address, input [15:0] data, output [15:0] answer);
    integer waited;
    begin
      @(negedge ring_clk);
      response_seen = 1'b0;
      ring_in_valid = 1'b1;
      ring_in_data = {operation, NODE, address};
      @(negedge ring_clk);
      ring_in_data = data;
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      ring_in_data = 16'd0;
      waited = 0;
      while (!response_seen && waited < 8) begin
        @(negedge ring_clk);
        waited = waited + 1;
      end
      if (!response_seen)
        finish_fail($sformatf("no answer to a request for register %h", address));
      if (response_address != address || response_op != (operation == OP_WRITE ? OP_WRITE_ACK : OP_READ_RESPONSE))
        finish_fail($sformatf("answer for register %h has operation %0d", response_address, response_op));
      answer = response_data;
    end
  endtask

  task automatic read_status(output [15:0] status);
    begin
      ring_access(OP_READ, REG_BIST_STATUS, 16'd0, status);
      if (^status === 1'bx)
        finish_fail($sformatf("BIST_STATUS reads %b", status));
    end
  endtask

  // Name a target
  function string target_name(input integer target);
    if (target < 4)
      target_name = $sformatf("slice %0d", target);
    else
      target_name = "header queue";
  endfunction

  function string code_name(input [2:0] code);
    case (code)
      3'd0: code_name = "never run";
      3'd1: code_name = "running";
      3'd2: code_name = "passed";
      3'd3: code_name = "failed";
      3'd4: code_name = "refused";
      default: code_name = $sformatf("code %0d", code);
    endcase
  endfunction

  // Watch the lanes once the core is up
  reg watching;
  initial watching = 1'b0;
  always @(posedge core_clk)
    if (watching && (dr_valid !== 4'd0 || in_ready !== 4'hF))
      finish_fail($sformatf("lanes moved during the run, dr_valid %b, in_ready %b", dr_valid, in_ready));

  // Main sequence
  reg [15:0] value;
  reg [15:0] status;
  reg [14:0] expected;
  integer    start;
  integer    finish [0:4];
  reg [4:0]  open_targets;
  integer    target;
  string     wrong;

  initial begin
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    $display("[0] bist_gate: targets %b, time limit %0d core cycles", TARGETS, RUN_LIMIT);

    // Release both resets and wait for the core to load its configuration
    repeat (4) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (in_ready !== 4'hF && cycle < 2000)
      @(negedge core_clk);
    if (in_ready !== 4'hF)
      finish_fail($sformatf("in_ready is %b after the resets", in_ready));
    $display("[%0d] bist_gate: lanes ready after the resets", cycle);
    if (ring_out_valid !== 1'b0 || dr_valid !== 4'd0)
      finish_fail($sformatf("ring_out_valid %b, dr_valid %b on an idle block", ring_out_valid, dr_valid));
    watching = 1'b1;

    // Read the block identifier and a clean status
    ring_access(OP_READ, REG_ID, 16'd0, value);
    if (value !== 16'h5A02)
      finish_fail($sformatf("ID reads %h, expected 5a02", value));
    read_status(status);
    if (status !== 16'd0)
      finish_fail($sformatf("BIST_STATUS reads %h before any run", status));
    $display("[%0d] bist_gate: ID %h, BIST_STATUS %h", cycle, value, status);

    // Start every target at once
    ring_access(OP_WRITE, REG_BIST_START, {11'd0, TARGETS}, value);
    start = cycle;
    if (value !== 16'd0)
      finish_fail($sformatf("BIST_START acknowledges %h", value));
    $display("[%0d] bist_gate: BIST_START %h written", cycle, TARGETS);

    // Poll until no target runs
    open_targets = TARGETS;
    repeat (40) @(posedge ring_clk);
    read_status(status);
    for (target = 0; target < 5; target = target + 1)
      if (TARGETS[target] && status[3*target +: 3] != 3'd1)
        finish_fail($sformatf("%0s %0s instead of running, BIST_STATUS %h", target_name(target),
                              code_name(status[3*target +: 3]), status));
    $display("[%0d] bist_gate: BIST_STATUS %h, running", cycle, status);
    while (open_targets != 5'd0 && cycle - start < RUN_LIMIT) begin
      repeat (20) @(posedge ring_clk);
      read_status(status);
      for (target = 0; target < 5; target = target + 1)
        if (open_targets[target] && status[3*target +: 3] != 3'd1) begin
          open_targets[target] = 1'b0;
          finish[target] = cycle - start;
          $display("[%0d] bist_gate: %0s %0s, about %0d cycles after the start", cycle,
                   target_name(target), code_name(status[3*target +: 3]), finish[target]);
        end
    end
    if (open_targets != 5'd0)
      finish_fail($sformatf("time-out after %0d cycles, BIST_STATUS %h", RUN_LIMIT, status));

    // Judge the settled status
    repeat (20) @(posedge ring_clk);
    read_status(status);
    for (target = 0; target < 5; target = target + 1)
      expected[3*target +: 3] = TARGETS[target] ? 3'd2 : 3'd0;
    $display("[%0d] bist_gate: BIST_STATUS %h, expected %h", cycle, status, {1'b0, expected});
    wrong = "";
    for (target = 0; target < 5; target = target + 1)
      if (status[3*target +: 3] != expected[3*target +: 3])
        wrong = {wrong, $sformatf("%0s %0s, ", target_name(target), code_name(status[3*target +: 3]))};
    if (wrong != "")
      finish_fail({wrong, $sformatf("BIST_STATUS %h", status)});
    if (status[15] !== 1'b0)
      finish_fail($sformatf("BIST_STATUS %h sets bit 15", status));
    $display("[%0d] bist_gate: %0d core cycles simulated", cycle, cycle);
    $display("BIST_GATE PASS");
    $finish;
  end

endmodule
