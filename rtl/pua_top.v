// Sikasso-PUA top level

module pua_top (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         ring_clk,
  input  wire         ring_rst_n,

  input  wire         in0_valid,
  input  wire [63:0]  in0_desc,
  output wire         in0_ready,
  input  wire         in1_valid,
  input  wire [63:0]  in1_desc,
  output wire         in1_ready,
  input  wire         in2_valid,
  input  wire [63:0]  in2_desc,
  output wire         in2_ready,
  input  wire         in3_valid,
  input  wire [63:0]  in3_desc,
  output wire         in3_ready,

  input  wire         cr_valid,
  input  wire [31:0]  cr_dies,

  output wire         dr0_valid,
  output wire [127:0] dr0_data,
  output wire         dr0_last,
  input  wire         dr0_ready,
  output wire         dr1_valid,
  output wire [127:0] dr1_data,
  output wire         dr1_last,
  input  wire         dr1_ready,
  output wire         dr2_valid,
  output wire [127:0] dr2_data,
  output wire         dr2_last,
  input  wire         dr2_ready,
  output wire         dr3_valid,
  output wire [127:0] dr3_data,
  output wire         dr3_last,
  input  wire         dr3_ready,

  input  wire         ring_in_valid,
  input  wire [15:0]  ring_in_data,
  output wire         ring_out_valid,
  output wire [15:0]  ring_out_data,

  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [20:0]  scan_in,
  output wire [20:0]  scan_out
);

  // Resets
  wire core_reset_n;
  wire ring_reset_n;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_reset_n)
  );

  // Lane and slice buses, lane or slice n in slot n
  wire [3:0]   lane_valid;
  wire [255:0] lane_desc;
  wire [3:0]   lane_ready;
  wire [3:0]   lane_stall;
  wire [3:0]   lane_empty;
  wire [15:0]  head_valid;
  wire [991:0] head_entry;
  wire [15:0]  captured;
  wire [15:0]  pop;
  wire [3:0]   dr_ready;
  wire [3:0]   dr_valid;
  wire [511:0] dr_data;
  wire [3:0]   dr_last;

  wire [3:0]   slice_in_valid;
  wire [243:0] slice_in_desc;
  wire [3:0]   slice_in_credit;
  wire         hold_ages;
  wire [3:0]   die_req;
  wire [3:0]   die_grant;
  wire [11:0]  die_grant_id;
  wire [3:0]   hdr_valid;
  wire [127:0] hdr_data;
  wire [3:0]   hdr_credit;
  wire [3:0]   beat_valid;
  wire [511:0] beat_data;
  wire [3:0]   beat_last;
  wire [3:0]   beat_credit;
  wire [3:0]   slice_bist_start;
  wire [3:0]   slice_bist_answer;
  wire [3:0]   slice_bist_refused;
  wire [3:0]   slice_bist_done;
  wire [3:0]   slice_bist_fail;
  wire [3:0]   slice_idle;
  wire [3:0]   slice_ecc_corrected;
  wire [3:0]   slice_ecc_uncorrectable;

  assign lane_valid = {in3_valid, in2_valid, in1_valid, in0_valid};
  assign lane_desc = {in3_desc, in2_desc, in1_desc, in0_desc};
  assign in0_ready = lane_ready[0];
  assign in1_ready = lane_ready[1];
  assign in2_ready = lane_ready[2];
  assign in3_ready = lane_ready[3];

  assign dr_ready = {dr3_ready, dr2_ready, dr1_ready, dr0_ready};
  assign dr0_valid = dr_valid[0];
  assign dr1_valid = dr_valid[1];
  assign dr2_valid = dr_valid[2];
  assign dr3_valid = dr_valid[3];
  assign dr0_data = dr_data[127:0];
  assign dr1_data = dr_data[255:128];
  assign dr2_data = dr_data[383:256];
  assign dr3_data = dr_data[511:384];
  assign dr0_last = dr_last[0];
  assign dr1_last = dr_last[1];
  assign dr2_last = dr_last[2];
  assign dr3_last = dr_last[3];

  // Core configuration and BIST control
  wire         config_loaded;
  wire [9:0]   idle_limit;
  wire [9:0]   hard_limit;
  wire [3:0]   inject_enable;
  wire         inject_double;
  wire [5:0]   inject_bit;
  wire [4:0]   bist_start;
  wire [3:0]   stop;
  wire         header_hold;
  wire         header_clear;
  wire         bist_enable;
  wire         bist_memory_enable;
  wire         bist_write;
  wire         bist_read;
  wire [8:0]   bist_address;
  wire [31:0]  bist_write_data;
  wire [31:0]  capture0;
  wire [31:0]  capture1;
  wire [14:0]  bist_status;
  wire [1:0]   queue_empty;
  wire [3:0]   drain_idle;
  wire         block_empty;

  // Intake lanes
  genvar lane;
  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_intake
      top_intake_lane u_lane (
        .clk        (core_clk),
        .rst_n      (core_reset_n),
        .test_mode  (test_mode),
        .enable     (config_loaded),
        .in_valid   (lane_valid[lane]),
        .in_desc    (lane_desc[64*lane+63:64*lane]),
        .in_ready   (lane_ready[lane]),
        .stall      (lane_stall[lane]),
        .head_valid (head_valid[4*lane+3:4*lane]),
        .head_entry (head_entry[248*lane+247:248*lane]),
        .pop        (pop[4*lane+3:4*lane]),
        .captured   (captured[4*lane+3:4*lane]),
        .empty      (lane_empty[lane])
      );
    end
  endgenerate

  // Crossbar to the slices
  wire [15:0] parity_drop;

  top_crossbar u_crossbar (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .head_valid  (head_valid),
    .head_entry  (head_entry),
    .captured    (captured),
    .pop         (pop),
    .in_credit   (slice_in_credit),
    .stop        (stop),
    .lane_stall  (lane_stall),
    .out_valid   (slice_in_valid),
    .out_desc    (slice_in_desc),
    .hold_ages   (hold_ages),
    .parity_drop (parity_drop)
  );

  // Die credits
  wire credit_overflow;

  top_credit_scheduler u_scheduler (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .cr_valid     (cr_valid),
    .cr_dies      (cr_dies),
    .die_req      (die_req),
    .die_grant    (die_grant),
    .die_grant_id (die_grant_id),
    .overflow     (credit_overflow)
  );

  // Header queues, SRAM 0 for lanes 0 and 1, SRAM 1 for lanes 2 and 3
  wire [3:0]   header_valid;
  wire [127:0] header_data;
  wire [3:0]   header_take;

  top_header_queue #(
    .FIRST_LANE (0)
  ) u_header_queue0 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .hdr_valid          (hdr_valid[1:0]),
    .hdr_data           (hdr_data[63:0]),
    .hdr_credit         (hdr_credit[1:0]),
    .header_valid       (header_valid[1:0]),
    .header_data        (header_data[63:0]),
    .header_take        (header_take[1:0]),
    .hold               (header_hold),
    .clear              (header_clear),
    .empty              (queue_empty[0]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .capture_data       (capture0)
  );

  top_header_queue #(
    .FIRST_LANE (2)
  ) u_header_queue1 (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .test_mode          (test_mode),
    .hdr_valid          (hdr_valid[3:2]),
    .hdr_data           (hdr_data[127:64]),
    .hdr_credit         (hdr_credit[3:2]),
    .header_valid       (header_valid[3:2]),
    .header_data        (header_data[127:64]),
    .header_take        (header_take[3:2]),
    .hold               (header_hold),
    .clear              (header_clear),
    .empty              (queue_empty[1]),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .capture_data       (capture1)
  );

  // Drain lanes
  wire [3:0] unit_drained;

  generate
    for (lane = 0; lane < 4; lane = lane + 1) begin : g_drain
      top_drain_lane u_lane (
        .clk          (core_clk),
        .rst_n        (core_reset_n),
        .test_mode    (test_mode),
        .header_valid (header_valid[lane]),
        .header_data  (header_data[32*lane+31:32*lane]),
        .header_take  (header_take[lane]),
        .beat_valid   (beat_valid[lane]),
        .beat_data    (beat_data[128*lane+127:128*lane]),
        .beat_last    (beat_last[lane]),
        .beat_credit  (beat_credit[lane]),
        .dr_valid     (dr_valid[lane]),
        .dr_data      (dr_data[128*lane+127:128*lane]),
        .dr_last      (dr_last[lane]),
        .dr_ready     (dr_ready[lane]),
        .unit_drained (unit_drained[lane]),
        .idle         (drain_idle[lane])
      );
    end
  endgenerate

  // BIST
  assign block_empty = &lane_empty & &queue_empty & &drain_idle;

  top_bist u_bist (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .start              (bist_start),
    .out_valid          (slice_in_valid),
    .slice_answer       (slice_bist_answer),
    .slice_refused      (slice_bist_refused),
    .slice_done         (slice_bist_done),
    .slice_fail         (slice_bist_fail),
    .slice_idle         (slice_idle),
    .block_empty        (block_empty),
    .stop               (stop),
    .slice_start        (slice_bist_start),
    .header_hold        (header_hold),
    .header_clear       (header_clear),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data),
    .capture0           (capture0),
    .capture1           (capture1),
    .status             (bist_status)
  );

  // Counters
  wire [4:0]  errors;
  wire [15:0] parity_errors;
  wire [15:0] ecc_corrected;
  wire [15:0] ecc_failed;
  wire [15:0] units_drained;

  top_event_counters u_counters (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .parity_drop       (parity_drop),
    .ecc_corrected     (slice_ecc_corrected),
    .ecc_uncorrectable (slice_ecc_uncorrectable),
    .unit_drained      (unit_drained),
    .credit_overflow   (credit_overflow),
    .errors            (errors),
    .parity_errors     (parity_errors),
    .corrected_count   (ecc_corrected),
    .failed_count      (ecc_failed),
    .units_drained     (units_drained)
  );

  // Configuration crossing
  wire        config_request;
  wire        config_acknowledge;
  wire        update_pending;
  wire [34:0] config_bundle;

  top_config_core u_config_core (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .update_pending (update_pending),
    .request        (config_request),
    .acknowledge    (config_acknowledge),
    .bundle         (config_bundle),
    .loaded         (config_loaded),
    .idle_limit     (idle_limit),
    .hard_limit     (hard_limit),
    .inject_enable  (inject_enable),
    .inject_double  (inject_double),
    .inject_bit     (inject_bit),
    .bist_start     (bist_start)
  );

  // Status crossing
  wire        status_request;
  wire        status_acknowledge;
  wire [93:0] status_snapshot;
  wire [93:0] ring_status;

  top_status_core u_status_core (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .test_mode   (test_mode),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .status      ({idle_limit, units_drained, ecc_failed, ecc_corrected, parity_errors, errors, bist_status}),
    .snapshot    (status_snapshot)
  );

  // Ring node and registers
  wire [7:0]  register_address;
  wire        register_write;
  wire [15:0] register_write_data;
  wire [15:0] register_read_value;
  wire [15:0] register_write_value;
  wire [9:0]  timeout_idle;
  wire [9:0]  timeout_hard;
  wire [9:0]  ecc_inject;
  wire        config_write;
  wire [4:0]  start_set;

  top_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .address        (register_address),
    .write          (register_write),
    .write_data     (register_write_data),
    .read_value     (register_read_value),
    .write_value    (register_write_value)
  );

  top_register_file u_registers (
    .clk           (ring_clk),
    .rst_n         (ring_reset_n),
    .address       (register_address),
    .write         (register_write),
    .write_data    (register_write_data),
    .read_value    (register_read_value),
    .write_value   (register_write_value),
    .timeout_idle  (timeout_idle),
    .timeout_hard  (timeout_hard),
    .ecc_inject    (ecc_inject),
    .config_write  (config_write),
    .start_set     (start_set),
    .bist_status   (ring_status[14:0]),
    .errors        (ring_status[19:15]),
    .parity_errors (ring_status[35:20]),
    .ecc_corrected (ring_status[51:36]),
    .ecc_failed    (ring_status[67:52]),
    .units_drained (ring_status[83:68]),
    .active_idle   (ring_status[93:84])
  );

  top_config_ring u_config_ring (
    .clk            (ring_clk),
    .rst_n          (ring_reset_n),
    .test_mode      (test_mode),
    .timeout_idle   (timeout_idle),
    .timeout_hard   (timeout_hard),
    .ecc_inject     (ecc_inject),
    .config_write   (config_write),
    .start_set      (start_set),
    .update_pending (update_pending),
    .request        (config_request),
    .acknowledge    (config_acknowledge),
    .bundle         (config_bundle)
  );

  top_status_ring u_status_ring (
    .clk         (ring_clk),
    .rst_n       (ring_reset_n),
    .test_mode   (test_mode),
    .request     (status_request),
    .acknowledge (status_acknowledge),
    .snapshot    (status_snapshot),
    .status      (ring_status)
  );

  // Slices, each on its own four scan chains
  pua_slice u_slice0 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .in_valid          (slice_in_valid[0]),
    .in_desc           (slice_in_desc[60:0]),
    .in_credit         (slice_in_credit[0]),
    .hold_ages         (hold_ages),
    .cfg_idle_limit    (idle_limit),
    .cfg_hard_limit    (hard_limit),
    .cfg_inject_en     (inject_enable[0]),
    .cfg_inject_double (inject_double),
    .cfg_inject_bit    (inject_bit),
    .die_req           (die_req[0]),
    .die_grant         (die_grant[0]),
    .die_grant_id      (die_grant_id[2:0]),
    .hdr_valid         (hdr_valid[0]),
    .hdr_data          (hdr_data[31:0]),
    .hdr_credit        (hdr_credit[0]),
    .beat_valid        (beat_valid[0]),
    .beat_data         (beat_data[127:0]),
    .beat_last         (beat_last[0]),
    .beat_credit       (beat_credit[0]),
    .bist_start        (slice_bist_start[0]),
    .bist_answer       (slice_bist_answer[0]),
    .bist_refused      (slice_bist_refused[0]),
    .bist_done         (slice_bist_done[0]),
    .bist_fail         (slice_bist_fail[0]),
    .idle              (slice_idle[0]),
    .ecc_corrected     (slice_ecc_corrected[0]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[0])
  );

  pua_slice u_slice1 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .in_valid          (slice_in_valid[1]),
    .in_desc           (slice_in_desc[121:61]),
    .in_credit         (slice_in_credit[1]),
    .hold_ages         (hold_ages),
    .cfg_idle_limit    (idle_limit),
    .cfg_hard_limit    (hard_limit),
    .cfg_inject_en     (inject_enable[1]),
    .cfg_inject_double (inject_double),
    .cfg_inject_bit    (inject_bit),
    .die_req           (die_req[1]),
    .die_grant         (die_grant[1]),
    .die_grant_id      (die_grant_id[5:3]),
    .hdr_valid         (hdr_valid[1]),
    .hdr_data          (hdr_data[63:32]),
    .hdr_credit        (hdr_credit[1]),
    .beat_valid        (beat_valid[1]),
    .beat_data         (beat_data[255:128]),
    .beat_last         (beat_last[1]),
    .beat_credit       (beat_credit[1]),
    .bist_start        (slice_bist_start[1]),
    .bist_answer       (slice_bist_answer[1]),
    .bist_refused      (slice_bist_refused[1]),
    .bist_done         (slice_bist_done[1]),
    .bist_fail         (slice_bist_fail[1]),
    .idle              (slice_idle[1]),
    .ecc_corrected     (slice_ecc_corrected[1]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[1])
  );

  pua_slice u_slice2 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .in_valid          (slice_in_valid[2]),
    .in_desc           (slice_in_desc[182:122]),
    .in_credit         (slice_in_credit[2]),
    .hold_ages         (hold_ages),
    .cfg_idle_limit    (idle_limit),
    .cfg_hard_limit    (hard_limit),
    .cfg_inject_en     (inject_enable[2]),
    .cfg_inject_double (inject_double),
    .cfg_inject_bit    (inject_bit),
    .die_req           (die_req[2]),
    .die_grant         (die_grant[2]),
    .die_grant_id      (die_grant_id[8:6]),
    .hdr_valid         (hdr_valid[2]),
    .hdr_data          (hdr_data[95:64]),
    .hdr_credit        (hdr_credit[2]),
    .beat_valid        (beat_valid[2]),
    .beat_data         (beat_data[383:256]),
    .beat_last         (beat_last[2]),
    .beat_credit       (beat_credit[2]),
    .bist_start        (slice_bist_start[2]),
    .bist_answer       (slice_bist_answer[2]),
    .bist_refused      (slice_bist_refused[2]),
    .bist_done         (slice_bist_done[2]),
    .bist_fail         (slice_bist_fail[2]),
    .idle              (slice_idle[2]),
    .ecc_corrected     (slice_ecc_corrected[2]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[2])
  );

  pua_slice u_slice3 (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .in_valid          (slice_in_valid[3]),
    .in_desc           (slice_in_desc[243:183]),
    .in_credit         (slice_in_credit[3]),
    .hold_ages         (hold_ages),
    .cfg_idle_limit    (idle_limit),
    .cfg_hard_limit    (hard_limit),
    .cfg_inject_en     (inject_enable[3]),
    .cfg_inject_double (inject_double),
    .cfg_inject_bit    (inject_bit),
    .die_req           (die_req[3]),
    .die_grant         (die_grant[3]),
    .die_grant_id      (die_grant_id[11:9]),
    .hdr_valid         (hdr_valid[3]),
    .hdr_data          (hdr_data[127:96]),
    .hdr_credit        (hdr_credit[3]),
    .beat_valid        (beat_valid[3]),
    .beat_data         (beat_data[511:384]),
    .beat_last         (beat_last[3]),
    .beat_credit       (beat_credit[3]),
    .bist_start        (slice_bist_start[3]),
    .bist_answer       (slice_bist_answer[3]),
    .bist_refused      (slice_bist_refused[3]),
    .bist_done         (slice_bist_done[3]),
    .bist_fail         (slice_bist_fail[3]),
    .idle              (slice_idle[3]),
    .ecc_corrected     (slice_ecc_corrected[3]),
    .ecc_uncorrectable (slice_ecc_uncorrectable[3])
  );

  // Tie off the top's own chains until scan insertion
  assign scan_out[20:16] = 5'd0;

endmodule
