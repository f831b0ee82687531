// Slice partition

module pua_slice #(
  parameter OPEN_UNITS = 16
) (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire [3:0]   scan_in,
  output wire [3:0]   scan_out,
  input  wire         in_valid,
  input  wire [60:0]  in_desc,
  output wire         in_credit,
  input  wire         hold_ages,
  input  wire [9:0]   cfg_idle_limit,
  input  wire [9:0]   cfg_hard_limit,
  input  wire         cfg_inject_en,
  input  wire         cfg_inject_double,
  input  wire [5:0]   cfg_inject_bit,
  output wire         die_req,
  input  wire         die_grant,
  input  wire [2:0]   die_grant_id,
  output wire         hdr_valid,
  output wire [31:0]  hdr_data,
  input  wire         hdr_credit,
  output wire         beat_valid,
  output wire [127:0] beat_data,
  output wire         beat_last,
  input  wire         beat_credit,
  input  wire         bist_start,
  output wire         bist_answer,
  output wire         bist_refused,
  output wire         bist_done,
  output wire         bist_fail,
  output reg          idle,
  output wire         ecc_corrected,
  output wire         ecc_uncorrectable
);

  wire rst_n;

  // Reset synchronizer
  reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  // Chains are stitched by the flow
  assign scan_out = 4'b0000;

  // Input boundary registers
  reg       hold_ages_q;
  reg [9:0] idle_limit_q;
  reg [9:0] hard_limit_q;
  reg       inject_enable_q;
  reg       inject_double_q;
  reg [5:0] inject_bit_q;
  reg       die_grant_q;
  reg [2:0] die_grant_id_q;
  reg       hdr_credit_q;
  reg       beat_credit_q;
  reg       bist_start_q;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_ages_q <= 1'b0;
      idle_limit_q <= 10'd0;
      hard_limit_q <= 10'd0;
      inject_enable_q <= 1'b0;
      inject_double_q <= 1'b0;
      inject_bit_q <= 6'd0;
      die_grant_q <= 1'b0;
      die_grant_id_q <= 3'd0;
      hdr_credit_q <= 1'b0;
      beat_credit_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      hold_ages_q <= hold_ages;
      idle_limit_q <= cfg_idle_limit;
      hard_limit_q <= cfg_hard_limit;
      inject_enable_q <= cfg_inject_en;
      inject_double_q <= cfg_inject_double;
      inject_bit_q <= cfg_inject_bit;
      die_grant_q <= die_grant;
      die_grant_id_q <= die_grant_id;
      hdr_credit_q <= hdr_credit;
      beat_credit_q <= beat_credit;
      bist_start_q <= bist_start;
    end
  end

  // Intake
  wire        head_valid;
  wire [60:0] head_desc;
  wire        take;
  wire        bypass;
  wire        intake_empty;

  slice_intake u_intake (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_desc    (in_desc),
    .in_credit  (in_credit),
    .take       (take),
    .head_valid (head_valid),
    .head_desc  (head_desc),
    .bypass     (bypass),
    .empty      (intake_empty)
  );

  // Free list
  wire       bist_busy;
  wire       bist_clear;
  wire       free_valid;
  wire [4:0] free_unit;
  wire       free_pop;
  wire       all_free;
  wire       release_valid;
  wire [4:0] release_unit;

  slice_free_list #(
    .OPEN_UNITS (OPEN_UNITS)
  ) u_free_list (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .clear         (bist_clear),
    .pop           (free_pop),
    .release_valid (release_valid),
    .release_unit  (release_unit),
    .head_valid    (free_valid),
    .head_unit     (free_unit),
    .all_free      (all_free)
  );

  // State table and slot assignment
  wire [4:0]  take_unit;
  wire [9:0]  idle_clock;
  wire [9:0]  hard_clock;
  wire [4:0]  check_unit;
  wire        check_filling;
  wire [2:0]  check_stream;
  wire [9:0]  check_idle_stamp;
  wire [9:0]  check_hard_stamp;
  wire        check_idle_saturated;
  wire        check_hard_saturated;
  wire        timeout_valid;
  wire [4:0]  timeout_unit;
  wire [1:0]  timeout_cause;
  wire [2:0]  timeout_stream;
  wire        saturate_idle;
  wire        saturate_hard;
  wire        complete_first_valid;
  wire [4:0]  complete_first_unit;
  wire        complete_second_valid;
  wire [4:0]  complete_second_unit;
  wire [4:0]  drain_unit;
  wire [5:0]  drain_fill;
  wire [2:0]  drain_stream;
  wire [1:0]  drain_cause;
  wire        assign_valid;
  wire [1:0]  assign_bank;
  wire [7:0]  assign_address;
  wire [63:0] assign_word;

  slice_state_table #(
    .OPEN_UNITS (OPEN_UNITS)
  ) u_state_table (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .test_mode             (test_mode),
    .clear                 (bist_clear),
    .hold                  (bist_busy),
    .head_valid            (head_valid),
    .head_desc             (head_desc),
    .take                  (take),
    .take_unit             (take_unit),
    .free_valid            (free_valid),
    .free_unit             (free_unit),
    .free_pop              (free_pop),
    .release_valid         (release_valid),
    .release_unit          (release_unit),
    .idle_clock            (idle_clock),
    .hard_clock            (hard_clock),
    .check_unit            (check_unit),
    .check_filling         (check_filling),
    .check_stream          (check_stream),
    .check_idle_stamp      (check_idle_stamp),
    .check_hard_stamp      (check_hard_stamp),
    .check_idle_saturated  (check_idle_saturated),
    .check_hard_saturated  (check_hard_saturated),
    .timeout_valid         (timeout_valid),
    .timeout_unit          (timeout_unit),
    .timeout_cause         (timeout_cause),
    .timeout_stream        (timeout_stream),
    .saturate_idle         (saturate_idle),
    .saturate_hard         (saturate_hard),
    .complete_first_valid  (complete_first_valid),
    .complete_first_unit   (complete_first_unit),
    .complete_second_valid (complete_second_valid),
    .complete_second_unit  (complete_second_unit),
    .drain_unit            (drain_unit),
    .drain_fill            (drain_fill),
    .drain_stream          (drain_stream),
    .drain_cause           (drain_cause),
    .inject_enable         (inject_enable_q),
    .inject_double         (inject_double_q),
    .inject_bit            (inject_bit_q),
    .assign_valid          (assign_valid),
    .assign_bank           (assign_bank),
    .assign_address        (assign_address),
    .assign_word           (assign_word)
  );

  // Timeout engine
  slice_timeout #(
    .OPEN_UNITS (OPEN_UNITS)
  ) u_timeout (
    .clk                  (core_clk),
    .rst_n                (rst_n),
    .clear                (bist_clear),
    .hold                 (bist_busy),
    .hold_ages            (hold_ages_q),
    .idle_limit           (idle_limit_q),
    .hard_limit           (hard_limit_q),
    .idle_clock           (idle_clock),
    .hard_clock           (hard_clock),
    .check_unit           (check_unit),
    .check_filling        (check_filling),
    .check_stream         (check_stream),
    .check_idle_stamp     (check_idle_stamp),
    .check_hard_stamp     (check_hard_stamp),
    .check_idle_saturated (check_idle_saturated),
    .check_hard_saturated (check_hard_saturated),
    .sector_take          (take),
    .sector_unit          (take_unit),
    .timeout_valid        (timeout_valid),
    .timeout_unit         (timeout_unit),
    .timeout_cause        (timeout_cause),
    .timeout_stream       (timeout_stream),
    .saturate_idle        (saturate_idle),
    .saturate_hard        (saturate_hard)
  );

  // Completion queue and die requests
  wire       head_ready;
  wire [2:0] head_die;
  wire       head_pop;
  wire       queue_empty;

  slice_unit_queue #(
    .OPEN_UNITS (OPEN_UNITS)
  ) u_unit_queue (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .clear        (bist_clear),
    .first_valid  (complete_first_valid),
    .first_unit   (complete_first_unit),
    .second_valid (complete_second_valid),
    .second_unit  (complete_second_unit),
    .grant_valid  (die_grant_q),
    .grant_die    (die_grant_id_q),
    .pop          (head_pop),
    .head_ready   (head_ready),
    .head_unit    (drain_unit),
    .head_die     (head_die),
    .empty        (queue_empty),
    .die_req      (die_req)
  );

  // Slot-map banks
  wire [3:0]   bank_busy;
  wire [3:0]   read_valid;
  wire [31:0]  read_address;
  wire [3:0]   bank_pop;
  wire [227:0] bank_head_entry;
  wire [3:0]   bank_head_corrected;
  wire [3:0]   bank_head_uncorrectable;
  wire [3:0]   port_enable;
  wire [3:0]   port_write;
  wire [31:0]  port_address;
  wire         bist_enable;
  wire         bist_memory_enable;
  wire         bist_write;
  wire         bist_read;
  wire [7:0]   bist_address;
  wire         bist_write_value;
  wire         bist_compare;
  wire         bist_expect;
  wire [3:0]   bist_mismatch;

  genvar bank_index;
  generate
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : g_bank
      localparam [1:0] ID = bank_index;

      assign bank_busy[bank_index] = assign_valid && (assign_bank == ID);

      slice_bank u_bank (
        .clk                (core_clk),
        .rst_n              (rst_n),
        .write_valid        (bank_busy[bank_index]),
        .write_address      (assign_address),
        .write_word         (assign_word),
        .read_valid         (read_valid[bank_index]),
        .read_address       (read_address[8*bank_index +: 8]),
        .pop                (bank_pop[bank_index]),
        .head_entry         (bank_head_entry[57*bank_index +: 57]),
        .head_corrected     (bank_head_corrected[bank_index]),
        .head_uncorrectable (bank_head_uncorrectable[bank_index]),
        .port_enable        (port_enable[bank_index]),
        .port_write         (port_write[bank_index]),
        .port_address       (port_address[8*bank_index +: 8]),
        .bist_enable        (bist_enable),
        .bist_memory_enable (bist_memory_enable),
        .bist_write         (bist_write),
        .bist_read          (bist_read),
        .bist_address       (bist_address),
        .bist_write_data    ({64{bist_write_value}}),
        .bist_compare       (bist_compare),
        .bist_expect        (bist_expect),
        .bist_mismatch      (bist_mismatch[bank_index])
      );
    end
  endgenerate

  // Drain engine
  wire drain_idle;

  slice_drain u_drain (
    .clk                     (core_clk),
    .rst_n                   (rst_n),
    .head_ready              (head_ready),
    .head_unit               (drain_unit),
    .head_die                (head_die),
    .head_fill               (drain_fill),
    .head_stream             (drain_stream),
    .head_cause              (drain_cause),
    .head_pop                (head_pop),
    .release_valid           (release_valid),
    .release_unit            (release_unit),
    .hdr_credit              (hdr_credit_q),
    .hdr_valid               (hdr_valid),
    .hdr_data                (hdr_data),
    .bank_busy               (bank_busy),
    .read_valid              (read_valid),
    .read_address            (read_address),
    .bank_head_entry         (bank_head_entry),
    .bank_head_corrected     (bank_head_corrected),
    .bank_head_uncorrectable (bank_head_uncorrectable),
    .bank_pop                (bank_pop),
    .beat_credit             (beat_credit_q),
    .beat_valid              (beat_valid),
    .beat_data               (beat_data),
    .beat_last               (beat_last),
    .ecc_corrected           (ecc_corrected),
    .ecc_uncorrectable       (ecc_uncorrectable),
    .idle                    (drain_idle)
  );

  // BIST
  wire slice_empty;

  assign slice_empty = intake_empty && all_free && queue_empty && drain_idle && !assign_valid && (port_enable == 4'd0);

  slice_bist u_bist (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .start         (bist_start_q),
    .slice_empty   (slice_empty),
    .mismatch      (bist_mismatch),
    .answer        (bist_answer),
    .refused       (bist_refused),
    .done          (bist_done),
    .fail          (bist_fail),
    .busy          (bist_busy),
    .clear         (bist_clear),
    .bist_enable   (bist_enable),
    .memory_enable (bist_memory_enable),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .write_value   (bist_write_value),
    .compare_valid (bist_compare),
    .expect_value  (bist_expect)
  );

  // Idle output
  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n)
      idle <= 1'b0;
    else
      idle <= slice_empty && !bist_busy;
  end

  // A descriptor that passes the boundary register straight into slot
  // assignment must be in its bank write register two edges later, so the
  // bank writes it on the third edge after the boundary register took it.
  reg       latency_assign;
  reg       latency_write;
  reg [1:0] latency_bank;
  reg [7:0] latency_address;

  always @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      latency_assign <= 1'b0;
      latency_write <= 1'b0;
      latency_bank <= 2'd0;
      latency_address <= 8'd0;
    end else begin
      latency_assign <= bypass && take;
      latency_write <= latency_assign;
      latency_bank <= assign_bank;
      latency_address <= assign_address;
    end
  end

  always @(posedge core_clk) begin
    if (rst_n && latency_assign)
      assert (assign_valid) else $error("boundary descriptor missed the slot-assignment register");
    if (rst_n && latency_write)
      assert (port_enable[latency_bank] && port_write[latency_bank] && (port_address[8*latency_bank +: 8] == latency_address)) else $error("boundary descriptor missed its bank write");
  end

endmodule
