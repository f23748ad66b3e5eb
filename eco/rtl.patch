--- a/rtl/dlm.sv
+++ b/rtl/dlm.sv
@@ -321,6 +321,7 @@
     .in_match       (match),
     .track_valid    (track_valid),
     .track_reordered(track_reordered),
+    .track_duplicate(cnt_duplicate),
     .hist_lat_valid (hist_lat_valid),
     .hist_lat_addr  (hist_lat_addr),
     .hist_jit_valid (hist_jit_valid),
--- a/rtl/dlm_apb.sv
+++ b/rtl/dlm_apb.sv
@@ -28,7 +28,7 @@
   input  logic        ack_error        // core domain, held
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h444C_4D01;
+  localparam logic [31:0] ID_VALUE = 32'h444C_4D02;
 
   // words of the register page, paddr[7:2]
   localparam logic [5:0] WORD_ID            = 6'h00;
--- a/rtl/dlm_latency.sv
+++ b/rtl/dlm_latency.sv
@@ -14,6 +14,7 @@
   input  match_t              in_match,
   input  logic                track_valid,
   input  logic                track_reordered,
+  input  logic                track_duplicate,
   output logic                hist_lat_valid,
   output logic [8:0]          hist_lat_addr,
   output logic                hist_jit_valid,
@@ -115,6 +116,9 @@
   end
 
   // last latency per stream
+  // A duplicate leaves the stream's state as it is, so the next match's
+  // jitter is taken against the last latency that was not a duplicate.
+  logic                 measure_update;
   logic [N_STREAMS-1:0] last_known;
   logic [N_STREAMS-1:0][31:0] last_latency;
   logic                 stream_first;
@@ -131,6 +135,8 @@
   assign fall         = {1'b0, previous} - {1'b0, measure_latency};
   assign jitter       = rise[32] ? fall[31:0] : rise[31:0];
 
+  assign measure_update = measure_valid && !track_duplicate;
+
   assign known_enable = init_start || measure_valid;
 
   dlm_clk_gate u_gate_known (
@@ -154,7 +160,7 @@
     logic last_enable;
     logic last_clk;
 
-    assign last_enable = measure_valid && measure_stream == STREAM_W'(s);
+    assign last_enable = measure_update && measure_stream == STREAM_W'(s);
 
     dlm_clk_gate u_gate_last (
       .clk        (clk),
@@ -170,6 +176,8 @@
 
   // RESULT STAGE
   // Statistics, record and latency histogram outputs come straight from here.
+  // A duplicate sets both the reordered and the first flag, a pair that no
+  // other match gives, since a stream's first match is never reordered.
   logic                result_valid;
   logic                result_jitter_valid;
   logic [STREAM_W-1:0] result_stream;
@@ -187,7 +195,7 @@
       result_jitter_valid <= 1'b0;
     end else begin
       result_valid        <= measure_valid;
-      result_jitter_valid <= measure_valid && !stream_first;
+      result_jitter_valid <= measure_update && !stream_first;
     end
   end
 
@@ -207,13 +215,17 @@
     result_latency     <= measure_latency;
     result_jitter      <= jitter;
     result_latency_bin <= bin_of(measure_latency, latency_shift);
-    result_reordered   <= track_reordered;
-    result_first       <= stream_first;
+    result_reordered   <= track_reordered || track_duplicate;
+    result_first       <= stream_first || track_duplicate;
   end
 
-  assign hist_lat_valid  = result_valid;
+  logic result_duplicate;
+
+  assign result_duplicate = result_reordered && result_first;
+
+  assign hist_lat_valid  = result_valid && !result_duplicate;
   assign hist_lat_addr   = {result_stream, result_latency_bin};
-  assign stats_valid     = result_valid;
+  assign stats_valid     = result_valid && !result_duplicate;
   assign stats_stream    = result_stream;
   assign stats_latency   = result_latency;
   assign stats_reordered = result_reordered;
