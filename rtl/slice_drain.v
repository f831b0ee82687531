// Slice drain engine

module slice_drain (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         head_ready,
  input  wire [4:0]   head_unit,
  input  wire [2:0]   head_die,
  input  wire [5:0]   head_fill,
  input  wire [2:0]   head_stream,
  input  wire [1:0]   head_cause,
  output wire         head_pop,
  output reg          release_valid,
  output reg  [4:0]   release_unit,
  input  wire         hdr_credit,
  output reg          hdr_valid,
  output reg  [31:0]  hdr_data,
  input  wire [3:0]   bank_busy,
  output wire [3:0]   read_valid,
  output wire [31:0]  read_address,
  input  wire [227:0] bank_head_entry,
  input  wire [3:0]   bank_head_corrected,
  input  wire [3:0]   bank_head_uncorrectable,
  output wire [3:0]   bank_pop,
  input  wire         beat_credit,
  output reg          beat_valid,
  output reg  [127:0] beat_data,
  output reg          beat_last,
  output reg          ecc_corrected,
  output reg          ecc_uncorrectable,
  output wire         idle
);

  localparam [63:0] PAD_RECORD = {4'd0, 3'b001, 57'd0};

  // Read side
  reg         reading;
  reg  [4:0]  reading_unit;
  reg  [3:0]  remaining [0:3];
  reg  [7:0]  address [0:3];
  reg  [2:0]  reserved [0:3];
  reg  [3:0]  read_stage [0:3];
  reg  [2:0]  buffered [0:3];
  reg  [2:0]  header_credits;
  reg  [8:0]  unit_sequence;

  // Beat side
  reg  [5:0]  unit_fill [0:1];
  reg         unit_read_pointer;
  reg         unit_write_pointer;
  reg  [1:0]  unit_count;
  reg  [4:0]  beat_index;
  reg  [2:0]  beat_credits;
  reg  [9:0]  corrected_owed;
  reg  [9:0]  uncorrectable_owed;

  wire        start;
  wire        reads_done;
  wire [7:0]  unit_base;
  wire [5:0]  beat_fill;
  wire [5:0]  slot_low;
  wire        pad_low;
  wire        pad_high;
  wire [1:0]  bank_low;
  wire [1:0]  bank_high;
  wire [3:0]  bank_ready;
  wire        low_ready;
  wire        high_ready;
  wire        send;
  wire        send_last;
  wire [56:0] entry_low;
  wire [56:0] entry_high;
  wire        corrected_low;
  wire        corrected_high;
  wire        uncorrectable_low;
  wire        uncorrectable_high;
  wire [63:0] record_low;
  wire [63:0] record_high;
  wire [1:0]  corrected_count;
  wire [1:0]  uncorrectable_count;
  wire [9:0]  corrected_due;
  wire [9:0]  uncorrectable_due;

  integer bank;
  integer reserve_bank;
  integer stage;
  integer count_bank;

  // Start the head unit once it has its die and a header credit. A credit
  // arriving in this cycle counts at once, to keep the credit loop short.
  assign start = !reading && head_ready && ((header_credits != 3'd0) || hdr_credit) && (unit_count != 2'd2);
  assign head_pop = start;
  assign unit_base = {head_unit, 3'b000} + {1'b0, head_unit, 2'b00};
  assign reads_done = (remaining[0] == 4'd0) && (remaining[1] == 4'd0) && (remaining[2] == 4'd0) && (remaining[3] == 4'd0);

  // Read ahead from every bank that the write leaves free
  genvar bank_index;
  generate
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : g_read
      assign read_valid[bank_index] = reading && (remaining[bank_index] != 4'd0) && (reserved[bank_index] != 3'd4) && !bank_busy[bank_index];
      assign read_address[8*bank_index +: 8] = address[bank_index];
    end
  endgenerate

  // Bank b holds the slots below the fill count that are b mod 4
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      reading_unit <= 5'd0;
      release_valid <= 1'b0;
      release_unit <= 5'd0;
      for (bank = 0; bank < 4; bank = bank + 1) begin
        remaining[bank] <= 4'd0;
        address[bank] <= 8'd0;
      end
    end else begin
      release_valid <= 1'b0;
      if (start) begin
        reading <= 1'b1;
        reading_unit <= head_unit;
        remaining[0] <= head_fill[5:2] + {3'd0, |head_fill[1:0]};
        remaining[1] <= head_fill[5:2] + {3'd0, head_fill[1]};
        remaining[2] <= head_fill[5:2] + {3'd0, &head_fill[1:0]};
        remaining[3] <= head_fill[5:2];
        for (bank = 0; bank < 4; bank = bank + 1)
          address[bank] <= unit_base;
      end else if (reading && reads_done) begin
        reading <= 1'b0;
        release_valid <= 1'b1;
        release_unit <= reading_unit;
      end else begin
        for (bank = 0; bank < 4; bank = bank + 1) begin
          if (read_valid[bank]) begin
            remaining[bank] <= remaining[bank] - 4'd1;
            address[bank] <= address[bank] + 8'd1;
          end
        end
      end
    end
  end

  // Reserve a buffer entry for every read in flight
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (reserve_bank = 0; reserve_bank < 4; reserve_bank = reserve_bank + 1)
        reserved[reserve_bank] <= 3'd0;
    end else begin
      for (reserve_bank = 0; reserve_bank < 4; reserve_bank = reserve_bank + 1)
        reserved[reserve_bank] <= reserved[reserve_bank] + {2'd0, read_valid[reserve_bank]} - {2'd0, bank_pop[reserve_bank]};
    end
  end

  // Count the records in each read-ahead buffer
  // Each read is delayed through the four stages of the bank pipeline (port
  // register, macro, capture, syndrome) and counted on the edge that writes
  // its record into the buffer. No status wire from the banks enters the send
  // decision.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (stage = 0; stage < 4; stage = stage + 1)
        read_stage[stage] <= 4'd0;
      for (count_bank = 0; count_bank < 4; count_bank = count_bank + 1)
        buffered[count_bank] <= 3'd0;
    end else begin
      read_stage[0] <= read_valid;
      for (stage = 1; stage < 4; stage = stage + 1)
        read_stage[stage] <= read_stage[stage - 1];
      for (count_bank = 0; count_bank < 4; count_bank = count_bank + 1)
        buffered[count_bank] <= buffered[count_bank] + {2'd0, read_stage[3][count_bank]} - {2'd0, bank_pop[count_bank]};
    end
  end

  // Header
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_credits <= 3'd0;
      unit_sequence <= 9'd0;
      hdr_valid <= 1'b0;
    end else begin
      header_credits <= header_credits + {2'd0, hdr_credit} - {2'd0, start};
      hdr_valid <= start;
      if (start)
        unit_sequence <= unit_sequence + 9'd1;
    end
  end

  // The slice bits of stream and die are left at 0 for the top to fill
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      hdr_data <= 32'd0;
    else if (start)
      hdr_data <= {unit_sequence, head_cause, head_fill, head_unit, 2'b00, head_stream, 2'b00, head_die};
  end

  // Units waiting for their beats
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_fill[0] <= 6'd0;
      unit_fill[1] <= 6'd0;
    end else if (start) begin
      unit_fill[unit_write_pointer] <= head_fill;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unit_read_pointer <= 1'b0;
      unit_write_pointer <= 1'b0;
      unit_count <= 2'd0;
    end else begin
      if (start)
        unit_write_pointer <= !unit_write_pointer;
      if (send_last)
        unit_read_pointer <= !unit_read_pointer;
      unit_count <= unit_count + {1'b0, start} - {1'b0, send_last};
    end
  end

  // Beat b carries slots 2b and 2b+1 from banks 0 and 1 or 2 and 3
  assign beat_fill = unit_fill[unit_read_pointer];
  assign slot_low = {beat_index, 1'b0};
  assign pad_low = slot_low >= beat_fill;
  assign pad_high = (slot_low + 6'd1) >= beat_fill;
  assign bank_low = {beat_index[0], 1'b0};
  assign bank_high = {beat_index[0], 1'b1};
  generate
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : g_ready
      assign bank_ready[bank_index] = buffered[bank_index] != 3'd0;
    end
  endgenerate

  assign low_ready = pad_low || bank_ready[bank_low];
  assign high_ready = pad_high || bank_ready[bank_high];
  assign send = (unit_count != 2'd0) && ((beat_credits != 3'd0) || beat_credit) && low_ready && high_ready;
  assign send_last = send && (beat_index == 5'd23);

  generate
    for (bank_index = 0; bank_index < 4; bank_index = bank_index + 1) begin : g_pop
      localparam [1:0] ID = bank_index;
      assign bank_pop[bank_index] = send && (((bank_low == ID) && !pad_low) || ((bank_high == ID) && !pad_high));
    end
  endgenerate

  assign entry_low = bank_head_entry[57*bank_low +: 57];
  assign entry_high = bank_head_entry[57*bank_high +: 57];
  assign corrected_low = bank_head_corrected[bank_low];
  assign corrected_high = bank_head_corrected[bank_high];
  assign uncorrectable_low = bank_head_uncorrectable[bank_low];
  assign uncorrectable_high = bank_head_uncorrectable[bank_high];

  assign record_low = pad_low ? PAD_RECORD : {4'd0, uncorrectable_low, corrected_low, 1'b0, entry_low};
  assign record_high = pad_high ? PAD_RECORD : {4'd0, uncorrectable_high, corrected_high, 1'b0, entry_high};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_index <= 5'd0;
      beat_credits <= 3'd0;
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
    end else begin
      beat_credits <= beat_credits + {2'd0, beat_credit} - {2'd0, send};
      beat_valid <= send;
      beat_last <= send_last;
      if (send_last)
        beat_index <= 5'd0;
      else if (send)
        beat_index <= beat_index + 5'd1;
    end
  end

  // Beat data is qualified by beat_valid, so it is loaded every cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_data <= 128'd0;
    else
      beat_data <= {record_high, record_low};
  end

  // One ECC pulse for each flagged record, spread over the following cycles
  // The flags are counted from the beat register rather than from the banks,
  // which sit across the slice. Pad records carry no flag.
  assign corrected_count = {1'b0, beat_valid && beat_data[58]} + {1'b0, beat_valid && beat_data[122]};
  assign uncorrectable_count = {1'b0, beat_valid && beat_data[59]} + {1'b0, beat_valid && beat_data[123]};
  assign corrected_due = corrected_owed + {8'd0, corrected_count};
  assign uncorrectable_due = uncorrectable_owed + {8'd0, uncorrectable_count};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_owed <= 10'd0;
      uncorrectable_owed <= 10'd0;
      ecc_corrected <= 1'b0;
      ecc_uncorrectable <= 1'b0;
    end else begin
      ecc_corrected <= corrected_due != 10'd0;
      ecc_uncorrectable <= uncorrectable_due != 10'd0;
      corrected_owed <= corrected_due - {9'd0, corrected_due != 10'd0};
      uncorrectable_owed <= uncorrectable_due - {9'd0, uncorrectable_due != 10'd0};
    end
  end

  assign idle = !reading && (unit_count == 2'd0) && (reserved[0] == 3'd0) && (reserved[1] == 3'd0) && (reserved[2] == 3'd0) && (reserved[3] == 3'd0);

endmodule
