Release 1.2 gate-level BIST bench: ID reads 0x5A02.
Applied by make eco-sources to the copy in build/eco/src (patch -p1).

--- a/tb/gate/bist_gate_tb.v
+++ b/tb/gate/bist_gate_tb.v
@@ -227,8 +227,8 @@
 
     // Read the block identifier and a clean status
     ring_access(OP_READ, REG_ID, 16'd0, value);
-    if (value !== 16'h5A01)
-      finish_fail($sformatf("ID reads %h", value));
+    if (value !== 16'h5A02)
+      finish_fail($sformatf("ID reads %h, expected 5a02", value));
     read_status(status);
     if (status !== 16'd0)
       finish_fail($sformatf("BIST_STATUS reads %h before any run", status));
