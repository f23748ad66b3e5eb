// Latency and jitter of each match, their histogram bins, and the statistics and record words.
module dlm_latency
  import dlm_pkg::*;
#(
  parameter int N_STREAMS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                init_start,
  input  logic                scan_en,
  input  logic [4:0]          latency_shift,
  input  logic [4:0]          jitter_shift,
  input  logic                in_valid,
  input  match_t              in_match,
  input  logic                track_valid,
  input  logic                track_reordered,
  input  logic                track_duplicate,
  output logic                hist_lat_valid,
  output logic [8:0]          hist_lat_addr,
  output logic                hist_jit_valid,
  output logic [8:0]          hist_jit_addr,
  output logic                stats_valid,
  output logic [STREAM_W-1:0] stats_stream,
  output logic [31:0]         stats_latency,
  output logic                stats_reordered,
  output logic                record_valid,
  output logic [63:0]         record_data
);

  localparam int SW = $clog2(N_STREAMS);

  // position of the leading one after the shift, 0 for a shifted value of 0 or 1
  function automatic logic [BIN_W-1:0] bin_of(input logic [31:0] value, input logic [4:0] shift);
    logic [31:0]      shifted;
    logic [BIN_W-1:0] bin;
    shifted = value >> shift;
    bin     = '0;
    for (int i = 1; i < 32; i++) begin
      if (shifted[i]) begin
        bin = BIN_W'(i);
      end
    end
    return bin;
  endfunction

  // MATCH STAGE
  logic                match_valid;
  logic [STREAM_W-1:0] match_stream;
  logic [1:0]          match_tap;
  logic [23:0]         match_seq;
  logic [TS_W-1:0]     match_ingress;
  logic [TS_W-1:0]     match_egress;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
    end else begin
      match_valid <= in_valid;
    end
  end

  logic match_clk;

  dlm_clk_gate u_gate_match (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_stream  <= in_match.stream;
    match_tap     <= in_match.tap;
    match_seq     <= in_match.seq[23:0];
    match_ingress <= in_match.ingress_ts;
    match_egress  <= in_match.egress_ts;
  end

  // latency, clipped to 32 bits
  logic [TS_W-1:0] elapsed;
  logic [31:0]     latency;

  assign elapsed = match_egress - match_ingress;
  assign latency = (elapsed[TS_W-1:32] != '0) ? 32'hFFFF_FFFF : elapsed[31:0];

  // MEASURE STAGE
  // This stage lines up with the tracker's result for the same match.
  logic                measure_valid;
  logic [STREAM_W-1:0] measure_stream;
  logic [1:0]          measure_tap;
  logic [23:0]         measure_seq;
  logic [31:0]         measure_latency;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measure_valid <= 1'b0;
    end else begin
      measure_valid <= match_valid;
    end
  end

  logic measure_clk;

  dlm_clk_gate u_gate_measure (
    .clk        (clk),
    .enable     (match_valid),
    .test_enable(scan_en),
    .gated_clk  (measure_clk)
  );

  always_ff @(posedge measure_clk) begin
    measure_stream  <= match_stream;
    measure_tap     <= match_tap;
    measure_seq     <= match_seq;
    measure_latency <= latency;
  end

  // last latency per stream
  // A duplicate leaves the stream's state as it is, so the next match's
  // jitter is taken against the last latency that was not a duplicate.
  logic                 measure_update;
  logic [N_STREAMS-1:0] last_known;
  logic [N_STREAMS-1:0][31:0] last_latency;
  logic                 stream_first;
  logic [31:0]          previous;
  logic [32:0]          rise;
  logic [32:0]          fall;
  logic [31:0]          jitter;
  logic                 known_enable;
  logic                 known_clk;

  assign stream_first = !last_known[measure_stream[SW-1:0]];
  assign previous     = last_latency[measure_stream[SW-1:0]];
  assign rise         = {1'b0, measure_latency} - {1'b0, previous};
  assign fall         = {1'b0, previous} - {1'b0, measure_latency};
  assign jitter       = rise[32] ? fall[31:0] : rise[31:0];

  assign measure_update = measure_valid && !track_duplicate;

  assign known_enable = init_start || measure_valid;

  dlm_clk_gate u_gate_known (
    .clk        (clk),
    .enable     (known_enable),
    .test_enable(scan_en),
    .gated_clk  (known_clk)
  );

  always_ff @(posedge known_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_known <= '0;
    end else if (init_start) begin
      last_known <= '0;
    end else begin
      last_known[measure_stream[SW-1:0]] <= 1'b1;
    end
  end

  for (genvar s = 0; s < N_STREAMS; s++) begin : g_stream
    logic last_enable;
    logic last_clk;

    assign last_enable = measure_update && measure_stream == STREAM_W'(s);

    dlm_clk_gate u_gate_last (
      .clk        (clk),
      .enable     (last_enable),
      .test_enable(scan_en),
      .gated_clk  (last_clk)
    );

    always_ff @(posedge last_clk) begin
      last_latency[s] <= measure_latency;
    end
  end

  // RESULT STAGE
  // Statistics, record and latency histogram outputs come straight from here.
  // A duplicate sets both the reordered and the first flag, a pair that no
  // other match gives, since a stream's first match is never reordered.
  logic                result_valid;
  logic                result_jitter_valid;
  logic [STREAM_W-1:0] result_stream;
  logic [1:0]          result_tap;
  logic [23:0]         result_seq;
  logic [31:0]         result_latency;
  logic [31:0]         result_jitter;
  logic [BIN_W-1:0]    result_latency_bin;
  logic                result_reordered;
  logic                result_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid        <= 1'b0;
      result_jitter_valid <= 1'b0;
    end else begin
      result_valid        <= measure_valid;
      result_jitter_valid <= measure_update && !stream_first;
    end
  end

  logic result_clk;

  dlm_clk_gate u_gate_result (
    .clk        (clk),
    .enable     (measure_valid),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_stream      <= measure_stream;
    result_tap         <= measure_tap;
    result_seq         <= measure_seq;
    result_latency     <= measure_latency;
    result_jitter      <= jitter;
    result_latency_bin <= bin_of(measure_latency, latency_shift);
    result_reordered   <= track_reordered || track_duplicate;
    result_first       <= stream_first || track_duplicate;
  end

  logic result_duplicate;

  assign result_duplicate = result_reordered && result_first;

  assign hist_lat_valid  = result_valid && !result_duplicate;
  assign hist_lat_addr   = {result_stream, result_latency_bin};
  assign stats_valid     = result_valid && !result_duplicate;
  assign stats_stream    = result_stream;
  assign stats_latency   = result_latency;
  assign stats_reordered = result_reordered;
  assign record_valid    = result_valid;
  assign record_data     = {result_stream, result_tap, result_reordered, result_first, result_seq, result_latency};

  // JITTER BIN STAGE
  logic                jitter_valid;
  logic [STREAM_W-1:0] jitter_stream;
  logic [BIN_W-1:0]    jitter_bin;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      jitter_valid <= 1'b0;
    end else begin
      jitter_valid <= result_jitter_valid;
    end
  end

  logic jitter_clk;

  dlm_clk_gate u_gate_jitter (
    .clk        (clk),
    .enable     (result_jitter_valid),
    .test_enable(scan_en),
    .gated_clk  (jitter_clk)
  );

  always_ff @(posedge jitter_clk) begin
    jitter_stream <= result_stream;
    jitter_bin    <= bin_of(result_jitter, jitter_shift);
  end

  assign hist_jit_valid = jitter_valid;
  assign hist_jit_addr  = {jitter_stream, jitter_bin};

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      tracker_aligned: assert (track_valid == measure_valid);
      stream_tracked: assert (!in_valid || 32'(in_match.stream) < N_STREAMS);
    end
  end

endmodule
