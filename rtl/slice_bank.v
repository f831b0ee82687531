// Slot-map bank with read-ahead buffer

module slice_bank (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        write_valid,
  input  wire [7:0]  write_address,
  input  wire [63:0] write_word,
  input  wire        read_valid,
  input  wire [7:0]  read_address,
  input  wire        pop,
  output wire [56:0] head_entry,
  output wire        head_corrected,
  output wire        head_uncorrectable,
  output reg         port_enable,
  output reg         port_write,
  output reg  [7:0]  port_address,
  input  wire        bist_enable,
  input  wire        bist_memory_enable,
  input  wire        bist_write,
  input  wire        bist_read,
  input  wire [7:0]  bist_address,
  input  wire [63:0] bist_write_data,
  input  wire        bist_compare,
  input  wire        bist_expect,
  output reg         bist_mismatch
);

  reg  [63:0] port_data;
  reg         read_at_macro;
  reg         capture_valid;
  reg  [63:0] capture_word;
  reg         decode_valid;
  reg  [58:0] buffer [0:3];
  reg  [1:0]  read_pointer;
  reg  [1:0]  write_pointer;
  reg  [2:0]  buffer_count;

  wire [63:0] read_data;
  wire [56:0] decoded_entry;
  wire        decoded_corrected;
  wire        decoded_uncorrectable;
  wire [58:0] head_record;

  integer entry;

  // Bank input register, where a write always wins over a read
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_enable <= 1'b0;
      port_write <= 1'b0;
      port_address <= 8'd0;
      port_data <= 64'd0;
    end else begin
      port_enable <= write_valid || read_valid;
      port_write <= write_valid;
      port_address <= write_valid ? write_address : read_address;
      port_data <= write_word;
    end
  end

  sram_256x64 u_sram (
    .clk                (clk),
    .enable             (port_enable),
    .write              (port_write),
    .address            (port_address),
    .write_data         (port_data),
    .read_data          (read_data),
    .bist_enable        (bist_enable),
    .bist_memory_enable (bist_memory_enable),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_write_data    (bist_write_data)
  );

  // Capture the macro output at the bank, since it arrives late in the cycle
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_at_macro <= 1'b0;
      capture_valid <= 1'b0;
      capture_word <= 64'd0;
    end else begin
      read_at_macro <= port_enable && !port_write;
      capture_valid <= read_at_macro;
      capture_word <= read_data;
    end
  end

  // Decode over the next two cycles
  slice_ecc_decode u_decode (
    .clk           (clk),
    .rst_n         (rst_n),
    .word          (capture_word),
    .entry         (decoded_entry),
    .corrected     (decoded_corrected),
    .uncorrectable (decoded_uncorrectable)
  );

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      decode_valid <= 1'b0;
    else
      decode_valid <= capture_valid;
  end

  // Read-ahead buffer
  // The head leaves the bank straight from these registers, and the drain
  // keeps its own count of the records in them.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (entry = 0; entry < 4; entry = entry + 1)
        buffer[entry] <= 59'd0;
    end else if (decode_valid) begin
      buffer[write_pointer] <= {decoded_uncorrectable, decoded_corrected, decoded_entry};
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 2'd0;
      write_pointer <= 2'd0;
    end else begin
      if (decode_valid)
        write_pointer <= write_pointer + 2'd1;
      if (pop)
        read_pointer <= read_pointer + 2'd1;
    end
  end

  assign head_record = buffer[read_pointer];
  assign head_entry = head_record[56:0];
  assign head_corrected = head_record[57];
  assign head_uncorrectable = head_record[58];

  // Compare BIST reads in the bank channel
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      bist_mismatch <= 1'b0;
    else
      bist_mismatch <= bist_compare && (capture_word != {64{bist_expect}});
  end

  // Check the read-ahead reservation
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      buffer_count <= 3'd0;
    else
      buffer_count <= buffer_count + {2'd0, decode_valid} - {2'd0, pop};
  end

  always @(posedge clk) begin
    if (rst_n && decode_valid && !pop)
      assert (buffer_count != 3'd4) else $error("read-ahead buffer overflow");
    if (rst_n && pop)
      assert (buffer_count != 3'd0) else $error("read-ahead buffer underflow");
    if (rst_n && write_valid)
      assert (!read_valid) else $error("read issued to a bank under write");
  end

endmodule
