`timescale 1ns/1ps
// Scan shift testbench

module scan_shift_tb;

  parameter integer CHAINS = 4;
  parameter integer LONGEST = 1;
  parameter real PERIOD = 40.0;

  // Make the pattern longer than any chain to pass it whole through every flop
  localparam integer PATTERN = LONGEST + 32;
  localparam integer CYCLES = LONGEST + PATTERN + 16;

  reg              shift_clk = 1'b0;
  reg              reset_n = 1'b0;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD / 2) shift_clk = ~shift_clk;

  // Chain lengths and polarities traced from the netlist
  integer traced [0:CHAINS-1];
  reg     inverting [0:CHAINS-1];

  // Netlist instance as dut, its Q delays and the traced chains
  `include "scan_shift_netlist.vh"

  reg [CYCLES-1:0] pattern [0:CHAINS-1];
  reg [CYCLES-1:0] stream [0:CHAINS-1];
  integer failures = 0;

  // Fill each chain's pattern from its own LFSR
  task make_patterns;
    integer chain;
    integer position;
    reg [15:0] lfsr;
    reg [CYCLES-1:0] value;
    begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        lfsr = 16'hACE1 ^ (chain * 16'h9E37);
        if (lfsr == 16'd0)
          lfsr = 16'h0001;
        value = {CYCLES{1'b0}};
        for (position = 0; position < PATTERN; position = position + 1) begin
          value[position] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
        pattern[chain] = value;
      end
    end
  endtask

  // Find the shift after which a chain returns its pattern
  task judge_chain(input integer chain);
    integer offset;
    integer found;
    integer position;
    reg [CYCLES-1:0] out;
    reg [CYCLES-1:0] expected;
    begin
      out = stream[chain];
      expected = pattern[chain] ^ (inverting[chain] ? {CYCLES{1'b1}} : {CYCLES{1'b0}});
      found = -1;
      for (offset = 0; offset + PATTERN <= CYCLES && found < 0; offset = offset + 1)
        if (out[offset +: PATTERN] === expected[PATTERN-1:0])
          found = offset;
      if (found == traced[chain]) begin
        $display("scan: chain %0d: %0d flops traced, pattern out after %0d shifts, PASS", chain, traced[chain], found);
      end else begin
        failures = failures + 1;
        if (found < 0)
          $display("scan: chain %0d: %0d flops traced, pattern never came out, FAIL", chain, traced[chain]);
        else
          $display("scan: chain %0d: %0d flops traced, pattern out after %0d shifts, FAIL", chain, traced[chain], found);
        for (position = 0; position < PATTERN; position = position + 1)
          if (traced[chain] + position < CYCLES && out[traced[chain] + position] !== expected[position]) begin
            $display("scan: chain %0d: first mismatch at shift %0d, scan_out %b, %b expected",
                     chain, traced[chain] + position, out[traced[chain] + position], expected[position]);
            position = PATTERN;
          end
      end
    end
  endtask

  integer cycle;
  integer chain;

  initial begin
    make_patterns;
    $display("scan: %0d chains, %0d-bit pattern, %0d shifts at %0.1f ns", CHAINS, PATTERN, CYCLES, PERIOD);
    $fflush;

    // Reset from the pin, then shift
    repeat (3) @(negedge shift_clk);
    reset_n = 1'b1;
    for (cycle = 0; cycle < CYCLES; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        stream[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      if (cycle % 250 == 0) begin
        $display("scan: shift %0d of %0d", cycle, CYCLES);
        $fflush;
      end
      @(negedge shift_clk);
    end

    // Compare every chain
    for (chain = 0; chain < CHAINS; chain = chain + 1)
      judge_chain(chain);
    if (failures == 0)
      $display("SCAN PASS");
    else
      $display("SCAN FAIL");
    $finish(0);
  end

endmodule
