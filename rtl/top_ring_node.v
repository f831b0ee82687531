// Register ring node

module top_ring_node #(
  parameter [5:0] NODE = 6'h15
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        ring_in_valid,
  input  wire [15:0] ring_in_data,
  output reg         ring_out_valid,
  output reg  [15:0] ring_out_data,
  output reg  [7:0]  address,
  output wire        write,
  output wire [15:0] write_data,
  input  wire [15:0] read_value,
  input  wire [15:0] write_value
);

  localparam [1:0] OP_WRITE = 2'd0;
  localparam [1:0] OP_READ = 2'd1;
  localparam [1:0] OP_READ_RESPONSE = 2'd2;
  localparam [1:0] OP_WRITE_ACK = 2'd3;

  reg         second_due;
  reg         hit;
  reg         hit_write;
  wire        first;
  wire        second;
  wire [1:0]  operation;
  wire        request;

  // Sort flits: a first flit after an idle cycle, then alternate
  assign first = ring_in_valid & ~second_due;
  assign second = ring_in_valid & second_due;
  assign operation = ring_in_data[15:14];
  assign request = first & (ring_in_data[13:8] == NODE) & (operation == OP_WRITE || operation == OP_READ);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_due <= 1'b0;
      hit <= 1'b0;
      hit_write <= 1'b0;
      address <= 8'd0;
    end else begin
      second_due <= first;
      if (first) begin
        hit <= request;
        hit_write <= operation == OP_WRITE;
        address <= ring_in_data[7:0];
      end
    end
  end

  // Write on the second flit of a request to this node
  assign write = second & hit & hit_write;
  assign write_data = ring_in_data;

  // Pass every flit on, replacing requests by their answers in place
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 16'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (request && operation == OP_WRITE)
        ring_out_data <= {OP_WRITE_ACK, ring_in_data[13:0]};
      else if (request)
        ring_out_data <= {OP_READ_RESPONSE, ring_in_data[13:0]};
      else if (second && hit && hit_write)
        ring_out_data <= write_value;
      else if (second && hit)
        ring_out_data <= read_value;
      else
        ring_out_data <= ring_in_data;
    end
  end

endmodule
