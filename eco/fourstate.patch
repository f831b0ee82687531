Release 1.2 four-state bench: ID reads 0x5A02.
Applied by make eco-sources to the copy in build/eco/src (patch -p1).

--- a/tests/fourstate/fourstate_tb.v
+++ b/tests/fourstate/fourstate_tb.v
@@ -262,8 +262,8 @@
   task expect_id;
     begin
       $display("fourstate: ring read of ID gave %h", ring_answer);
-      if (ring_answer !== 16'h5A01) begin
-        $display("fourstate: ERROR ID should read 5a01");
+      if (ring_answer !== 16'h5A02) begin
+        $display("fourstate: ERROR ID should read 5a02");
         errors = errors + 1;
       end
     end
