--- a/tests/xcheck/xcheck_tb.sv
+++ b/tests/xcheck/xcheck_tb.sv
@@ -180,6 +180,13 @@
     if (read_data[1] !== 1'b0 || read_data[0] !== to_x) $error("mode switch did not end, STATUS %h", read_data);
   endtask
 
+  // DUPLICATE_RECORDS_OFF, BIN_SHIFT bit 16, resets to 0
+  task automatic check_bin_shift(input string when);
+    access(1'b0, 16'h0048, 32'd0);
+    if (read_error !== 1'b0 || read_data[16] !== 1'b0)
+      $error("BIN_SHIFT reads %h with error %b %s, bit 16 not 0", read_data, read_error, when);
+  endtask
+
   string mode;
   int    failed;
 
@@ -191,9 +198,10 @@
     $display("%0.3f ns: both resets released", $realtime);
 
     access(1'b0, 16'h0000, 32'd0);
-    if (read_data !== 32'h444C_4D02) $error("ID reads %h", read_data);
+    if (read_data !== 32'h444C_4D03) $error("ID reads %h", read_data);
     wait_core();
     $display("%0.3f ns: core answers in g", $realtime);
+    check_bin_shift("after both resets");
 
     if (mode == "x") begin
       access(1'b1, 16'h0004, 32'd1);
@@ -206,6 +214,7 @@
       wait_switch(1'b1);
       wait_core();
       $display("%0.3f ns: core answers in x after rst_n alone", $realtime);
+      check_bin_shift("after rst_n alone");
     end
     repeat (50) @(posedge apb_clk);
 
