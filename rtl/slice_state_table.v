// Slice state table

module slice_state_table #(
  parameter OPEN_UNITS = 16
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        test_mode,
  input  wire        clear,
  input  wire        hold,
  input  wire        head_valid,
  input  wire [60:0] head_desc,
  output wire        take,
  output wire [4:0]  take_unit,
  input  wire        free_valid,
  input  wire [4:0]  free_unit,
  output wire        free_pop,
  input  wire        release_valid,
  input  wire [4:0]  release_unit,
  input  wire [9:0]  idle_clock,
  input  wire [9:0]  hard_clock,
  input  wire [4:0]  check_unit,
  output wire        check_filling,
  output wire [2:0]  check_stream,
  output wire [9:0]  check_idle_stamp,
  output wire [9:0]  check_hard_stamp,
  output wire        check_idle_saturated,
  output wire        check_hard_saturated,
  input  wire        timeout_valid,
  input  wire [4:0]  timeout_unit,
  input  wire [1:0]  timeout_cause,
  input  wire [2:0]  timeout_stream,
  input  wire        saturate_idle,
  input  wire        saturate_hard,
  output wire        complete_first_valid,
  output wire [4:0]  complete_first_unit,
  output wire        complete_second_valid,
  output wire [4:0]  complete_second_unit,
  input  wire [4:0]  drain_unit,
  output wire [5:0]  drain_fill,
  output wire [2:0]  drain_stream,
  output wire [1:0]  drain_cause,
  input  wire        inject_enable,
  input  wire        inject_double,
  input  wire [5:0]  inject_bit,
  output reg         assign_valid,
  output reg  [1:0]  assign_bank,
  output reg  [7:0]  assign_address,
  output reg  [63:0] assign_word
);

  localparam FILLING = 2'd1;

  // Stream state
  reg  [7:0] stream_valid;
  reg  [4:0] stream_unit [0:7];
  reg  [5:0] stream_slot [0:7];

  // Context fields, flattened
  wire [2*OPEN_UNITS-1:0]  context_state;
  wire [2*OPEN_UNITS-1:0]  context_cause;
  wire [6*OPEN_UNITS-1:0]  context_fill;
  wire [3*OPEN_UNITS-1:0]  context_stream;
  wire [10*OPEN_UNITS-1:0] context_idle_stamp;
  wire [10*OPEN_UNITS-1:0] context_hard_stamp;
  wire [OPEN_UNITS-1:0]    context_idle_saturated;
  wire [OPEN_UNITS-1:0]    context_hard_saturated;
  wire [31:0]              idle_saturated_padded;
  wire [31:0]              hard_saturated_padded;

  wire [2:0]  stream;
  wire        close;
  wire        open_valid;
  wire [4:0]  unit;
  wire [5:0]  slot;
  wire [5:0]  fill_next;
  wire        full;
  wire        timeout_here;
  wire        sector_complete;
  wire [1:0]  sector_cause;
  wire        timeout_elsewhere;
  wire [7:0]  unit_base;
  wire [7:0]  address;
  wire [6:0]  check;
  wire [5:0]  second_bit;
  wire [63:0] inject_mask;

  // Read the stream state
  assign stream = head_desc[59:57];
  assign close = head_desc[60];
  assign open_valid = stream_valid[stream];

  // A stream without a unit opens the free-list head in the same cycle
  assign take = head_valid && !hold && (open_valid || free_valid);
  assign unit = open_valid ? stream_unit[stream] : free_unit;
  assign slot = open_valid ? stream_slot[stream] : 6'd0;
  assign fill_next = slot + 6'd1;
  assign full = slot == 6'd47;
  assign take_unit = unit;
  assign free_pop = take && !open_valid;

  // A timeout on the sector's own unit completes it after the sector
  assign timeout_here = timeout_valid && open_valid && (timeout_unit == unit);
  assign sector_complete = take && (full || close || timeout_here);
  assign sector_cause = full ? 2'd0 : (close ? 2'd1 : timeout_cause);
  assign timeout_elsewhere = timeout_valid && !(take && timeout_here);

  // The sector's unit goes first in completion order
  assign complete_first_valid = sector_complete || timeout_elsewhere;
  assign complete_first_unit = sector_complete ? unit : timeout_unit;
  assign complete_second_valid = sector_complete && timeout_elsewhere;
  assign complete_second_unit = timeout_unit;

  // Write the stream state
  integer index;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_valid <= 8'd0;
      for (index = 0; index < 8; index = index + 1) begin
        stream_unit[index] <= 5'd0;
        stream_slot[index] <= 6'd0;
      end
    end else if (clear) begin
      stream_valid <= 8'd0;
    end else begin
      if (timeout_elsewhere)
        stream_valid[timeout_stream] <= 1'b0;
      if (take) begin
        stream_valid[stream] <= !sector_complete;
        stream_unit[stream] <= unit;
        stream_slot[stream] <= fill_next;
      end
    end
  end

  // Unit contexts
  genvar context_index;
  generate
    for (context_index = 0; context_index < OPEN_UNITS; context_index = context_index + 1) begin : g_context
      localparam [4:0] ID = context_index;

      slice_unit_context u_context (
        .clk            (clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .sector_write   (take && (unit == ID)),
        .complete       ((sector_complete && (unit == ID)) || (timeout_elsewhere && (timeout_unit == ID))),
        .release_unit   (release_valid && (release_unit == ID)),
        .saturate_idle  (saturate_idle && (timeout_unit == ID)),
        .saturate_hard  (saturate_hard && (timeout_unit == ID)),
        .sector_fill    (fill_next),
        .sector_stream  (stream),
        .sector_cause   (sector_cause),
        .timeout_cause  (timeout_cause),
        .idle_clock     (idle_clock),
        .hard_clock     (hard_clock),
        .state          (context_state[2*context_index +: 2]),
        .cause          (context_cause[2*context_index +: 2]),
        .fill           (context_fill[6*context_index +: 6]),
        .stream         (context_stream[3*context_index +: 3]),
        .idle_stamp     (context_idle_stamp[10*context_index +: 10]),
        .hard_stamp     (context_hard_stamp[10*context_index +: 10]),
        .idle_saturated (context_idle_saturated[context_index]),
        .hard_saturated (context_hard_saturated[context_index])
      );
    end
  endgenerate

  // Timeout read port
  assign idle_saturated_padded = {{(32 - OPEN_UNITS){1'b0}}, context_idle_saturated};
  assign hard_saturated_padded = {{(32 - OPEN_UNITS){1'b0}}, context_hard_saturated};
  assign check_filling = context_state[2*check_unit +: 2] == FILLING;
  assign check_stream = context_stream[3*check_unit +: 3];
  assign check_idle_stamp = context_idle_stamp[10*check_unit +: 10];
  assign check_hard_stamp = context_hard_stamp[10*check_unit +: 10];
  assign check_idle_saturated = idle_saturated_padded[check_unit];
  assign check_hard_saturated = hard_saturated_padded[check_unit];

  // Drain read port
  assign drain_fill = context_fill[6*drain_unit +: 6];
  assign drain_stream = context_stream[3*drain_unit +: 3];
  assign drain_cause = context_cause[2*drain_unit +: 2];

  // Slot k of unit u sits in bank k mod 4 at u x 12 + k / 4
  assign unit_base = {unit, 3'b000} + {1'b0, unit, 2'b00};
  assign address = unit_base + {4'd0, slot[5:2]};

  // Encode and inject
  slice_ecc_encode u_encode (
    .entry (head_desc[56:0]),
    .check (check)
  );

  assign second_bit = inject_bit + 6'd1;
  assign inject_mask = ({63'd0, inject_enable} << inject_bit) | ({63'd0, inject_enable && inject_double} << second_bit);

  // Slot-assignment register
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_valid <= 1'b0;
      assign_bank <= 2'd0;
      assign_address <= 8'd0;
      assign_word <= 64'd0;
    end else begin
      assign_valid <= take;
      assign_bank <= slot[1:0];
      assign_address <= address;
      assign_word <= {check, head_desc[56:0]} ^ inject_mask;
    end
  end

endmodule
