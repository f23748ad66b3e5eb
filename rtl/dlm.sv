// One-way delay and loss measurement engine of a four-port probe.
//
// The number of tracked streams, 16 for the part dlm. The 8-stream part
// (dlm8) sets it by a define in its design file, because the bench
// instantiates dlm without a parameter override.
`ifndef DLM_N_STREAMS
`define DLM_N_STREAMS 16
`endif

module dlm #(
  parameter int N_STREAMS = `DLM_N_STREAMS
) (
  // WEST: taps, references and engine reset, in the PCS pin order
  input  logic [15:0] tap0_rxd,
  input  logic [1:0]  tap0_rxdv,
  input  logic        tap0_rxer,
  input  logic [15:0] tap1_rxd,
  input  logic [1:0]  tap1_rxdv,
  input  logic        tap1_rxer,
  input  logic        ref_1g,
  input  logic        ref_2g5,
  input  logic        rst_n,
  input  logic [15:0] tap2_rxd,
  input  logic [1:0]  tap2_rxdv,
  input  logic        tap2_rxer,
  input  logic [15:0] tap3_rxd,
  input  logic [1:0]  tap3_rxdv,
  input  logic        tap3_rxer,

  // EAST: host bus
  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic [15:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // EAST: record stream
  output logic        core_clk_out,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [63:0] rec_data,

  // NORTH: test
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  import dlm_pkg::*;

  localparam int HIST_DEPTH = N_STREAMS * 32;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // ---------------------------------------------------------------
  // CLOCKS AND RESETS
  // ---------------------------------------------------------------
  logic tap_clk;
  logic core_clk;
  logic apb_clk_int;
  logic mode_x_req;        // MODE register, apb domain
  logic mode_x_active;     // muxes settled on the X sources, apb domain
  logic mode_switching;    // a switch is in progress, apb domain
  logic mode_x_tap;        // tap_clk runs on ref_2g5
  logic tap_rst_n;
  logic core_rst_n;
  logic apb_rst_n_int;
  logic core_apb_reset;    // apb_rst_n seen in core_clk, synchronous clear
  logic tap_apb_reset;     // apb_rst_n seen in tap_clk, synchronous clear
  logic apb_core_reset;    // rst_n seen in apb_clk, synchronous clear

  dlm_clocks u_clocks (
    .ref_1g        (ref_1g),
    .ref_2g5       (ref_2g5),
    .apb_clk_pin   (apb_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk_int),
    .apb_rst_n     (apb_rst_n_int),
    .mode_x_req    (mode_x_req),
    .mode_x_active (mode_x_active),
    .mode_switching(mode_switching),
    .tap_clk       (tap_clk),
    .tap_mode_x    (mode_x_tap),
    .core_clk      (core_clk),
    .core_clk_out  (core_clk_out)
  );

  dlm_resets u_resets (
    .rst_n         (rst_n),
    .apb_rst_n_pin (apb_rst_n),
    .scan_mode     (scan_mode),
    .tap_clk       (tap_clk),
    .core_clk      (core_clk),
    .apb_clk       (apb_clk_int),
    .tap_rst_n     (tap_rst_n),
    .core_rst_n    (core_rst_n),
    .apb_rst_n     (apb_rst_n_int),
    .core_apb_reset(core_apb_reset),
    .tap_apb_reset (tap_apb_reset),
    .apb_core_reset(apb_core_reset)
  );

  // ---------------------------------------------------------------
  // TAP DOMAIN
  // ---------------------------------------------------------------
  logic [15:0]   rxd        [4];
  logic [1:0]    rxdv       [4];
  logic          rxer       [4];
  logic [7:0]    tap_roles;       // apb domain, qualified by tap_roles_en
  logic          tap_roles_en;
  logic [47:0]   time_now;
  logic [25:0]   coarse_gray;
  logic          time_load_toggle;  // core domain
  logic [47:0]   time_load_value;   // core domain, held
  tap_event_t    tap_event  [4];
  logic          tap_write  [4];
  logic          fifo_full  [4];

  assign rxd[0]  = tap0_rxd;
  assign rxd[1]  = tap1_rxd;
  assign rxd[2]  = tap2_rxd;
  assign rxd[3]  = tap3_rxd;
  assign rxdv[0] = tap0_rxdv;
  assign rxdv[1] = tap1_rxdv;
  assign rxdv[2] = tap2_rxdv;
  assign rxdv[3] = tap3_rxdv;
  assign rxer[0] = tap0_rxer;
  assign rxer[1] = tap1_rxer;
  assign rxer[2] = tap2_rxer;
  assign rxer[3] = tap3_rxer;

  dlm_timebase u_timebase (
    .clk         (tap_clk),
    .rst_n       (tap_rst_n),
    .scan_en     (scan_en),
    .mode_x      (mode_x_tap),
    .load_toggle (time_load_toggle),
    .load_value  (time_load_value),
    .time_now    (time_now),
    .coarse_gray (coarse_gray)
  );

  for (genvar t = 0; t < 4; t++) begin : g_tap
    dlm_tap u_tap (
      .clk         (tap_clk),
      .rst_n       (tap_rst_n),
      .scan_en     (scan_en),
      .mode_x      (mode_x_tap),
      .apb_reset   (tap_apb_reset),
      .role_en     (tap_roles_en),
      .role        (tap_roles[2*t +: 2]),
      .rxd         (rxd[t]),
      .rxdv        (rxdv[t]),
      .rxer        (rxer[t]),
      .time_now    (time_now),
      .fifo_full   (fifo_full[t]),
      .event_write (tap_write[t]),
      .event_data  (tap_event[t])
    );
  end

  // ---------------------------------------------------------------
  // EVENT FIFOS, tap_clk to core_clk
  // ---------------------------------------------------------------
  logic          head_valid [4];
  tap_event_t    head_data  [4];
  logic          head_pop   [4];

  for (genvar t = 0; t < 4; t++) begin : g_fifo
    dlm_event_fifo u_fifo (
      .wr_clk  (tap_clk),
      .wr_rst_n(tap_rst_n),
      .wr_valid(tap_write[t]),
      .wr_data (tap_event[t]),
      .wr_full (fifo_full[t]),
      .rd_clk  (core_clk),
      .rd_rst_n(core_rst_n),
      .rd_valid(head_valid[t]),
      .rd_data (head_data[t]),
      .rd_pop  (head_pop[t]),
      .scan_en (scan_en)
    );
  end

  // ---------------------------------------------------------------
  // CORE DOMAIN: arbiter and pending table
  // ---------------------------------------------------------------
  logic          engine_hold;     // no grants: clear drain, initialization
  logic          engine_discard;  // pop and drop every FIFO head
  logic          flush_urgent;    // a loss accumulator needs its flush frame
  logic [1:0]    frame_phase;
  logic          grant_valid;
  tap_event_t    grant_event;
  logic [1:0]    grant_tap;
  logic          cnt_untracked;
  logic [3:0]    cnt_fifo_drops;  // drops carried by events popped this cycle, summed
  logic [25:0]   coarse_now;
  logic [24:0]   age_timeout;
  logic          init_start;      // one-cycle start of the initialization sweep
  logic          pending_busy;
  logic          match_valid;
  match_t        match;
  logic [4:0]    loss_valid;
  logic [3:0]    loss_stream [5];
  logic          cnt_insert;
  logic          cnt_lookup;
  logic          cnt_unmatched;
  logic          cnt_evict;
  logic [2:0]    cnt_aged;

  dlm_arbiter #(
    .N_STREAMS(N_STREAMS)
  ) u_arbiter (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .hold          (engine_hold | flush_urgent),
    .discard       (engine_discard),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_pop      (head_pop),
    .frame_phase   (frame_phase),
    .grant_valid   (grant_valid),
    .grant_event   (grant_event),
    .grant_tap     (grant_tap),
    .cnt_untracked (cnt_untracked),
    .cnt_fifo_drops(cnt_fifo_drops)
  );

  // coarse time, Gray code from the tap domain
  logic [25:0] coarse_gray_core;

  for (genvar b = 0; b < 26; b++) begin : g_coarse_sync
    dlm_sync u_sync (
      .clk  (core_clk),
      .rst_n(core_rst_n),
      .d    (coarse_gray[b]),
      .q    (coarse_gray_core[b])
    );
  end

  always_comb begin
    for (int b = 0; b < 26; b++) begin
      coarse_now[b] = ^(coarse_gray_core >> b);
    end
  end

  dlm_pending u_pending (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .frame_phase  (frame_phase),
    .grant_valid  (grant_valid),
    .grant_event  (grant_event),
    .grant_tap    (grant_tap),
    .coarse_now   (coarse_now),
    .age_timeout  (age_timeout),
    .init_start   (init_start),
    .busy         (pending_busy),
    .match_valid  (match_valid),
    .match        (match),
    .loss_valid   (loss_valid),
    .loss_stream  (loss_stream),
    .cnt_insert   (cnt_insert),
    .cnt_lookup   (cnt_lookup),
    .cnt_unmatched(cnt_unmatched),
    .cnt_evict    (cnt_evict),
    .cnt_aged     (cnt_aged)
  );

  // ---------------------------------------------------------------
  // CORE DOMAIN: results
  // ---------------------------------------------------------------
  logic          track_valid;
  logic          track_reordered;
  logic          cnt_duplicate;
  logic [4:0]    latency_shift;
  logic [4:0]    jitter_shift;
  logic          duplicate_records_off;
  logic          hist_lat_valid;
  logic [8:0]    hist_lat_addr;
  logic          hist_jit_valid;
  logic [8:0]    hist_jit_addr;
  logic          stats_valid;
  logic [3:0]    stats_stream;
  logic [31:0]   stats_latency;
  logic          stats_reordered;
  logic          record_valid;
  logic [63:0]   record_data;
  logic          cnt_record_drop;

  dlm_seqtrack #(
    .N_STREAMS(N_STREAMS)
  ) u_seqtrack (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .init_start   (init_start),
    .scan_en      (scan_en),
    .in_valid     (match_valid),
    .in_stream    (match.stream),
    .in_seq       (match.seq),
    .out_valid    (track_valid),
    .out_reordered(track_reordered),
    .cnt_duplicate(cnt_duplicate)
  );

  dlm_latency #(
    .N_STREAMS(N_STREAMS)
  ) u_latency (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .init_start     (init_start),
    .scan_en        (scan_en),
    .latency_shift  (latency_shift),
    .jitter_shift   (jitter_shift),
    .in_valid       (match_valid),
    .in_match       (match),
    .track_valid    (track_valid),
    .track_reordered(track_reordered),
    .track_duplicate(cnt_duplicate),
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

  logic          hist_lat_host_req;
  logic          hist_jit_host_req;
  logic [8:0]    hist_host_addr;
  logic          hist_lat_host_ack;
  logic          hist_jit_host_ack;
  logic [31:0]   hist_lat_host_data;
  logic [31:0]   hist_jit_host_data;
  logic          hist_lat_busy;
  logic          hist_jit_busy;
  logic          stats_host_req;
  logic [6:0]    stats_host_addr;   // {stream, row, word}
  logic          stats_host_ack;
  logic [31:0]   stats_host_data;
  logic          stats_busy;

  dlm_hist #(
    .DEPTH(HIST_DEPTH)
  ) u_hist_latency (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .init_start(init_start),
    .busy      (hist_lat_busy),
    .upd_valid (hist_lat_valid),
    .upd_addr  (hist_lat_addr[$clog2(HIST_DEPTH)-1:0]),
    .host_req  (hist_lat_host_req),
    .host_addr (hist_host_addr[$clog2(HIST_DEPTH)-1:0]),
    .host_ack  (hist_lat_host_ack),
    .host_data (hist_lat_host_data)
  );

  dlm_hist #(
    .DEPTH(HIST_DEPTH)
  ) u_hist_jitter (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .init_start(init_start),
    .busy      (hist_jit_busy),
    .upd_valid (hist_jit_valid),
    .upd_addr  (hist_jit_addr[$clog2(HIST_DEPTH)-1:0]),
    .host_req  (hist_jit_host_req),
    .host_addr (hist_host_addr[$clog2(HIST_DEPTH)-1:0]),
    .host_ack  (hist_jit_host_ack),
    .host_data (hist_jit_host_data)
  );

  dlm_stats #(
    .N_STREAMS(N_STREAMS)
  ) u_stats (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .init_start   (init_start),
    .busy         (stats_busy),
    .upd_valid    (stats_valid),
    .upd_stream   (stats_stream),
    .upd_latency  (stats_latency),
    .upd_reordered(stats_reordered),
    .loss_valid   (loss_valid),
    .loss_stream  (loss_stream),
    .flush_urgent (flush_urgent),
    .host_req     (stats_host_req),
    .host_addr    (stats_host_addr),
    .host_ack     (stats_host_ack),
    .host_data    (stats_host_data)
  );

  dlm_record u_record (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .in_valid (record_valid),
    .in_data  (record_data),
    .drop_duplicates(duplicate_records_off),
    .rec_valid(rec_valid),
    .rec_ready(rec_ready),
    .rec_data (rec_data),
    .cnt_drop (cnt_record_drop)
  );

  // ---------------------------------------------------------------
  // HOST INTERFACE
  // ---------------------------------------------------------------
  logic          host_req_toggle;   // apb domain
  logic [15:0]   host_addr;         // apb domain, held
  logic          host_write;        // apb domain, held
  logic [31:0]   host_wdata;        // apb domain, held
  logic          host_ack_toggle;   // core domain
  logic [31:0]   host_rdata;        // core domain, held
  logic          host_error;        // core domain, held

  dlm_apb #(
    .N_STREAMS(N_STREAMS)
  ) u_apb (
    .clk            (apb_clk_int),
    .rst_n          (apb_rst_n_int),
    .scan_en        (scan_en),
    .core_reset     (apb_core_reset),
    .paddr          (apb_paddr),
    .psel           (apb_psel),
    .penable        (apb_penable),
    .pwrite         (apb_pwrite),
    .pwdata         (apb_pwdata),
    .prdata         (apb_prdata),
    .pready         (apb_pready),
    .pslverr        (apb_pslverr),
    .mode_x_req     (mode_x_req),
    .mode_x_active  (mode_x_active),
    .mode_switching (mode_switching),
    .tap_roles      (tap_roles),
    .tap_roles_en   (tap_roles_en),
    .req_toggle     (host_req_toggle),
    .req_addr       (host_addr),
    .req_write      (host_write),
    .req_wdata      (host_wdata),
    .ack_toggle     (host_ack_toggle),
    .ack_rdata      (host_rdata),
    .ack_error      (host_error)
  );

  dlm_regs #(
    .N_STREAMS(N_STREAMS)
  ) u_regs (
    .clk               (core_clk),
    .rst_n             (core_rst_n),
    .apb_reset         (core_apb_reset),
    .scan_en           (scan_en),
    .req_toggle        (host_req_toggle),
    .req_addr          (host_addr),
    .req_write         (host_write),
    .req_wdata         (host_wdata),
    .ack_toggle        (host_ack_toggle),
    .ack_rdata         (host_rdata),
    .ack_error         (host_error),
    .engine_hold       (engine_hold),
    .engine_discard    (engine_discard),
    .init_start        (init_start),
    .init_busy         (pending_busy | hist_lat_busy | hist_jit_busy | stats_busy),
    .latency_shift     (latency_shift),
    .jitter_shift      (jitter_shift),
    .duplicate_records_off(duplicate_records_off),
    .age_timeout       (age_timeout),
    .coarse_now        (coarse_now),
    .time_load_toggle  (time_load_toggle),
    .time_load_value   (time_load_value),
    .hist_lat_host_req (hist_lat_host_req),
    .hist_jit_host_req (hist_jit_host_req),
    .hist_host_addr    (hist_host_addr),
    .hist_lat_host_ack (hist_lat_host_ack),
    .hist_jit_host_ack (hist_jit_host_ack),
    .hist_lat_host_data(hist_lat_host_data),
    .hist_jit_host_data(hist_jit_host_data),
    .stats_host_req    (stats_host_req),
    .stats_host_addr   (stats_host_addr),
    .stats_host_ack    (stats_host_ack),
    .stats_host_data   (stats_host_data),
    .cnt_untracked     (cnt_untracked),
    .cnt_fifo_drops    (cnt_fifo_drops),
    .cnt_insert        (cnt_insert),
    .cnt_lookup        (cnt_lookup),
    .cnt_match         (match_valid),
    .cnt_unmatched     (cnt_unmatched),
    .cnt_evict         (cnt_evict),
    .cnt_aged          (cnt_aged),
    .cnt_duplicate     (cnt_duplicate),
    .cnt_record_drop   (cnt_record_drop)
  );

endmodule
