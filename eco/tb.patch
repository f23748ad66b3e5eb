--- a/tb/dlm_tb.sv
+++ b/tb/dlm_tb.sv
@@ -294,8 +294,9 @@
   localparam bit [15:0] A_HIST_JITTER   = 16'h2000;
   localparam bit [15:0] A_STATS         = 16'h3000;
 
-  localparam bit [31:0] ID_VALUE        = 32'h444C_4D02;
+  localparam bit [31:0] ID_VALUE        = 32'h444C_4D03;
   localparam int        AGE_RESET       = 2442;
+  localparam bit [31:0] BIN_SHIFT_FIELDS = 32'h0001_1F1F;
 
   localparam int ROLE_OFF     = 0;
   localparam int ROLE_INGRESS = 1;
@@ -403,6 +404,9 @@
 
   // what the taps offered
   int          offered_events [4];   // probe frames on an enabled tap, counted at the header's end
+  realtime     frame_loaded [int];   // tap edge after which the frame's first byte is on the pins
+  bit          field_write_open;     // a write that changes DUPLICATE_RECORDS_OFF is under way
+  realtime     field_write_end;      // end of the last such write
   bit          model_paused;         // events are discarded by a clear
   int          idle_rxer_pct;        // rxer noise in tap cycles that carry no frame byte
 
@@ -651,6 +655,7 @@
       tolerance = 0;
       if (f.origin >= 0 && frames[f.origin].epoch != f.epoch)
         tolerance = span_cost(frames[f.origin].epoch, f.epoch) + 160;
+      model.duplicate_order_free = field_write_open || frame_loaded[f.id] < field_write_end;
       if (model.lookup(f.sid, f.seq, f.sfd_ts, t, f.id, tolerance)) begin
         if (f.sid == 0) match_end_time.push_back($realtime);
         else other_match_times.push_back($realtime);
@@ -712,6 +717,7 @@
       id = start_frame(t, slot_ts);
       if (id < 0) return {2'b00, 8'($urandom)};
       load_bytes(t, id);
+      frame_loaded[id] = $realtime;
       push_loop(id, slot_ts + longint'(frames[id].preamble) * byte_step());
     end
     value = cur_bytes[t][cur_pos[t]];
@@ -910,11 +916,12 @@
   // ---------------------------------------------------------------
   // RECORD SINK
   // ---------------------------------------------------------------
-  int          ready_mode;        // 0 always ready, 1 long stretches low
+  int          ready_mode;        // 0 always ready, 1 long stretches low, 2 held low
   int          ready_left;
   bit          drops_allowed;
   bit          loose_records;
   int          records_seen;
+  int          duplicate_records_seen;
   bit          hold_valid;
   bit [63:0]   hold_data;
 
@@ -943,6 +950,8 @@
     #1;
     if (ready_mode == 0) begin
       rec_ready = 1;
+    end else if (ready_mode == 2) begin
+      rec_ready = 0;
     end else begin
       if (ready_left <= 0) begin
         rec_ready  = !rec_ready;
@@ -963,6 +972,7 @@
     bit        reordered;
     bit        duplicate;
     records_seen++;
+    if (data[57] && data[56]) duplicate_records_seen++;
     if ($isunknown(data)) begin
       fail($sformatf("record with unknown bits %h", data));
       return;
@@ -1044,8 +1054,27 @@
   endtask
 
   task automatic set_shifts(input int latency_shift, input int jitter_shift);
-    write_ok(A_BIN_SHIFT, {19'd0, 5'(jitter_shift), 3'd0, 5'(latency_shift)});
+    write_bin_shift(latency_shift, jitter_shift, 0);
+  endtask
+
+  // A write that changes DUPLICATE_RECORDS_OFF leaves the order free for duplicates in flight, from those still owed
+  // when it starts to those whose egress frame starts before it has ended.
+  task automatic write_bin_shift(input int latency_shift, input int jitter_shift, input bit records_off,
+                                 input bit [31:0] unused_bits = 0);
+    bit changes;
+    changes = records_off != model.duplicate_records_off;
+    if (changes) begin
+      model.duplicates_in_flight();
+      field_write_open = 1;
+    end
+    write_ok(A_BIN_SHIFT, (unused_bits & ~BIN_SHIFT_FIELDS) |
+                          {15'd0, records_off, 3'd0, 5'(jitter_shift), 3'd0, 5'(latency_shift)});
     model.set_shifts(latency_shift, jitter_shift);
+    model.duplicate_records_off = records_off;
+    if (changes) begin
+      field_write_open = 0;
+      field_write_end  = $realtime;
+    end
   endtask
 
   // a MODE write between frame headers, followed until both muxes run on the new sources
@@ -1230,6 +1259,7 @@
     wait_core_ready();
     core_accesses = 1;
     model.set_shifts(0, 0);
+    model.duplicate_records_off = 0;
   endtask
 
   // ---------------------------------------------------------------
@@ -1816,7 +1846,7 @@
 
     // writable fields
     write_ok(A_BIN_SHIFT, 32'hFFFF_FFFF);
-    expect_read(A_BIN_SHIFT, 32'h0000_1F1F, "BIN_SHIFT fields");
+    expect_read(A_BIN_SHIFT, BIN_SHIFT_FIELDS, "BIN_SHIFT fields");
     write_ok(A_AGE_TIMEOUT, 32'hFFFF_FFFF);
     expect_read(A_AGE_TIMEOUT, 32'h01FF_FFFF, "AGE_TIMEOUT field");
     write_ok(A_TIME_LOAD_LO, 32'hA5A5_5A5A);
@@ -1959,6 +1989,7 @@
     if (!error) fail("a core read in the first cycle after both resets answered without PSLVERR");
     wait_core_ready();
     model.set_shifts(0, 0);
+    model.duplicate_records_off = 0;
     expect_read(A_BIN_SHIFT, 0, "BIN_SHIFT after both resets");
     expect_read(A_AGE_TIMEOUT, AGE_RESET, "AGE_TIMEOUT after both resets");
     check_cleared("after both resets", n_streams);
@@ -3044,6 +3075,291 @@
   endtask
 
   // ---------------------------------------------------------------
+  // DUPLICATE RECORDS
+  // ---------------------------------------------------------------
+  // Ingress taps 0 and 1 send one frame per slot, each to three streams in turn, looped to taps 2 and 3. A replay
+  // sends a number of the stream again, which the tracker then finds duplicate. A number goes out again only once
+  // its last copy has long been looked up, so no two pending entries share a tag.
+  localparam longint REPLAY_SLOT    = 3200;    // counter units, 320 ns in G
+  localparam longint REPLAY_DELAY   = 10000;
+  localparam longint REPLAY_MARGIN  = 40000;
+  localparam int     REPLAY_STREAMS = 3;
+  localparam int     REPLAY_BACK    = 12;
+
+  bit [31:0] replay_next [MAX_STREAMS];   // next new number of the stream
+  int        replay_sent [MAX_STREAMS];   // new numbers since the tracker was cleared
+  longint    replay_last [bit [35:0]];    // ingress start of the last copy of {stream, seq}
+  int        replay_frames;
+
+  function automatic void replay_restart();
+    for (int s = 0; s < MAX_STREAMS; s++) replay_sent[s] = 0;
+  endfunction
+
+  function automatic bit [31:0] replay_pick(int stream, longint slot_ts, int replay_pct);
+    bit [31:0] seq;
+    int        back;
+    if (replay_sent[stream] > 0 && chance(replay_pct)) begin
+      back = random_range(1, (replay_sent[stream] < REPLAY_BACK) ? replay_sent[stream] : REPLAY_BACK);
+      seq  = replay_next[stream] - 32'(back);
+      if (replay_last[{4'(stream), seq}] + REPLAY_MARGIN <= slot_ts) begin
+        replay_last[{4'(stream), seq}] = slot_ts;
+        return seq;
+      end
+    end
+    seq = replay_next[stream];
+    replay_next[stream]++;
+    replay_sent[stream]++;
+    replay_last[{4'(stream), seq}] = slot_ts;
+    return seq;
+  endfunction
+
+  // The loop delay steps by a byte time from frame to frame, so that records of one number differ in latency.
+  function automatic void replay_frame(int t, int stream, bit [31:0] seq, longint start_ts);
+    frame_t f;
+    f = probe(16'(stream), seq, 1, 0, 2);
+    f.start_ts   = start_ts;
+    f.loop_tap   = t + 2;
+    f.loop_delay = REPLAY_DELAY + 80 * (replay_frames % 16);
+    replay_frames++;
+    directed[t].push_back(f);
+  endfunction
+
+  task automatic queue_replays(input real length_ns, input int replay_pct);
+    longint start;
+    longint slot_ts;
+    int     stream;
+    start = tick_ts + ns_to_units(1000.0);
+    for (int k = 0; k < int'(ns_to_units(length_ns) / REPLAY_SLOT); k++) begin
+      for (int t = 0; t < 2; t++) begin
+        slot_ts = start + k * REPLAY_SLOT + t * (REPLAY_SLOT / 2);
+        stream  = ((t == 0) ? 0 : half_streams()) + k % REPLAY_STREAMS;
+        replay_frame(t, stream, replay_pick(stream, slot_ts, replay_pct), slot_ts);
+      end
+    end
+    starts_on = 1;
+  endtask
+
+  // replays with the field as it stands, then every record, counter and statistics word against the model
+  task automatic replay_phase(input string when, input real length_ns, input int replay_pct);
+    int duplicates_before;
+    int records_before;
+    int duplicates;
+    duplicates_before = model.counter[C_DUPLICATE];
+    records_before    = duplicate_records_seen;
+    queue_replays(length_ns, replay_pct);
+    drain_traffic();
+    full_check(when);
+    duplicates = model.counter[C_DUPLICATE] - duplicates_before;
+    if (duplicates < 8) fail($sformatf("%s: only %0d duplicates", when, duplicates));
+    check_value($sformatf("%s: records of duplicates with DUPLICATE_RECORDS_OFF %0d", when, model.duplicate_records_off),
+                duplicate_records_seen - records_before, model.duplicate_records_off ? 0 : duplicates);
+  endtask
+
+  // Seven matches leave one place in the record FIFO while rec_ready is held low, then five duplicates and three
+  // more matches follow. With the field set the first of the three takes the last place and the other two are
+  // dropped. With it clear the first duplicate takes it, and seven records are dropped.
+  task automatic full_fifo_case(input bit records_off);
+    bit [31:0] drops_before;
+    bit [31:0] drops_after;
+    int        records_before;
+    int        duplicate_records_before;
+    int        stream;
+    bit [31:0] base;
+    bit [31:0] seqs [$];
+    longint    start;
+    string     when;
+
+    when = $sformatf("full record FIFO, DUPLICATE_RECORDS_OFF %0d", records_off);
+    write_bin_shift(2, 3, records_off);
+    stream = REPLAY_STREAMS;
+    base   = replay_next[stream];
+    replay_next[stream] += 10;
+    seqs = {base, base + 1, base + 2, base + 3, base + 4, base + 5, base + 6,
+            base + 6, base + 5, base + 6, base + 4, base + 6,
+            base + 7, base + 8, base + 9};
+    read_ok(counter_address(C_REC_DROP), drops_before);
+    records_before           = records_seen;
+    duplicate_records_before = duplicate_records_seen;
+    drops_allowed = 1;
+    ready_mode    = 2;
+    @(posedge core_clk_out);
+    @(posedge core_clk_out);
+    start = tick_ts + ns_to_units(1000.0);
+    foreach (seqs[k]) replay_frame(0, stream, seqs[k], start + k * 4000);
+    starts_on = 1;
+    drain_traffic();
+    if (rec_ready !== 1'b0 || rec_valid !== 1'b1) fail($sformatf("%s: the FIFO is not held full", when));
+    read_ok(counter_address(C_REC_DROP), drops_after);
+    check_value($sformatf("%s: RECORD_DROPS", when), drops_after - drops_before, records_off ? 2 : 7);
+    ready_mode = 0;
+    run_for(1000.0);
+    check_value($sformatf("%s: records", when), records_seen - records_before, 8);
+    check_value($sformatf("%s: records of duplicates", when), duplicate_records_seen - duplicate_records_before,
+                records_off ? 0 : 1);
+    check_records(when);
+    drops_allowed = 0;
+    check_counters(when);
+  endtask
+
+  task automatic test_duplicate_records();
+    bit [31:0] data;
+    bit        error;
+    bit        records_off;
+    int        toggles;
+    int        keeps;
+    int        outcomes_before [3][2];
+    int        exact_given;
+    int        exact_withheld;
+    int        free_given;
+    int        free_withheld;
+    bit [31:0] unused;
+    realtime   start;
+
+    // REGISTER
+    expect_read(A_BIN_SHIFT, 32'h0, "BIN_SHIFT at reset");
+    write_ok(A_BIN_SHIFT, 32'hFFFF_FFFF);
+    expect_read(A_BIN_SHIFT, BIN_SHIFT_FIELDS, "BIN_SHIFT with every bit written");
+    write_ok(A_BIN_SHIFT, 32'h0001_0000);
+    expect_read(A_BIN_SHIFT, 32'h0001_0000, "BIN_SHIFT with DUPLICATE_RECORDS_OFF alone");
+    write_ok(A_BIN_SHIFT, 32'hFFFE_FFFF);
+    expect_read(A_BIN_SHIFT, 32'h0000_1F1F, "BIN_SHIFT with every bit but DUPLICATE_RECORDS_OFF");
+    write_ok(A_BIN_SHIFT, 32'h0001_0A05);
+    write_ok(A_AGE_TIMEOUT, 32'h01FF_FFFF);
+    write_ok(A_TIME_LOAD_LO, 32'hFFFF_FFFF);
+    write_ok(A_TIME_LOAD_HI, 32'h0000_FFFF);
+    write_ok(A_CONTROL, 32'h0);
+    write_ok(A_TAP_ROLE, 32'h0);
+    expect_error(1, 16'h0044, 32'hFFFF_FFFF, "write to the unmapped word below BIN_SHIFT");
+    expect_error(1, A_TIME_COARSE, 32'hFFFF_FFFF, "write to TIME_COARSE");
+    expect_read(A_BIN_SHIFT, 32'h0001_0A05, "BIN_SHIFT after writes of other registers");
+    write_ok(A_BIN_SHIFT, 32'hFFFE_E0E0 | 32'h0001_0302);
+    expect_read(A_BIN_SHIFT, 32'h0001_0302, "BIN_SHIFT after a write of new shifts and of bits that hold no field");
+    write_ok(A_BIN_SHIFT, 32'h0000_0302);
+    expect_read(A_BIN_SHIFT, 32'h0000_0302, "BIN_SHIFT with DUPLICATE_RECORDS_OFF cleared");
+    write_ok(A_AGE_TIMEOUT, AGE_RESET);
+    write_ok(A_TIME_LOAD_LO, 32'h0);
+    write_ok(A_TIME_LOAD_HI, 32'h0);
+
+    // FIELD CLEAR, THEN SET
+    model.seen_from_records = 0;
+    for (int s = 0; s < MAX_STREAMS; s++) replay_next[s] = 32'h0500_0000 + (32'(s) << 20) + 32'(random_range(0, 255));
+    replay_restart();
+    replay_frames = 0;
+    write_bin_shift(2, 3, 0);
+    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
+    replay_phase("replays with DUPLICATE_RECORDS_OFF clear", 20000.0, 35);
+    write_bin_shift(2, 3, 1);
+    expect_read(A_BIN_SHIFT, 32'h0001_0302, "BIN_SHIFT with DUPLICATE_RECORDS_OFF set");
+    replay_phase("replays with DUPLICATE_RECORDS_OFF set", 20000.0, 35);
+
+    // TOGGLED IN MID-TRAFFIC
+    // Writes that change the field alternate with writes of the other bits, which must not disturb it.
+    outcomes_before = model.duplicate_outcomes;
+    records_off = 1;
+    toggles     = 0;
+    keeps       = 0;
+    queue_replays(60000.0, 50);
+    while (!loops_empty()) begin
+      run_for(real'(random_range(1000, 3000)));
+      if (chance(70)) begin
+        records_off = !records_off;
+        toggles++;
+        write_bin_shift(2, 3, records_off);
+      end else begin
+        keeps++;
+        write_bin_shift(2, 3, records_off, $urandom);
+      end
+      expect_read(A_BIN_SHIFT, {15'd0, records_off, 16'h0302}, "BIN_SHIFT in mid-traffic");
+    end
+    drain_traffic();
+    full_check("after the field was toggled in mid-traffic");
+    exact_given    = model.duplicate_outcomes[R_GIVEN][1] - outcomes_before[R_GIVEN][1];
+    exact_withheld = model.duplicate_outcomes[R_WITHHELD][0] - outcomes_before[R_WITHHELD][0];
+    free_given     = model.duplicate_outcomes[R_EITHER][1] - outcomes_before[R_EITHER][1];
+    free_withheld  = model.duplicate_outcomes[R_EITHER][0] - outcomes_before[R_EITHER][0];
+    $display("toggles: %0d writes changed the field and %0d kept it", toggles, keeps);
+    $display("toggles: duplicates %0d given and %0d withheld as the field stood, %0d given and %0d withheld in flight",
+             exact_given, exact_withheld, free_given, free_withheld);
+    if (toggles < 8) fail($sformatf("the field was toggled only %0d times in mid-traffic", toggles));
+    if (exact_given == 0 || exact_withheld == 0 || free_given + free_withheld == 0)
+      fail("the toggles left a case of duplicate records untested");
+
+    // FULL RECORD FIFO
+    full_fifo_case(1);
+    full_fifo_case(0);
+
+    // HOST CLEAR: the field is kept, and a write of it during the clear is refused
+    write_bin_shift(2, 3, 1);
+    write_ok(A_CONTROL, 32'h1);
+    expect_error(1, A_BIN_SHIFT, 32'h0000_0302, "BIN_SHIFT write during a clear");
+    wait_core_ready();
+    check_records("before the clear");
+    model.clear();
+    guard_clear();
+    replay_restart();
+    check_cleared("after the clear", n_streams);
+    expect_read(A_BIN_SHIFT, 32'h0001_0302, "BIN_SHIFT after a clear");
+    replay_phase("replays after a clear", 16000.0, 50);
+
+    // APB_RST_N ALONE: the field is kept
+    pause_starts();
+    apb_rst_n = 0;
+    for (int t = 0; t < 4; t++) tb_role[t] = ROLE_OFF;
+    repeat (8) @(posedge apb_clk);
+    #1;
+    apb_rst_n = 1;
+    core_accesses = 0;
+    apb_access(0, A_BIN_SHIFT, 0, data, error, 1);
+    if (error || data != 32'h0001_0302)
+      fail($sformatf("BIN_SHIFT in the first cycle after apb_rst_n alone reads 0x%h, error %0d", data, error));
+    expect_read(A_TAP_ROLE, 32'h0, "TAP_ROLE after apb_rst_n alone");
+    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
+    replay_phase("replays after apb_rst_n alone", 10000.0, 50);
+
+    // RST_N ALONE: the field is 0 again, so duplicates give records, and writes until the sweep ends are refused
+    pause_starts();
+    rst_n = 0;
+    start = $realtime;
+    core_accesses = 0;
+    run_for(300.0);
+    expect_error(1, A_BIN_SHIFT, 32'h0001_1F1F, "BIN_SHIFT write while rst_n is asserted");
+    while ($realtime < start + 1000.0) @(posedge apb_clk);
+    #1;
+    rst_n = 1;
+    apb_access(1, A_BIN_SHIFT, 32'h0001_1F1F, unused, error, 1);
+    if (!error) fail("a BIN_SHIFT write in the first cycle after rst_n answered without PSLVERR");
+    expect_error(1, A_BIN_SHIFT, 32'h0001_1F1F, "BIN_SHIFT write during the initialization sweep");
+    wait_core_ready();
+    model.set_shifts(0, 0);
+    model.duplicate_records_off = 0;
+    reset_bench_state();
+    replay_restart();
+    expect_read(A_BIN_SHIFT, 32'h0, "BIN_SHIFT after rst_n alone, set before");
+    expect_read(A_TAP_ROLE, 32'h0000_00A5, "TAP_ROLE after rst_n alone");
+    check_cleared("after rst_n alone", n_streams);
+    replay_phase("replays after rst_n alone", 16000.0, 50);
+
+    // BOTH RESETS
+    write_bin_shift(2, 3, 1);
+    pause_starts();
+    rst_n     = 0;
+    apb_rst_n = 0;
+    start     = $realtime;
+    for (int t = 0; t < 4; t++) tb_role[t] = ROLE_OFF;
+    repeat (8) @(posedge apb_clk);
+    #1;
+    apb_rst_n = 1;
+    while ($realtime < start + 1000.0) @(posedge apb_clk);
+    #1;
+    rst_n = 1;
+    wait_core_ready();
+    model.set_shifts(0, 0);
+    model.duplicate_records_off = 0;
+    reset_bench_state();
+    expect_read(A_BIN_SHIFT, 32'h0, "BIN_SHIFT after both resets, set before");
+  endtask
+
+  // ---------------------------------------------------------------
   // MAIN
   // ---------------------------------------------------------------
   real watchdog_ns;
@@ -3094,6 +3410,9 @@
     drops_allowed = 0;
     loose_records = 0;
     records_seen = 0;
+    duplicate_records_seen = 0;
+    field_write_open = 0;
+    field_write_end  = 0;
     phase_check_on = 0;
     apb_abort    = 0;
     n_streams    = 16;
@@ -3122,11 +3441,15 @@
       "resets":        test_resets();
       "reset_phases":  test_reset_phases();
       "reads":         test_reads();
-      "backpressure":  test_backpressure();
+      "backpressure":  begin
+        test_duplicate_records();
+        test_backpressure();
+      end
       "clear":         test_clear();
       "aging":         test_aging();
       "xlatency":      test_xlatency();
       "floor":         test_floor();
+      "duplicate_records": test_duplicate_records();
       default:         fail($sformatf("no test named %s", test_name));
     endcase
 
--- a/tb/dlm_model_pkg.sv
+++ b/tb/dlm_model_pkg.sv
@@ -20,6 +20,11 @@
 
   localparam longint TS_MOD = 64'h40_0000_0000;   // timestamps keep 38 bits
 
+  // RECORD RULES
+  localparam int R_GIVEN    = 0;   // the record must arrive
+  localparam int R_WITHHELD = 1;   // a duplicate while DUPLICATE_RECORDS_OFF is set
+  localparam int R_EITHER   = 2;   // a duplicate that met a write of the field
+
   typedef struct {
     bit        valid;
     bit [3:0]  stream;
@@ -35,6 +40,8 @@
     bit        reordered;
     bit        first;
     bit        duplicate;   // record bits 57 and 56 both set, nothing else updated
+    int        rule;
+    longint    order;       // lookups so far, in the order of their header ends
     bit [31:0] seq;
     longint    latency_low;
     longint    latency_high;
@@ -179,12 +186,20 @@
     record_t     expected [MAX_STREAMS][$];
     bit          seen_from_records;   // seen follows the record port, so no record may be dropped
     string       message;             // last mismatch found by receive()
+    bit          duplicate_records_off;
+    bit          duplicate_order_free;       // the next lookup meets a write of the field
+    int          duplicate_outcomes [3][2];  // duplicates by rule, without and with a record
+    longint      lookup_order;
 
     function new(int streams);
       n_streams         = streams;
       fed               = new();
       seen              = new();
       seen_from_records = 1;
+      duplicate_records_off = 0;
+      duplicate_order_free  = 0;
+      lookup_order          = 0;
+      for (int r = 0; r < 3; r++) duplicate_outcomes[r] = '{0, 0};
       clear();
     endfunction
 
@@ -216,6 +231,13 @@
       seen.jitter_shift  = jitter_shift;
     endfunction
 
+    // a write that changes the field: duplicates still owed may follow either value
+    function void duplicates_in_flight();
+      for (int s = 0; s < MAX_STREAMS; s++) begin
+        foreach (expected[s][i]) if (expected[s][i].duplicate) expected[s][i].rule = R_EITHER;
+      end
+    endfunction
+
     function void count_loss(int stream);
       fed.loss[stream]++;
       seen.loss[stream]++;
@@ -315,6 +337,9 @@
       record.reordered    = reordered;
       record.first        = first;
       record.duplicate    = duplicate;
+      record.rule         = !duplicate ? R_GIVEN : duplicate_order_free ? R_EITHER :
+                            duplicate_records_off ? R_WITHHELD : R_GIVEN;
+      record.order        = lookup_order++;
       record.seq          = seq;
       record.latency_high = latency + ((tolerance > 0) ? 160 : 0);
       record.frame        = frame;
@@ -339,6 +364,18 @@
       return n;
     endfunction
 
+    // Records leave in match order, and the lookups of one tap match in the order of their headers. A duplicate
+    // looked up on the tap of this record's match before it, whose record has not come, gave none.
+    function void settle_before(int tap, longint order);
+      for (int s = 0; s < MAX_STREAMS; s++) begin
+        while (expected[s].size() > 0 && expected[s][0].rule != R_GIVEN && expected[s][0].tap == tap &&
+               expected[s][0].order < order) begin
+          duplicate_outcomes[expected[s][0].rule][0]++;
+          void'(expected[s].pop_front());
+        end
+      end
+    endfunction
+
     // a record from the port, where drops_allowed lets missing ones count as dropped
     function bit receive(bit [63:0] data, bit drops_allowed);
       int      stream;
@@ -352,10 +389,18 @@
                data[55:32] == head.seq[23:0] &&
                longint'(data[31:0]) >= head.latency_low && longint'(data[31:0]) <= head.latency_high;
         void'(expected[stream].pop_front());
+        if (head.duplicate) duplicate_outcomes[head.rule][fits]++;
+        if (fits && head.rule == R_WITHHELD) begin
+          $sformat(message, "record %h of a duplicate while DUPLICATE_RECORDS_OFF is set (frame %0d)", data, head.frame);
+          return 0;
+        end
         if (fits) begin
           if (seen_from_records && !head.duplicate) seen.apply(stream, data[31:0], head.reordered);
+          settle_before(head.tap, head.order);
           return 1;
         end
+        // a duplicate with no record is no drop
+        if (head.rule != R_GIVEN) continue;
         if (!drops_allowed) begin
           $sformat(message, "record %h, expected stream %0d tap %0d seq %h latency %0d..%0d reordered %0d first %0d duplicate %0d (frame %0d)",
                    data, stream, head.tap, head.seq[23:0], head.latency_low, head.latency_high,
@@ -368,11 +413,19 @@
       return 0;
     endfunction
 
-    // expected records not yet seen, which count as dropped when drops are allowed
+    // Expected records not yet seen, which count as dropped when drops are allowed. Duplicates whose record may
+    // stay away are settled here.
     function int owed(bit count_as_dropped);
-      int n;
+      int      n;
+      record_t kept [$];
       n = 0;
       for (int s = 0; s < MAX_STREAMS; s++) begin
+        kept.delete();
+        foreach (expected[s][i]) begin
+          if (expected[s][i].rule == R_GIVEN) kept.push_back(expected[s][i]);
+          else duplicate_outcomes[expected[s][i].rule][0]++;
+        end
+        expected[s] = kept;
         n += expected[s].size();
         if (count_as_dropped) expected[s].delete();
       end
