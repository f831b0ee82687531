// Error and drain counters

module top_event_counters (
  input  wire        clk,
  input  wire        rst_n,
  input  wire [15:0] parity_drop,
  input  wire [3:0]  ecc_corrected,
  input  wire [3:0]  ecc_uncorrectable,
  input  wire [3:0]  unit_drained,
  input  wire        credit_overflow,
  output wire [4:0]  errors,
  output reg  [15:0] parity_errors,
  output reg  [15:0] corrected_count,
  output reg  [15:0] failed_count,
  output reg  [15:0] units_drained
);

  reg  [3:0]  corrected;
  reg  [3:0]  uncorrectable;
  reg  [3:0]  lane_parity;
  reg  [4:0]  drops;
  reg  [2:0]  corrections;
  reg  [2:0]  failures;
  reg  [2:0]  units;
  wire [16:0] parity_sum;
  wire [16:0] corrected_sum;
  wire [16:0] failed_sum;
  integer     i;

  // Register the slice pulses
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected <= 4'd0;
      uncorrectable <= 4'd0;
    end else begin
      corrected <= ecc_corrected;
      uncorrectable <= ecc_uncorrectable;
    end
  end

  // Count the events of this cycle
  always @* begin
    drops = 5'd0;
    for (i = 0; i < 16; i = i + 1)
      drops = drops + {4'd0, parity_drop[i]};
    corrections = 3'd0;
    failures = 3'd0;
    units = 3'd0;
    for (i = 0; i < 4; i = i + 1) begin
      corrections = corrections + {2'd0, corrected[i]};
      failures = failures + {2'd0, uncorrectable[i]};
      units = units + {2'd0, unit_drained[i]};
    end
  end

  assign parity_sum = {1'b0, parity_errors} + {12'd0, drops};
  assign corrected_sum = {1'b0, corrected_count} + {14'd0, corrections};
  assign failed_sum = {1'b0, failed_count} + {14'd0, failures};

  // Saturate the error counts and wrap the unit count
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_errors <= 16'd0;
      corrected_count <= 16'd0;
      failed_count <= 16'd0;
      units_drained <= 16'd0;
    end else begin
      parity_errors <= parity_sum[16] ? 16'hFFFF : parity_sum[15:0];
      corrected_count <= corrected_sum[16] ? 16'hFFFF : corrected_sum[15:0];
      failed_count <= failed_sum[16] ? 16'hFFFF : failed_sum[15:0];
      units_drained <= units_drained + {13'd0, units};
    end
  end

  // Flag the lanes that dropped a descriptor
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      lane_parity <= 4'd0;
    else
      lane_parity <= lane_parity | {|parity_drop[15:12], |parity_drop[11:8], |parity_drop[7:4], |parity_drop[3:0]};
  end

  assign errors = {credit_overflow, lane_parity};

endmodule
