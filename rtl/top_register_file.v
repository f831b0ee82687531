// Ring register file

module top_register_file (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [7:0]  address,
  input  wire        write,
  input  wire [15:0] write_data,
  output reg  [15:0] read_value,
  output reg  [15:0] write_value,
  output reg  [9:0]  timeout_idle,
  output reg  [9:0]  timeout_hard,
  output reg  [9:0]  ecc_inject,
  output wire        config_write,
  output wire [4:0]  start_set,
  input  wire [14:0] bist_status,
  input  wire [4:0]  errors,
  input  wire [15:0] parity_errors,
  input  wire [15:0] ecc_corrected,
  input  wire [15:0] ecc_failed,
  input  wire [15:0] units_drained,
  input  wire [9:0]  active_idle
);

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_TIMEOUT_IDLE = 8'h02;
  localparam [7:0] ADDR_TIMEOUT_HARD = 8'h03;
  localparam [7:0] ADDR_ECC_INJECT = 8'h04;
  localparam [7:0] ADDR_BIST_START = 8'h05;
  localparam [7:0] ADDR_BIST_STATUS = 8'h10;
  localparam [7:0] ADDR_ERRORS = 8'h11;
  localparam [7:0] ADDR_PARITY_ERRORS = 8'h12;
  localparam [7:0] ADDR_ECC_CORRECTED = 8'h13;
  localparam [7:0] ADDR_ECC_FAILED = 8'h14;
  localparam [7:0] ADDR_UNITS_DRAINED = 8'h15;
  localparam [7:0] ADDR_ACTIVE_IDLE = 8'h16;

  wire write_idle;
  wire write_hard;
  wire write_inject;
  wire write_start;

  assign write_idle = write & (address == ADDR_TIMEOUT_IDLE);
  assign write_hard = write & (address == ADDR_TIMEOUT_HARD);
  assign write_inject = write & (address == ADDR_ECC_INJECT);
  assign write_start = write & (address == ADDR_BIST_START);

  // Any write that changes what the core must see
  assign config_write = write_idle | write_hard | write_inject | write_start;
  assign start_set = write_start ? write_data[4:0] : 5'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_idle <= 10'h0FF;
      timeout_hard <= 10'h3FF;
      ecc_inject <= 10'h000;
    end else begin
      if (write_idle)
        timeout_idle <= write_data[9:0];
      if (write_hard)
        timeout_hard <= write_data[9:0];
      if (write_inject)
        ecc_inject <= write_data[9:0];
    end
  end

  // Read the addressed register
  always @* begin
    case (address)
      ADDR_ID:            read_value = 16'h5A02;
      ADDR_TIMEOUT_IDLE:  read_value = {6'd0, timeout_idle};
      ADDR_TIMEOUT_HARD:  read_value = {6'd0, timeout_hard};
      ADDR_ECC_INJECT:    read_value = {6'd0, ecc_inject};
      ADDR_BIST_STATUS:   read_value = {1'b0, bist_status};
      ADDR_ERRORS:        read_value = {11'd0, errors};
      ADDR_PARITY_ERRORS: read_value = parity_errors;
      ADDR_ECC_CORRECTED: read_value = ecc_corrected;
      ADDR_ECC_FAILED:    read_value = ecc_failed;
      ADDR_UNITS_DRAINED: read_value = units_drained;
      ADDR_ACTIVE_IDLE:   read_value = {6'd0, active_idle};
      default:            read_value = 16'd0;
    endcase
  end

  // Answer a write with what the register holds after it. BIST_START is
  // write-only and reads 0, so its acknowledge carries 0.
  always @* begin
    case (address)
      ADDR_TIMEOUT_IDLE:  write_value = {6'd0, write_data[9:0]};
      ADDR_TIMEOUT_HARD:  write_value = {6'd0, write_data[9:0]};
      ADDR_ECC_INJECT:    write_value = {6'd0, write_data[9:0]};
      ADDR_BIST_START:    write_value = 16'd0;
      default:            write_value = read_value;
    endcase
  end

endmodule
