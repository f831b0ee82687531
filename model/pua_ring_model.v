`timescale 1ns/1ps
// Register ring reference model

module pua_ring_model (
  input wire        ring_clk,
  input wire        ring_rst_n,
  input wire        ring_in_valid,
  input wire [15:0] ring_in_data,
  input wire        ring_out_valid,
  input wire [15:0] ring_out_data
);

  localparam logic [5:0] NODE = 6'h15;

  // Kinds of expected flit
  localparam int EXACT = 0;
  localparam int STATUS = 1;

  // Register file
  logic [15:0] timeout_idle;
  logic [15:0] timeout_hard;
  logic [15:0] ecc_inject;

  // Packet parsing
  logic        second;
  logic        request;
  logic        request_write;
  logic [7:0]  request_address;

  // Flit expected on the next edge
  logic        expect_valid;
  logic [15:0] expect_data;
  int          expect_kind;
  logic        expect_response;
  logic [7:0]  expect_address;

  // Responses seen, for the bench
  int          responses;
  logic [15:0] response_data [256];
  logic [7:0]  response_address [256];

  int          errors;
  int          flits;
  logic        reset_seen;
  int          reset_cycles;
  int          released;

  // Report a mismatch
  task automatic report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR ring model %0.1f ns: %s", $realtime, text);
  endtask

  // Return registers to reset values
  task automatic clear_ring();
    timeout_idle = 16'h00FF;
    timeout_hard = 16'h03FF;
    ecc_inject = 16'h0000;
    second = 1'b0;
    request = 1'b0;
    expect_valid = 1'b0;
    expect_response = 1'b0;
    released = 0;
  endtask

  initial begin
    errors = 0;
    flits = 0;
    responses = 0;
    reset_seen = 1'b0;
    reset_cycles = 0;
    clear_ring();
  end

  // Value and kind of a register read
  task automatic read_value(input logic [7:0] address, output logic [15:0] value, output int kind);
    kind = EXACT;
    case (address)
      8'h00: value = 16'h5A02;
      8'h02: value = timeout_idle;
      8'h03: value = timeout_hard;
      8'h04: value = ecc_inject;
      8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16: begin
        value = 16'h0000;
        kind = STATUS;
      end
      default: value = 16'h0000;
    endcase
  endtask

  // Apply a register write
  task automatic write_value(input logic [7:0] address, input logic [15:0] data);
    case (address)
      8'h02: timeout_idle = data & 16'h03FF;
      8'h03: timeout_hard = data & 16'h03FF;
      8'h04: ecc_inject = data & 16'h03FF;
      default: ;
    endcase
  endtask

  // Work out the flit that leaves on the next edge
  task automatic process(input logic valid, input logic [15:0] data);
    expect_response = 1'b0;
    expect_kind = EXACT;
    expect_valid = valid;
    expect_data = data;
    if (!valid) begin
      second = 1'b0;
      return;
    end
    flits++;
    if (!second) begin
      request = data[13:8] == NODE && data[15:14] < 2'd2;
      request_write = data[15:14] == 2'd0;
      request_address = data[7:0];
      if (request)
        expect_data = {request_write ? 2'd3 : 2'd2, data[13:0]};
      second = 1'b1;
    end else begin
      if (request) begin
        if (request_write)
          write_value(request_address, data);
        read_value(request_address, expect_data, expect_kind);
        expect_response = 1'b1;
        expect_address = request_address;
      end
      second = 1'b0;
      request = 1'b0;
    end
  endtask

  // Check each ring edge against the flit of the edge before
  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (reset_cycles >= 1 && ring_out_valid)
        report("ring_out_valid high in reset");
      reset_seen = 1'b1;
      reset_cycles++;
      clear_ring();
    end else if (reset_seen) begin
      reset_cycles = 0;
      if (ring_out_valid != expect_valid) begin
        report($sformatf("ring_out_valid %0d, expected %0d", ring_out_valid, expect_valid));
      end else if (expect_valid) begin
        if (expect_kind == EXACT && ring_out_data != expect_data)
          report($sformatf("ring_out_data %h, expected %h", ring_out_data, expect_data));
        if (expect_response) begin
          response_data[responses % 256] = ring_out_data;
          response_address[responses % 256] = expect_address;
          responses++;
        end
      end

      // The node leaves reset two edges after the pin rises
      if (released < 2) begin
        released++;
        process(1'b0, 16'h0000);
      end else begin
        process(ring_in_valid, ring_in_data);
      end
    end
  end

endmodule
