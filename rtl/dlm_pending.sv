// Pending table of four ways over 512 sets, with its event pipeline and initialization.
module dlm_pending
  import dlm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [1:0]          frame_phase,
  input  logic                grant_valid,
  input  tap_event_t          grant_event,
  input  logic [1:0]          grant_tap,
  input  logic [COARSE_W-1:0] coarse_now,
  input  logic [24:0]         age_timeout,
  input  logic                init_start,
  output logic                busy,
  output logic                match_valid,
  output match_t              match,
  output logic [4:0]          loss_valid,
  output logic [STREAM_W-1:0] loss_stream [5],
  output logic                cnt_insert,
  output logic                cnt_lookup,
  output logic                cnt_unmatched,
  output logic                cnt_evict,
  output logic [2:0]          cnt_aged
);

  localparam int WAYS = 4;

  // COARSE TIME
  // The Gray decode in front of coarse_now is a long XOR chain, so the sweep
  // compares against a registered copy. Only the sweep's decision in phase 0
  // reads it, so it loads at the end of phase 2.
  logic [COARSE_W-1:0] coarse_time;
  logic                coarse_enable;
  logic                coarse_clk;
  logic                aging_on;

  assign coarse_enable = frame_phase == 2'd2;

  dlm_clk_gate u_gate_coarse (
    .clk        (clk),
    .enable     (coarse_enable),
    .test_enable(scan_en),
    .gated_clk  (coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_time <= coarse_now;
  end

  assign aging_on = age_timeout != '0;

  // INITIALIZATION
  logic                        init_active;
  logic                        table_ready;
  logic [WAYS-1:0][SET_W-1:0]  sweep_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_active <= 1'b0;
      table_ready <= 1'b0;
    end else if (init_start) begin
      init_active <= 1'b1;
      table_ready <= 1'b0;
    end else if (init_active && sweep_set[0] == '1) begin  // last write
      init_active <= 1'b0;
      table_ready <= 1'b1;
    end
  end

  assign busy = init_start || init_active;

  // EVENT REGISTERS
  // The next grant loads them at the end of the match cycle at the earliest,
  // so the match fields are taken from them.
  logic                event_active;
  logic                event_insert;
  logic                write_valid;
  logic [SET_W-1:0]    read_set;
  logic [SET_W-1:0]    event_set;
  logic [STREAM_W-1:0] event_stream;
  logic [SEQ_W-1:0]    event_seq;
  logic [TS_W-1:0]     event_ts;
  logic [1:0]          event_tap;

  assign read_set = sig_set(grant_event.stream, grant_event.seq);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_active <= 1'b0;
      event_insert <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      if (grant_valid) begin
        event_active <= 1'b1;
        event_insert <= !grant_event.egress;
      end else if (frame_phase == 2'd2) begin
        event_active <= 1'b0;
      end
      write_valid <= frame_phase == 2'd1 && event_active && event_insert;
    end
  end

  logic event_clk;

  dlm_clk_gate u_gate_event (
    .clk        (clk),
    .enable     (grant_valid),
    .test_enable(scan_en),
    .gated_clk  (event_clk)
  );

  always_ff @(posedge event_clk or negedge rst_n) begin
    if (!rst_n) begin
      event_set <= '0;
      event_stream <= '0;
      event_seq <= '0;
      event_ts <= '0;
      event_tap <= 2'd0;
    end else begin
      event_set <= read_set;
      event_stream <= grant_event.stream[STREAM_W-1:0];
      event_seq <= grant_event.seq;
      event_ts <= grant_event.ts;
      event_tap <= grant_tap;
    end
  end

  // BANKS
  logic [WAYS-1:0]                way_valid;
  logic [WAYS-1:0]                way_match;
  logic [WAYS-1:0][STREAM_W-1:0]  way_stream;
  logic [WAYS-1:0][TS_W-1:0]      way_ts;
  logic [WAYS-1:0]                write_enable;
  logic [WAYS-1:0]                aged;
  logic [WAYS-1:0]                bank_loss_valid;
  logic [WAYS-1:0][STREAM_W-1:0]  bank_loss_stream;

  dlm_pending_bank u_bank [WAYS-1:0] (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .frame_phase (frame_phase),
    .init_start  (init_start),
    .init_active (init_active),
    .sweep_run   (table_ready),
    .read_enable (grant_valid),
    .read_set    (read_set),
    .event_active(event_active),
    .event_set   (event_set),
    .event_stream(event_stream),
    .event_tag   (sig_tag(event_seq)),
    .event_ts    (event_ts),
    .write_valid (write_valid),
    .write_enable(write_enable),
    .coarse_time (coarse_time),
    .age_timeout (age_timeout),
    .aging_on    (aging_on),
    .way_valid   (way_valid),
    .way_match   (way_match),
    .way_stream  (way_stream),
    .way_ts      (way_ts),
    .aged        (aged),
    .loss_valid  (bank_loss_valid),
    .loss_stream (bank_loss_stream),
    .sweep_set   (sweep_set)
  );

  // WAY CHOICE
  // The read register, the compare in the bank, this choice and the memory
  // enable back in the bank share one cycle, the one long path of the unit.
  function automatic logic [WAYS-1:0] lowest(input logic [WAYS-1:0] ways);
    logic taken;
    taken = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      lowest[w] = ways[w] && !taken;
      taken = taken || ways[w];
    end
  endfunction

  logic [1:0]      evict_count;
  logic            event_finish;
  logic            any_free;
  logic            any_match;
  logic [WAYS-1:0] match_way;
  logic [WAYS-1:0] insert_way;
  logic            evict;

  assign event_finish = event_active && frame_phase == 2'd2;
  assign any_free = way_valid != '1;
  assign any_match = way_match != '0;
  assign match_way = lowest(way_match);
  assign insert_way = any_free ? lowest(~way_valid) : WAYS'(1) << evict_count;
  assign write_enable = !event_finish ? '0 : event_insert ? insert_way : match_way;
  assign evict = event_finish && event_insert && !any_free;

  // RESULTS
  logic [TS_W-1:0]     matched_ts;
  logic [TS_W-1:0]     ingress_ts;
  logic                evict_loss;
  logic [STREAM_W-1:0] evict_stream;

  always_comb begin
    matched_ts = '0;
    for (int w = 0; w < WAYS; w++) begin
      if (match_way[w]) begin
        matched_ts = matched_ts | way_ts[w];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      match_valid <= 1'b0;
      cnt_insert <= 1'b0;
      cnt_lookup <= 1'b0;
      cnt_unmatched <= 1'b0;
      cnt_evict <= 1'b0;
      evict_loss <= 1'b0;
      cnt_aged <= 3'd0;
    end else begin
      match_valid <= event_finish && !event_insert && any_match;
      cnt_insert <= event_finish && event_insert;
      cnt_lookup <= event_finish && !event_insert;
      cnt_unmatched <= event_finish && !event_insert && !any_match;
      cnt_evict <= evict;
      evict_loss <= evict;
      cnt_aged <= 3'(aged[0]) + 3'(aged[1]) + 3'(aged[2]) + 3'(aged[3]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evict_count <= 2'd0;
      evict_stream <= '0;
    end else if (init_start) begin
      evict_count <= 2'd0;
    end else if (evict) begin
      evict_count <= evict_count + 2'd1;
      evict_stream <= way_stream[evict_count];
    end
  end

  logic ingress_enable;
  logic ingress_clk;

  assign ingress_enable = event_finish && !event_insert;

  dlm_clk_gate u_gate_ingress (
    .clk        (clk),
    .enable     (ingress_enable),
    .test_enable(scan_en),
    .gated_clk  (ingress_clk)
  );

  always_ff @(posedge ingress_clk or negedge rst_n) begin
    if (!rst_n) begin
      ingress_ts <= '0;
    end else begin
      ingress_ts <= matched_ts;
    end
  end

  assign match.tap = event_tap;
  assign match.stream = event_stream;
  assign match.seq = event_seq;
  assign match.ingress_ts = ingress_ts;
  assign match.egress_ts = event_ts;

  assign loss_valid = {evict_loss, bank_loss_valid};

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      loss_stream[w] = bank_loss_stream[w];
    end
    loss_stream[WAYS] = evict_stream;
  end

  // CHECKS
  always @(posedge clk) begin
    if (rst_n) begin
      grant_in_first_phase: assert (!grant_valid || frame_phase == 2'd0);
      grant_after_init: assert (!grant_valid || (table_ready && !init_start));
      grant_tracked: assert (!grant_valid || grant_event.stream < SID_W'(2 ** STREAM_W));
      init_when_idle: assert (!init_start || !(event_active || grant_valid));
      one_way_written: assert ((write_enable & (write_enable - 1'b1)) == '0);
    end
  end

endmodule
