// Sequence tracker: per stream the highest sequence number and a 32-bit receive window.
module dlm_seqtrack
  import dlm_pkg::*;
#(
  parameter int N_STREAMS = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                init_start,
  input  logic                scan_en,
  input  logic                in_valid,
  input  logic [STREAM_W-1:0] in_stream,
  input  logic [SEQ_W-1:0]    in_seq,
  output logic                out_valid,
  output logic                out_reordered,
  output logic                cnt_duplicate
);

  localparam int SW = $clog2(N_STREAMS);

  // STREAM STATE
  logic [N_STREAMS-1:0] known;
  logic [N_STREAMS-1:0][SEQ_W-1:0] highest;
  logic [N_STREAMS-1:0][31:0]      window;

  // LOOKUP STAGE
  logic                lookup_valid;
  logic [STREAM_W-1:0] lookup_stream;
  logic [SEQ_W-1:0]    lookup_seq;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= in_valid;
    end
  end

  logic lookup_clk;

  dlm_clk_gate u_gate_lookup (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .gated_clk  (lookup_clk)
  );

  always_ff @(posedge lookup_clk) begin
    lookup_stream <= in_stream;
    lookup_seq    <= in_seq;
  end

  // CLASSIFY STAGE
  // The distance is taken against the highest number in the lookup stage, and
  // the window and valid bit are read again here. That is safe because a
  // stream's state is written at the end of this stage and matches come at
  // most once per three cycles.
  logic                classify_valid;
  logic [STREAM_W-1:0] classify_stream;
  logic [SEQ_W-1:0]    classify_seq;
  logic [SEQ_W-1:0]    distance;  // (seq - highest) mod 2^32

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      classify_valid <= 1'b0;
    end else begin
      classify_valid <= lookup_valid;
    end
  end

  logic classify_clk;

  dlm_clk_gate u_gate_classify (
    .clk        (clk),
    .enable     (lookup_valid),
    .test_enable(scan_en),
    .gated_clk  (classify_clk)
  );

  always_ff @(posedge classify_clk) begin
    classify_stream <= lookup_stream;
    classify_seq    <= lookup_seq;
    distance        <= lookup_seq - highest[lookup_stream[SW-1:0]];
  end

  logic        stream_known;
  logic [31:0] stream_window;
  logic        same;
  logic        ahead;
  logic        behind;
  logic        near;         // behind by 1 to 31
  logic [4:0]  back;         // (highest - seq) mod 32
  logic        seen;
  logic [31:0] window_next;

  assign stream_known  = known[classify_stream[SW-1:0]];
  assign stream_window = window[classify_stream[SW-1:0]];
  assign same          = distance == '0;
  assign ahead         = !distance[31] && !same;
  assign behind        = distance[31];
  assign near          = (&distance[31:5]) && (|distance[4:0]);
  assign back          = 5'd0 - distance[4:0];
  assign seen          = stream_window[back];

  always_comb begin
    window_next = stream_window;
    if (!stream_known) begin
      window_next = 32'd1;
    end else if (ahead) begin
      window_next = 32'd1;
      if (distance[31:5] == '0) begin
        window_next = (stream_window << distance[4:0]) | 32'd1;
      end
    end else if (behind && near) begin
      window_next = stream_window | (32'd1 << back);
    end
  end

  assign out_valid     = classify_valid;
  assign out_reordered = classify_valid && stream_known && behind && !(near && seen);
  assign cnt_duplicate = classify_valid && stream_known && (same || (behind && near && seen));

  // STATE UPDATE
  logic known_enable;
  logic known_clk;

  assign known_enable = init_start || classify_valid;

  dlm_clk_gate u_gate_known (
    .clk        (clk),
    .enable     (known_enable),
    .test_enable(scan_en),
    .gated_clk  (known_clk)
  );

  always_ff @(posedge known_clk or negedge rst_n) begin
    if (!rst_n) begin
      known <= '0;
    end else if (init_start) begin
      known <= '0;
    end else begin
      known[classify_stream[SW-1:0]] <= 1'b1;
    end
  end

  // The highest number has its own gate because it moves only on a stream's
  // first match or a frame ahead.
  for (genvar s = 0; s < N_STREAMS; s++) begin : g_stream
    logic window_enable;
    logic highest_enable;
    logic window_clk;
    logic highest_clk;

    assign window_enable  = classify_valid && classify_stream == STREAM_W'(s);
    assign highest_enable = window_enable && (ahead || !stream_known);

    dlm_clk_gate u_gate_window (
      .clk        (clk),
      .enable     (window_enable),
      .test_enable(scan_en),
      .gated_clk  (window_clk)
    );

    dlm_clk_gate u_gate_highest (
      .clk        (clk),
      .enable     (highest_enable),
      .test_enable(scan_en),
      .gated_clk  (highest_clk)
    );

    always_ff @(posedge window_clk) begin
      window[s] <= window_next;
    end

    always_ff @(posedge highest_clk) begin
      highest[s] <= classify_seq;
    end
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      match_spacing: assert (!in_valid || !(lookup_valid || classify_valid));
      stream_tracked: assert (!in_valid || 32'(in_stream) < N_STREAMS);
    end
  end

endmodule
