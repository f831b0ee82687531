Release 1.2 top-level bench and ring model: the idle drain cycle after each taken last beat, and ID 0x5A02.
Applied by make eco-sources to the copy in build/eco/src (patch -p1).

--- a/tb/pua_tb.v
+++ b/tb/pua_tb.v
@@ -18,6 +18,10 @@
   localparam int DRAIN_READY = 0;
   localparam int DRAIN_HELD = 1;
   localparam int DRAIN_RANDOM = 2;
+  localparam int DRAIN_HOLD_LAST = 3;
+
+  // Cycles that a held last beat waits for the next unit's header
+  localparam int HEADER_WAIT = 200;
 
   // Register addresses
   localparam logic [7:0] REG_ID = 8'h00;
@@ -156,6 +160,11 @@
   int          drain_mode [4];
   int          drain_rate;
   logic [3:0]  last_shown;
+  logic [3:0]  last_taken;
+  logic [3:0]  idle_seen;
+  logic [3:0]  header_due;
+  longint      units_ended;
+  longint      headers_next;
 
   // Credit sequencer
   logic [31:0] credit_mask;
@@ -299,6 +308,45 @@
     end
   end
 
+  // Check the idle cycle after every taken last beat
+  // A drain receiver switches its page buffer on the beat with last and
+  // takes nothing in the next cycle, so valid must be low there. Where the
+  // bench knows that the next header waits (header_due), that header must
+  // be offered in the cycle after the idle one.
+  always @(negedge core_rst_n) begin
+    last_taken = 4'd0;
+    idle_seen = 4'd0;
+  end
+
+  always @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      last_taken = 4'd0;
+      idle_seen = 4'd0;
+    end else if (model.reset_seen) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (idle_seen[lane]) begin
+          if (dr_valid[lane] === 1'b1)
+            headers_next++;
+          else if (header_due[lane])
+            report($sformatf("dr%0d_valid is %b two cycles after a taken last beat, with the next header waiting",
+                             lane, dr_valid[lane]));
+          header_due[lane] = 1'b0;
+        end
+        idle_seen[lane] = 1'b0;
+        if (last_taken[lane]) begin
+          units_ended++;
+          if (dr_valid[lane] !== 1'b0) begin
+            report($sformatf("dr%0d_valid is %b in the cycle after a taken last beat", lane, dr_valid[lane]));
+            header_due[lane] = 1'b0;
+          end else begin
+            idle_seen[lane] = 1'b1;
+          end
+        end
+        last_taken[lane] = dr_valid[lane] === 1'b1 && dr_ready[lane] && dr_last[lane] === 1'b1;
+      end
+    end
+  end
+
   // Drive the core-side inputs between edges
   task automatic core_step();
     logic [63:0] desc;
@@ -344,6 +392,7 @@
       case (drain_mode[lane])
         DRAIN_HELD: dr_ready[lane] = 1'b0;
         DRAIN_RANDOM: dr_ready[lane] = draw[7:0] < drain_rate;
+        DRAIN_HOLD_LAST: dr_ready[lane] = !(dr_valid[lane] && dr_last[lane]);
         default: dr_ready[lane] = 1'b1;
       endcase
     end
@@ -1247,6 +1296,38 @@
       if (model.units_done[lane] < drained[lane] + 300)
         report($sformatf("lane %0d drained %0d single-sector units", lane, model.units_done[lane] - drained[lane]));
     flush();
+
+    test_held_last();
+  endtask
+
+  // Hold every drain lane on the last beat of one unit while the next unit
+  // of its slice completes, so that the next header surely waits when the
+  // last beat is taken
+  task automatic test_held_last();
+    $display("[%0d] close: a last beat held for %0d cycles with the next unit complete, on every lane", cycle, HEADER_WAIT);
+    for (int lane = 0; lane < 4; lane++) begin
+      drain_mode[lane] = DRAIN_HOLD_LAST;
+      for (int i = 0; i < 3; i++)
+        push(lane, 8 * lane + 1, i == 2);
+      for (int i = 0; i < 2; i++)
+        push(lane, 8 * lane + 4, i == 1);
+    end
+    stop_traffic();
+    wait_cycles(HEADER_WAIT);
+
+    // Release every lane at once and expect the header after one idle cycle
+    for (int lane = 0; lane < 4; lane++)
+      if (dr_valid[lane] !== 1'b1 || dr_last[lane] !== 1'b1)
+        report($sformatf("drain lane %0d holds no last beat after %0d cycles", lane, HEADER_WAIT));
+    header_due = 4'hF;
+    for (int lane = 0; lane < 4; lane++)
+      drain_mode[lane] = DRAIN_READY;
+    wait_cycles(8);
+    for (int lane = 0; lane < 4; lane++)
+      if (header_due[lane])
+        report($sformatf("drain lane %0d took no last beat after its release", lane));
+    header_due = 4'd0;
+    flush();
   endtask
 
   // Credit starvation and overflow
@@ -1811,7 +1892,7 @@
     wait_cycles(2);
     core_rst_n = 1'b1;
     wait_ready(200);
-    check_register(REG_ID, 16'h5A01, "ID with test_mode high");
+    check_register(REG_ID, 16'h5A02, "ID with test_mode high");
     check_register(REG_TIMEOUT_IDLE, 16'd2, "TIMEOUT_IDLE with test_mode high");
 
     // Send twelve single-sector units to each slice
@@ -1924,7 +2005,7 @@
     logic [15:0] first;
     logic [31:0] draw;
     $display("[%0d] ring: reset values", cycle);
-    check_register(REG_ID, 16'h5A01, "ID");
+    check_register(REG_ID, 16'h5A02, "ID");
     check_register(REG_TIMEOUT_IDLE, 16'h00FF, "TIMEOUT_IDLE");
     check_register(REG_TIMEOUT_HARD, 16'h03FF, "TIMEOUT_HARD");
     check_register(REG_ECC_INJECT, 16'h0000, "ECC_INJECT");
@@ -2070,6 +2151,11 @@
     drove = 4'd0;
     must_ready = 4'd0;
     last_shown = 4'd0;
+    last_taken = 4'd0;
+    idle_seen = 4'd0;
+    header_due = 4'd0;
+    units_ended = 0;
+    headers_next = 0;
     credit_mask = 32'd0;
     credit_rate = 256;
     credit_force = 1'b0;
@@ -2141,6 +2227,8 @@
     wait_cycles(4);
     $display("[%0d] test %s done, %0d sectors accepted, %0d units drained", cycle, test_name,
              model.accepted[0] + model.accepted[1] + model.accepted[2] + model.accepted[3], model.units_drained);
+    $display("[%0d] drain lanes: %0d units ended, %0d of them followed by a header after one idle cycle", cycle,
+             units_ended, headers_next);
     if (bench_errors + model.errors + ring_model.errors == 0 && model.reset_seen)
       $display("BENCH PASS");
     else
--- a/model/pua_ring_model.v
+++ b/model/pua_ring_model.v
@@ -77,7 +77,7 @@
   task automatic read_value(input logic [7:0] address, output logic [15:0] value, output int kind);
     kind = EXACT;
     case (address)
-      8'h00: value = 16'h5A01;
+      8'h00: value = 16'h5A02;
       8'h02: value = timeout_idle;
       8'h03: value = timeout_hard;
       8'h04: value = ecc_inject;
