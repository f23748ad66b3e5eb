--- a/tb/dlm_tb.sv
+++ b/tb/dlm_tb.sv
@@ -294,7 +294,7 @@
   localparam bit [15:0] A_HIST_JITTER   = 16'h2000;
   localparam bit [15:0] A_STATS         = 16'h3000;
 
-  localparam bit [31:0] ID_VALUE        = 32'h444C_4D01;
+  localparam bit [31:0] ID_VALUE        = 32'h444C_4D02;
   localparam int        AGE_RESET       = 2442;
 
   localparam int ROLE_OFF     = 0;
@@ -670,9 +670,12 @@
   realtime other_match_times [$];
 
   // frames the model does not follow: the bench keeps its own map for the record check
-  typedef struct { longint ingress_ts; longint egress_ts; int egress_tap; bit has_ingress; bit has_egress; } loose_t;
-  loose_t loose [bit [27:0]];
-  bit     loose_first_seen [MAX_STREAMS];
+  typedef struct { longint ingress_ts; longint egress_ts; int egress_tap; bit has_ingress; bit has_egress; bit [31:0] seq; } loose_t;
+  loose_t    loose [bit [27:0]];
+  bit        loose_first_seen [MAX_STREAMS];
+  bit [31:0] loose_high   [MAX_STREAMS];   // the tracker, followed in record order
+  bit [31:0] loose_window [MAX_STREAMS];
+  int        loose_records_of [MAX_STREAMS];
   bit     loose_matched [bit [27:0]];
 
   function automatic void silent_event(frame_t f);
@@ -685,6 +688,7 @@
       entry.has_ingress = 0;
       entry.has_egress  = 0;
     end
+    entry.seq = f.seq;
     if (f.role == ROLE_INGRESS) begin
       entry.ingress_ts  = f.sfd_ts;
       entry.has_ingress = 1;
@@ -951,6 +955,13 @@
   function automatic void record_arrived(bit [63:0] data);
     bit [27:0] key;
     longint    latency;
+    int        stream;
+    bit [31:0] seq;
+    bit [31:0] distance;
+    bit [31:0] back;
+    bit        first;
+    bit        reordered;
+    bit        duplicate;
     records_seen++;
     if ($isunknown(data)) begin
       fail($sformatf("record with unknown bits %h", data));
@@ -965,9 +976,32 @@
       latency = clip_latency(loose[key].egress_ts, loose[key].ingress_ts);
       if (data[31:0] != latency[31:0] || data[59:58] != 2'(loose[key].egress_tap))
         fail($sformatf("record %h, expected tap %0d latency %0d", data, loose[key].egress_tap, latency));
-      if (data[56] != !loose_first_seen[data[63:60]])
-        fail($sformatf("record %h has the first-match bit wrong", data));
-      loose_first_seen[data[63:60]] = 1;
+      stream    = data[63:60];
+      seq       = loose[key].seq;
+      first     = !loose_first_seen[stream];
+      reordered = 0;
+      duplicate = 0;
+      distance  = seq - loose_high[stream];
+      back      = -distance;
+      if (first) begin
+        loose_high[stream]   = seq;
+        loose_window[stream] = 1;
+      end else if (distance == 0) begin
+        duplicate = 1;
+      end else if (distance < 32'h8000_0000) begin
+        loose_window[stream] = (distance >= 32) ? 32'd1 : ((loose_window[stream] << distance) | 32'd1);
+        loose_high[stream]   = seq;
+      end else if (back < 32 && loose_window[stream][back]) begin
+        duplicate = 1;
+      end else begin
+        reordered = 1;
+        if (back < 32) loose_window[stream][back] = 1;
+      end
+      if (data[57] != (reordered || duplicate) || data[56] != (first || duplicate))
+        fail($sformatf("record %h has the reordered or first-match bit wrong, expected reordered %0d first %0d duplicate %0d",
+                       data, reordered, first, duplicate));
+      loose_first_seen[stream] = 1;
+      loose_records_of[stream]++;
       loose_matched[key] = 1;
       return;
     end
@@ -2313,13 +2347,17 @@
     longint    slot;
     longint    start;
     int        records_before;
+    int        records_a_before;
+    int        records_b_before;
 
     for (int c = 0; c < COUNTERS; c++) read_ok(counter_address(c), count_start[c]);
     read_ok(stats_address(0, 3, 0), loss_a_before);
     read_ok(stats_address(1, 3, 0), loss_b_before);
     read_ok(stats_address(0, 2, 0), count_a_before);
     read_ok(stats_address(1, 2, 0), count_b_before);
-    records_before = records_seen;
+    records_before   = records_seen;
+    records_a_before = loose_records_of[0];
+    records_b_before = loose_records_of[1];
 
     // stream 0 fills set s at slot s, and at slot s + lag an even set is looked up and an odd one gets a stream 1 insert
     slot  = 12 * 64;
@@ -2367,9 +2405,10 @@
     read_ok(stats_address(0, 2, 0), count_a);
     read_ok(stats_address(1, 2, 0), count_b);
 
-    // every entry is counted once, as matched or as aged, on its own stream
-    matched_a  = count_a - count_a_before;
-    matched_b  = count_b - count_b_before;
+    // Every entry is counted once, as matched or as aged, on its own stream. A match gives a record, and COUNT
+    // leaves out the duplicates that the later rounds give on sets of the earlier ones.
+    matched_a  = loose_records_of[0] - records_a_before;
+    matched_b  = loose_records_of[1] - records_b_before;
     aged_found = count_end[C_AGED] - count_start[C_AGED];
     check_value("race: inserts", count_end[C_INGRESS] - count_start[C_INGRESS], RACE_SETS + RACE_SETS / 2);
     check_value("race: lookups", count_end[C_EGRESS] - count_start[C_EGRESS], RACE_SETS + RACE_SETS / 2);
@@ -2381,6 +2420,8 @@
                 RACE_SETS + RACE_SETS / 2 - (matched_a + matched_b));
     check_value("race: evictions", count_end[C_EVICTIONS] - count_start[C_EVICTIONS], 0);
     check_value("race: records", records_seen - records_before, matched_a + matched_b);
+    check_value("race: COUNT against the matches that are not duplicates", (count_a - count_a_before) + (count_b - count_b_before),
+                matched_a + matched_b - (count_end[C_DUPLICATE] - count_start[C_DUPLICATE]));
     $display("race on sets %0d..%0d: stream 0 %0d matched, %0d aged; stream 1 %0d matched, %0d aged", first_set,
              first_set + RACE_SETS - 1, matched_a, loss_a - loss_a_before, matched_b, loss_b - loss_b_before);
   endtask
@@ -2684,6 +2725,257 @@
     loose_records = 0;
   endtask
 
+  // ---------------------------------------------------------------
+  // DUPLICATES IN LOCKSTEP, WHILE THE SWEEP AGES ENTRIES
+  // ---------------------------------------------------------------
+  // Lookups in X go out one per core frame (384 counter units), taps 2 and 3 taking turns, so with no other
+  // event in flight the core takes them in exactly the order of their header ends, which the model follows.
+  // Their ingress copies go out the same way 2 us earlier, so every latency is 2 us unless moved on purpose.
+  localparam longint FRAME_UNITS    = 384;
+  localparam longint LOCKSTEP_DELAY = 20000;
+  localparam int     DUP_AGE        = 10;      // aged past 4.1 to 4.5 us
+  localparam bit [31:0] FIRST_SEQ   = 32'h0300_0000;
+  localparam bit [31:0] REORDER_SEQ = 32'h0300_0100;
+  localparam bit [31:0] BIN_SEQ     = 32'h0300_0200;
+  localparam bit [31:0] REPEAT_SEQ  = 32'h0300_0300;
+
+  typedef struct {
+    bit [15:0] sid;
+    bit [31:0] seq;
+    bit        late;     // ingress copy after the lockstep, so its latency differs
+  } slot_t;
+
+  slot_t dup_slots [$];
+
+  function automatic void add_slot(int stream, bit [31:0] seq, bit late = 0);
+    slot_t slot;
+    slot.sid  = 16'(stream);
+    slot.seq  = seq;
+    slot.late = late;
+    dup_slots.push_back(slot);
+  endfunction
+
+  // Back-to-back reads of one latency bin while its lockstep updates run, from before the first to after the
+  // record of the last. Each value must hold every update whose record came before the read started, and no update
+  // that the taps had not handed over when it ended, and the values never fall. The reads start 180 ns before the
+  // first lookup of the bin, which with the bench's clock phases puts the third read between the two updates around
+  // the bin stream's own duplicate.
+  localparam longint BIN_READ_LEAD = 1800;   // counter units
+
+  task automatic read_bin_during_updates(input int stream, input int bin, input longint first_ts);
+    bit [15:0] address;
+    bit [31:0] data;
+    bit [31:0] low;
+    bit [31:0] high;
+    bit [31:0] start_count;
+    bit [31:0] previous;
+    bit        error;
+    bit        last;
+    int        reads;
+    int        reads_at [bit [31:0]];
+    realtime   first_time;
+    string     values;
+    string     edges;
+
+    address     = hist_address(0, stream, bin);
+    start_count = model.fed.hist_latency[stream][bin];
+    while (tick_ts < first_ts - BIN_READ_LEAD) wait_taps(1);
+    first_time  = $realtime + real'(first_ts - tick_ts) / real'(UNITS_PER_NS);
+    previous    = start_count;
+    reads       = 0;
+    last        = 0;
+    edges       = "";
+    @(posedge apb_clk);
+    #1;
+
+    // the read that starts after the last record of the lookups closes the run
+    while (!last) begin
+      last = loops_empty() && taps_idle() && model.seen.hist_latency[stream][bin] == model.fed.hist_latency[stream][bin];
+      low  = model.seen.hist_latency[stream][bin];
+      apb_access(0, address, 0, data, error, 1);
+      high = model.fed.hist_latency[stream][bin];
+      reads++;
+      edges = {edges, $sformatf(" %.1f:%0d", apb_setup_edge - first_time, data)};
+      if (error) begin
+        fail($sformatf("read %0d of latency bin %0d of stream %0d during its updates ended with PSLVERR", reads, bin, stream));
+        continue;
+      end
+      if (data < low || data > high)
+        fail($sformatf("read %0d of latency bin %0d of stream %0d during its updates is %0d, outside %0d..%0d", reads, bin,
+                       stream, data, low, high));
+      if (data < previous)
+        fail($sformatf("read %0d of latency bin %0d of stream %0d during its updates is %0d after %0d", reads, bin, stream,
+                       data, previous));
+      if (reads == 1 && data != start_count)
+        fail($sformatf("the first read of latency bin %0d of stream %0d is %0d, so it came after the first update", bin,
+                       stream, data));
+      if (reads_at.exists(data)) reads_at[data]++;
+      else reads_at[data] = 1;
+      previous = data;
+      if (reads == 200) begin
+        fail($sformatf("latency bin %0d of stream %0d read 200 times and its updates still not all seen", bin, stream));
+        break;
+      end
+    end
+
+    values = "";
+    foreach (reads_at[v]) values = {values, $sformatf(" %0d:%0d", v, reads_at[v])};
+    $display("duplicates: %0d back-to-back reads of latency bin %0d of stream %0d, reads by value%s", reads, bin, stream,
+             values);
+    $display("duplicates: read setup edges in ns after the first lookup of the bin starts, with values%s", edges);
+  endtask
+
+  task automatic duplicate_lockstep();
+    int        first_stream;
+    int        reorder_stream;
+    int        bin_stream;
+    int        repeat_stream;
+    int        test_entries [SETS];
+    int        orphans;
+    int        late_count;
+    int        first_bin_slot;
+    longint    fill_done;
+    longint    ingress_start;
+    longint    lookup_start;
+    longint    late_ts;
+    longint    aging_on;
+
+    // every stream starts again with no match
+    write_ok(A_CONTROL, 32'h1);
+    wait_core_ready();
+    reset_bench_state();
+    write_ok(A_AGE_TIMEOUT, 32'd0);
+    generators_off();
+    starts_on = 1;
+
+    first_stream   = 0;
+    reorder_stream = 1;
+    bin_stream     = 2;
+    repeat_stream  = 3;
+    first_bin_slot = -1;
+    dup_slots.delete();
+
+    // even slots on tap 2, odd slots on tap 3
+    add_slot(first_stream, FIRST_SEQ);            // first match
+    add_slot(repeat_stream, REPEAT_SEQ);
+    add_slot(first_stream, FIRST_SEQ, 1);         // duplicate right after the first match, 0.96 us
+    add_slot(repeat_stream, REPEAT_SEQ + 1);
+    add_slot(first_stream, FIRST_SEQ + 1);        // jitter against the first match's 2 us, bin 0
+    add_slot(repeat_stream, REPEAT_SEQ + 2);
+    add_slot(reorder_stream, REORDER_SEQ);
+    add_slot(repeat_stream, REPEAT_SEQ + 3);
+    add_slot(reorder_stream, REORDER_SEQ + 2);
+    add_slot(repeat_stream, REPEAT_SEQ);          // duplicate by window bit 3
+    add_slot(reorder_stream, REORDER_SEQ + 1);    // reordered, sets window bit 1
+    add_slot(repeat_stream, REPEAT_SEQ + 1);
+    add_slot(reorder_stream, REORDER_SEQ + 1);    // duplicate of the reordered number
+    add_slot(repeat_stream, REPEAT_SEQ + 2);
+    add_slot(reorder_stream, REORDER_SEQ + 3);
+    add_slot(repeat_stream, REPEAT_SEQ + 3);      // duplicate at distance 0
+    add_slot(bin_stream, BIN_SEQ);
+    add_slot(bin_stream, BIN_SEQ + 1);
+    add_slot(bin_stream, BIN_SEQ + 2);            // same bins as the frame before
+    add_slot(repeat_stream, REPEAT_SEQ + 3);      // no update between two of one bin
+    add_slot(bin_stream, BIN_SEQ + 3);
+    add_slot(bin_stream, BIN_SEQ + 3, 1);         // own duplicate between two of one bin, 1.65 us
+    add_slot(bin_stream, BIN_SEQ + 4);            // jitter against BIN_SEQ + 3, bin 0
+    add_slot(repeat_stream, REPEAT_SEQ + 4);
+    add_slot(bin_stream, BIN_SEQ + 5);
+    add_slot(repeat_stream, REPEAT_SEQ + 4);
+    add_slot(first_stream, FIRST_SEQ + 2);
+
+    // Entries to age, one in every set that no lookup uses, spread over the streams above the four of the lookups.
+    // They sit in way 0, and every set keeps at most four entries, so the sweep freeing one never changes a way
+    // that the model picks.
+    for (int s = 0; s < SETS; s++) test_entries[s] = 0;
+    foreach (dup_slots[k]) test_entries[set_of(dup_slots[k].sid, dup_slots[k].seq)]++;
+    for (int s = 0; s < SETS; s++) begin
+      if (test_entries[s] > WAYS) fail($sformatf("duplicates: set %0d would hold %0d entries", s, test_entries[s]));
+    end
+    orphans = 0;
+    for (int s = 0; s < SETS; s++) begin
+      frame_t    f;
+      bit [15:0] sid;
+      if (test_entries[s] > 0) continue;
+      sid = 16'(4 + orphans % (n_streams - 4));
+      f = probe(sid, seq_in_set(sid, 9'(s), 21'(21'h10_0000 + orphans)), 1, 0, 4);
+      directed[orphans % 2].push_back(f);
+      orphans++;
+    end
+    while (!loops_empty() || !taps_idle()) wait_taps(1);
+    fill_done = tick_ts;
+
+    // the ingress copies, then the lookups, on the slot grid of the taps
+    ingress_start = tick_ts + 64 + ns_to_units(4000.0);
+    lookup_start  = ingress_start + LOCKSTEP_DELAY;
+    late_count    = 0;
+    foreach (dup_slots[k]) begin
+      frame_t f;
+      if (dup_slots[k].late) continue;
+      f = probe(dup_slots[k].sid, dup_slots[k].seq, 1, 0, 2);
+      f.start_ts = ingress_start + k * FRAME_UNITS;
+      directed[k % 2].push_back(f);
+    end
+    late_ts = ingress_start + dup_slots.size() * FRAME_UNITS + 2 * FRAME_UNITS;
+    foreach (dup_slots[k]) begin
+      frame_t f;
+      if (!dup_slots[k].late) continue;
+      f = probe(dup_slots[k].sid, dup_slots[k].seq, 1, 0, 2);
+      f.start_ts = late_ts + late_count * FRAME_UNITS;
+      directed[k % 2].push_back(f);
+      late_count++;
+    end
+    foreach (dup_slots[k]) begin
+      frame_t f;
+      f = probe(dup_slots[k].sid, dup_slots[k].seq, 1, 0, 2);
+      f.start_ts = lookup_start + k * FRAME_UNITS;
+      directed[2 + k % 2].push_back(f);
+    end
+
+    // Aging starts when the youngest entry to age is past the timeout, so the sweep takes one about every other
+    // frame while the lookups run. The frames of the duplicates are the only free ones then, so loss flushes are
+    // due in them.
+    while (tick_ts < fill_done + ns_to_units(5000.0)) wait_taps(1);
+    write_ok(A_AGE_TIMEOUT, DUP_AGE);
+    aging_on = tick_ts;
+    $display("duplicates: %0d entries to age on streams 4 to %0d, aging on at %.3f us", orphans, n_streams - 1,
+             $realtime / 1000.0);
+    if (aging_on + ns_to_units(300.0) > lookup_start) fail("duplicates: aging started after the lookups");
+    while (tick_ts < lookup_start) wait_taps(1);
+    $display("duplicates: %0d lookups, one per core frame from %.3f us", dup_slots.size(), $realtime / 1000.0);
+    foreach (dup_slots[k]) begin
+      if (dup_slots[k].sid == bin_stream && first_bin_slot < 0) first_bin_slot = k;
+    end
+    read_bin_during_updates(bin_stream, bin_of(LOCKSTEP_DELAY, 1), lookup_start + first_bin_slot * FRAME_UNITS);
+    while (!loops_empty() || !taps_idle()) wait_taps(1);
+
+    // a whole sweep pass, two frames for each set with an aged entry
+    while (tick_ts < aging_on + (SETS + orphans + 64) * FRAME_UNITS) wait_taps(1);
+    check_value("duplicates: entries aged by the model", model.age_before(ingress_start), orphans);
+    $display("after the duplicates in lockstep: %0d matches, %0d aged, %0d duplicates, %0d records",
+             model.counter[C_MATCHES], model.counter[C_AGED], model.counter[C_DUPLICATE], records_seen);
+
+    expect_read(counter_address(C_DUPLICATE), 9, "DUPLICATES after the lockstep");
+    expect_read(stats_address(first_stream, 2, 0), 3, "COUNT of the stream with a duplicate after its first match");
+    expect_read(stats_address(first_stream, 0, 0), LOCKSTEP_DELAY, "MIN of the stream with a 1 us duplicate");
+    expect_read(stats_address(reorder_stream, 2, 0), 4, "COUNT of the stream with a duplicate reordered number");
+    expect_read(stats_address(reorder_stream, 2, 1), 1, "REORDER of the stream with a duplicate reordered number");
+    expect_read(stats_address(bin_stream, 2, 0), 6, "COUNT of the stream with duplicates between updates of a bin");
+    expect_read(stats_address(repeat_stream, 2, 0), 5, "COUNT of the stream of repeated numbers");
+    expect_read(hist_address(0, bin_stream, bin_of(LOCKSTEP_DELAY, 1)), 6, "latency bin of the 2 us lookups");
+    expect_read(hist_address(1, bin_stream, 0), 5, "jitter bin 0 of the stream with duplicates between updates");
+    expect_read(hist_address(1, first_stream, 0), 2, "jitter bin 0 of the stream with a duplicate after its first match");
+    expect_read(hist_address(1, first_stream, bin_of(LOCKSTEP_DELAY / 2, 1)), 0,
+                "jitter bin of 1 us of the stream with a duplicate after its first match");
+    for (int s = 4; s < n_streams; s++) begin
+      if (model.seen.loss[s] == 0) fail($sformatf("duplicates: stream %0d has no entry to age", s));
+    end
+    check_counters("after the duplicates in lockstep");
+    check_stats("after the duplicates in lockstep", 0, n_streams);
+    check_hist("after the duplicates in lockstep", 0, 4);
+    check_records("after the duplicates in lockstep");
+  endtask
+
   task automatic test_floor();
     int wrap_stream;
     int reorder_stream;
@@ -2748,6 +3040,7 @@
     expect_read(counter_address(C_DUPLICATE), 3, "DUPLICATES");
     if (model.counter[C_DUPLICATE] != 3) fail($sformatf("the model counts %0d duplicates, not 3", model.counter[C_DUPLICATE]));
     full_check("after the wrap and duplicates", 1);
+    duplicate_lockstep();
   endtask
 
   // ---------------------------------------------------------------
--- a/tb/dlm_model_pkg.sv
+++ b/tb/dlm_model_pkg.sv
@@ -34,6 +34,7 @@
     bit [1:0]  tap;
     bit        reordered;
     bit        first;
+    bit        duplicate;   // record bits 57 and 56 both set, nothing else updated
     bit [31:0] seq;
     longint    latency_low;
     longint    latency_high;
@@ -303,13 +304,17 @@
       end
       if (duplicate) counter[C_DUPLICATE]++;
 
-      fed.apply(stream, latency, reordered);
-      if (!seen_from_records) seen.apply(stream, latency, reordered);
+      // a duplicate leaves histograms, statistics and the last latency alone
+      if (!duplicate) begin
+        fed.apply(stream, latency, reordered);
+        if (!seen_from_records) seen.apply(stream, latency, reordered);
+      end
       record.latency_low  = (latency > tolerance) ? latency - tolerance : 0;
       record.stream       = stream;
       record.tap          = tap;
       record.reordered    = reordered;
       record.first        = first;
+      record.duplicate    = duplicate;
       record.seq          = seq;
       record.latency_high = latency + ((tolerance > 0) ? 160 : 0);
       record.frame        = frame;
@@ -342,18 +347,19 @@
       stream = data[63:60];
       while (expected[stream].size() > 0) begin
         head = expected[stream][0];
-        fits = data[59:58] == head.tap && data[57] == head.reordered && data[56] == head.first &&
+        fits = data[59:58] == head.tap && data[57] == (head.reordered || head.duplicate) &&
+               data[56] == (head.first || head.duplicate) &&
                data[55:32] == head.seq[23:0] &&
                longint'(data[31:0]) >= head.latency_low && longint'(data[31:0]) <= head.latency_high;
         void'(expected[stream].pop_front());
         if (fits) begin
-          if (seen_from_records) seen.apply(stream, data[31:0], head.reordered);
+          if (seen_from_records && !head.duplicate) seen.apply(stream, data[31:0], head.reordered);
           return 1;
         end
         if (!drops_allowed) begin
-          $sformat(message, "record %h, expected stream %0d tap %0d seq %h latency %0d..%0d reordered %0d first %0d (frame %0d)",
+          $sformat(message, "record %h, expected stream %0d tap %0d seq %h latency %0d..%0d reordered %0d first %0d duplicate %0d (frame %0d)",
                    data, stream, head.tap, head.seq[23:0], head.latency_low, head.latency_high,
-                   head.reordered, head.first, head.frame);
+                   head.reordered, head.first, head.duplicate, head.frame);
           return 0;
         end
         counter[C_REC_DROP]++;
