--- a/rtl/dlm.sv
+++ b/rtl/dlm.sv
@@ -281,6 +281,7 @@
   logic          cnt_duplicate;
   logic [4:0]    latency_shift;
   logic [4:0]    jitter_shift;
+  logic          duplicate_records_off;
   logic          hist_lat_valid;
   logic [8:0]    hist_lat_addr;
   logic          hist_jit_valid;
@@ -291,6 +292,7 @@
   logic          stats_reordered;
   logic          record_valid;
   logic [63:0]   record_data;
+  logic          record_offered;
   logic          cnt_record_drop;
 
   dlm_seqtrack #(
@@ -402,11 +404,15 @@
     .host_data    (stats_host_data)
   );
 
+  // A duplicate's record carries both bits 57 and 56. With the field set it
+  // never reaches the record FIFO, so it is not counted as dropped either.
+  assign record_offered = record_valid && !(duplicate_records_off && record_data[57] && record_data[56]);
+
   dlm_record u_record (
     .clk      (core_clk),
     .rst_n    (core_rst_n),
     .scan_en  (scan_en),
-    .in_valid (record_valid),
+    .in_valid (record_offered),
     .in_data  (record_data),
     .rec_valid(rec_valid),
     .rec_ready(rec_ready),
@@ -474,6 +480,7 @@
     .init_busy         (pending_busy | hist_lat_busy | hist_jit_busy | stats_busy),
     .latency_shift     (latency_shift),
     .jitter_shift      (jitter_shift),
+    .duplicate_records_off(duplicate_records_off),
     .age_timeout       (age_timeout),
     .coarse_now        (coarse_now),
     .time_load_toggle  (time_load_toggle),
--- a/rtl/dlm_apb.sv
+++ b/rtl/dlm_apb.sv
@@ -28,7 +28,7 @@
   input  logic        ack_error        // core domain, held
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h444C_4D02;
+  localparam logic [31:0] ID_VALUE = 32'h444C_4D03;
 
   // words of the register page, paddr[7:2]
   localparam logic [5:0] WORD_ID            = 6'h00;
--- a/rtl/dlm_regs.sv
+++ b/rtl/dlm_regs.sv
@@ -19,6 +19,7 @@
   input  logic        init_busy,
   output logic [4:0]  latency_shift,
   output logic [4:0]  jitter_shift,
+  output logic        duplicate_records_off,
   output logic [24:0] age_timeout,
   input  logic [25:0] coarse_now,
   output logic        time_load_toggle,
@@ -306,8 +307,9 @@
 
   // req_wdata has been held since before the request toggled
   always_ff @(posedge clk_bin_shift) begin
-    latency_shift <= loading ? 5'd0 : req_wdata[4:0];
-    jitter_shift  <= loading ? 5'd0 : req_wdata[12:8];
+    latency_shift         <= loading ? 5'd0 : req_wdata[4:0];
+    jitter_shift          <= loading ? 5'd0 : req_wdata[12:8];
+    duplicate_records_off <= loading ? 1'b0 : req_wdata[16];
   end
 
   always_ff @(posedge clk_age_timeout) begin
@@ -437,7 +439,7 @@
 
   always_comb begin
     case (op_word[5:0])
-      WORD_BIN_SHIFT:    register_rdata = {19'd0, jitter_shift, 3'd0, latency_shift};
+      WORD_BIN_SHIFT:    register_rdata = {15'd0, duplicate_records_off, 3'd0, jitter_shift, 3'd0, latency_shift};
       WORD_AGE_TIMEOUT:  register_rdata = {7'd0, age_timeout};
       WORD_TIME_LOAD_LO: register_rdata = time_load_low;
       WORD_TIME_LOAD_HI: register_rdata = {16'd0, time_load_high};
