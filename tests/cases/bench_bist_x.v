`timescale 1ns/1ps
// BIST status bit read as unknown

module bench_bist_x;

  int forced;
  logic held;

  initial begin
    forced = 0;
    held = 1'b0;
  end

  // Force bit 1 unknown on a BIST_STATUS answer that shows slice 0 passed
  // The ring model samples the flit on the next rising edge, so the force is
  // set just after an edge and released just after the one that sampled it.
  always @(posedge pua_tb.ring_clk) begin
    #1;
    if (held) begin
      release pua_tb.ring_out_data[1];
      held = 1'b0;
    end else if (pua_tb.ring_model.expect_response && pua_tb.ring_model.expect_address == 8'h10
                 && pua_tb.ring_out_data[2:0] === 3'b010) begin
      force pua_tb.ring_out_data[1] = 1'bx;
      held = 1'b1;
      forced++;
      if (forced == 1)
        $display("bench_bist_x: BIST_STATUS bit 1 forced unknown from %0.1f ns", $realtime);
    end
  end

endmodule
