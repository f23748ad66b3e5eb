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
  } expected_t;

  expected_t expected [$];
  expected_t jitter_expected [$];
  int        errors;
  int        match_count;
  int        bins_seen [32];
  int        clipped;               // latencies of 0xFFFF_FFFF
  bit [31:0] last [N_STREAMS];
  bit        last_known [N_STREAMS];

  // the tracker's answer lines up with the measure stage, two cycles after the match
  logic [1:0] valid_delay;
  logic [1:0] reordered_delay;
  logic       reordered_in;

  always @(posedge clk) begin
    valid_delay     <= {valid_delay[0], in_valid};
    reordered_delay <= {reordered_delay[0], reordered_in};
  end

  assign track_valid     = rst_n && valid_delay[1];
  assign track_reordered = reordered_delay[1];

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // one match into the unit, and what the specification makes of it
  task automatic send(input bit [3:0] stream, input longint ingress, input longint egress);
    expected_t e;
    bit [31:0] latency;
    bit [31:0] jitter;
    bit [1:0]  tap;
    bit [31:0] seq;
    bit        reordered;

    tap       = 2'($urandom);
    seq       = $urandom;
    reordered = 1'($urandom);
    latency   = clip_latency(egress % dlm_model_pkg::TS_MOD, ingress % dlm_model_pkg::TS_MOD);
    if (latency == 32'hFFFF_FFFF) clipped++;

    e.stream      = stream;
    e.record      = {stream, tap, reordered, !last_known[stream], seq[23:0], latency};
    e.latency_bin = 5'(bin_of(latency, int'(latency_shift)));
    e.has_jitter  = last_known[stream];
    jitter        = (latency >= last[stream]) ? latency - last[stream] : last[stream] - latency;
    e.jitter_bin  = 5'(bin_of(jitter, int'(jitter_shift)));
    last[stream]       = latency;
    last_known[stream] = 1'b1;
    expected.push_back(e);
    if (e.has_jitter) jitter_expected.push_back(e);
    bins_seen[e.latency_bin]++;

    // Drive on the falling edge, because the simulator may otherwise let the
    // ungated stages see a change at the rising edge that made it.
    @(negedge clk);
    in_valid            <= 1'b1;
    reordered_in        <= reordered;
    in_match.stream     <= stream;
    in_match.tap        <= tap;
    in_match.seq        <= seq;
    in_match.ingress_ts <= TS_W'(ingress);
    in_match.egress_ts  <= TS_W'(egress);
    @(negedge clk);
    in_valid <= 1'b0;
    @(negedge clk);
    match_count++;
  endtask

  // RESULT CHECKS
  always @(posedge clk) begin
    if (rst_n && hist_lat_valid) begin
      if (expected.size() == 0) begin
        fail($sformatf("result %h that no match explains", record_data));
      end else begin
        expected_t e;
        e = expected.pop_front();
        if (record_data !== e.record)
          fail($sformatf("record %h, expected %h", record_data, e.record));
        if (hist_lat_addr !== {e.stream, e.latency_bin})
          fail($sformatf("latency of %0d goes to bin %0d of stream %0d, expected bin %0d with shift %0d",
                         e.record[31:0], hist_lat_addr[4:0], hist_lat_addr[8:5], e.latency_bin, latency_shift));
        if (!stats_valid || stats_stream !== e.stream || stats_latency !== e.record[31:0] || stats_reordered !== e.record[57])
          fail($sformatf("statistics update %0d %0d %0d %0d, expected stream %0d latency %0d reordered %0d",
                         stats_valid, stats_stream, stats_latency, stats_reordered, e.stream, e.record[31:0], e.record[57]));
        if (!record_valid) fail("record_valid is low beside a latency histogram update");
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
    rst_n           = 1'b0;
    init_start      = 1'b0;
    in_valid        = 1'b0;
    in_match        = '0;
    reordered_in    = 1'b0;
    valid_delay     = '0;
    reordered_delay = '0;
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

    repeat (10) @(posedge clk);
    if (expected.size() != 0 || jitter_expected.size() != 0)
      fail($sformatf("%0d latency and %0d jitter results never came", expected.size(), jitter_expected.size()));
    for (int b = 24; b < 32; b++) begin
      if (bins_seen[b] == 0) fail($sformatf("no latency reached bin %0d", b));
    end
    if (clipped < 3) fail($sformatf("only %0d latencies were clipped", clipped));
    if (errors == 0) $display("PASS latency_tb: %0d matches, %0d clipped", match_count, clipped);
    else $display("FAIL latency_tb: %0d errors", errors);
    $finish;
  end

endmodule
