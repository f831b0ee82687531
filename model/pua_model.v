`timescale 1ns/1ps
// Program-unit reference model

module pua_model (
  input wire         core_clk,
  input wire         core_rst_n,
  input wire [3:0]   in_valid,
  input wire [3:0]   in_ready,
  input wire [255:0] in_desc,
  input wire         cr_valid,
  input wire [31:0]  cr_dies,
  input wire [3:0]   dr_valid,
  input wire [3:0]   dr_ready,
  input wire [3:0]   dr_last,
  input wire [511:0] dr_data
);

  localparam int DEPTH = 1024;
  localparam int QUEUES = 128;
  localparam int CONTEXT_LIMIT = 20;

  // Ready must stay low for 8 cycles after a core reset, because a fresh
  // configuration load needs the reset synchronizer, a request through two
  // flops on the 25 ns ring clock and an acknowledge back through two core flops.
  localparam int READY_DELAY_MIN = 8;
  localparam logic [63:0] PAD_RECORD = 64'h0200_0000_0000_0000;

  // Expected record flags
  localparam logic [1:0] CLEAN = 2'd0;
  localparam logic [1:0] CORRECTED = 2'd1;
  localparam logic [1:0] FAILED = 2'd2;
  localparam logic [1:0] CLEAN_OR_CORRECTED = 2'd3;

  // Sectors in flight, one queue per stream and lane
  logic [56:0] queue_entry [QUEUES*DEPTH];
  logic        queue_close [QUEUES*DEPTH];
  logic [1:0]  queue_flag  [QUEUES*DEPTH];
  longint      queue_cycle [QUEUES*DEPTH];
  longint      queue_order [QUEUES*DEPTH];
  int          queue_head  [QUEUES];
  int          queue_tail  [QUEUES];

  // Bench settings. A timeout cause is accepted only once the unit has aged
  // past the smallest limit that can have been in force, and 0 rules it out.
  int         idle_floor;
  int         hard_floor;
  logic [1:0] inject_mode [4];
  logic       strict_rr [4];
  logic       seq_loose [4];

  // Observed state
  longint     cycle;
  int         errors;
  logic       reset_seen;
  int         reset_cycles;
  logic       core_up;
  longint     release_cycle;
  longint     ready_delay;
  int         pending [32];
  int         total_pending;
  int         credits [32];
  logic       credit_overflow;
  logic [3:0] parity_lanes;
  int         parity_errors;
  int         ecc_corrected;
  int         ecc_failed;
  int         units_drained;
  longint     accepted [4];
  longint     last_accept [4];
  int         stream_headers [32];
  int         stream_cause [32];
  int         stream_fill [32];
  longint     stream_cycle [32];

  // Drain lane state
  int          beat_index  [4];
  logic        held        [4];
  logic [127:0] held_data  [4];
  logic        held_last   [4];
  logic        valid_before [4];
  longint      valid_since [4];
  logic [8:0]  seq_next    [4];
  logic        die_known   [4];
  int          last_die    [4];
  int          unit_stream [4];
  int          unit_fill   [4];
  int          unit_cause  [4];
  longint      unit_cycle  [4];
  logic        unit_close  [4];
  longint      unit_last_cycle [4];
  int          unit_context [4];
  int          unit_first_lane [4];
  longint      unit_first_order [4];
  int          unit_last_lane [4];
  longint      unit_last_order [4];
  int          headers     [4];
  logic [31:0] header_last [4];
  longint      units_done  [4];

  // Recently drained units of each slice
  localparam int HISTORY = 64;
  int          history_count [4];
  int          history_context [4][HISTORY];
  int          history_stream [4][HISTORY];
  int          history_last_lane [4][HISTORY];
  longint      history_last_order [4][HISTORY];

  // Report a mismatch
  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR model %0.1f ns cycle %0d: %s", $realtime, cycle, text);
  endtask

  // Bench controls
  task automatic set_floors(input int idle, input int hard);
    idle_floor = idle;
    hard_floor = hard;
  endtask

  task automatic set_inject(input int slice, input logic [1:0] mode);
    inject_mode[slice] = mode;
  endtask

  task automatic set_strict(input int slice, input logic strict);
    strict_rr[slice] = strict;
    die_known[slice] = 1'b0;
  endtask

  task automatic set_loose(input int slice);
    seq_loose[slice] = 1'b1;
  endtask

  // Clear core state
  task automatic clear_core();
    for (int q = 0; q < QUEUES; q++) begin
      queue_head[q] = 0;
      queue_tail[q] = 0;
    end
    for (int t = 0; t < 32; t++) begin
      pending[t] = 0;
      credits[t] = 0;
    end
    for (int lane = 0; lane < 4; lane++) begin
      beat_index[lane] = 0;
      held[lane] = 1'b0;
      valid_before[lane] = 1'b0;
      seq_next[lane] = 9'd0;
      die_known[lane] = 1'b0;
      seq_loose[lane] = 1'b0;
      history_count[lane] = 0;
    end
    total_pending = 0;
    core_up = 1'b0;
    credit_overflow = 1'b0;
    parity_lanes = 4'd0;
    parity_errors = 0;
    ecc_corrected = 0;
    ecc_failed = 0;
    units_drained = 0;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    reset_seen = 1'b0;
    reset_cycles = 0;
    release_cycle = 0;
    ready_delay = 0;
    idle_floor = 255;
    hard_floor = 1023;
    for (int lane = 0; lane < 4; lane++) begin
      inject_mode[lane] = CLEAN;
      strict_rr[lane] = 1'b0;
      last_die[lane] = 0;
      headers[lane] = 0;
      header_last[lane] = 32'd0;
      accepted[lane] = 0;
      units_done[lane] = 0;
      last_accept[lane] = 0;
    end
    for (int t = 0; t < 32; t++)
      stream_headers[t] = 0;
    clear_core();
  end

  // Expected ERRORS register
  function automatic logic [15:0] error_bits();
    return {11'd0, credit_overflow, parity_lanes};
  endfunction

  // Accept a sector at the pin
  task automatic accept(input int lane, input logic [63:0] desc);
    int stream;
    int queue;
    accepted[lane]++;
    last_accept[lane] = cycle;
    if (^desc) begin
      if (parity_errors < 65535)
        parity_errors++;
      parity_lanes[lane] = 1'b1;
      return;
    end
    stream = desc[62:58];
    queue = stream * 4 + lane;
    if (queue_tail[queue] - queue_head[queue] >= DEPTH) begin
      report($sformatf("queue of stream %0d lane %0d overflows", stream, lane));
      return;
    end
    queue_entry[queue*DEPTH + queue_tail[queue] % DEPTH] = desc[56:0];
    queue_close[queue*DEPTH + queue_tail[queue] % DEPTH] = desc[63];
    queue_flag[queue*DEPTH + queue_tail[queue] % DEPTH] = inject_mode[stream / 8];
    queue_cycle[queue*DEPTH + queue_tail[queue] % DEPTH] = cycle;
    queue_order[queue*DEPTH + queue_tail[queue] % DEPTH] = accepted[lane];
    queue_tail[queue]++;
    pending[stream]++;
    total_pending++;
  endtask

  // Check a header beat
  task automatic header(input int lane, input logic [127:0] data, input logic last);
    int seq;
    int cause;
    int fill;
    int unit;
    int stream;
    int die;
    seq = data[31:23];
    cause = data[22:21];
    fill = data[20:15];
    unit = data[14:10];
    stream = data[9:5];
    die = data[4:0];

    if (data[127:32] != 96'd0)
      report($sformatf("lane %0d header beat has upper bits %h", lane, data[127:32]));
    if (last)
      report($sformatf("lane %0d last set on a header beat", lane));
    if (stream / 8 != lane)
      report($sformatf("lane %0d header names stream %0d", lane, stream));
    if (die / 8 != lane)
      report($sformatf("lane %0d header names die %0d", lane, die));
    if (fill < 1 || fill > 48)
      report($sformatf("lane %0d header fill count %0d", lane, fill));
    if (unit >= CONTEXT_LIMIT)
      report($sformatf("lane %0d header unit context %0d", lane, unit));
    if ((fill == 48) != (cause == 0))
      report($sformatf("lane %0d header cause %0d with fill %0d", lane, cause, fill));

    // Sequence numbers count drained units
    if (seq_loose[lane] && (seq == 0 || seq == seq_next[lane])) begin
      seq_next[lane] = seq;
      seq_loose[lane] = 1'b0;
    end
    if (seq != seq_next[lane])
      report($sformatf("lane %0d sequence number %0d, expected %0d", lane, seq, seq_next[lane]));
    seq_next[lane] = seq + 1;

    // The die must hold a credit the bench gave
    if (credits[die] <= 0)
      report($sformatf("lane %0d unit drains on die %0d, which holds no credit", lane, die));
    else
      credits[die]--;
    if (strict_rr[lane] && die_known[lane] && die != lane * 8 + (last_die[lane] + 1) % 8)
      report($sformatf("lane %0d die %0d granted after die %0d", lane, die, last_die[lane] + lane * 8));
    die_known[lane] = 1'b1;
    last_die[lane] = die % 8;

    unit_stream[lane] = stream;
    unit_context[lane] = unit;
    unit_fill[lane] = fill;
    unit_cause[lane] = cause;
    unit_cycle[lane] = valid_since[lane];
    unit_close[lane] = 1'b0;
    unit_last_cycle[lane] = 0;
    headers[lane]++;
    header_last[lane] = data[31:0];
    stream_headers[stream]++;
    stream_cause[stream] = cause;
    stream_fill[stream] = fill;
    stream_cycle[stream] = valid_since[lane];
  endtask

  // Check one slot record
  task automatic record(input int lane, input int slot, input logic [63:0] value);
    int stream;
    int queue;
    int found;
    int index;
    logic [1:0] flags;
    logic [1:0] expected;
    stream = unit_stream[lane];

    if (slot >= unit_fill[lane]) begin
      if (value != PAD_RECORD)
        report($sformatf("lane %0d stream %0d slot %0d pad record %h", lane, stream, slot, value));
      return;
    end

    if (value[63:60] != 4'd0 || value[57])
      report($sformatf("lane %0d stream %0d slot %0d record %h has reserved or pad bits", lane, stream, slot, value));
    flags = value[59:58];
    if (flags == 2'b11)
      report($sformatf("lane %0d stream %0d slot %0d both ECC flags set", lane, stream, slot));

    // Find the lane queue whose head is this sector
    found = -1;
    for (int source = 0; source < 4; source++) begin
      queue = stream * 4 + source;
      if (found < 0 && queue_tail[queue] != queue_head[queue]) begin
        index = queue * DEPTH + queue_head[queue] % DEPTH;
        if (flags == FAILED ? queue_flag[index] == FAILED : queue_entry[index] == value[56:0])
          found = source;
      end
    end
    if (found < 0) begin
      report($sformatf("lane %0d stream %0d slot %0d record %h is not the next sector of its stream", lane, stream, slot, value));
      return;
    end
    queue = stream * 4 + found;
    index = queue * DEPTH + queue_head[queue] % DEPTH;
    queue_head[queue]++;
    pending[stream]--;
    total_pending--;

    expected = queue_flag[index];
    if (expected == CLEAN_OR_CORRECTED ? flags[1] : flags != expected)
      report($sformatf("lane %0d stream %0d slot %0d ECC flags %0d, expected %0d", lane, stream, slot, flags, expected));
    if (flags == CORRECTED && ecc_corrected < 65535)
      ecc_corrected++;
    if (flags == FAILED && ecc_failed < 65535)
      ecc_failed++;

    if (queue_close[index] && slot != unit_fill[lane] - 1)
      report($sformatf("lane %0d stream %0d slot %0d carries a close flag inside fill %0d", lane, stream, slot, unit_fill[lane]));
    if (slot == 0) begin
      unit_first_lane[lane] = found;
      unit_first_order[lane] = queue_order[index];
    end
    if (slot == unit_fill[lane] - 1) begin
      unit_close[lane] = queue_close[index];
      unit_last_cycle[lane] = queue_cycle[index];
      unit_last_lane[lane] = found;
      unit_last_order[lane] = queue_order[index];
    end
  endtask

  // Check the completion cause of a drained unit
  task automatic finish_unit(input int lane);
    longint age;
    int cause;
    cause = unit_cause[lane];
    age = unit_cycle[lane] - unit_last_cycle[lane];
    if (unit_fill[lane] < 48) begin
      if (unit_close[lane] && cause != 1)
        report($sformatf("lane %0d stream %0d closed by flag at fill %0d reports cause %0d", lane, unit_stream[lane], unit_fill[lane], cause));
      if (!unit_close[lane] && cause == 1)
        report($sformatf("lane %0d stream %0d reports cause 1 without a close flag", lane, unit_stream[lane]));
      if (!unit_close[lane] && cause == 2 && (idle_floor == 0 || age < (idle_floor - 1) * 256))
        report($sformatf("lane %0d stream %0d idle timeout %0d cycles after its last sector, idle limit %0d", lane, unit_stream[lane], age, idle_floor));
      if (!unit_close[lane] && cause == 3 && (hard_floor == 0 || age < (hard_floor - 1) * 256))
        report($sformatf("lane %0d stream %0d hard timeout %0d cycles after its last sector, hard limit %0d", lane, unit_stream[lane], age, hard_floor));
    end
    check_context(lane);
    units_drained = (units_drained + 1) % 65536;
    units_done[lane]++;
  endtask

  // Two units alive at once never share a context. An earlier unit was
  // still alive when a later one opened if, on one lane, the later unit's
  // first sector came before the earlier unit's last sector.
  task automatic check_context(input int lane);
    int slot;
    for (int back = 1; back <= HISTORY && back <= history_count[lane]; back++) begin
      slot = (history_count[lane] - back) % HISTORY;
      if (history_context[lane][slot] == unit_context[lane]
          && history_last_lane[lane][slot] == unit_first_lane[lane]
          && history_last_order[lane][slot] > unit_first_order[lane])
        report($sformatf("lane %0d streams %0d and %0d share unit context %0d while both are open",
                         lane, history_stream[lane][slot], unit_stream[lane], unit_context[lane]));
    end
    slot = history_count[lane] % HISTORY;
    history_context[lane][slot] = unit_context[lane];
    history_stream[lane][slot] = unit_stream[lane];
    history_last_lane[lane][slot] = unit_last_lane[lane];
    history_last_order[lane][slot] = unit_last_order[lane];
    history_count[lane]++;
  endtask

  // Follow one drain lane
  task automatic drain(input int lane);
    logic valid;
    logic ready;
    logic last;
    logic [127:0] data;
    valid = dr_valid[lane];
    ready = dr_ready[lane];
    last = dr_last[lane];
    data = dr_data[128*lane +: 128];

    // Check that a held beat stays put
    if (held[lane]) begin
      if (!valid)
        report($sformatf("drain lane %0d drops valid before the transfer", lane));
      else if (data != held_data[lane] || last != held_last[lane])
        report($sformatf("drain lane %0d changes its beat before the transfer", lane));
    end
    held[lane] = valid && !ready;
    held_data[lane] = data;
    held_last[lane] = last;
    if (valid && !valid_before[lane])
      valid_since[lane] = cycle;
    valid_before[lane] = valid && !ready;

    if (valid && ready) begin
      if (beat_index[lane] == 0) begin
        header(lane, data, last);
      end else begin
        if (last != (beat_index[lane] == 24))
          report($sformatf("drain lane %0d last is %0d on slot beat %0d", lane, last, beat_index[lane] - 1));
        record(lane, 2 * (beat_index[lane] - 1), data[63:0]);
        record(lane, 2 * (beat_index[lane] - 1) + 1, data[127:64]);
        if (beat_index[lane] == 24)
          finish_unit(lane);
      end
      beat_index[lane] = beat_index[lane] == 24 ? 0 : beat_index[lane] + 1;
    end
  endtask

  // Clear at the reset pin
  always @(negedge core_rst_n) begin
    reset_seen = 1'b1;
    clear_core();
  end

  // Sample the pins on every core edge
  always @(posedge core_clk) begin
    cycle++;
    if (!core_rst_n) begin
      if (reset_cycles >= 1 && (in_ready != 4'd0 || dr_valid != 4'd0))
        report($sformatf("in reset, ready %b and drain valid %b", in_ready, dr_valid));
      reset_cycles++;
      reset_seen = 1'b1;
      clear_core();
    end else if (reset_seen) begin
      if (reset_cycles > 0)
        release_cycle = cycle;
      reset_cycles = 0;

      // Check that ready waits for a configuration load
      if (in_ready != 4'd0 && !core_up) begin
        core_up = 1'b1;
        ready_delay = cycle - release_cycle;
        if (ready_delay < READY_DELAY_MIN)
          report($sformatf("in_ready rises %0d cycles after the core reset, before a configuration load", ready_delay));
      end

      for (int lane = 0; lane < 4; lane++)
        drain(lane);

      // Count credits once the core is out of reset
      if (cr_valid && core_up) begin
        for (int die = 0; die < 32; die++) begin
          if (cr_dies[die]) begin
            if (credits[die] >= 15)
              credit_overflow = 1'b1;
            else
              credits[die]++;
          end
        end
      end

      for (int lane = 0; lane < 4; lane++)
        if (in_valid[lane] && in_ready[lane])
          accept(lane, in_desc[64*lane +: 64]);
    end
  end

endmodule
