`timescale 1ns/1ps
// Four-state reset testbench

module fourstate_tb;

  localparam real CORE_PERIOD = 8.333;
  localparam real RING_PERIOD = 25.0;
  localparam [5:0] NODE = 6'h15;
  localparam integer WATCHDOG_CYCLES = 40000;
  localparam integer ERROR_LIMIT = 20;

  // Clocks and resets
  reg core_clk = 1'b0;
  reg ring_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg ring_rst_n = 1'b0;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Pins
  reg  [3:0]   in_valid = 4'd0;
  reg  [255:0] in_desc = 256'd0;
  wire [3:0]   in_ready;
  reg          cr_valid = 1'b0;
  reg  [31:0]  cr_dies = 32'd0;
  wire [3:0]   dr_valid;
  wire [511:0] dr_data;
  wire [3:0]   dr_last;
  reg  [3:0]   dr_ready = 4'd0;
  reg          ring_in_valid = 1'b0;
  reg  [15:0]  ring_in_data = 16'd0;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [20:0]  scan_in = 21'd0;
  wire [20:0]  scan_out;

  pua_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .in0_valid      (in_valid[0]),
    .in0_desc       (in_desc[63:0]),
    .in0_ready      (in_ready[0]),
    .in1_valid      (in_valid[1]),
    .in1_desc       (in_desc[127:64]),
    .in1_ready      (in_ready[1]),
    .in2_valid      (in_valid[2]),
    .in2_desc       (in_desc[191:128]),
    .in2_ready      (in_ready[2]),
    .in3_valid      (in_valid[3]),
    .in3_desc       (in_desc[255:192]),
    .in3_ready      (in_ready[3]),
    .cr_valid       (cr_valid),
    .cr_dies        (cr_dies),
    .dr0_valid      (dr_valid[0]),
    .dr0_data       (dr_data[127:0]),
    .dr0_last       (dr_last[0]),
    .dr0_ready      (dr_ready[0]),
    .dr1_valid      (dr_valid[1]),
    .dr1_data       (dr_data[255:128]),
    .dr1_last       (dr_last[1]),
    .dr1_ready      (dr_ready[1]),
    .dr2_valid      (dr_valid[2]),
    .dr2_data       (dr_data[383:256]),
    .dr2_last       (dr_last[2]),
    .dr2_ready      (dr_ready[2]),
    .dr3_valid      (dr_valid[3]),
    .dr3_data       (dr_data[511:384]),
    .dr3_last       (dr_last[3]),
    .dr3_ready      (dr_ready[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs by domain
  wire [11:0] core_controls = {dr_last, dr_valid, in_ready};
  wire        ring_controls = ring_out_valid;

  integer unknowns = 0;
  integer errors = 0;
  integer core_cycle = 0;
  integer ring_cycle = 0;
  reg     core_checked = 1'b0;
  reg     ring_checked = 1'b0;
  integer core_release_cycle = 0;
  integer core_known_cycle = -1;
  integer ring_known_cycle = -1;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // Name every unknown control output
  task report_unknown;
    integer lane;
    begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        if (core_checked && $isunknown(in_ready[lane]))
          complain($sformatf("in%0d_ready is %b", lane, in_ready[lane]));
        if (core_checked && $isunknown(dr_valid[lane]))
          complain($sformatf("dr%0d_valid is %b", lane, dr_valid[lane]));
        if (core_checked && $isunknown(dr_last[lane]))
          complain($sformatf("dr%0d_last is %b", lane, dr_last[lane]));
      end
      if (ring_checked && $isunknown(ring_out_valid))
        complain($sformatf("ring_out_valid is %b", ring_out_valid));
      if (core_checked && $isunknown(scan_out))
        complain($sformatf("scan_out is %b", scan_out));
    end
  endtask

  task complain(input string text);
    begin
      unknowns = unknowns + 1;
      if (unknowns <= ERROR_LIMIT)
        $display("fourstate: ERROR %0.3f ns, core cycle %0d, ring cycle %0d: unknown %0s",
                 $realtime, core_cycle, ring_cycle, text);
    end
  endtask

  // Check on every change and at every edge
  always @(core_controls or ring_controls or scan_out or core_checked or ring_checked)
    if ((core_checked && ($isunknown(core_controls) || $isunknown(scan_out))) || (ring_checked && $isunknown(ring_controls)))
      report_unknown;

  always @(negedge core_clk)
    if (core_checked && ($isunknown(core_controls) || $isunknown(scan_out)))
      report_unknown;

  always @(negedge ring_clk)
    if (ring_checked && $isunknown(ring_controls))
      report_unknown;

  // Record when each domain's outputs first become known
  always @(negedge core_clk)
    if (core_known_cycle < 0 && !$isunknown(core_controls) && !$isunknown(scan_out))
      core_known_cycle = core_cycle;

  always @(negedge ring_clk)
    if (ring_known_cycle < 0 && !$isunknown(ring_controls))
      ring_known_cycle = ring_cycle;

  // Build a descriptor with even parity over all 64 bits
  function [63:0] descriptor(input [4:0] stream, input close, input [24:0] pointer, input [31:0] lba);
    reg [63:0] value;
    begin
      value = {close, stream, 1'b0, pointer, lba};
      value[57] = ^value;
      descriptor = value;
    end
  endfunction

  // Lane drivers
  reg [63:0] script [0:3][0:7];
  integer    script_length [0:3];
  integer    script_next [0:3];
  integer    accepted [0:3];

  task load_burst(input integer base);
    integer lane;
    integer slot;
    integer home;
    integer other;
    begin
      for (lane = 0; lane < 4; lane = lane + 1) begin
        home = 8 * lane + 2;
        other = 8 * ((lane + 1) % 4) + 3;
        for (slot = 0; slot < 4; slot = slot + 1)
          script[lane][slot] = descriptor(home, slot == 3, base + 16 * lane + slot, 32'h1000 * lane + base + slot);
        for (slot = 4; slot < 6; slot = slot + 1)
          script[lane][slot] = descriptor(other, slot == 5, base + 16 * lane + slot, 32'h1000 * lane + base + slot);
        script_length[lane] = 6;
        script_next[lane] = 0;
      end
    end
  endtask

  // Offer descriptors until each script is done
  always @(posedge core_clk) begin : drive_lanes
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (in_valid[lane] && in_ready[lane]) begin
        accepted[lane] = accepted[lane] + 1;
        script_next[lane] = script_next[lane] + 1;
      end
      if (script_next[lane] < script_length[lane]) begin
        in_valid[lane] <= #1 1'b1;
        in_desc[64*lane +: 64] <= #1 script[lane][script_next[lane]];
      end else begin
        in_valid[lane] <= #1 1'b0;
        in_desc[64*lane +: 64] <= #1 64'd0;
      end
    end
  end

  function lanes_done();
    integer lane;
    begin
      lanes_done = 1'b1;
      for (lane = 0; lane < 4; lane = lane + 1)
        if (script_next[lane] < script_length[lane])
          lanes_done = 1'b0;
    end
  endfunction

  // Count units taken on each drain lane
  integer drained [0:3];
  integer last_beat_cycle = 0;

  always @(posedge core_clk) begin : count_units
    integer lane;
    for (lane = 0; lane < 4; lane = lane + 1) begin
      if (dr_valid[lane] === 1'b1 && dr_ready[lane] === 1'b1)
        last_beat_cycle = core_cycle;
      if (dr_valid[lane] === 1'b1 && dr_ready[lane] === 1'b1 && dr_last[lane] === 1'b1)
        drained[lane] = drained[lane] + 1;
    end
  end

  // Return one credit to every die
  task return_credits;
    begin
      @(posedge core_clk);
      cr_valid <= #1 1'b1;
      cr_dies <= #1 32'hFFFF_FFFF;
      @(posedge core_clk);
      cr_valid <= #1 1'b0;
      cr_dies <= #1 32'd0;
    end
  endtask

  // Read one register over the ring
  // The answer replaces the second flit, one ring cycle after it arrives.
  reg [15:0] ring_answer;

  task ring_read(input [7:0] address);
    begin
      @(posedge ring_clk);
      ring_in_valid <= #1 1'b1;
      ring_in_data <= #1 {2'd1, NODE, address};
      @(posedge ring_clk);
      ring_in_data <= #1 16'd0;
      @(posedge ring_clk);
      ring_in_valid <= #1 1'b0;
      #2;
      ring_answer = ring_out_data;
    end
  endtask

  task expect_id;
    begin
      $display("fourstate: ring read of ID gave %h", ring_answer);
      if (ring_answer !== 16'h5A02) begin
        $display("fourstate: ERROR ID should read 5a02");
        errors = errors + 1;
      end
    end
  endtask

  // Wait for every lane to offer ready
  task wait_ready(input integer limit);
    integer start;
    begin
      start = core_cycle;
      while (in_ready !== 4'b1111 && core_cycle - start < limit)
        @(posedge core_clk);
      if (in_ready !== 4'b1111) begin
        $display("fourstate: ERROR in_ready is %b %0d cycles after the core reset", in_ready, limit);
        errors = errors + 1;
      end else begin
        $display("fourstate: in_ready high on all lanes %0d core cycles after release", core_cycle - core_release_cycle);
      end
    end
  endtask

  // Wait until the lanes are done and the drain lanes are quiet
  task wait_quiet(input integer limit);
    integer start;
    integer done_cycle;
    begin
      start = core_cycle;
      done_cycle = -1;
      while (core_cycle - start < limit && (done_cycle < 0 || core_cycle - done_cycle < 200 || core_cycle - last_beat_cycle < 200)) begin
        @(posedge core_clk);
        if (done_cycle < 0 && lanes_done())
          done_cycle = core_cycle;
      end
      if (!lanes_done()) begin
        $display("fourstate: ERROR lanes still hold descriptors after %0d cycles", limit);
        errors = errors + 1;
      end
    end
  endtask

  // Compare units drained with the counts at the mark
  integer mark [0:3];

  task mark_drained;
    integer lane;
    begin
      for (lane = 0; lane < 4; lane = lane + 1)
        mark[lane] = drained[lane];
    end
  endtask

  task expect_drained;
    integer lane;
    begin
      $display("fourstate: units drained per lane %0d %0d %0d %0d",
               drained[0] - mark[0], drained[1] - mark[1], drained[2] - mark[2], drained[3] - mark[3]);
      for (lane = 0; lane < 4; lane = lane + 1)
        if (drained[lane] == mark[lane]) begin
          $display("fourstate: ERROR no unit drained on lane %0d, dr%0d_last was never exercised", lane, lane);
          errors = errors + 1;
        end
    end
  endtask

  // Stop a hung run
  initial begin
    #(CORE_PERIOD * WATCHDOG_CYCLES);
    $display("fourstate: ERROR watchdog after %0d core cycles", WATCHDOG_CYCLES);
    $display("FOURSTATE FAIL");
    $finish(0);
  end

  integer lane;

  initial begin
    for (lane = 0; lane < 4; lane = lane + 1) begin
      script_length[lane] = 0;
      script_next[lane] = 0;
      accepted[lane] = 0;
      drained[lane] = 0;
    end

    // Hold both resets from time 0
    // Checking starts half a cycle after the first edge of each clock,
    // since the synchronizers take their reset value on that edge, and it
    // never stops, single-domain resets included.
    $display("fourstate: both resets low, every input known");
    fork
      begin
        @(posedge core_clk);
        @(negedge core_clk);
        core_checked = 1'b1;
      end
      begin
        @(posedge ring_clk);
        @(negedge ring_clk);
        ring_checked = 1'b1;
      end
    join
    repeat (16) @(posedge core_clk);
    if (core_known_cycle < 0)
      $display("fourstate: core outputs still unknown at the end of the reset");
    else
      $display("fourstate: core outputs known after core edge %0d of the reset", core_known_cycle);
    if (ring_known_cycle < 0)
      $display("fourstate: ring outputs still unknown at the end of the reset");
    else
      $display("fourstate: ring outputs known after ring edge %0d of the reset", ring_known_cycle);

    // Release both resets between edges
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    $display("fourstate: both resets released at %0.3f ns", $realtime);
    dr_ready = 4'b1111;
    wait_ready(400);

    // Send a burst on every lane with credits and a ring read
    $display("fourstate: burst of 6 descriptors per lane");
    mark_drained;
    return_credits;
    load_burst(0);
    ring_read(8'h00);
    expect_id;
    wait_quiet(3000);
    expect_drained;

    // Reset the core alone in mid-traffic
    $display("fourstate: core reset alone during a burst");
    load_burst(64);
    repeat (5) @(posedge core_clk);
    #(CORE_PERIOD / 3);
    core_rst_n = 1'b0;
    repeat (6) @(posedge core_clk);
    #(CORE_PERIOD / 4);
    core_rst_n = 1'b1;
    core_release_cycle = core_cycle;
    $display("fourstate: core reset released at %0.3f ns", $realtime);
    wait_ready(400);
    mark_drained;
    return_credits;
    wait_quiet(3000);
    load_burst(128);
    wait_quiet(3000);
    expect_drained;

    // Reset the ring alone during a read and a burst
    $display("fourstate: ring reset alone during a read and a burst");
    mark_drained;
    load_burst(192);
    return_credits;
    fork
      ring_read(8'h00);
      begin
        @(posedge ring_clk);
        #(RING_PERIOD / 3);
        ring_rst_n = 1'b0;
        repeat (3) @(posedge ring_clk);
        #(RING_PERIOD / 4);
        ring_rst_n = 1'b1;
        $display("fourstate: ring reset released at %0.3f ns", $realtime);
      end
    join
    repeat (4) @(posedge ring_clk);
    ring_read(8'h00);
    expect_id;
    wait_quiet(3000);
    expect_drained;

    // Summarize
    $display("fourstate: descriptors accepted per lane %0d %0d %0d %0d", accepted[0], accepted[1], accepted[2], accepted[3]);
    $display("fourstate: units drained per lane in total %0d %0d %0d %0d", drained[0], drained[1], drained[2], drained[3]);
    $display("fourstate: %0d core cycles, %0d unknown control output samples, %0d other errors", core_cycle, unknowns, errors);
    if (unknowns == 0 && errors == 0)
      $display("FOURSTATE PASS");
    else
      $display("FOURSTATE FAIL");
    $finish(0);
  end

endmodule
