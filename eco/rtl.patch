Release 1.2 RTL: an idle drain cycle after each taken last beat, and ID 0x5A02.
Applied by make eco-sources to the copy in build/eco/src (patch -p1).

--- a/rtl/top_drain_lane.v
+++ b/rtl/top_drain_lane.v
@@ -28,6 +28,7 @@
   reg  [2:0]   owed;
   reg          in_unit;
   wire         advance;
+  wire         header_offered;
   wire         send_header;
   wire         send_beat;
   wire [128:0] head_beat;
@@ -47,9 +48,13 @@
   end
 
   // Load the output register whenever it is empty or taken
+  // From release 1.2 a header waits while the output register holds a last
+  // beat, so the lane is idle for the cycle after a taken last beat. The
+  // condition qualifies the header queue's valid, not the ready path.
   assign advance = ~dr_valid | dr_ready;
   assign head_beat = buffer[head];
-  assign send_header = advance & ~in_unit & header_valid;
+  assign header_offered = header_valid & ~(dr_valid & dr_last);
+  assign send_header = advance & ~in_unit & header_offered;
   assign send_beat = advance & in_unit & (count != 3'd0);
   assign header_take = send_header;
 
--- a/rtl/top_register_file.v
+++ b/rtl/top_register_file.v
@@ -67,7 +67,7 @@
   // Read the addressed register
   always @* begin
     case (address)
-      ADDR_ID:            read_value = 16'h5A01;
+      ADDR_ID:            read_value = 16'h5A02;
       ADDR_TIMEOUT_IDLE:  read_value = {6'd0, timeout_idle};
       ADDR_TIMEOUT_HARD:  read_value = {6'd0, timeout_hard};
       ADDR_ECC_INJECT:    read_value = {6'd0, ecc_inject};
