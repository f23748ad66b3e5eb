--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -191,7 +191,7 @@
     $display("%0.3f ns: both resets released", $realtime);
 
     access(1'b0, 16'h0000, 32'd0);
-    if (read_data !== 32'h444C_4D01) $error("ID reads %h", read_data);
+    if (read_data !== 32'h444C_4D02) $error("ID reads %h", read_data);
     wait_core();
     $display("%0.3f ns: core answers in g", $realtime);
 
