module latency_tb;

  import dlm_pkg::*;
  import dlm_model_pkg::bin_of;
  import dlm_model_pkg::clip_latency;

  localparam int  N_STREAMS = 16;
  localparam real PERIOD    = 8.0;

  logic                clk;
  logic                rst_n;
  logic                init_start;
  logic [4:0]          latency_shift;
  logic [4:0]          jitter_shift;
  logic                in_valid;
  match_t              in_match;
  logic                track_valid;
  logic                track_reordered;
  logic                track_duplicate;
  logic                hist_lat_valid;
  logic [8:0]          hist_lat_addr;
  logic                hist_jit_valid;
  logic [8:0]          hist_jit_addr;
  logic                stats_valid;
  logic [STREAM_W-1:0] stats_stream;
  logic [31:0]         stats_latency;
  logic                stats_reordered;
  logic                record_valid;
  logic [63:0]         record_data;

  dlm_latency #(
    .N_STREAMS(N_STREAMS)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .init_start     (init_start),
    .scan_en        (1'b0),
    .latency_shift  (latency_shift),
    .jitter_shift   (jitter_shift),
    .in_valid       (in_valid),
    .in_match       (in_match),
    .track_valid    (track_valid),
    .track_reordered(track_reordered),
    .track_duplicate(track_duplicate),
    .hist_lat_valid (hist_lat_valid),
    .hist_lat_addr  (hist_lat_addr),
    .hist_jit_valid (hist_jit_valid),
    .hist_jit_addr  (hist_jit_addr),
    .stats_valid    (stats_valid),
    .stats_stream   (stats_stream),
    .stats_latency  (stats_latency),
    .stats_reordered(stats_reordered),
    .record_valid   (record_valid),
    .record_data    (record_data)
  );

  initial clk = 1'b0;
  always #(PERIOD / 2.0) clk = !clk;

  // EXPECTED RESULTS, in match order
  typedef struct {
    bit [3:0]  stream;
    bit [63:0] record;
    bit [4:0]  latency_bin;
    bit        has_jitter;
    bit [4:0]  jitter_bin;
    bit        duplicate;
  } expected_t;

  expected_t expected [$];
  expected_t jitter_expected [$];
  int        errors;
  int        match_count;
  int        bins_seen [32];
  int        clipped;               // latencies of 0xFFFF_FFFF
  int        duplicates;
  bit [31:0] last [N_STREAMS];
  bit        last_known [N_STREAMS];

  // the tracker's answer lines up with the measure stage, two cycles after the match
  logic [1:0] valid_delay;
  logic [1:0] reordered_delay;
  logic       reordered_in;
  logic [1:0] duplicate_delay;
  logic       duplicate_in;

  always @(posedge clk) begin
    valid_delay     <= {valid_delay[0], in_valid};
    reordered_delay <= {reordered_delay[0], reordered_in};
    duplicate_delay <= {duplicate_delay[0], duplicate_in};
  end

  assign track_valid     = rst_n && valid_delay[1];
  assign track_reordered = reordered_delay[1];
  assign track_duplicate = duplicate_delay[1];

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // One match into the unit, and what the specification makes of it. The tracker finds a stream's first match
  // neither reordered nor duplicate, and never both for one match.
  task automatic send(input bit [3:0] stream, input longint ingress, input longint egress, input bit duplicate = 0);
    expected_t e;
    bit [31:0] latency;
    bit [31:0] jitter;
    bit [1:0]  tap;
    bit [31:0] seq;
    bit        reordered;

    if (duplicate && !last_known[stream]) fail($sformatf("test error: a duplicate on stream %0d before its first match", stream));
    tap       = 2'($urandom);
    seq       = $urandom;
    reordered = (duplicate || !last_known[stream]) ? 1'b0 : 1'($urandom);
    latency   = clip_latency(egress % dlm_model_pkg::TS_MOD, ingress % dlm_model_pkg::TS_MOD);
    if (latency == 32'hFFFF_FFFF) clipped++;

    e.stream      = stream;
    e.duplicate   = duplicate;
    e.record      = {stream, tap, reordered || duplicate, !last_known[stream] || duplicate, seq[23:0], latency};
    e.latency_bin = 5'(bin_of(latency, int'(latency_shift)));
    e.has_jitter  = last_known[stream] && !duplicate;
    jitter        = (latency >= last[stream]) ? latency - last[stream] : last[stream] - latency;
    e.jitter_bin  = 5'(bin_of(jitter, int'(jitter_shift)));
    if (!duplicate) begin
      last[stream]       = latency;
      last_known[stream] = 1'b1;
      bins_seen[e.latency_bin]++;
    end else begin
      duplicates++;
    end
    expected.push_back(e);
    if (e.has_jitter) jitter_expected.push_back(e);

    // Drive on the falling edge, because the simulator may otherwise let the
    // ungated stages see a change at the rising edge that made it.
    @(negedge clk);
    in_valid            <= 1'b1;
    reordered_in        <= reordered;
    duplicate_in        <= duplicate;
    in_match.stream     <= stream;
    in_match.tap        <= tap;
    in_match.seq        <= seq;
    in_match.ingress_ts <= TS_W'(ingress);
    in_match.egress_ts  <= TS_W'(egress);
    @(negedge clk);
    in_valid     <= 1'b0;
    duplicate_in <= 1'b0;
    @(negedge clk);
    match_count++;
  endtask

  // RESULT CHECKS
  // Every match gives a record. A duplicate gives nothing else, so its record stands alone.
  always @(posedge clk) begin
    if (rst_n && (record_valid || hist_lat_valid || stats_valid)) begin
      if (expected.size() == 0) begin
        fail($sformatf("result %h that no match explains", record_data));
      end else begin
        expected_t e;
        e = expected.pop_front();
        if (!record_valid) fail("record_valid is low beside a latency histogram or statistics update");
        if (record_data !== e.record)
          fail($sformatf("record %h, expected %h", record_data, e.record));
        if (e.duplicate) begin
          if (hist_lat_valid !== 1'b0)
            fail($sformatf("a duplicate of stream %0d updates the latency histogram (record %h)", e.stream, record_data));
          if (stats_valid !== 1'b0)
            fail($sformatf("a duplicate of stream %0d updates the statistics (record %h)", e.stream, record_data));
        end else begin
          if (hist_lat_valid !== 1'b1) fail($sformatf("no latency histogram update beside record %h", record_data));
          if (hist_lat_addr !== {e.stream, e.latency_bin})
            fail($sformatf("latency of %0d goes to bin %0d of stream %0d, expected bin %0d with shift %0d",
                           e.record[31:0], hist_lat_addr[4:0], hist_lat_addr[8:5], e.latency_bin, latency_shift));
          if (stats_valid !== 1'b1 || stats_stream !== e.stream || stats_latency !== e.record[31:0] ||
              stats_reordered !== e.record[57])
            fail($sformatf("statistics update %0d %0d %0d %0d, expected stream %0d latency %0d reordered %0d",
                           stats_valid, stats_stream, stats_latency, stats_reordered, e.stream, e.record[31:0],
                           e.record[57]));
        end
      end
    end
    if (rst_n && hist_jit_valid) begin
      if (jitter_expected.size() == 0) begin
        fail("a jitter update that no match explains");
      end else begin
        expected_t e;
        e = jitter_expected.pop_front();
        if (hist_jit_addr !== {e.stream, e.jitter_bin})
          fail($sformatf("jitter goes to bin %0d of stream %0d, expected bin %0d of stream %0d", hist_jit_addr[4:0],
                         hist_jit_addr[8:5], e.jitter_bin, e.stream));
      end
    end
  end

  // a latency whose leading one is the given bit, with random bits below it
  function automatic longint latency_in_bin(int bit_index);
    longint value;
    value = longint'({$urandom, $urandom}) & ((64'd1 << bit_index) - 1);
    return value | (64'd1 << bit_index);
  endfunction

  initial begin
    int     seed;
    longint ingress;

    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    errors          = 0;
    match_count     = 0;
    clipped         = 0;
    duplicates      = 0;
    rst_n           = 1'b0;
    init_start      = 1'b0;
    in_valid        = 1'b0;
    in_match        = '0;
    reordered_in    = 1'b0;
    duplicate_in    = 1'b0;
    valid_delay     = '0;
    reordered_delay = '0;
    duplicate_delay = '0;
    latency_shift   = '0;
    jitter_shift    = '0;
    for (int s = 0; s < N_STREAMS; s++) begin
      last[s]       = 0;
      last_known[s] = 1'b0;
    end
    for (int b = 0; b < 32; b++) bins_seen[b] = 0;
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // Duplicates on fresh streams, with the jitter shift at 0 so that each later jitter tells which latency it was
    // taken against. One right after a first match and far from its latency, then a match at that latency (jitter 0).
    latency_shift = 5'd2;
    jitter_shift  = 5'd0;
    send(4'd9, 64'd1000, 64'd1000 + 64'd5000);
    send(4'd9, 64'd2000, 64'd2000 + 64'd900_000, 1'b1);
    send(4'd9, 64'd3000, 64'd3000 + 64'd5000);
    send(4'd9, 64'd4000, 64'd4000 + 64'd5003);

    // back-to-back duplicates of one stream between two matches of one latency bin
    send(4'd10, 64'd100, 64'd100 + 64'd40_000);
    send(4'd10, 64'd100, 64'd100 + 64'd7, 1'b1);
    send(4'd10, 64'd100, 64'd100 + 64'hFFFF_FFFF_FF, 1'b1);
    send(4'd10, 64'd100, 64'd100 + 64'd40_100);

    // a duplicate of one stream between two matches of another, and one on each stream in turn
    send(4'd11, 64'd0, 64'd70_000);
    send(4'd12, 64'd0, 64'd70_000);
    send(4'd11, 64'd0, 64'd3, 1'b1);
    send(4'd12, 64'd0, 64'd70_016);
    send(4'd12, 64'd0, 64'd1 << 30, 1'b1);
    send(4'd11, 64'd0, 64'd70_032);
    send(4'd12, 64'd0, 64'd70_000);

    // every leading-one position of the 38-bit difference, unshifted and shifted, and differences of 0 and 1
    for (int pass = 0; pass < 3; pass++) begin
      repeat (6) @(posedge clk);
      latency_shift = (pass == 0) ? 5'd0 : (pass == 1) ? 5'd3 : 5'($urandom_range(1, 31));
      jitter_shift  = (pass == 0) ? 5'd0 : 5'($urandom_range(0, 31));
      for (int b = 0; b < TS_W; b++) begin
        ingress = longint'({$urandom, $urandom}) % dlm_model_pkg::TS_MOD;
        send(4'($urandom), ingress, ingress + latency_in_bin(b));
      end
      send(4'($urandom), 64'd1000, 64'd1000);
      send(4'($urandom), 64'd1000, 64'd1001);
    end

    // the clip: 2^32 and more, and a difference across the wrap of the 38-bit timestamp
    repeat (6) @(posedge clk);
    latency_shift = 5'd0;
    send(4'd5, 64'd7, 64'h1_0000_0007);
    send(4'd5, 64'd7, 64'h0_FFFF_FFFF + 64'd7);
    send(4'd6, 64'h3F_FFFF_FF00, 64'h40_0000_0100);
    send(4'd6, 64'h20_0000_0000, 64'h3F_FFFF_FFFF);

    // random streams, latencies and duplicates, the unit's last latencies kept in the bench
    for (int k = 0; k < 400; k++) begin
      bit [3:0] stream;
      if (k % 50 == 0) begin
        repeat (6) @(posedge clk);
        latency_shift = 5'($urandom_range(0, 20));
        jitter_shift  = 5'($urandom_range(0, 20));
      end
      stream  = 4'($urandom);
      ingress = longint'({$urandom, $urandom}) % dlm_model_pkg::TS_MOD;
      send(stream, ingress, ingress + latency_in_bin($urandom_range(0, 36)), last_known[stream] && ($urandom % 3 == 0));
    end

    repeat (10) @(posedge clk);
    if (duplicates < 100) fail($sformatf("only %0d duplicates were sent", duplicates));
    if (expected.size() != 0 || jitter_expected.size() != 0)
      fail($sformatf("%0d latency and %0d jitter results never came", expected.size(), jitter_expected.size()));
    for (int b = 24; b < 32; b++) begin
      if (bins_seen[b] == 0) fail($sformatf("no latency reached bin %0d", b));
    end
    if (clipped < 3) fail($sformatf("only %0d latencies were clipped", clipped));
    if (errors == 0) $display("PASS latency_tb: %0d matches, %0d clipped, %0d duplicates", match_count, clipped, duplicates);
    else $display("FAIL latency_tb: %0d errors", errors);
    $finish;
  end

endmodule
