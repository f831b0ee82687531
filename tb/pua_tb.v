`timescale 1ns/1ps
// Sikasso-PUA top-level testbench

module pua_tb;

  localparam int SCRIPT_DEPTH = 4096;
  localparam int RING_DEPTH = 1024;
  localparam int TICK = 256;
  localparam int DRAIN_SLACK = 48;
  localparam int ERROR_LIMIT = 10;

  // Traffic generators
  localparam int GEN_OFF = 0;
  localparam int GEN_STREAMS = 1;
  localparam int GEN_RANDOM = 2;

  // Drain receiver behaviour
  localparam int DRAIN_READY = 0;
  localparam int DRAIN_HELD = 1;
  localparam int DRAIN_RANDOM = 2;
  localparam int DRAIN_HOLD_LAST = 3;

  // Cycles that a held last beat waits for the next unit's header
  localparam int HEADER_WAIT = 200;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_TIMEOUT_IDLE = 8'h02;
  localparam logic [7:0] REG_TIMEOUT_HARD = 8'h03;
  localparam logic [7:0] REG_ECC_INJECT = 8'h04;
  localparam logic [7:0] REG_BIST_START = 8'h05;
  localparam logic [7:0] REG_BIST_STATUS = 8'h10;
  localparam logic [7:0] REG_ERRORS = 8'h11;
  localparam logic [7:0] REG_PARITY_ERRORS = 8'h12;
  localparam logic [7:0] REG_ECC_CORRECTED = 8'h13;
  localparam logic [7:0] REG_ECC_FAILED = 8'h14;
  localparam logic [7:0] REG_UNITS_DRAINED = 8'h15;
  localparam logic [7:0] REG_ACTIVE_IDLE = 8'h16;

  // Clocks and resets
  real core_period;
  reg  core_clk;
  reg  ring_clk;
  reg  core_rst_n;
  reg  ring_rst_n;
  reg  test_mode;

  // Pins
  reg  [3:0]   in_valid;
  reg  [255:0] in_desc;
  wire [3:0]   in_ready;
  reg          cr_valid;
  reg  [31:0]  cr_dies;
  wire [3:0]   dr_valid;
  wire [3:0]   dr_last;
  wire [511:0] dr_data;
  reg  [3:0]   dr_ready;
  reg          ring_in_valid;
  reg  [15:0]  ring_in_data;
  wire         ring_out_valid;
  wire [15:0]  ring_out_data;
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
    .scan_en        (1'b0),
    .scan_in        (21'd0),
    .scan_out       (scan_out)
  );

  pua_model model (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_desc    (in_desc),
    .cr_valid   (cr_valid),
    .cr_dies    (cr_dies),
    .dr_valid   (dr_valid),
    .dr_ready   (dr_ready),
    .dr_last    (dr_last),
    .dr_data    (dr_data)
  );

  pua_ring_model ring_model (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Bench state
  string       test_name;
  longint      cycle;
  int          bench_errors;
  logic [31:0] rng;
  logic [31:0] serial;
  event        core_tick;
  event        ring_tick;

  // Intake lanes
  logic [63:0] script_data [4][SCRIPT_DEPTH];
  int          script_head [4];
  int          script_tail [4];
  int          gen_mode [4];
  int          gen_base [4];
  int          gen_span [4];
  int          gen_count [4];
  int          gen_close [4];
  int          random_rate;
  int          random_close;
  int          random_parity;
  logic [4:0]  spread_stream [4];
  logic [3:0]  lane_fire;
  logic [3:0]  drove;
  longint      stalls [4];
  logic [3:0]  must_ready;

  // Drain receivers
  int          drain_mode [4];
  int          drain_rate;
  logic [3:0]  last_shown;
  logic [3:0]  last_taken;
  logic [3:0]  idle_seen;
  logic [3:0]  header_due;
  longint      units_ended;
  longint      headers_next;

  // Credit sequencer
  logic [31:0] credit_mask;
  int          credit_rate;
  int          owed [32];
  logic        credit_force;
  logic        credit_return;
  int          returned [4];

  // Ring driver
  logic [15:0] ring_queue [RING_DEPTH];
  int          ring_head;
  int          ring_tail;
  int          ring_requests;

  // Configuration in force
  int          cfg_idle;
  int          cfg_hard;

  // Sector and timeout collisions on slice 0
  localparam int COLLIDE_ROUNDS = 48;
  localparam int COLLIDE_BURST = 7;
  int          collide_seen [7];

  // Limits set on units left open past the age range
  localparam int STALE_HARD_LIMIT = 512;
  localparam int STALE_STAGGER = 8;

  // Unit contexts named by drained headers
  logic [31:0] context_seen [4];
  int          context_headers [4];

  // Report a bench-level mismatch
  task automatic report(input string text);
    bench_errors++;
    if (bench_errors <= 20)
      $display("ERROR bench %0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endtask

  // Draw a pseudo-random word
  function automatic logic [31:0] random_word();
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng;
  endfunction

  // Build a descriptor with a unique entry
  function automatic logic [63:0] make_desc(input int stream, input logic close, input logic bad);
    logic [63:0] desc;
    logic [31:0] noise;
    serial++;
    noise = random_word();
    desc = {close, stream[4:0], 1'b0, noise[24:0], random_word() & 32'hFFF0_0000 | serial & 32'h000F_FFFF};
    desc[57] = ^desc;
    if (bad)
      desc[57] = ~desc[57];
    return desc;
  endfunction

  // Queue a descriptor on a lane
  task automatic push(input int lane, input int stream, input logic close);
    if (script_tail[lane] - script_head[lane] >= SCRIPT_DEPTH) begin
      report($sformatf("script of lane %0d overflows", lane));
      return;
    end
    script_data[lane][script_tail[lane] % SCRIPT_DEPTH] = make_desc(stream, close, 1'b0);
    script_tail[lane]++;
  endtask

  task automatic push_raw(input int lane, input logic [63:0] desc);
    script_data[lane][script_tail[lane] % SCRIPT_DEPTH] = desc;
    script_tail[lane]++;
  endtask

  // Send streams base to base + span - 1 round robin, closing every close-th sector
  task automatic start_streams(input int lane, input int base, input int span, input int close);
    gen_base[lane] = base;
    gen_span[lane] = span;
    gen_count[lane] = 0;
    gen_close[lane] = close;
    gen_mode[lane] = GEN_STREAMS;
  endtask

  // Pick the next descriptor of a lane
  // This is a task because Icarus takes no output argument on a function,
  // and the bench must also run there for its four-state checks.
  task automatic next_desc(input int lane, output logic found, output logic [63:0] desc);
    logic [31:0] draw;
    int stream;
    found = 1'b0;
    desc = 64'd0;
    if (script_head[lane] != script_tail[lane]) begin
      desc = script_data[lane][script_head[lane] % SCRIPT_DEPTH];
      script_head[lane]++;
      found = 1'b1;
      return;
    end
    case (gen_mode[lane])
      GEN_STREAMS: begin
        stream = gen_base[lane] + gen_count[lane] % gen_span[lane];
        gen_count[lane]++;
        desc = make_desc(stream, gen_close[lane] != 0 && gen_count[lane] % gen_close[lane] == 0, 1'b0);
        found = 1'b1;
      end
      GEN_RANDOM: begin
        draw = random_word();
        if (draw[7:0] >= random_rate)
          return;
        stream = draw[8] ? spread_stream[draw[10:9]] : draw[15:11];
        desc = make_desc(stream, draw[23:16] < random_close, draw[31:24] < random_parity);
        found = 1'b1;
      end
      default: ;
    endcase
  endtask

  // Capture transfers on the edge itself
  always @(posedge core_clk)
    lane_fire <= in_valid & in_ready;

  // Check that a drain lane raises last only with slot beat 23
  // The output register keeps the flag after the beat that carried it, so
  // last may stay high while valid is low, but only after such a beat and
  // never after a core reset before one.
  always @(negedge core_rst_n)
    last_shown = 4'd0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_shown = 4'd0;
    end else if (model.reset_seen) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (dr_valid[lane]) begin
          last_shown[lane] = dr_last[lane];
        end else if (dr_last[lane] !== 1'b0 && !last_shown[lane]) begin
          report($sformatf("dr%0d_last is %b with valid low and no slot beat 23 since the core reset", lane, dr_last[lane]));
          last_shown[lane] = 1'b1;
        end
      end
    end
  end

  // Check the idle cycle after every taken last beat
  // A drain receiver switches its page buffer on the beat with last and
  // takes nothing in the next cycle, so valid must be low there. Where the
  // bench knows that the next header waits (header_due), that header must
  // be offered in the cycle after the idle one.
  always @(negedge core_rst_n) begin
    last_taken = 4'd0;
    idle_seen = 4'd0;
  end

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      last_taken = 4'd0;
      idle_seen = 4'd0;
    end else if (model.reset_seen) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (idle_seen[lane]) begin
          if (dr_valid[lane] === 1'b1)
            headers_next++;
          else if (header_due[lane])
            report($sformatf("dr%0d_valid is %b two cycles after a taken last beat, with the next header waiting",
                             lane, dr_valid[lane]));
          header_due[lane] = 1'b0;
        end
        idle_seen[lane] = 1'b0;
        if (last_taken[lane]) begin
          units_ended++;
          if (dr_valid[lane] !== 1'b0) begin
            report($sformatf("dr%0d_valid is %b in the cycle after a taken last beat", lane, dr_valid[lane]));
            header_due[lane] = 1'b0;
          end else begin
            idle_seen[lane] = 1'b1;
          end
        end
        last_taken[lane] = dr_valid[lane] === 1'b1 && dr_ready[lane] && dr_last[lane] === 1'b1;
      end
    end
  end

  // Drive the core-side inputs between edges
  task automatic core_step();
    logic [63:0] desc;
    logic found;
    logic [31:0] word;
    logic [31:0] draw;
    cycle++;

    // Note the context of each new header
    for (int lane = 0; lane < 4; lane++) begin
      if (model.headers[lane] != context_headers[lane]) begin
        context_seen[lane][model.header_last[lane][14:10]] = 1'b1;
        context_headers[lane] = model.headers[lane];
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (drove[lane] && lane_fire[lane])
        in_valid[lane] = 1'b0;
      else if (drove[lane])
        stalls[lane]++;
      if (must_ready[lane] && core_rst_n && !in_ready[lane])
        report($sformatf("in%0d_ready low while its slice is free", lane));
    end

    // Offer the next descriptors
    for (int lane = 0; lane < 4; lane++) begin
      if (!in_valid[lane]) begin
        next_desc(lane, found, desc);
        if (found) begin
          in_valid[lane] = 1'b1;
          in_desc[64*lane +: 64] = desc;
        end else begin
          in_desc[64*lane +: 64] = {random_word(), random_word()};
        end
      end
    end
    drove = in_valid;

    // Set drain ready
    for (int lane = 0; lane < 4; lane++) begin
      draw = random_word();
      case (drain_mode[lane])
        DRAIN_HELD: dr_ready[lane] = 1'b0;
        DRAIN_RANDOM: dr_ready[lane] = draw[7:0] < drain_rate;
        DRAIN_HOLD_LAST: dr_ready[lane] = !(dr_valid[lane] && dr_last[lane]);
        default: dr_ready[lane] = 1'b1;
      endcase
    end

    // Return credits like the channel sequencer
    if (credit_return) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (returned[lane] != model.headers[lane]) begin
          owed[model.header_last[lane][4:0]]++;
          returned[lane] = model.headers[lane];
        end
      end
    end
    word = 32'd0;
    if (model.core_up || credit_force) begin
      for (int die = 0; die < 32; die++) begin
        draw = random_word();
        if (owed[die] > 0) begin
          word[die] = 1'b1;
          owed[die]--;
        end else if (credit_mask[die] && model.credits[die] < 15 && draw[7:0] < credit_rate) begin
          word[die] = 1'b1;
        end
      end
    end
    cr_valid = word != 32'd0;
    cr_dies = cr_valid ? word : random_word();

    if (bench_errors + model.errors + ring_model.errors >= ERROR_LIMIT) begin
      $display("stopping after %0d errors", bench_errors + model.errors + ring_model.errors);
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Drive the ring input between edges
  task automatic ring_step();
    if (ring_head != ring_tail) begin
      ring_in_valid = 1'b1;
      ring_in_data = ring_queue[ring_head % RING_DEPTH];
      ring_head++;
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = random_word();
    end
  endtask

  // Core clock
  initial begin
    core_clk = 1'b0;
    #1;
    forever begin
      #(core_period / 2.0) core_clk = 1'b1;
      #(core_period / 2.0) core_clk = 1'b0;
      core_step();
      -> core_tick;
    end
  end

  // Ring clock, 25 ns and unrelated in phase
  initial begin
    ring_clk = 1'b0;
    #3.7;
    forever begin
      #12.5 ring_clk = 1'b1;
      #12.5 ring_clk = 1'b0;
      ring_step();
      -> ring_tick;
    end
  end

  // Waits
  task automatic wait_cycles(input int count);
    repeat (count) @(core_tick);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(ring_tick);
  endtask

  function automatic int min_int(input int a, input int b);
    return a < b ? a : b;
  endfunction

  // Send packets on the ring
  task automatic ring_send(input logic [15:0] first, input logic [15:0] second);
    ring_queue[ring_tail % RING_DEPTH] = first;
    ring_queue[(ring_tail + 1) % RING_DEPTH] = second;
    ring_tail += 2;
  endtask

  task automatic ring_request(input logic write, input logic [7:0] address, input logic [15:0] data);
    ring_send({write ? 2'd0 : 2'd1, 6'h15, address}, data);
    ring_requests++;
  endtask

  task automatic ring_wait(output logic [15:0] data);
    int deadline;
    deadline = 0;
    while (ring_model.responses < ring_requests && deadline < 200) begin
      @(ring_tick);
      deadline++;
    end
    if (ring_model.responses < ring_requests) begin
      report("ring request not answered");
      ring_requests = ring_model.responses;
      data = 16'hxxxx;
    end else begin
      data = ring_model.response_data[(ring_requests - 1) % 256];
    end
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [15:0] data);
    logic [15:0] ack;
    ring_request(1'b1, address, data);
    ring_wait(ack);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [15:0] data);
    ring_request(1'b0, address, 16'h0000);
    ring_wait(data);
  endtask

  // Print a register value, in binary when a bit is unknown
  function automatic string register_text(input logic [15:0] value);
    if ($isunknown(value))
      return $sformatf("%b", value);
    return $sformatf("%h", value);
  endfunction

  task automatic check_register(input logic [7:0] address, input logic [15:0] expected, input string name);
    logic [15:0] value;
    ring_read(address, value);
    if (value !== expected)
      report($sformatf("%s reads %s, expected %h", name, register_text(value), expected));
  endtask

  // Let a status snapshot catch up
  task automatic settle_status();
    wait_ring(20);
  endtask

  // Compare the status registers with the model
  task automatic check_status();
    settle_status();
    check_register(REG_UNITS_DRAINED, model.units_drained[15:0], "UNITS_DRAINED");
    check_register(REG_PARITY_ERRORS, model.parity_errors[15:0], "PARITY_ERRORS");
    check_register(REG_ECC_CORRECTED, model.ecc_corrected[15:0], "ECC_CORRECTED");
    check_register(REG_ECC_FAILED, model.ecc_failed[15:0], "ECC_FAILED");
    check_register(REG_ERRORS, model.error_bits(), "ERRORS");
    check_register(REG_ACTIVE_IDLE, cfg_idle[15:0], "ACTIVE_IDLE");
    $display("[%0d] status registers checked, %0d units drained", cycle, model.units_drained);
  endtask

  // Program the timeout limits
  function automatic int floor_of(input int a, input int b);
    if (a == 0)
      return b;
    if (b == 0)
      return a;
    return min_int(a, b);
  endfunction

  task automatic set_limits(input int idle, input int hard);
    model.set_floors(floor_of(idle, cfg_idle), floor_of(hard, cfg_hard));
    ring_write(REG_TIMEOUT_IDLE, idle[15:0]);
    ring_write(REG_TIMEOUT_HARD, hard[15:0]);
    wait_ring(13);
    wait_cycles(8);
    cfg_idle = idle;
    cfg_hard = hard;
    $display("[%0d] limits set to idle %0d, hard %0d ticks", cycle, idle, hard);
  endtask

  // Take the floors from the limits once old units are gone
  task automatic settle_floors();
    model.set_floors(cfg_idle, cfg_hard);
  endtask

  // Program error injection
  task automatic set_inject(input logic enable, input logic double, input int slice, input int bit_index);
    ring_write(REG_ECC_INJECT, {6'd0, bit_index[5:0], slice[1:0], double, enable});
    wait_ring(13);
    wait_cycles(8);
    for (int s = 0; s < 4; s++)
      model.set_inject(s, enable && s == slice ? (double ? 2'd2 : 2'd1) : 2'd0);
  endtask

  // Keep every die topped up
  task automatic plenty_credits(input logic strict);
    credit_mask = 32'hFFFF_FFFF;
    credit_rate = 256;
    credit_return = 1'b0;
    for (int s = 0; s < 4; s++)
      model.set_strict(s, strict);
  endtask

  // Stop generators and wait for the scripts to empty
  task automatic stop_traffic();
    int deadline;
    for (int lane = 0; lane < 4; lane++)
      gen_mode[lane] = GEN_OFF;
    deadline = 0;
    while ((in_valid != 4'd0 || script_busy()) && deadline < 30000) begin
      wait_cycles(1);
      deadline++;
    end
    if (in_valid != 4'd0)
      report("intake lanes do not empty");
  endtask

  function automatic logic script_busy();
    for (int lane = 0; lane < 4; lane++)
      if (script_head[lane] != script_tail[lane])
        return 1'b1;
    return 1'b0;
  endfunction

  // Wait until no lane moves for a while
  task automatic wait_quiet(input int quiet);
    int idle;
    int deadline;
    idle = 0;
    deadline = 0;
    while (idle < quiet && deadline < 30000) begin
      wait_cycles(1);
      deadline++;
      idle = (dr_valid == 4'd0 && in_valid == 4'd0) ? idle + 1 : 0;
    end
    if (idle < quiet)
      report("drain lanes do not settle");
  endtask

  // Close every partial unit and drain everything
  task automatic flush();
    int deadline;
    stop_traffic();
    for (int lane = 0; lane < 4; lane++) begin
      drain_mode[lane] = DRAIN_READY;
      must_ready[lane] = 1'b0;
    end
    for (int die = 0; die < 32; die++)
      owed[die] = 0;
    plenty_credits(1'b0);
    wait_quiet(64);
    for (int stream = 0; stream < 32; stream++)
      if (model.pending[stream] > 0)
        push(stream / 8, stream, 1'b1);
    deadline = 0;
    while ((model.total_pending > 0 || script_busy()) && deadline < 20000) begin
      wait_cycles(1);
      deadline++;
    end
    wait_quiet(32);
    if (model.total_pending != 0)
      report($sformatf("%0d accepted sectors never drained", model.total_pending));
    for (int lane = 0; lane < 4; lane++)
      if (model.beat_index[lane] != 0)
        report($sformatf("drain lane %0d stopped inside a unit", lane));
    $display("[%0d] flushed, %0d units drained", cycle, model.units_drained);
  endtask

  // Wait for a header of one stream
  task automatic wait_stream_header(input int stream, input int count, input int limit, output logic seen);
    int deadline;
    deadline = 0;
    while (model.stream_headers[stream] < count && deadline < limit) begin
      wait_cycles(1);
      deadline++;
    end
    seen = model.stream_headers[stream] >= count;
  endtask

  // Check a timeout completion against its window
  task automatic check_timeout(input int stream, input int count, input longint last, input int cause, input int limit, input int fill);
    logic seen;
    longint age;
    wait_stream_header(stream, count, limit * TICK + 2000, seen);
    if (!seen) begin
      report($sformatf("stream %0d never completes by timeout", stream));
      return;
    end
    age = model.stream_cycle[stream] - last;
    $display("[%0d] stream %0d completed with cause %0d, fill %0d, %0d cycles after its last sector",
             cycle, stream, model.stream_cause[stream], model.stream_fill[stream], age);
    if (model.stream_cause[stream] != cause)
      report($sformatf("stream %0d cause %0d, expected %0d", stream, model.stream_cause[stream], cause));
    if (model.stream_fill[stream] != fill)
      report($sformatf("stream %0d fill %0d, expected %0d", stream, model.stream_fill[stream], fill));
    if (age < (limit - 1) * TICK || age > limit * TICK + 32 + DRAIN_SLACK)
      report($sformatf("stream %0d completed %0d cycles after its last sector, limit %0d ticks", stream, age, limit));
  endtask

  // Push sectors and wait until the lane has taken them
  task automatic send_now(input int lane, input int stream, input int count, input logic close_last);
    for (int i = 0; i < count; i++)
      push(lane, stream, close_last && i == count - 1);
    while (script_head[lane] != script_tail[lane] || in_valid[lane])
      wait_cycles(1);
  endtask

  // Read BIST_STATUS until no target runs
  task automatic wait_bist(input int limit, output logic [15:0] status);
    int waited;
    logic running;
    waited = 0;
    running = 1'b1;
    while (running && waited < limit) begin
      wait_ring(10);
      waited += 10;
      ring_read(REG_BIST_STATUS, status);
      if ($isunknown(status)) begin
        report($sformatf("BIST_STATUS %s while waiting for BIST, with unknown bits", register_text(status)));
        return;
      end
      running = 1'b0;
      for (int target = 0; target < 5; target++)
        if (status[3*target +: 3] === 3'd1)
          running = 1'b1;
    end
    if (running)
      report($sformatf("BIST still running, status %h", status));
  endtask

  // Push a new bundle to the core and check that no BIST run starts again
  task automatic check_bist_once(input logic [15:0] expected);
    logic [15:0] status;
    ring_write(REG_TIMEOUT_IDLE, cfg_idle[15:0]);
    for (int poll = 0; poll < 6; poll++) begin
      wait_ring(20);
      ring_read(REG_BIST_STATUS, status);
      if (status !== expected) begin
        report($sformatf("BIST_STATUS %s after a configuration write, expected %h", register_text(status), expected));
        return;
      end
    end
    $display("[%0d] bist: status stays %h after a configuration write", cycle, status);
  endtask

  // March C- is 10 operations a word, and a header-queue read takes two cycles
  function automatic int march_cycles(input int target);
    return target < 4 ? 10 * 256 : 15 * 512;
  endfunction

  // Time BIST runs from their start write to the status that ends them
  task automatic time_bist(input longint start, input logic [4:0] targets, output logic [15:0] status);
    longint finish [5];
    logic [4:0] open_targets;
    int polls;
    open_targets = targets;
    polls = 0;
    while (open_targets != 5'd0 && polls < 3000) begin
      ring_read(REG_BIST_STATUS, status);
      polls++;
      if ($isunknown(status)) begin
        report($sformatf("BIST_STATUS %s while timing BIST, with unknown bits", register_text(status)));
        return;
      end
      for (int target = 0; target < 5; target++)
        if (open_targets[target] && status[3*target +: 3] !== 3'd1 && cycle - start > 200) begin
          finish[target] = cycle;
          open_targets[target] = 1'b0;
          $display("[%0d] bist: target %0d ends with status %0d after %0d cycles", cycle, target,
                   status[3*target +: 3], finish[target] - start);
          if (status[3*target +: 3] === 3'd2
              && (finish[target] - start < march_cycles(target) || finish[target] - start > march_cycles(target) + 200))
            report($sformatf("BIST of target %0d took %0d cycles, expected %0d", target, finish[target] - start,
                             march_cycles(target)));
        end
    end
    if (open_targets != 5'd0)
      report($sformatf("BIST still running, status %h", status));
  endtask

  // Wait for every lane to be ready after a reset
  task automatic wait_ready(input int limit);
    int waited;
    waited = 0;
    while (in_ready != 4'hF && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    wait_cycles(1);
    if (in_ready != 4'hF)
      report($sformatf("intake not ready %0d cycles after reset", limit));
    else
      $display("[%0d] intake ready %0d cycles after the reset", cycle, model.ready_delay);
  endtask

  // Apply both resets
  task automatic reset_all();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(4);
    @(core_tick);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    cfg_idle = 255;
    cfg_hard = 1023;
    settle_floors();
    for (int s = 0; s < 4; s++)
      model.set_inject(s, 2'd0);
  endtask

  // Eight streams in phase on every slice
  task automatic test_workload();
    longint start;
    longint finish;
    longint window;
    longint figure;
    $display("[%0d] workload: eight streams in phase on every slice", cycle);
    plenty_credits(1'b1);
    for (int lane = 0; lane < 4; lane++)
      start_streams(lane, 8 * lane, 8, 0);
    wait_cycles(400);
    start = model.accepted[0] + model.accepted[1] + model.accepted[2] + model.accepted[3];
    $display("FIGURE workload_start_ns %0d", longint'($realtime));
    window = 4000;
    for (int step = 0; step < 4; step++) begin
      wait_cycles(1000);
      $display("[%0d] workload: %0d units drained", cycle, model.units_drained);
    end
    finish = model.accepted[0] + model.accepted[1] + model.accepted[2] + model.accepted[3];
    $display("FIGURE workload_end_ns %0d", longint'($realtime));
    figure = (finish - start) * 1000 / window;
    $display("FIGURE intake_sectors_per_kcycle %0d", figure);
    if (figure < 3990)
      report($sformatf("intake %0d sectors per kcycle, below 3990", figure));
    wait_cycles(100);
    flush();
  endtask

  // One stream back to back per lane
  task automatic test_backtoback();
    longint stalls_before [4];
    $display("[%0d] backtoback: stream 2 alone on lane 0", cycle);
    plenty_credits(1'b1);
    start_streams(0, 2, 1, 0);
    wait_cycles(4);
    must_ready[0] = 1'b1;
    stalls_before[0] = stalls[0];
    wait_cycles(300);
    if (stalls[0] != stalls_before[0])
      report($sformatf("lane 0 stalled %0d times", stalls[0] - stalls_before[0]));
    must_ready[0] = 1'b0;
    gen_mode[0] = GEN_OFF;
    stop_traffic();

    $display("[%0d] backtoback: one stream on each lane, crossing to the next slice", cycle);
    for (int lane = 0; lane < 4; lane++)
      start_streams(lane, 8 * ((lane + 1) % 4) + 2 * lane + 1, 1, 0);
    wait_cycles(4);
    for (int lane = 0; lane < 4; lane++) begin
      must_ready[lane] = 1'b1;
      stalls_before[lane] = stalls[lane];
    end
    wait_cycles(400);
    for (int lane = 0; lane < 4; lane++)
      if (stalls[lane] != stalls_before[lane])
        report($sformatf("lane %0d stalled %0d times", lane, stalls[lane] - stalls_before[lane]));
    must_ready = 4'd0;
    flush();
  endtask

  // Cases for the pin to slot-map write latency
  task automatic test_latency();
    longint stalls_before;
    longint share [4];
    $display("[%0d] latency: first access after a core reset", cycle);
    plenty_credits(1'b0);
    core_rst_n = 1'b0;
    for (int lane = 0; lane < 4; lane++)
      push(lane, 8 * ((lane + 2) % 4) + lane, lane == 3);
    wait_cycles(4);
    core_rst_n = 1'b1;
    wait_ready(200);
    for (int lane = 0; lane < 4; lane++)
      push(lane, 8 * lane + 6, 1'b1);
    wait_cycles(20);

    $display("[%0d] latency: close-flag roll-overs back to back", cycle);
    for (int i = 0; i < 5; i++)
      push(0, 3, i == 4);
    for (int i = 0; i < 7; i++)
      push(0, 3, i == 6);
    for (int i = 0; i < 48; i++)
      push(0, 3, 1'b0);
    push(0, 3, 1'b1);
    push(0, 3, 1'b1);
    for (int i = 0; i < 3; i++)
      push(0, 3, 1'b0);
    stop_traffic();

    $display("[%0d] latency: four lanes share slice 0 round robin", cycle);
    for (int lane = 0; lane < 4; lane++)
      start_streams(lane, 2 * lane, 2, 0);
    wait_cycles(20);
    for (int lane = 0; lane < 4; lane++)
      share[lane] = model.accepted[lane];
    wait_cycles(200);
    for (int lane = 0; lane < 4; lane++) begin
      share[lane] = model.accepted[lane] - share[lane];
      if (share[lane] < 48 || share[lane] > 52)
        report($sformatf("lane %0d won %0d of 200 grants to slice 0", lane, share[lane]));
    end
    $display("[%0d] latency: grants per lane %0d %0d %0d %0d", cycle, share[0], share[1], share[2], share[3]);
    stop_traffic();

    $display("[%0d] latency: lane 0 sends to slice 1 behind a slice-0 flood", cycle);
    for (int lane = 1; lane < 4; lane++)
      start_streams(lane, lane - 1, 1, 0);
    for (int i = 0; i < 6; i++)
      push(0, 4, 1'b0);
    push(0, 9, 1'b1);
    for (int i = 0; i < 6; i++)
      push(0, 4, 1'b0);
    push(0, 10, 1'b1);
    wait_cycles(150);
    stop_traffic();
    wait_cycles(100);

    $display("[%0d] latency: slice 0 held by its drain lane, lanes 0 and 1 to free slices", cycle);
    drain_mode[0] = DRAIN_HELD;
    start_streams(2, 1, 1, 1);
    start_streams(3, 5, 1, 1);
    start_streams(1, 13, 1, 0);
    start_streams(0, 20, 4, 0);
    wait_cycles(4);
    must_ready[1:0] = 2'b11;
    stalls_before = stalls[2] + stalls[3];
    wait_cycles(600);
    if (stalls[2] + stalls[3] == stalls_before)
      report("slice 0 never backed up lanes 2 and 3");
    if (in_ready[3:2] != 2'b00)
      report("lanes 2 and 3 ready while slice 0 is held");
    must_ready = 4'd0;
    for (int lane = 0; lane < 4; lane++)
      gen_mode[lane] = GEN_OFF;
    drain_mode[0] = DRAIN_READY;
    flush();
  endtask

  // Idle and hard limits
  task automatic test_timeout();
    longint last_a [4];
    longint last_b [4];
    longint start;
    logic seen;
    logic lane0_freed;
    int count_a;
    int count_b;
    $display("[%0d] timeout: idle 2 ticks, hard 4 ticks", cycle);
    plenty_credits(1'b0);
    set_limits(2, 4);
    settle_status();
    check_register(REG_ACTIVE_IDLE, 16'd2, "ACTIVE_IDLE");

    $display("[%0d] timeout: stale partial units on every slice", cycle);
    for (int lane = 0; lane < 4; lane++) begin
      send_now(lane, 8 * lane + 2, 3, 1'b0);
      last_a[lane] = model.last_accept[lane];
      send_now(lane, 8 * lane + 5, 1, 1'b0);
    end
    wait_cycles(150);
    for (int lane = 0; lane < 4; lane++)
      send_now(lane, 8 * lane + 5, 1, 1'b0);
    wait_cycles(150);
    for (int lane = 0; lane < 4; lane++) begin
      send_now(lane, 8 * lane + 5, 1, 1'b0);
      last_b[lane] = model.last_accept[lane];
    end
    for (int lane = 0; lane < 4; lane++) begin
      check_timeout(8 * lane + 2, 1, last_a[lane], 2, 2, 3);
      check_timeout(8 * lane + 5, 1, last_b[lane], 2, 2, 3);
    end

    $display("[%0d] timeout: drain lane 0 held past the idle limit", cycle);
    set_limits(2, 0);
    drain_mode[0] = DRAIN_HELD;
    start_streams(0, 1, 1, 1);
    start = 0;
    while (in_ready[0] && start < 2000) begin
      wait_cycles(1);
      start++;
    end
    wait_cycles(4);
    count_a = model.stream_headers[14];
    count_b = model.stream_headers[19];
    send_now(1, 14, 3, 1'b0);
    send_now(2, 19, 2, 1'b0);
    lane0_freed = 1'b0;
    for (int i = 0; i < 5 * TICK; i++) begin
      wait_cycles(1);
      if (in_ready[0])
        lane0_freed = 1'b1;
    end
    if (lane0_freed)
      report("lane 0 was ready while its drain lane was held");
    if (model.stream_headers[14] != count_a || model.stream_headers[19] != count_b)
      report("a unit of another slice was padded while the intake was held");
    gen_mode[0] = GEN_OFF;
    drain_mode[0] = DRAIN_READY;
    wait_stream_header(14, count_a + 1, 4 * TICK, seen);
    if (!seen || model.stream_cause[14] != 2)
      report("stream 14 did not complete by idle timeout after the hold");
    wait_stream_header(19, count_b + 1, 4 * TICK, seen);
    if (!seen || model.stream_cause[19] != 2)
      report("stream 19 did not complete by idle timeout after the hold");
    stop_traffic();
    wait_quiet(32);

    $display("[%0d] timeout: lanes 0 and 1 flood slice 0, stream 12 waits for the hard limit", cycle);
    set_limits(2, 4);
    start_streams(0, 0, 4, 0);
    start_streams(1, 4, 4, 0);
    wait_cycles(50);
    count_a = model.stream_headers[12];
    send_now(3, 12, 1, 1'b0);
    last_a[3] = model.last_accept[3];
    check_timeout(12, count_a + 1, last_a[3], 3, 4, 1);
    flush();

    test_collide();
    test_stale_hard();
  endtask

  // Partial units left open past 1023 ticks, then an idle and a hard limit
  task automatic test_stale_hard();
    int count [32];
    int expected [32];
    int lead;
    longint first_last;
    longint last;
    longint limit_set;
    logic missing;

    $display("[%0d] timeout: partial units open past 1023 ticks with both limits off", cycle);
    set_limits(0, 0);
    restart_core();
    for (int stream = 0; stream < 32; stream++)
      count[stream] = model.stream_headers[stream];

    // Each context ages in its own registers. Slices 0 and 2 close eight
    // single-sector units on stream 7 while no die holds a credit, ahead of
    // their partial units, so their partial units hold other contexts than
    // those of slices 1 and 3.
    for (int lane = 0; lane < 4; lane++) begin
      lead = lane % 2 == 0 ? 8 : 0;
      for (int i = 0; i < lead; i++)
        push(lane, 8 * lane + 7, 1'b1);
      push(lane, 8 * lane, 1'b0);
      for (int stream = 8 * lane; stream < 8 * lane + 8; stream++)
        expected[stream] = count[stream] + (stream % 8 == 7 ? lead : 0);
    end
    while (script_busy() || in_valid != 4'd0)
      wait_cycles(1);
    first_last = cycle;

    // Open the other partial units later, so that an idle limit of 1023
    // finds only the first ones past it and the others still short of it
    wait_cycles(STALE_STAGGER * TICK);
    for (int lane = 0; lane < 4; lane++)
      for (int stream = 1; stream < 8; stream++)
        push(lane, 8 * lane + stream, 1'b0);
    while (script_busy() || in_valid != 4'd0)
      wait_cycles(1);
    last = cycle;

    // Let the closed units drain and wait past 1023 ticks, the largest limit
    plenty_credits(1'b0);
    for (int step = 1; step <= 8; step++) begin
      while (cycle < first_last + step * 128 * TICK)
        wait_cycles(1);
      $display("[%0d] timeout: %0d ticks since the first partial sectors", cycle, step * 128);
    end
    wait_cycles(2 * TICK);

    // Check that no partial unit completed
    for (int stream = 0; stream < 32; stream++)
      if (model.stream_headers[stream] != expected[stream])
        report($sformatf("stream %0d drained %0d units with both limits off, expected %0d", stream,
                         model.stream_headers[stream] - count[stream], expected[stream] - count[stream]));

    // Set the largest idle limit and expect only the first partial units, at once
    for (int lane = 0; lane < 4; lane++)
      context_seen[lane] = 32'd0;
    set_limits(1023, 0);
    limit_set = cycle;
    missing = 1'b1;
    while (missing && cycle < limit_set + 2 * TICK) begin
      wait_cycles(1);
      missing = 1'b0;
      for (int lane = 0; lane < 4; lane++)
        if (model.stream_headers[8 * lane] == expected[8 * lane])
          missing = 1'b1;
    end
    for (int stream = 0; stream < 32; stream++) begin
      if (stream % 8 != 0) begin
        if (model.stream_headers[stream] != expected[stream])
          report($sformatf("partial unit of stream %0d completes %0d ticks after its last sector under an idle limit of 1023",
                           stream, (cycle - last) / TICK));
      end else if (model.stream_headers[stream] == expected[stream]) begin
        report($sformatf("partial unit of stream %0d still open %0d cycles after an idle limit of 1023 ticks, %0d ticks after its last sector",
                         stream, cycle - limit_set, (cycle - first_last) / TICK));
      end else if (model.stream_cause[stream] != 2 || model.stream_fill[stream] != 1) begin
        report($sformatf("partial unit of stream %0d completes with cause %0d and fill %0d, expected 2 and 1", stream,
                         model.stream_cause[stream], model.stream_fill[stream]));
      end
    end
    $display("[%0d] timeout: idle limit 1023 closes the first partial units on contexts %h %h %h %h", cycle,
             context_seen[0], context_seen[1], context_seen[2], context_seen[3]);
    set_limits(0, 0);

    // Wait until the other partial units are past 1023 ticks too
    while (cycle < last + 1026 * TICK)
      wait_cycles(1);
    for (int stream = 0; stream < 32; stream++)
      if (stream % 8 != 0 && model.stream_headers[stream] != expected[stream])
        report($sformatf("stream %0d drained a partial unit with both limits off", stream));

    // Set a hard limit below every age and expect every partial unit at once
    for (int lane = 0; lane < 4; lane++)
      context_seen[lane] = 32'd0;
    set_limits(0, STALE_HARD_LIMIT);
    limit_set = cycle;
    missing = 1'b1;
    while (missing && cycle < limit_set + 4 * TICK) begin
      wait_cycles(1);
      missing = 1'b0;
      for (int stream = 0; stream < 32; stream++)
        if (stream % 8 != 0 && model.stream_headers[stream] == expected[stream])
          missing = 1'b1;
    end
    for (int stream = 0; stream < 32; stream++) begin
      if (stream % 8 != 0) begin
        if (model.stream_headers[stream] == expected[stream])
          report($sformatf("partial unit of stream %0d still open %0d cycles after a hard limit of %0d ticks, %0d ticks after its last sector",
                           stream, cycle - limit_set, STALE_HARD_LIMIT, (cycle - last) / TICK));
        else if (model.stream_cause[stream] != 3 || model.stream_fill[stream] != 1)
          report($sformatf("partial unit of stream %0d completes with cause %0d and fill %0d, expected 3 and 1", stream,
                           model.stream_cause[stream], model.stream_fill[stream]));
      end
    end
    $display("[%0d] timeout: hard limit %0d closes the other partial units on contexts %h %h %h %h", cycle, STALE_HARD_LIMIT,
             context_seen[0], context_seen[1], context_seen[2], context_seen[3]);
    flush();
  endtask

  // Check each new header of slice 0 streams 0 to 6 for fill 1 and its cause
  task automatic check_collide_headers();
    for (int stream = 0; stream < 7; stream++) begin
      if (model.stream_headers[stream] != collide_seen[stream]) begin
        collide_seen[stream] = model.stream_headers[stream];
        if (model.stream_fill[stream] != 1)
          report($sformatf("stream %0d drained fill %0d, expected 1", stream, model.stream_fill[stream]));
        if (model.stream_cause[stream] != (stream == 0 ? 1 : 3))
          report($sformatf("stream %0d drained cause %0d, expected %0d", stream, model.stream_cause[stream],
                           stream == 0 ? 1 : 3));
      end
    end
  endtask

  // Sector and timeout completions on slice 0 in the same cycle
  task automatic test_collide();
    int base [7];
    int sent [7];
    longint stale_sent;
    longint close_sent;
    longint target;
    logic seen;

    // Use the hard limit, because a lane held at a tick stops every idle age
    // and would move the timeouts away from the bursts.
    $display("[%0d] timeout: stale units on slice 0 time out beside single-sector units", cycle);
    set_limits(0, 1);
    for (int stream = 0; stream < 7; stream++) begin
      base[stream] = model.stream_headers[stream];
      collide_seen[stream] = base[stream];
      sent[stream] = 0;
    end

    // Time one stale unit and one single-sector unit from the push to the header
    stale_sent = model.cycle;
    push(1, 1, 1'b0);
    sent[1]++;
    wait_stream_header(1, base[1] + 1, 2 * TICK, seen);
    check_collide_headers();
    wait_cycles(8);
    close_sent = model.cycle;
    push(0, 0, 1'b1);
    sent[0]++;
    wait_stream_header(0, base[0] + 1, TICK, seen);
    check_collide_headers();
    if (!seen) begin
      report("calibration units of slice 0 never drained");
      return;
    end

    // A close sector pushed at the target completes with the timed-out unit.
    // The other contexts are checked within 16 cycles of it, so the bursts
    // are swept over 32 cycles around the target.
    target = model.stream_cycle[1] - model.stream_cycle[0] + close_sent;
    $display("[%0d] timeout: stale unit drains %0d cycles and a closed unit %0d cycles after the push", cycle,
             model.stream_cycle[1] - stale_sent, model.stream_cycle[0] - close_sent);
    while (target < model.cycle + 2 * TICK)
      target += TICK;

    // Leave stale units on streams 1 to 4 half a tick before each burst
    for (int round = 0; round < COLLIDE_ROUNDS; round++) begin
      while (model.cycle < target - TICK / 2)
        wait_cycles(1);
      for (int stream = 1; stream < 5; stream++) begin
        push(1, stream, 1'b0);
        sent[stream]++;
      end
      while (model.cycle < target - 16 + 8 * (round % 4))
        wait_cycles(1);
      for (int i = 0; i < COLLIDE_BURST; i++) begin
        push(0, 0, 1'b1);
        sent[0]++;
        wait_cycles(1);
        check_collide_headers();
      end
      target += 2 * TICK;
      while (model.cycle < target - TICK) begin
        wait_cycles(1);
        check_collide_headers();
      end
      if (round % 10 == 9)
        $display("[%0d] timeout: round %0d, %0d units of stream 0 and %0d stale units drained", cycle, round + 1,
                 model.stream_headers[0] - base[0],
                 model.stream_headers[1] + model.stream_headers[2] + model.stream_headers[3]
                 + model.stream_headers[4] - base[1] - base[2] - base[3] - base[4]);
    end

    // Wait for the last stale units and count every stream
    for (int i = 0; i < 3 * TICK && model.total_pending > 0; i++) begin
      wait_cycles(1);
      check_collide_headers();
    end
    wait_quiet(32);
    check_collide_headers();
    for (int stream = 0; stream < 7; stream++)
      if (model.stream_headers[stream] - base[stream] != sent[stream])
        report($sformatf("stream %0d drained %0d units of %0d sent", stream, model.stream_headers[stream] - base[stream],
                         sent[stream]));
    $display("[%0d] timeout: %0d single-sector and %0d stale units drained", cycle, sent[0],
             sent[1] + sent[2] + sent[3] + sent[4]);
    flush();
  endtask

  // Close flags at many fill counts
  task automatic test_close();
    int fills [18];
    int remaining [8];
    int unit_index [8];
    longint drained [4];
    int left;
    fills = '{1, 2, 3, 4, 5, 7, 8, 11, 12, 13, 23, 24, 25, 46, 47, 48, 49, 96};
    $display("[%0d] close: close flags at fills 1 to 96", cycle);
    plenty_credits(1'b1);
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 8; i++) begin
        unit_index[i] = 0;
        remaining[i] = fills[(3 * i + lane) % 18];
      end
      left = 8;
      while (left > 0) begin
        left = 0;
        for (int i = 0; i < 8; i++) begin
          if (unit_index[i] < 3) begin
            push(lane, 8 * lane + i, remaining[i] == 1);
            remaining[i]--;
            if (remaining[i] == 0) begin
              unit_index[i]++;
              remaining[i] = fills[(3 * i + lane + unit_index[i]) % 18];
            end
            left++;
          end
        end
      end
    end
    stop_traffic();
    $display("[%0d] close: all sectors sent", cycle);
    wait_quiet(40);

    // Run more than 256 units through every lane to wrap the header queues
    $display("[%0d] close: 300 single-sector units on every lane", cycle);
    for (int lane = 0; lane < 4; lane++) begin
      drained[lane] = model.units_done[lane];
      start_streams(lane, 8 * lane, 8, 1);
    end
    for (int i = 0; i < 12000 && model.units_done[0] + model.units_done[1] + model.units_done[2]
         + model.units_done[3] < drained[0] + drained[1] + drained[2] + drained[3] + 1200; i++) begin
      wait_cycles(1);
      for (int lane = 0; lane < 4; lane++)
        if (model.units_done[lane] >= drained[lane] + 300)
          gen_mode[lane] = GEN_OFF;
    end
    for (int lane = 0; lane < 4; lane++)
      if (model.units_done[lane] < drained[lane] + 300)
        report($sformatf("lane %0d drained %0d single-sector units", lane, model.units_done[lane] - drained[lane]));
    flush();

    test_held_last();
  endtask

  // Hold every drain lane on the last beat of one unit while the next unit
  // of its slice completes, so that the next header surely waits when the
  // last beat is taken
  task automatic test_held_last();
    $display("[%0d] close: a last beat held for %0d cycles with the next unit complete, on every lane", cycle, HEADER_WAIT);
    for (int lane = 0; lane < 4; lane++) begin
      drain_mode[lane] = DRAIN_HOLD_LAST;
      for (int i = 0; i < 3; i++)
        push(lane, 8 * lane + 1, i == 2);
      for (int i = 0; i < 2; i++)
        push(lane, 8 * lane + 4, i == 1);
    end
    stop_traffic();
    wait_cycles(HEADER_WAIT);

    // Release every lane at once and expect the header after one idle cycle
    for (int lane = 0; lane < 4; lane++)
      if (dr_valid[lane] !== 1'b1 || dr_last[lane] !== 1'b1)
        report($sformatf("drain lane %0d holds no last beat after %0d cycles", lane, HEADER_WAIT));
    header_due = 4'hF;
    for (int lane = 0; lane < 4; lane++)
      drain_mode[lane] = DRAIN_READY;
    wait_cycles(8);
    for (int lane = 0; lane < 4; lane++)
      if (header_due[lane])
        report($sformatf("drain lane %0d took no last beat after its release", lane));
    header_due = 4'd0;
    flush();
  endtask

  // Credit starvation and overflow
  task automatic test_credits();
    logic seen;
    $display("[%0d] credits: dies 0 to 6 hold one credit, die 7 none", cycle);
    credit_mask = 32'd0;
    for (int die = 0; die < 7; die++)
      owed[die] = 1;
    wait_cycles(10);
    for (int round = 0; round < 3; round++)
      for (int stream = 1; stream < 8; stream++)
        push(0, stream, 1'b0);
    for (int i = 0; i < 48; i++)
      push(0, 0, 1'b0);
    stop_traffic();
    wait_cycles(60);
    for (int stream = 1; stream < 8; stream++)
      push(0, stream, 1'b1);
    stop_traffic();
    for (int i = 0; i < 2000 && model.units_done[0] < 7; i++)
      wait_cycles(1);
    wait_cycles(300);
    if (model.units_done[0] != 7)
      report($sformatf("%0d units drained on slice 0 with seven credits", model.units_done[0]));
    owed[7] = 1;
    for (int i = 0; i < 500 && model.units_done[0] < 8; i++)
      wait_cycles(1);
    if (model.units_done[0] != 8)
      report("the last unit of slice 0 does not drain once die 7 has a credit");

    $display("[%0d] credits: die 9 overflows", cycle);
    settle_status();
    check_register(REG_ERRORS, 16'h0000, "ERRORS");
    owed[9] = 15;
    wait_cycles(20);
    settle_status();
    check_register(REG_ERRORS, 16'h0000, "ERRORS");
    owed[9] = 1;
    wait_cycles(4);
    settle_status();
    check_register(REG_ERRORS, 16'h0010, "ERRORS");
    for (int i = 0; i < 16; i++)
      push(1, 8, 1'b1);
    for (int i = 0; i < 2000 && model.units_done[1] < 15; i++)
      wait_cycles(1);
    wait_cycles(300);
    if (model.units_done[1] != 15)
      report($sformatf("%0d units drained on die 9, which saturated at 15 credits", model.units_done[1]));
    owed[12] = 1;
    for (int i = 0; i < 500 && model.units_done[1] < 16; i++)
      wait_cycles(1);
    if (model.units_done[1] != 16)
      report("the sixteenth unit of slice 1 does not drain on die 12");

    $display("[%0d] credits: one credit a die, one stream a lane, credits returned", cycle);
    for (int die = 0; die < 32; die++)
      owed[die] = 1;
    for (int lane = 0; lane < 4; lane++)
      returned[lane] = model.headers[lane];
    credit_return = 1'b1;
    wait_cycles(4);
    for (int lane = 0; lane < 4; lane++) begin
      model.set_strict(lane, 1'b1);
      start_streams(lane, 8 * lane + 4, 1, 0);
    end
    wait_cycles(4);
    must_ready = 4'hF;
    wait_cycles(6 * 48);
    must_ready = 4'd0;
    flush();

    test_contexts();
  endtask

  // Reset the core and keep every die without credits
  task automatic restart_core();
    credit_mask = 32'd0;
    credit_return = 1'b0;
    for (int die = 0; die < 32; die++)
      owed[die] = 0;
    core_rst_n = 1'b0;
    wait_cycles(4);
    core_rst_n = 1'b1;
    wait_ready(200);
  endtask

  // Queue single-sector units on stream 7 of each slice around one
  // partial unit on each of streams 0 to 6. A negative tail count keeps
  // sending single-sector units until the lane is stopped.
  task automatic occupy_contexts(input int lead, input int tail);
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < lead; i++)
        push(lane, 8 * lane + 7, 1'b1);
      for (int stream = 0; stream < 7; stream++)
        push(lane, 8 * lane + stream, 1'b0);
      for (int i = 0; i < tail; i++)
        push(lane, 8 * lane + 7, 1'b1);
      if (tail < 0)
        start_streams(lane, 8 * lane + 7, 1, 1);
    end
  endtask

  // Wait until every lane has been held for a number of cycles in a row
  task automatic wait_held(input int length, output logic held);
    int run [4];
    int deadline;
    for (int lane = 0; lane < 4; lane++)
      run[lane] = 0;
    held = 1'b0;
    deadline = 0;
    while (!held && deadline < 4000) begin
      wait_cycles(1);
      deadline++;
      held = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        run[lane] = in_valid[lane] && !in_ready[lane] ? run[lane] + 1 : 0;
        if (run[lane] < length)
          held = 1'b0;
      end
    end
  endtask

  // Every unit context of every slice occupied
  task automatic test_contexts();
    int open_units;
    int lead;
    int count [32];
    int used;
    longint hold_end;
    longint taken [4];
    longint units_before [4];
    logic held;
    logic seen;

    $display("[%0d] credits: every unit context taken while dies hold no credit", cycle);
    set_limits(3, 0);
    open_units = 0;

    // Send 0, 7 and 14 single-sector units ahead of the partial units
    for (int pass = 0; pass < 3; pass++) begin
      lead = 7 * pass;
      restart_core();
      for (int stream = 0; stream < 32; stream++)
        count[stream] = model.stream_headers[stream];
      for (int lane = 0; lane < 4; lane++)
        taken[lane] = model.accepted[lane];
      occupy_contexts(lead, -1);
      wait_held(64, held);
      if (!held)
        report($sformatf("intake never stalls with every context taken, pass %0d", pass));
      for (int lane = 0; lane < 4; lane++) begin
        gen_mode[lane] = GEN_OFF;
        context_seen[lane] = 32'd0;
      end
      $display("[%0d] credits: pass %0d, lanes stall after %0d %0d %0d %0d sectors", cycle, pass,
               model.accepted[0] - taken[0], model.accepted[1] - taken[1], model.accepted[2] - taken[2],
               model.accepted[3] - taken[3]);

      // Return credits and let the held sectors in
      plenty_credits(1'b0);
      while (script_busy() || in_valid != 4'd0)
        wait_cycles(1);
      hold_end = cycle;

      // Check that each partial unit completes by its idle limit once the
      // hold ends. It may drain behind the six other partial units of its slice.
      for (int lane = 0; lane < 4; lane++) begin
        for (int stream = 8 * lane; stream < 8 * lane + 7; stream++) begin
          wait_stream_header(stream, count[stream] + 1, 4 * TICK, seen);
          if (!seen)
            report($sformatf("partial unit of stream %0d never times out, pass %0d", stream, pass));
          else if (model.stream_cause[stream] != 2 || model.stream_fill[stream] != 1)
            report($sformatf("partial unit of stream %0d completes with cause %0d and fill %0d, pass %0d", stream,
                             model.stream_cause[stream], model.stream_fill[stream], pass));
          else if (model.stream_cycle[stream] > hold_end + 3 * TICK + 32 + DRAIN_SLACK + 6 * 32)
            report($sformatf("partial unit of stream %0d times out %0d cycles after the hold, pass %0d", stream,
                             model.stream_cycle[stream] - hold_end, pass));
        end
      end
      wait_quiet(64);

      // Count the contexts that the drained units named
      for (int lane = 0; lane < 4; lane++) begin
        used = $countones(context_seen[lane]);
        if (open_units == 0)
          open_units = used;
        if (used != open_units || used < 16 || used > 20)
          report($sformatf("slice %0d named %0d unit contexts, pass %0d", lane, used, pass));
      end
      $display("[%0d] credits: pass %0d, %0d unit contexts a slice", cycle, pass, open_units);
    end
    flush();

    // Reset the core with every context taken, the partial units sent
    // first and then last. No unit may survive the reset.
    for (int pass = 0; pass < 2; pass++) begin
      $display("[%0d] credits: core reset with every context taken, pass %0d", cycle, pass);
      set_limits(3, 0);
      lead = pass * (open_units - 7);
      restart_core();
      occupy_contexts(lead, open_units - 7 - lead);
      while (script_busy() || in_valid != 4'd0)
        wait_cycles(1);
      wait_cycles(16);
      core_rst_n = 1'b0;
      wait_cycles(3);
      core_rst_n = 1'b1;
      wait_ready(200);

      // Give every die credits and short limits, then expect silence
      plenty_credits(1'b0);
      for (int lane = 0; lane < 4; lane++)
        units_before[lane] = model.units_done[lane];
      set_limits(1, 1);
      wait_cycles(3 * TICK);
      for (int lane = 0; lane < 4; lane++)
        if (model.units_done[lane] != units_before[lane])
          report($sformatf("lane %0d drained %0d units after a core reset", lane, model.units_done[lane] - units_before[lane]));

      // Run normal traffic on every context again
      for (int lane = 0; lane < 4; lane++)
        start_streams(lane, 8 * lane, 8, 5);
      wait_cycles(400);
      stop_traffic();
      wait_cycles(2 * TICK);
      wait_quiet(32);
      for (int stream = 0; stream < 32; stream++)
        count[stream] = model.stream_headers[stream];
      send_now(pass + 1, 8 * (pass + 1) + 7, 2, 1'b0);
      check_timeout(8 * (pass + 1) + 7, count[8 * (pass + 1) + 7] + 1, model.last_accept[pass + 1], 2, 1, 2);
      flush();
    end
    set_limits(255, 1023);
    settle_floors();
  endtask

  // Error injection on every bank of every slice
  task automatic test_ecc();
    int single_bits [10];
    int double_bits [5];
    int slice;
    single_bits = '{0, 1, 7, 20, 33, 50, 56, 57, 60, 63};
    double_bits = '{0, 31, 56, 62, 63};
    $display("[%0d] ecc: single-bit injection", cycle);
    plenty_credits(1'b1);
    for (int i = 0; i < 15; i++) begin
      slice = i % 4;
      send_now(slice, 8 * slice + i % 8, 2, 1'b0);
      wait_cycles(12);
      if (i < 10)
        set_inject(1'b1, 1'b0, slice, single_bits[i]);
      else
        set_inject(1'b1, 1'b1, slice, double_bits[i - 10]);
      push((slice + 1) % 4, 8 * ((slice + 1) % 4) + 7, 1'b0);
      send_now(slice, 8 * slice + i % 8, 8, 1'b0);
      wait_cycles(12);
      set_inject(1'b0, 1'b0, slice, 0);
      send_now(slice, 8 * slice + i % 8, 2, 1'b1);
      if (i == 9)
        $display("[%0d] ecc: double-bit injection", cycle);
    end
    flush();

    // Four sectors a step put one in each bank
    $display("[%0d] ecc: single-bit injection at every codeword bit", cycle);
    for (slice = 0; slice < 4; slice++) begin
      for (int bit_index = 0; bit_index < 64; bit_index++) begin
        set_inject(1'b1, 1'b0, slice, bit_index);
        send_now(slice, 8 * slice + 6, 4, 1'b0);
      end
      set_inject(1'b0, 1'b0, slice, 0);
      send_now(slice, 8 * slice + 6, 1, 1'b1);
      $display("[%0d] ecc: slice %0d swept", cycle, slice);
    end
    flush();
    check_status();

    ecc_all_slices(1'b1);
    ecc_all_slices(1'b0);
  endtask

  // Hold every drain lane, fill one unit on each slice with injected
  // errors, then release the lanes on one edge so that all four slices
  // report records in the same cycles
  task automatic ecc_all_slices(input logic double);
    if (double)
      $display("[%0d] ecc: uncorrectable records drained on four lanes at once", cycle);
    else
      $display("[%0d] ecc: corrected records drained on four lanes at once", cycle);
    for (int lane = 0; lane < 4; lane++)
      drain_mode[lane] = DRAIN_HELD;
    for (int slice = 0; slice < 4; slice++) begin
      set_inject(1'b1, double, slice, 9 + 13 * slice);
      send_now(slice, 8 * slice + 5, 48, 1'b0);
      wait_cycles(8);
    end
    set_inject(1'b0, 1'b0, 0, 0);
    wait_cycles(40);
    for (int lane = 0; lane < 4; lane++)
      drain_mode[lane] = DRAIN_READY;
    wait_quiet(40);
    settle_status();
    if (double)
      check_register(REG_ECC_FAILED, model.ecc_failed[15:0], "ECC_FAILED");
    else
      check_register(REG_ECC_CORRECTED, model.ecc_corrected[15:0], "ECC_CORRECTED");
    flush();
  endtask

  // BIST on an idle block, around single sectors, and in mid-traffic
  task automatic test_bist();
    logic [15:0] status;
    longint start;
    int offset [4];
    $display("[%0d] bist: all five targets on an idle block", cycle);
    plenty_credits(1'b0);
    ring_write(REG_BIST_START, 16'h001F);
    start = cycle;
    for (int s = 0; s < 4; s++)
      model.set_loose(s);
    wait_ring(40);
    check_register(REG_BIST_STATUS, 16'h1249, "BIST_STATUS while running");
    ring_write(REG_BIST_START, 16'h001F);
    time_bist(start, 5'h1F, status);
    if (status !== 16'h2492)
      report($sformatf("BIST_STATUS %s after an idle run, expected 2492", register_text(status)));
    check_bist_once(16'h2492);

    $display("[%0d] bist: full units on every context after the run", cycle);
    for (int lane = 0; lane < 4; lane++)
      start_streams(lane, 8 * lane, 8, 0);
    wait_cycles(48 * 8 * 2 + 20);
    flush();

    $display("[%0d] bist: header queue alone on an idle block", cycle);
    wait_quiet(40);
    ring_write(REG_BIST_START, 16'h0010);
    time_bist(cycle, 5'h10, status);
    if (status !== 16'h2492)
      report($sformatf("BIST_STATUS %s after a header queue run, expected 2492", register_text(status)));
    check_bist_once(16'h2492);

    $display("[%0d] bist: slice 0 alone while lanes 1 to 3 stream to their own slices", cycle);
    wait_quiet(40);
    for (int lane = 1; lane < 4; lane++)
      start_streams(lane, 8 * lane, 8, 0);
    wait_cycles(40);
    must_ready[3:1] = 3'b111;
    model.set_loose(0);
    ring_write(REG_BIST_START, 16'h0001);
    start = cycle;
    wait_ring(13);
    wait_cycles(8);
    for (int i = 0; i < 6; i++)
      push(0, 3, i == 5);
    time_bist(start, 5'h01, status);
    if (status !== 16'h2492)
      report($sformatf("BIST_STATUS %s after a slice 0 run beside traffic, expected 2492", register_text(status)));
    must_ready = 4'd0;
    stop_traffic();
    for (int i = 0; i < 1000 && model.total_pending > 0; i++)
      wait_cycles(1);
    if (model.pending[3] != 0)
      report("sectors sent to slice 0 during its BIST run were lost");
    flush();

    // Offsets count core cycles from queueing the start packet
    for (int round = 0; round < 8; round++) begin
      wait_quiet(40);
      $display("[%0d] bist: slice starts around single sectors, round %0d", cycle, round);
      for (int s = 0; s < 4; s++) begin
        offset[s] = 8 + 4 * round + s;
        model.set_loose(s);
      end
      ring_request(1'b1, REG_BIST_START, 16'h000F);
      for (int step = 0; step < 48; step++) begin
        for (int s = 0; s < 4; s++)
          if (offset[s] == step)
            push(s, 8 * s + round, 1'b1);
        wait_cycles(1);
      end
      ring_wait(status);
      wait_ring(40);
      wait_bist(2000, status);
      $display("[%0d] bist: status %h", cycle, status);
      for (int s = 0; s < 4; s++)
        if (status[3*s +: 3] !== 3'd2 && status[3*s +: 3] !== 3'd4)
          report($sformatf("slice %0d BIST status %b after a start, expected 010 or 100", s, status[3*s +: 3]));
      for (int i = 0; i < 1000 && model.total_pending > 0; i++)
        wait_cycles(1);
      if (model.total_pending != 0)
        report("a sector sent around a BIST start was lost");
    end

    $display("[%0d] bist: start refused in mid-traffic", cycle);
    for (int lane = 0; lane < 4; lane++)
      start_streams(lane, 8 * lane, 8, 0);
    wait_cycles(200);
    ring_write(REG_BIST_START, 16'h001F);
    wait_ring(40);
    check_register(REG_BIST_STATUS, 16'h4924, "BIST_STATUS after a start in traffic");
    wait_cycles(200);
    flush();
  endtask

  // BIST of every slice with one bank's read-data bit stuck
  // The SRAM model takes the same +stuck_bit=SLICE.BANK.BIT.VALUE and
  // applies it at the macro's A_DOUT. A slice reports one status for its
  // four banks, so the failing bank shows as its slice.
  task automatic test_bist_fault();
    string text;
    int slice;
    int bank;
    int bit_index;
    int value;
    logic [15:0] expected;
    logic [15:0] status;
    if (!$value$plusargs("stuck_bit=%s", text)
        || $sscanf(text, "%d.%d.%d.%d", slice, bank, bit_index, value) != 4
        || slice < 0 || slice > 3) begin
      report("bist_fault needs +stuck_bit=SLICE.BANK.BIT.VALUE");
      return;
    end
    $display("[%0d] bist_fault: slice %0d bank %0d read-data bit %0d stuck at %0d, BIST of every slice",
             cycle, slice, bank, bit_index, value);
    expected = 16'h0492;
    expected[3*slice +: 3] = 3'd3;

    plenty_credits(1'b0);
    ring_write(REG_BIST_START, 16'h000F);
    time_bist(cycle, 5'h0F, status);
    if (status !== expected)
      report($sformatf("BIST_STATUS %s with slice %0d bank %0d stuck, expected %h", register_text(status),
                       slice, bank, expected));
    else
      $display("[%0d] bist_fault: slice %0d failed and the other slices passed", cycle, slice);
    check_bist_once(expected);
  endtask

  // Each reset alone in mid-traffic
  task automatic test_resets();
    logic [15:0] value;
    longint last;
    logic seen;
    int still;

    $display("[%0d] resets: core reset alone in mid-traffic", cycle);
    plenty_credits(1'b0);
    set_limits(2, 1023);
    for (int lane = 0; lane < 4; lane++)
      start_streams(lane, 8 * lane, 8, 7 + lane);
    wait_cycles(300);

    // Return credits during the reset, which must be ignored
    core_rst_n = 1'b0;
    credit_mask = 32'd0;
    credit_force = 1'b1;
    for (int die = 0; die < 32; die++)
      owed[die] = 6;
    wait_cycles(6);
    credit_force = 1'b0;
    for (int die = 0; die < 32; die++)
      owed[die] = 0;
    core_rst_n = 1'b1;
    for (int i = 0; i < 200 && !model.core_up; i++)
      wait_cycles(1);
    if (!model.core_up)
      report("intake never ready after the core reset");

    // Credit only dies 2 and 5 of each slice after the reset
    credit_mask = 32'h2424_2424;
    wait_cycles(300);
    stop_traffic();
    wait_quiet(64);
    settle_status();
    check_register(REG_TIMEOUT_IDLE, 16'd2, "TIMEOUT_IDLE after a core reset");
    check_register(REG_ACTIVE_IDLE, 16'd2, "ACTIVE_IDLE after a core reset");
    send_now(1, 11, 2, 1'b0);
    last = model.last_accept[1];
    check_timeout(11, model.stream_headers[11] + 1, last, 2, 2, 2);
    flush();
    check_status();

    $display("[%0d] resets: ring reset alone in mid-traffic", cycle);
    set_inject(1'b1, 1'b0, 3, 5);
    send_now(3, 27, 3, 1'b0);
    for (int lane = 0; lane < 3; lane++)
      start_streams(lane, 8 * lane, 8, 11);
    wait_cycles(100);

    // Cut a foreign packet and drop a write with the reset
    ring_send(16'h4A33, 16'h1234);
    @(ring_tick);
    ring_rst_n = 1'b0;
    wait_ring(2);
    ring_send(16'h0A02, 16'h0001);
    wait_ring(2);
    ring_head = ring_tail;
    ring_rst_n = 1'b1;
    ring_requests = ring_model.responses;

    // Read in the first ring cycle that the synchronized reset allows
    wait_ring(1);
    ring_read(REG_TIMEOUT_IDLE, value);
    if (value != 16'h00FF)
      report($sformatf("TIMEOUT_IDLE reads %h in the first cycle after a ring reset", value));
    wait_ring(13);
    wait_cycles(8);
    cfg_idle = 255;
    cfg_hard = 1023;
    for (int s = 0; s < 4; s++)
      model.set_inject(s, 2'd0);
    wait_cycles(100);
    stop_traffic();
    send_now(3, 27, 2, 1'b1);
    send_now(2, 20, 2, 1'b0);
    wait_quiet(40);
    still = model.total_pending;
    settle_status();
    check_register(REG_TIMEOUT_HARD, 16'h03FF, "TIMEOUT_HARD after a ring reset");
    check_register(REG_ECC_INJECT, 16'h0000, "ECC_INJECT after a ring reset");
    check_register(REG_ACTIVE_IDLE, 16'h00FF, "ACTIVE_IDLE after a ring reset");
    check_register(REG_UNITS_DRAINED, model.units_drained[15:0], "UNITS_DRAINED after a ring reset");
    wait_cycles(3 * TICK);
    if (model.total_pending != still)
      report("a unit timed out on the old idle limit after a ring reset");
    flush();
    settle_floors();

    $display("[%0d] resets: core reset during a configuration write", cycle);
    for (int offset = 0; offset < 32; offset++) begin
      ring_request(1'b1, REG_TIMEOUT_IDLE, 16'd3 + offset[15:0]);
      model.set_floors(2, cfg_hard);
      wait_cycles(2 * offset);
      core_rst_n = 1'b0;
      wait_cycles(3);
      core_rst_n = 1'b1;
      ring_wait(value);
      wait_ready(200);
      cfg_idle = 3 + offset;
      settle_status();
      check_register(REG_ACTIVE_IDLE, cfg_idle[15:0], $sformatf("ACTIVE_IDLE, reset at offset %0d", offset));
    end
    set_limits(2, 1023);
    plenty_credits(1'b0);
    send_now(2, 17, 1, 1'b0);
    last = model.last_accept[2];
    check_timeout(17, model.stream_headers[17] + 1, last, 2, 2, 1);
    flush();
    check_status();

    // Forced clock gates reload the gated unit and drain registers on every
    // edge, so no die gets a credit and nothing drains while test_mode is high.
    $display("[%0d] resets: core reset taken from its pin with test_mode high", cycle);
    credit_mask = 32'd0;
    for (int die = 0; die < 32; die++)
      owed[die] = 0;
    core_rst_n = 1'b0;
    wait_cycles(2);
    test_mode = 1'b1;
    wait_cycles(2);
    core_rst_n = 1'b1;
    wait_ready(200);
    check_register(REG_ID, 16'h5A02, "ID with test_mode high");
    check_register(REG_TIMEOUT_IDLE, 16'd2, "TIMEOUT_IDLE with test_mode high");

    // Send twelve single-sector units to each slice
    for (int lane = 0; lane < 4; lane++)
      for (int i = 0; i < 12; i++)
        push(lane, 8 * lane + i % 8, 1'b1);
    for (int i = 0; i < 60 && (script_busy() || in_valid != 4'd0); i++)
      wait_cycles(1);
    for (int lane = 0; lane < 4; lane++)
      if (script_head[lane] != script_tail[lane] || in_valid[lane])
        report($sformatf("lane %0d stalls with test_mode high", lane));
    wait_cycles(20);
    core_rst_n = 1'b0;
    wait_cycles(2);
    test_mode = 1'b0;
    wait_cycles(2);
    core_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++)
      script_head[lane] = script_tail[lane];
    wait_ready(200);

    test_reset_pulses();

    $display("[%0d] resets: both resets together", cycle);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(3);
    @(core_tick);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    ring_head = ring_tail;
    ring_requests = ring_model.responses;
    wait_ready(400);
    cfg_idle = 255;
    cfg_hard = 1023;
    for (int lane = 0; lane < 4; lane++)
      send_now(lane, 8 * lane + 3, 5, 1'b1);
    flush();
    settle_floors();
    check_register(REG_TIMEOUT_IDLE, 16'h00FF, "TIMEOUT_IDLE after both resets");
  endtask

  // With test_mode high the reset comes straight from its pin, so a pulse
  // between two clock edges must clear every register by itself. The pulses
  // sweep the fill and drain of a full unit on every slice, and the unit of
  // the next round shows what each pulse left behind.
  task automatic test_reset_pulses();
    int waited;
    int cut [4];
    longint drained;
    $display("[%0d] resets: core reset pulses between clock edges with test_mode high, across drains", cycle);
    plenty_credits(1'b0);
    drained = model.units_done[0] + model.units_done[1] + model.units_done[2] + model.units_done[3];
    for (int lane = 0; lane < 4; lane++)
      cut[lane] = 0;
    for (int offset = 0; offset < 64; offset++) begin

      // Fill a full unit on every slice
      for (int lane = 0; lane < 4; lane++)
        for (int i = 0; i < 48; i++)
          push(lane, 8 * lane + 2, 1'b0);
      while (script_busy() || in_valid != 4'd0)
        wait_cycles(1);

      // Count the pulses that cut a unit on its drain lane
      wait_cycles(offset);
      for (int lane = 0; lane < 4; lane++)
        if (model.beat_index[lane] != 0)
          cut[lane]++;

      // Pulse the pin after a falling edge and hold test_mode until the synchronizers have released
      test_mode = 1'b1;
      core_rst_n = 1'b0;
      #(core_period / 8.0);
      core_rst_n = 1'b1;
      wait_cycles(3);
      test_mode = 1'b0;

      // Wait for the intake
      waited = 0;
      while (in_ready != 4'hF && waited < 200) begin
        wait_cycles(1);
        waited++;
      end
      if (in_ready != 4'hF)
        report($sformatf("intake not ready after a reset pulse at offset %0d", offset));
      if (offset % 8 == 7)
        $display("[%0d] resets: %0d pulses, %0d units drained between them, drains cut on lanes %0d %0d %0d %0d times",
                 cycle, offset + 1,
                 model.units_done[0] + model.units_done[1] + model.units_done[2] + model.units_done[3] - drained,
                 cut[0], cut[1], cut[2], cut[3]);
    end
    for (int lane = 0; lane < 4; lane++)
      if (cut[lane] == 0)
        report($sformatf("no reset pulse fell inside a unit on drain lane %0d", lane));

    // Drain a full and a closed unit on every slice after the last pulse
    for (int lane = 0; lane < 4; lane++) begin
      for (int i = 0; i < 48; i++)
        push(lane, 8 * lane + 2, 1'b0);
      for (int i = 0; i < 5; i++)
        push(lane, 8 * lane + 2, i == 4);
    end
    flush();
  endtask

  // Pass-through, registers and unmapped addresses
  task automatic test_ring();
    logic [15:0] value;
    logic [15:0] first;
    logic [31:0] draw;
    $display("[%0d] ring: reset values", cycle);
    check_register(REG_ID, 16'h5A02, "ID");
    check_register(REG_TIMEOUT_IDLE, 16'h00FF, "TIMEOUT_IDLE");
    check_register(REG_TIMEOUT_HARD, 16'h03FF, "TIMEOUT_HARD");
    check_register(REG_ECC_INJECT, 16'h0000, "ECC_INJECT");
    check_register(REG_BIST_STATUS, 16'h0000, "BIST_STATUS");
    check_register(REG_ERRORS, 16'h0000, "ERRORS");
    check_register(REG_PARITY_ERRORS, 16'h0000, "PARITY_ERRORS");
    check_register(REG_ECC_CORRECTED, 16'h0000, "ECC_CORRECTED");
    check_register(REG_ECC_FAILED, 16'h0000, "ECC_FAILED");
    check_register(REG_UNITS_DRAINED, 16'h0000, "UNITS_DRAINED");
    check_register(REG_ACTIVE_IDLE, 16'h00FF, "ACTIVE_IDLE");

    $display("[%0d] ring: every address", cycle);
    for (int address = 0; address < 256; address += (address < 32 ? 1 : 37)) begin
      if (address != REG_BIST_START && (address < 8'h10 || address > 8'h16))
        ring_read(address[7:0], value);
    end

    $display("[%0d] ring: writes", cycle);
    ring_write(REG_TIMEOUT_IDLE, 16'hFFFF);
    ring_write(REG_TIMEOUT_HARD, 16'hFC00);
    ring_write(REG_ECC_INJECT, 16'hFFFE);
    ring_write(REG_ECC_INJECT, 16'h0000);
    ring_write(REG_BIST_START, 16'hFFE0);
    ring_write(REG_ID, 16'h1234);
    for (int address = 8'h06; address < 8'h40; address += 3)
      if (address < 8'h10 || address > 8'h16)
        ring_write(address[7:0], 16'hFFFF);
    ring_write(REG_ERRORS, 16'hFFFF);
    ring_write(REG_UNITS_DRAINED, 16'h1234);
    ring_write(REG_ACTIVE_IDLE, 16'h0001);
    check_register(REG_TIMEOUT_IDLE, 16'h03FF, "TIMEOUT_IDLE");
    check_register(REG_TIMEOUT_HARD, 16'h0000, "TIMEOUT_HARD");
    check_register(REG_ERRORS, 16'h0000, "ERRORS after a write");
    check_register(REG_UNITS_DRAINED, 16'h0000, "UNITS_DRAINED after a write");
    ring_write(REG_TIMEOUT_IDLE, 16'h0155);
    ring_write(REG_TIMEOUT_HARD, 16'h02AA);
    cfg_idle = 16'h0155;
    cfg_hard = 16'h02AA;
    wait_ring(13);
    wait_cycles(8);
    settle_status();
    check_register(REG_ACTIVE_IDLE, 16'h0155, "ACTIVE_IDLE");

    $display("[%0d] ring: foreign packets and responses pass through", cycle);
    for (int i = 0; i < 64; i++) begin
      draw = random_word();
      first = draw[15:0];
      if (first[13:8] == 6'h15 && first[15:14] < 2'd2)
        first[15] = 1'b1;
      if (i % 8 == 0)
        first = {2'd2 + draw[16], 6'h15, draw[7:0]};
      ring_send(first, draw[31:16]);
      if (i % 16 == 15)
        wait_ring(40);
    end

    $display("[%0d] ring: back-to-back requests", cycle);
    for (int i = 0; i < 20; i++) begin
      draw = random_word();
      ring_request(1'b0, i % 3 == 0 ? REG_TIMEOUT_HARD : (i % 3 == 1 ? REG_ID : {3'd0, draw[4:0]}), 16'h0000);
      if (i % 5 == 0)
        ring_send({draw[15:14], 1'b1, draw[12:0]}, draw[31:16]);
    end
    ring_write(REG_TIMEOUT_IDLE, 16'h00FF);
    ring_write(REG_TIMEOUT_HARD, 16'h03FF);
    cfg_idle = 255;
    cfg_hard = 1023;
    wait_ring(13);
    wait_cycles(8);

    $display("[%0d] ring: status follows traffic", cycle);
    plenty_credits(1'b1);
    for (int lane = 0; lane < 4; lane++)
      send_now(lane, 8 * lane + 7, 3, 1'b1);
    push_raw(2, make_desc(18, 1'b0, 1'b1));
    flush();
  endtask

  // Random traffic with streams spread over lanes
  task automatic test_random();
    logic [31:0] draw;
    $display("[%0d] random: streams spread over lanes, random drains and credits", cycle);
    credit_mask = 32'hFFFF_FFFF;
    credit_rate = 24;
    credit_return = 1'b0;
    for (int s = 0; s < 4; s++)
      model.set_strict(s, 1'b0);
    random_rate = 200;
    random_close = 12;
    random_parity = 6;
    spread_stream[0] = 5'd3;
    spread_stream[1] = 5'd12;
    spread_stream[2] = 5'd21;
    spread_stream[3] = 5'd30;
    for (int lane = 0; lane < 4; lane++) begin
      drain_mode[lane] = DRAIN_RANDOM;
      gen_mode[lane] = GEN_RANDOM;
    end
    drain_rate = 180;
    for (int phase = 0; phase < 6; phase++) begin
      wait_cycles(500);
      draw = random_word();
      drain_rate = 96 + draw[7:0] % 160;
      random_rate = 64 + draw[15:8] % 192;
      credit_rate = 4 + draw[23:16] % 64;
      $display("[%0d] random: %0d units drained, %0d sectors pending", cycle, model.units_drained, model.total_pending);
    end
    flush();
  endtask

  // Watchdog
  initial begin
    #4000000;
    $display("ERROR watchdog expired in test %s", test_name);
    $display("BENCH FAIL");
    $finish;
  end

  // Main sequence
  initial begin
    core_period = 8.333;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // Put every input in a known state
    cycle = 0;
    bench_errors = 0;
    rng = 32'h1F2E_3D4C;
    serial = 0;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b0;
    in_valid = 4'd0;
    in_desc = 256'd0;
    cr_valid = 1'b0;
    cr_dies = 32'd0;
    dr_ready = 4'hF;
    ring_in_valid = 1'b0;
    ring_in_data = 16'd0;
    lane_fire = 4'd0;
    drove = 4'd0;
    must_ready = 4'd0;
    last_shown = 4'd0;
    last_taken = 4'd0;
    idle_seen = 4'd0;
    header_due = 4'd0;
    units_ended = 0;
    headers_next = 0;
    credit_mask = 32'd0;
    credit_rate = 256;
    credit_force = 1'b0;
    credit_return = 1'b0;
    ring_head = 0;
    ring_tail = 0;
    ring_requests = 0;
    random_rate = 0;
    random_close = 0;
    random_parity = 0;
    drain_rate = 255;
    cfg_idle = 255;
    cfg_hard = 1023;
    for (int lane = 0; lane < 4; lane++) begin
      script_head[lane] = 0;
      script_tail[lane] = 0;
      gen_mode[lane] = GEN_OFF;
      gen_base[lane] = 0;
      gen_span[lane] = 1;
      gen_count[lane] = 0;
      gen_close[lane] = 0;
      stalls[lane] = 0;
      drain_mode[lane] = DRAIN_READY;
      returned[lane] = 0;
      spread_stream[lane] = 5'd0;
      context_seen[lane] = 32'd0;
      context_headers[lane] = 0;
    end
    for (int die = 0; die < 32; die++)
      owed[die] = 0;

    $display("[0] test %s, core clock %0.3f ns", test_name, core_period);

    // Assert the resets with an edge before the first clock, so that
    // flops starting from any state reset at once
    #0.5;
    reset_all();
    wait_ready(400);

    // Pick the test with string compares, since Icarus cannot take a case on a string
    if (test_name == "workload")
      test_workload();
    else if (test_name == "backtoback")
      test_backtoback();
    else if (test_name == "latency")
      test_latency();
    else if (test_name == "timeout")
      test_timeout();
    else if (test_name == "close")
      test_close();
    else if (test_name == "credits")
      test_credits();
    else if (test_name == "ecc")
      test_ecc();
    else if (test_name == "bist")
      test_bist();
    else if (test_name == "bist_fault")
      test_bist_fault();
    else if (test_name == "resets")
      test_resets();
    else if (test_name == "ring")
      test_ring();
    else if (test_name == "random")
      test_random();
    else
      report($sformatf("unknown test %s", test_name));

    check_status();
    wait_cycles(4);
    $display("[%0d] test %s done, %0d sectors accepted, %0d units drained", cycle, test_name,
             model.accepted[0] + model.accepted[1] + model.accepted[2] + model.accepted[3], model.units_drained);
    $display("[%0d] drain lanes: %0d units ended, %0d of them followed by a header after one idle cycle", cycle,
             units_ended, headers_next);
    if (bench_errors + model.errors + ring_model.errors == 0 && model.reset_seen)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
