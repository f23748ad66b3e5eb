`timescale 1ns/1ps

module dlm_tb;

  import dlm_model_pkg::*;

  // ---------------------------------------------------------------
  // RUN SETTINGS
  // ---------------------------------------------------------------
  string  test_name;
  int     seed;
  real    ref_1g_period;
  int     errors;
  int     n_streams;
  dlm_model model;

  // streams of the part that was built, from the define that chooses it
`ifdef DLM_N_STREAMS
  localparam int PART_STREAMS = `DLM_N_STREAMS;
`else
  localparam int PART_STREAMS = MAX_STREAMS;
`endif

  localparam real REF_2G5_PERIOD = 6.4;
  localparam real APB_PERIOD     = 20.0;
  localparam real SCAN_PERIOD    = 40.0;
  localparam longint UNITS_PER_NS = 10;     // time counter, 100 ps units

  // ---------------------------------------------------------------
  // PINS
  // ---------------------------------------------------------------
  logic        ref_1g;
  logic        ref_2g5;
  logic        rst_n;
  logic        apb_clk;
  logic        apb_rst_n;
  logic [15:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         core_clk_out;
  wire         rec_valid;
  logic        rec_ready;
  wire  [63:0] rec_data;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;
  logic [15:0] rxd  [4];
  logic [1:0]  rxdv [4];
  logic        rxer [4];

  dlm dut (
    .tap0_rxd    (rxd[0]),
    .tap0_rxdv   (rxdv[0]),
    .tap0_rxer   (rxer[0]),
    .tap1_rxd    (rxd[1]),
    .tap1_rxdv   (rxdv[1]),
    .tap1_rxer   (rxer[1]),
    .ref_1g      (ref_1g),
    .ref_2g5     (ref_2g5),
    .rst_n       (rst_n),
    .tap2_rxd    (rxd[2]),
    .tap2_rxdv   (rxdv[2]),
    .tap2_rxer   (rxer[2]),
    .tap3_rxd    (rxd[3]),
    .tap3_rxdv   (rxdv[3]),
    .tap3_rxer   (rxer[3]),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_paddr   (apb_paddr),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .core_clk_out(core_clk_out),
    .rec_valid   (rec_valid),
    .rec_ready   (rec_ready),
    .rec_data    (rec_data),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ---------------------------------------------------------------
  // REPORTING
  // ---------------------------------------------------------------
  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL [%s] %.3f us: %s", test_name, $realtime / 1000.0, message);
  endfunction

  function automatic void check_value(string what, longint got, longint expected);
    if (got != expected) fail($sformatf("%s is %0d (0x%0h), expected %0d (0x%0h)", what, got, got, expected, expected));
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) return low;
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom % 100) < percent;
  endfunction

  // ---------------------------------------------------------------
  // CLOCKS
  // ---------------------------------------------------------------
  bit  clocks_started;
  real apb_slip;   // added once to the next apb_clk phase, which moves its edges against the references

  function automatic real take_apb_slip();
    real slip;
    slip     = apb_slip;
    apb_slip = 0.0;
    return slip;
  endfunction

  initial begin
    ref_1g  = 0;
    ref_2g5 = 0;
    apb_clk = 0;
    scan_clk = 0;
    wait (clocks_started);
    fork
      forever #(ref_1g_period / 2.0) ref_1g = ~ref_1g;
      begin
        #(real'(random_range(0, 63)) / 10.0);
        forever #(REF_2G5_PERIOD / 2.0) ref_2g5 = ~ref_2g5;
      end
      begin
        #(real'(random_range(0, 199)) / 10.0);
        forever #(APB_PERIOD / 2.0 + take_apb_slip()) apb_clk = ~apb_clk;
      end
      forever #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;
    join_none
  end

  // ---------------------------------------------------------------
  // CORE CLOCK MONITOR: cycle count and minimum phase
  // ---------------------------------------------------------------
  longint core_cycles;
  realtime core_edge_time;
  logic    core_level;
  bit      phase_check_on;
  realtime core_longest_phase;
  realtime core_period_seen;
  realtime core_rise_time;

  initial begin
    core_cycles        = 0;
    core_edge_time     = 0;
    core_level         = 1'bx;
    core_longest_phase = 0;
    core_rise_time     = 0;
    core_period_seen   = 0;
  end

  always @(core_clk_out) begin
    if ((core_clk_out === 1'b0 || core_clk_out === 1'b1) && (core_level === 1'b0 || core_level === 1'b1)
        && core_clk_out !== core_level) begin
      if (phase_check_on && $realtime - core_edge_time < 3.999)
        fail($sformatf("core_clk_out %s phase of %.3f ns, shorter than 4.0 ns", core_level ? "high" : "low",
                       $realtime - core_edge_time));
      if (phase_check_on && $realtime - core_edge_time > core_longest_phase)
        core_longest_phase = $realtime - core_edge_time;
      if (core_clk_out === 1'b1) begin
        core_cycles++;
        core_period_seen = $realtime - core_rise_time;
        core_rise_time   = $realtime;
      end
    end
    if (core_clk_out === 1'b0 || core_clk_out === 1'b1) begin
      if (core_clk_out !== core_level) core_edge_time = $realtime;
      core_level = core_clk_out;
    end
  end

  // ---------------------------------------------------------------
  // APB MASTER
  // ---------------------------------------------------------------
  bit      apb_abort;          // a reset of the APB side abandons the access
  realtime apb_ready_time;     // the edge before the one that completes the transfer
  longint  apb_start_cycle;    // core_clk_out cycle at that setup phase
  int      core_accesses;      // completed core accesses since the handshake was last reset
  bit      apb_in_access;
  realtime apb_setup_edge;     // the edge at which the slave first sees psel

  function automatic bit is_core_address(bit [15:0] address);
    return address >= 16'h0040;
  endfunction

  // aligned: called just after a rising apb_clk edge, so the setup phase starts at the next edge
  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit error, input bit aligned = 0);
    int waits;
    if (!aligned) begin
      @(posedge apb_clk);
      #1;
    end
    apb_in_access   = 1;
    apb_psel        = 1;
    apb_penable     = 0;
    apb_pwrite      = write;
    apb_paddr       = address;
    apb_pwdata      = write ? wdata : $urandom;
    apb_start_cycle = core_cycles;
    @(posedge apb_clk);
    apb_setup_edge = $realtime;
    #1;
    apb_penable = 1;
    waits = 0;
    rdata = 0;
    error = 1;
    forever begin
      @(negedge apb_clk);
      if (apb_abort) begin
        apb_psel      = 0;
        apb_penable   = 0;
        apb_in_access = 0;
        return;
      end
      if (apb_pready === 1'b1) break;
      if (apb_pready !== 1'b0) fail($sformatf("apb_pready unknown in an access to 0x%h", address));
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to 0x%h not answered in 400 cycles", address));
        apb_psel      = 0;
        apb_penable   = 0;
        apb_in_access = 0;
        return;
      end
    end
    apb_ready_time = $realtime;
    rdata = apb_prdata;
    error = apb_pslverr;
    if ($isunknown(apb_pslverr) || (!write && !apb_pslverr && $isunknown(apb_prdata)))
      fail($sformatf("APB response to 0x%h has unknown bits", address));
    @(posedge apb_clk);
    #1;
    apb_psel      = 0;
    apb_penable   = 0;
    apb_in_access = 0;
    if (is_core_address(address) && !error) core_accesses++;
  endtask

  task automatic apb_read(input bit [15:0] address, output bit [31:0] data, output bit error);
    apb_access(0, address, 0, data, error);
  endtask

  task automatic apb_write(input bit [15:0] address, input bit [31:0] data, output bit error);
    bit [31:0] unused;
    apb_access(1, address, data, unused, error);
  endtask

  // an access that must succeed
  task automatic read_ok(input bit [15:0] address, output bit [31:0] data);
    bit error;
    apb_read(address, data, error);
    if (error) fail($sformatf("read of 0x%h ended with PSLVERR", address));
  endtask

  task automatic write_ok(input bit [15:0] address, input bit [31:0] data);
    bit error;
    apb_write(address, data, error);
    if (error) fail($sformatf("write of 0x%h to 0x%h ended with PSLVERR", data, address));
  endtask

  task automatic expect_read(input bit [15:0] address, input bit [31:0] expected, input string what);
    bit [31:0] data;
    read_ok(address, data);
    if (data !== expected) fail($sformatf("%s (0x%h) reads 0x%h, expected 0x%h", what, address, data, expected));
  endtask

  task automatic expect_error(input bit write, input bit [15:0] address, input bit [31:0] wdata, input string what);
    bit [31:0] data;
    bit        error;
    apb_access(write, address, wdata, data, error);
    if (!error) fail($sformatf("%s (%s 0x%h) did not end with PSLVERR", what, write ? "write" : "read", address));
  endtask

  // ---------------------------------------------------------------
  // REGISTER MAP
  // ---------------------------------------------------------------
  localparam bit [15:0] A_ID            = 16'h000;
  localparam bit [15:0] A_MODE          = 16'h004;
  localparam bit [15:0] A_STATUS        = 16'h008;
  localparam bit [15:0] A_TAP_ROLE      = 16'h00C;
  localparam bit [15:0] A_MODE_SWITCHES = 16'h010;
  localparam bit [15:0] A_STREAMS       = 16'h014;
  localparam bit [15:0] A_CONTROL       = 16'h040;
  localparam bit [15:0] A_BIN_SHIFT     = 16'h048;
  localparam bit [15:0] A_AGE_TIMEOUT   = 16'h04C;
  localparam bit [15:0] A_TIME_LOAD_LO  = 16'h050;
  localparam bit [15:0] A_TIME_LOAD_HI  = 16'h054;
  localparam bit [15:0] A_TIME_COARSE   = 16'h058;
  localparam bit [15:0] A_COUNTERS      = 16'h080;
  localparam bit [15:0] A_HIST_LATENCY  = 16'h1000;
  localparam bit [15:0] A_HIST_JITTER   = 16'h2000;
  localparam bit [15:0] A_STATS         = 16'h3000;

  localparam bit [31:0] ID_VALUE        = 32'h444C_4D03;
  localparam int        AGE_RESET       = 2442;
  localparam bit [31:0] BIN_SHIFT_FIELDS = 32'h0001_1F1F;

  localparam int ROLE_OFF     = 0;
  localparam int ROLE_INGRESS = 1;
  localparam int ROLE_EGRESS  = 2;

  function automatic bit [15:0] counter_address(int index);
    return A_COUNTERS + 16'(4 * index);
  endfunction

  function automatic bit [15:0] stats_address(int stream, int row, int word);
    return A_STATS + 16'(4 * (8 * stream + 2 * row + word));
  endfunction

  function automatic bit [15:0] hist_address(bit jitter, int stream, int bin);
    return (jitter ? A_HIST_JITTER : A_HIST_LATENCY) + 16'(4 * (BINS * stream + bin));
  endfunction

  // ---------------------------------------------------------------
  // TAP TRAFFIC
  // ---------------------------------------------------------------
  localparam int K_PROBE  = 0;   // EtherType 0x88B5
  localparam int K_OTHER  = 1;   // another EtherType
  localparam int K_BADSFD = 2;   // first byte after the preamble is not 0xD5
  localparam int K_RXER   = 3;   // rxer in a header byte

  typedef struct {
    int        id;
    int        kind;
    bit [15:0] sid;
    bit [31:0] seq;
    int        preamble;
    int        payload;      // bytes after the sequence number
    int        gap;          // idle byte times after the frame
    int        loop_tap;     // tap of the looped copy, -1 for none
    longint    loop_delay;   // ingress SFD to egress SFD, counter units
    int        origin;       // ingress copy of a looped frame, -1 for none
    longint    start_ts;     // not started before this time
    bit        silent;       // the model is not told
    int        tap;
    longint    sfd_ts;
    int        role;
    int        epoch;
    bit        sent;
  } frame_t;

  typedef struct {
    int     id;
    longint target;          // SFD time wanted
  } loop_entry_t;

  frame_t      frames [int];
  int          frame_count;
  frame_t      directed [4][$];
  loop_entry_t loop_queue [4][$];

  bit          tb_x;               // the bench drives taps on ref_2g5
  longint      tick_ts;            // time counter at the last tap edge, bench view
  realtime     tick_time;          // when that edge came
  realtime     sfd_pin_time [4];   // when the last start frame delimiter of each tap was driven
  int          epoch;              // mode switches so far
  longint      epoch_cost [int];   // counter units spent in each switch

  int          tb_role   [4];
  bit          starts_on;          // new frames may start

  // generator of each tap
  bit          gen_on          [4];
  int          gen_first       [4];
  int          gen_streams     [4];
  int          gen_next_stream [4];
  int          gen_payload_min [4];
  int          gen_payload_max [4];
  int          gen_gap_min     [4];
  int          gen_gap_max     [4];
  int          gen_pre_min     [4];
  int          gen_pre_max     [4];
  int          gen_seq_step    [4];
  int          gen_loop_tap    [4];
  longint      gen_delay_min   [4];
  longint      gen_delay_max   [4];
  bit          gen_delay_log   [4];   // delays spread over octaves from the minimum
  int          gen_drop_pct    [4];
  int          gen_reorder_pct [4];
  int          gen_noise_pct   [4];
  int          gen_untracked_pct [4];
  int          gen_inject_pct  [4];
  longint      gen_spacing     [4];   // minimum time between frame starts
  longint      gen_last_start  [4];
  int          gen_extra_gap   [4];   // bytes added once, to the gap after the next generated frame
  bit          gen_guard;             // keep every set at four pending entries or less
  bit [31:0]   next_seq        [MAX_STREAMS];
  int          guard_pending   [SETS];
  bit          guard_reserved  [SETS];
  typedef struct { longint when; int set; } release_t;
  release_t    guard_release [$];

  // driver state of each tap
  bit [9:0]    cur_bytes  [4][$];   // {rxer, rxdv, data}
  int          cur_pos    [4];
  int          cur_id     [4];
  int          cur_sfd    [4];
  int          cur_header [4];
  bit          cur_active [4];
  int          gap_left   [4];
  bit          in_header  [4];
  longint      header_done_ts [4];

  // what the taps offered
  int          offered_events [4];   // probe frames on an enabled tap, counted at the header's end
  realtime     frame_loaded [int];   // tap edge after which the frame's first byte is on the pins
  bit          field_write_open;     // a write that changes DUPLICATE_RECORDS_OFF is under way
  realtime     field_write_end;      // end of the last such write
  bit          model_paused;         // events are discarded by a clear
  int          idle_rxer_pct;        // rxer noise in tap cycles that carry no frame byte

  function automatic longint byte_step();
    return tb_x ? 32 : 80;
  endfunction

  function automatic longint tick_step();
    return tb_x ? 64 : 80;
  endfunction

  function automatic longint ns_to_units(real ns);
    return longint'(ns * UNITS_PER_NS);
  endfunction

  function automatic bit [7:0] random_header_byte();
    bit [7:0] value;
    do value = $urandom; while (value == 8'h55 || value == 8'hD5);
    return value;
  endfunction

  function automatic int new_frame(int kind, bit [15:0] sid, bit [31:0] seq, int preamble, int payload, int gap);
    frame_t f;
    f.id         = frame_count++;
    f.kind       = kind;
    f.sid        = sid;
    f.seq        = seq;
    f.preamble   = preamble;
    f.payload    = payload;
    f.gap        = gap;
    f.loop_tap   = -1;
    f.loop_delay = 0;
    f.origin     = -1;
    f.start_ts   = 0;
    f.silent     = 0;
    f.tap        = -1;
    f.sfd_ts     = 0;
    f.role       = ROLE_OFF;
    f.epoch      = 0;
    f.sent       = 0;
    frames[f.id] = f;
    return f.id;
  endfunction

  function automatic void load_bytes(int t, int id);
    frame_t f;
    int     n;
    f = frames[id];
    cur_bytes[t].delete();
    for (int i = 0; i < f.preamble; i++) cur_bytes[t].push_back({2'b01, 8'h55});
    cur_bytes[t].push_back({2'b01, (f.kind == K_BADSFD) ? 8'hD4 : 8'hD5});
    for (int i = 0; i < 12; i++) cur_bytes[t].push_back({2'b01, random_header_byte()});
    if (f.kind == K_OTHER) begin
      cur_bytes[t].push_back({2'b01, 8'h08});
      cur_bytes[t].push_back({2'b01, 8'h00});
    end else begin
      cur_bytes[t].push_back({2'b01, 8'h88});
      cur_bytes[t].push_back({2'b01, 8'hB5});
    end
    cur_bytes[t].push_back({2'b01, f.sid[15:8]});
    cur_bytes[t].push_back({2'b01, f.sid[7:0]});
    cur_bytes[t].push_back({2'b01, f.seq[31:24]});
    cur_bytes[t].push_back({2'b01, f.seq[23:16]});
    cur_bytes[t].push_back({2'b01, f.seq[15:8]});
    cur_bytes[t].push_back({2'b01, f.seq[7:0]});
    for (int i = 0; i < f.payload; i++) cur_bytes[t].push_back({2'b01, 8'h00});
    if (f.kind == K_RXER) begin
      n = f.preamble + 1 + random_range(1, 19);
      cur_bytes[t][n][9] = 1;
    end
    cur_sfd[t]    = f.preamble;
    cur_header[t] = f.preamble + 20;
    cur_pos[t]    = 0;
    cur_id[t]     = id;
    cur_active[t] = 1;
    in_header[t]  = 1;
  endfunction

  // keep the pending table within four ways per set, so that grant order never decides an eviction
  function automatic void guard_take(int set);
    guard_pending[set]++;
  endfunction

  function automatic void guard_clear();
    for (int s = 0; s < SETS; s++) begin
      guard_pending[s]  = 0;
      guard_reserved[s] = 0;
    end
    guard_release.delete();
  endfunction

  function automatic bit [31:0] guarded_seq(bit [15:0] sid, bit [31:0] seq);
    int tries;
    tries = 0;
    if (sid >= n_streams || !gen_guard) return seq;
    while ((guard_pending[set_of(sid, seq)] >= WAYS || guard_reserved[set_of(sid, seq)]) && tries < 64) begin
      seq++;
      tries++;
    end
    return seq;
  endfunction

  function automatic void push_loop(int id, longint sfd_ts);
    frame_t      f;
    frame_t      copy;
    loop_entry_t entry;
    int          copy_id;
    int          position;
    f = frames[id];
    if (f.loop_tap < 0) return;
    copy_id = new_frame(K_PROBE, f.sid, f.seq, random_range(gen_pre_min[f.loop_tap], gen_pre_max[f.loop_tap]),
                        random_range(gen_payload_min[f.loop_tap], gen_payload_max[f.loop_tap]),
                        random_range(gen_gap_min[f.loop_tap], gen_gap_max[f.loop_tap]));
    copy        = frames[copy_id];
    copy.origin = id;
    copy.silent = f.silent;
    frames[copy_id] = copy;
    entry.id     = copy_id;
    entry.target = sfd_ts + f.loop_delay;
    position = loop_queue[f.loop_tap].size();
    while (position > 0 && loop_queue[f.loop_tap][position - 1].target > entry.target) position--;
    loop_queue[f.loop_tap].insert(position, entry);
  endfunction

  // a new frame from the tap's generator, -1 for none
  function automatic int generate_frame(int t, longint slot_ts);
    int        id;
    int        kind;
    bit [15:0] sid;
    bit [31:0] seq;
    frame_t    f;
    if (!gen_on[t]) return -1;
    if (gen_spacing[t] > 0 && slot_ts < gen_last_start[t] + gen_spacing[t]) return -1;
    if (gen_loop_tap[t] < 0 && gen_inject_pct[t] > 0) begin
      // a lookup with no ingress copy: bit 31 keeps it apart from every inserted sequence
      if (!chance(gen_inject_pct[t])) return -1;
      sid = gen_first[t] + random_range(0, gen_streams[t] - 1);
      seq = {1'b1, 31'($urandom)};
      id  = new_frame(K_PROBE, sid, seq, random_range(gen_pre_min[t], gen_pre_max[t]),
                      random_range(gen_payload_min[t], gen_payload_max[t]), random_range(gen_gap_min[t], gen_gap_max[t]));
      gen_last_start[t] = slot_ts;
      return id;
    end
    kind = K_PROBE;
    if (chance(gen_noise_pct[t])) kind = random_range(K_OTHER, K_RXER);
    if (chance(gen_untracked_pct[t])) begin
      sid = 16'(n_streams + random_range(0, 40));
      seq = $urandom;
    end else begin
      sid = 16'(gen_first[t] + gen_next_stream[t]);
      gen_next_stream[t] = (gen_next_stream[t] + 1) % gen_streams[t];
      seq = guarded_seq(sid, next_seq[sid]);
      if (kind == K_PROBE && gen_guard && guard_pending[set_of(sid, seq)] >= WAYS) return -1;
      next_seq[sid] = seq + 32'(random_range(1, gen_seq_step[t]));
    end
    id = new_frame(kind, sid, seq, random_range(gen_pre_min[t], gen_pre_max[t]),
                   random_range(gen_payload_min[t], gen_payload_max[t]),
                   random_range(gen_gap_min[t], gen_gap_max[t]) + gen_extra_gap[t]);
    gen_extra_gap[t] = 0;
    f = frames[id];
    if (kind == K_PROBE && sid < n_streams && tb_role[t] == ROLE_INGRESS) begin
      guard_take(set_of(sid, seq));
      if (gen_loop_tap[t] >= 0 && !chance(gen_drop_pct[t])) begin
        f.loop_tap   = gen_loop_tap[t];
        if (gen_delay_log[t]) begin
          f.loop_delay = gen_delay_min[t] << random_range(0, 10);
          f.loop_delay += longint'($urandom % f.loop_delay);
          if (f.loop_delay > gen_delay_max[t]) f.loop_delay = gen_delay_max[t];
        end else begin
          f.loop_delay = gen_delay_min[t] + longint'($urandom % (gen_delay_max[t] - gen_delay_min[t] + 1));
        end
        if (chance(gen_reorder_pct[t])) f.loop_delay += gen_delay_max[t];
      end
    end
    frames[id] = f;
    gen_last_start[t] = slot_ts;
    return id;
  endfunction

  // pick the frame that starts at this byte slot, -1 for none
  function automatic int start_frame(int t, longint slot_ts);
    frame_t f;
    int     id;
    if (!starts_on) return -1;
    if (loop_queue[t].size() > 0) begin
      f = frames[loop_queue[t][0].id];
      if (slot_ts + longint'(f.preamble) * byte_step() >= loop_queue[t][0].target) begin
        id = loop_queue[t][0].id;
        void'(loop_queue[t].pop_front());
        return id;
      end
    end
    if (directed[t].size() > 0) begin
      if (slot_ts >= directed[t][0].start_ts) begin
        f = directed[t].pop_front();
        f.id = frame_count++;
        frames[f.id] = f;
        return f.id;
      end
      return -1;
    end
    return generate_frame(t, slot_ts);
  endfunction

  function automatic void frame_at_sfd(int t, longint slot_ts);
    frame_t f;
    f = frames[cur_id[t]];
    f.tap    = t;
    f.sfd_ts = slot_ts;
    f.role   = tb_role[t];
    f.epoch  = epoch;
    frames[cur_id[t]] = f;
    sfd_pin_time[t] = $realtime + 1.0;
  endfunction

  function automatic longint span_cost(int from_epoch, int to_epoch);
    longint cost;
    cost = 0;
    for (int e = from_epoch; e < to_epoch; e++) cost += epoch_cost.exists(e) ? epoch_cost[e] : 0;
    return cost;
  endfunction

  function automatic void frame_at_header_end(int t, longint slot_ts);
    frame_t f;
    longint tolerance;
    f = frames[cur_id[t]];
    f.sent = 1;
    frames[cur_id[t]] = f;
    in_header[t]      = 0;
    header_done_ts[t] = slot_ts;
    if (f.kind != K_PROBE) return;
    if (f.role != ROLE_INGRESS && f.role != ROLE_EGRESS) return;
    offered_events[t]++;
    if (model_paused) return;
    if (f.silent) begin
      silent_event(f);
      return;
    end
    if (f.sid >= n_streams) begin
      model.untracked();
      return;
    end
    if (f.role == ROLE_INGRESS) begin
      model.insert(f.sid, f.seq, f.sfd_ts, f.id);
      if (f.sid == 0 && t == 0) ingress_end_time.push_back($realtime);
    end else begin
      tolerance = 0;
      if (f.origin >= 0 && frames[f.origin].epoch != f.epoch)
        tolerance = span_cost(frames[f.origin].epoch, f.epoch) + 160;
      model.duplicate_order_free = field_write_open || frame_loaded[f.id] < field_write_end;
      if (model.lookup(f.sid, f.seq, f.sfd_ts, t, f.id, tolerance)) begin
        if (f.sid == 0) match_end_time.push_back($realtime);
        else other_match_times.push_back($realtime);
      end
      if (f.origin >= 0) begin
        release_t r;
        r.when = slot_ts + ns_to_units(1000.0);
        r.set  = set_of(f.sid, f.seq);
        guard_release.push_back(r);
      end
    end
  endfunction

  // header ends of stream 0 inserts on tap 0 and of matches, stream 0 apart from the others
  realtime ingress_end_time [$];
  realtime match_end_time [$];
  realtime other_match_times [$];

  // frames the model does not follow: the bench keeps its own map for the record check
  typedef struct { longint ingress_ts; longint egress_ts; int egress_tap; bit has_ingress; bit has_egress; bit [31:0] seq; } loose_t;
  loose_t    loose [bit [27:0]];
  bit        loose_first_seen [MAX_STREAMS];
  bit [31:0] loose_high   [MAX_STREAMS];   // the tracker, followed in record order
  bit [31:0] loose_window [MAX_STREAMS];
  int        loose_records_of [MAX_STREAMS];
  bit     loose_matched [bit [27:0]];

  function automatic void silent_event(frame_t f);
    bit [27:0] key;
    loose_t    entry;
    if (f.sid >= n_streams) return;
    key = {f.sid[3:0], f.seq[23:0]};
    if (loose.exists(key)) entry = loose[key];
    else begin
      entry.has_ingress = 0;
      entry.has_egress  = 0;
    end
    entry.seq = f.seq;
    if (f.role == ROLE_INGRESS) begin
      entry.ingress_ts  = f.sfd_ts;
      entry.has_ingress = 1;
    end else begin
      entry.egress_ts   = f.sfd_ts;
      entry.egress_tap  = f.tap;
      entry.has_egress  = 1;
    end
    loose[key] = entry;
  endfunction

  // one byte time of one tap
  function automatic bit [9:0] tap_slot(int t, longint slot_ts);
    bit [9:0] value;
    int       id;
    if (!cur_active[t]) begin
      if (gap_left[t] > 0) begin
        gap_left[t]--;
        return {2'b00, 8'($urandom)};
      end
      id = start_frame(t, slot_ts);
      if (id < 0) return {2'b00, 8'($urandom)};
      load_bytes(t, id);
      frame_loaded[id] = $realtime;
      push_loop(id, slot_ts + longint'(frames[id].preamble) * byte_step());
    end
    value = cur_bytes[t][cur_pos[t]];
    if (cur_pos[t] == cur_sfd[t]) frame_at_sfd(t, slot_ts);
    if (cur_pos[t] == cur_header[t]) frame_at_header_end(t, slot_ts);
    cur_pos[t]++;
    if (cur_pos[t] == cur_bytes[t].size()) begin
      cur_active[t] = 0;
      gap_left[t]   = frames[cur_id[t]].gap;
    end
    return value;
  endfunction

  bit [15:0] next_rxd  [4];
  bit [1:0]  next_rxdv [4];
  bit        next_rxer [4];

  // values driven after this edge are sampled at the next one, whose time is tick_ts + step
  function automatic void tap_cycle();
    bit [9:0] lane0;
    bit [9:0] lane1;
    longint   edge_ts;
    tick_ts  += tick_step();
    tick_time = $realtime;
    edge_ts   = tick_ts + tick_step();
    while (guard_release.size() > 0 && guard_release[0].when <= tick_ts) begin
      if (guard_pending[guard_release[0].set] > 0) guard_pending[guard_release[0].set]--;
      void'(guard_release.pop_front());
    end
    for (int t = 0; t < 4; t++) begin
      lane0 = tap_slot(t, edge_ts);
      if (tb_x) begin
        lane1 = tap_slot(t, edge_ts + 32);
        next_rxd[t]  = {lane1[7:0], lane0[7:0]};
        next_rxdv[t] = {lane1[8], lane0[8]};
        next_rxer[t] = lane0[9] | lane1[9] | (!lane0[8] && !lane1[8] && chance(idle_rxer_pct));
      end else begin
        // lane 1 carries noise in G, which the tap must ignore
        next_rxd[t]  = {8'($urandom), lane0[7:0]};
        next_rxdv[t] = {1'($urandom), lane0[8]};
        next_rxer[t] = lane0[9] | (!lane0[8] && chance(idle_rxer_pct));
      end
    end
  endfunction

  bit taps_running;

  always @(posedge ref_1g) begin
    if (taps_running && !tb_x) begin
      tap_cycle();
      #1;
      for (int t = 0; t < 4; t++) begin
        rxd[t]  = next_rxd[t];
        rxdv[t] = next_rxdv[t];
        rxer[t] = next_rxer[t];
      end
    end
  end

  always @(posedge ref_2g5) begin
    if (taps_running && tb_x) begin
      tap_cycle();
      #1;
      for (int t = 0; t < 4; t++) begin
        rxd[t]  = next_rxd[t];
        rxdv[t] = next_rxdv[t];
        rxer[t] = next_rxer[t];
      end
    end
  end

  function automatic bit taps_header_free();
    for (int t = 0; t < 4; t++) begin
      if (in_header[t]) return 0;
      if (tick_ts < header_done_ts[t] + 4 * tick_step()) return 0;
    end
    return 1;
  endfunction

  function automatic bit taps_idle();
    for (int t = 0; t < 4; t++) begin
      if (cur_active[t]) return 0;
    end
    return 1;
  endfunction

  function automatic bit loops_empty();
    for (int t = 0; t < 4; t++) begin
      if (loop_queue[t].size() > 0 || directed[t].size() > 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_taps(int ticks);
    repeat (ticks) begin
      if (tb_x) @(posedge ref_2g5);
      else @(posedge ref_1g);
    end
  endtask

  // stop new frames and wait until no header is on the pins
  task automatic pause_starts();
    starts_on = 0;
    while (!taps_header_free()) wait_taps(1);
  endtask

  // stop new frames, send every looped copy and directed frame, then let the FIFOs drain
  task automatic drain_traffic(input bit keep_generators = 0, input real settle_ns = 2000.0);
    bit was_on [4];
    for (int t = 0; t < 4; t++) begin
      was_on[t] = gen_on[t];
      gen_on[t] = 0;
    end
    starts_on = 1;
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    starts_on = 0;
    #(settle_ns);
    if (keep_generators) begin
      for (int t = 0; t < 4; t++) gen_on[t] = was_on[t];
    end
  endtask

  function automatic void generators_off();
    for (int t = 0; t < 4; t++) begin
      gen_on[t]            = 0;
      gen_seq_step[t]      = 1;
      gen_loop_tap[t]      = -1;
      gen_inject_pct[t]    = 0;
      gen_noise_pct[t]     = 0;
      gen_untracked_pct[t] = 0;
      gen_drop_pct[t]      = 0;
      gen_reorder_pct[t]   = 0;
      gen_spacing[t]       = 0;
      gen_delay_log[t]     = 0;
    end
  endfunction

  // typical Ethernet: 7 preamble bytes, 64-byte frames, 12 idle bytes
  function automatic void gen_ethernet(int t, int first, int streams, int payload_max = 44);
    gen_on[t]          = 1;
    gen_first[t]       = first;
    gen_streams[t]     = streams;
    gen_next_stream[t] = 0;
    gen_payload_min[t] = 44;
    gen_payload_max[t] = payload_max;
    gen_gap_min[t]     = 12;
    gen_gap_max[t]     = 14;
    gen_pre_min[t]     = 7;
    gen_pre_max[t]     = 7;
    gen_seq_step[t]    = 1;
  endfunction

  // header-only probes, the shortest frames a tap takes
  function automatic void gen_short(int t, int first, int streams);
    gen_on[t]          = 1;
    gen_first[t]       = first;
    gen_streams[t]     = streams;
    gen_next_stream[t] = 0;
    gen_payload_min[t] = 0;
    gen_payload_max[t] = 0;
    gen_gap_min[t]     = 1;
    gen_gap_max[t]     = 1;
    gen_pre_min[t]     = 1;
    gen_pre_max[t]     = 1;
    gen_seq_step[t]    = 1;
  endfunction

  function automatic void gen_loop(int t, int egress_tap, real delay_min_ns, real delay_max_ns);
    gen_loop_tap[t]  = egress_tap;
    gen_delay_min[t] = ns_to_units(delay_min_ns);
    gen_delay_max[t] = ns_to_units(delay_max_ns);
  endfunction

  // a directed frame
  function automatic frame_t probe(bit [15:0] sid, bit [31:0] seq, int preamble = 1, int payload = 0, int gap = 1);
    frame_t f;
    f.id         = -1;
    f.kind       = K_PROBE;
    f.sid        = sid;
    f.seq        = seq;
    f.preamble   = preamble;
    f.payload    = payload;
    f.gap        = gap;
    f.loop_tap   = -1;
    f.loop_delay = 0;
    f.origin     = -1;
    f.start_ts   = 0;
    f.silent     = 0;
    f.tap        = -1;
    f.sfd_ts     = 0;
    f.role       = ROLE_OFF;
    f.epoch      = 0;
    f.sent       = 0;
    return f;
  endfunction

  // ---------------------------------------------------------------
  // RECORD SINK
  // ---------------------------------------------------------------
  int          ready_mode;        // 0 always ready, 1 long stretches low, 2 held low
  int          ready_left;
  bit          drops_allowed;
  bit          loose_records;
  int          records_seen;
  int          records_of [MAX_STREAMS];
  int          duplicate_records_seen;
  bit          hold_valid;
  bit [63:0]   hold_data;

  wire         rst_n_settled;    // rst_n as it was half a nanosecond ago

  assign #0.5 rst_n_settled = rst_n;

  // From a random start a reset flop may already be low, so the record FIFO clears at its first clock edges. An edge
  // in the same instant as the assertion of rst_n is not judged.
  always @(posedge core_clk_out) begin
    if (rst_n === 1'b0) begin
      if (rec_valid !== 1'b0 && rst_n_settled === 1'b0 && $realtime > 200.0)
        fail("rec_valid is not low while rst_n is asserted");
      hold_valid = 0;
    end else if (rst_n === 1'b1 && clocks_started) begin
      if (hold_valid && (rec_valid !== 1'b1 || rec_data !== hold_data))
        fail($sformatf("record %h withdrawn or changed while rec_ready was low", hold_data));
      if (rec_valid === 1'b1 && rec_ready === 1'b1) begin
        record_arrived(rec_data);
      end else if (rec_valid !== 1'b0 && rec_valid !== 1'b1 && phase_check_on) begin
        fail("rec_valid is unknown");
      end
      hold_valid = rec_valid === 1'b1 && rec_ready !== 1'b1;
      hold_data  = rec_data;
    end
    #1;
    if (ready_mode == 0) begin
      rec_ready = 1;
    end else if (ready_mode == 2) begin
      rec_ready = 0;
    end else begin
      if (ready_left <= 0) begin
        rec_ready  = !rec_ready;
        ready_left = rec_ready ? random_range(1, 60) : random_range(20, 400);
      end
      ready_left--;
    end
  end

  function automatic void record_arrived(bit [63:0] data);
    bit [27:0] key;
    longint    latency;
    int        stream;
    bit [31:0] seq;
    bit [31:0] distance;
    bit [31:0] back;
    bit        first;
    bit        reordered;
    bit        duplicate;
    records_seen++;
    if (data[57] && data[56]) duplicate_records_seen++;
    if ($isunknown(data)) begin
      fail($sformatf("record with unknown bits %h", data));
      return;
    end
    records_of[data[63:60]]++;
    if (loose_records) begin
      key = {data[63:60], data[55:32]};
      if (!loose.exists(key) || !loose[key].has_ingress || !loose[key].has_egress) begin
        fail($sformatf("record %h belongs to no frame pair the bench sent", data));
        return;
      end
      latency = clip_latency(loose[key].egress_ts, loose[key].ingress_ts);
      if (data[31:0] != latency[31:0] || data[59:58] != 2'(loose[key].egress_tap))
        fail($sformatf("record %h, expected tap %0d latency %0d", data, loose[key].egress_tap, latency));
      stream    = data[63:60];
      seq       = loose[key].seq;
      first     = !loose_first_seen[stream];
      reordered = 0;
      duplicate = 0;
      distance  = seq - loose_high[stream];
      back      = -distance;
      if (first) begin
        loose_high[stream]   = seq;
        loose_window[stream] = 1;
      end else if (distance == 0) begin
        duplicate = 1;
      end else if (distance < 32'h8000_0000) begin
        loose_window[stream] = (distance >= 32) ? 32'd1 : ((loose_window[stream] << distance) | 32'd1);
        loose_high[stream]   = seq;
      end else if (back < 32 && loose_window[stream][back]) begin
        duplicate = 1;
      end else begin
        reordered = 1;
        if (back < 32) loose_window[stream][back] = 1;
      end
      if (data[57] != (reordered || duplicate) || data[56] != (first || duplicate))
        fail($sformatf("record %h has the reordered or first-match bit wrong, expected reordered %0d first %0d duplicate %0d",
                       data, reordered, first, duplicate));
      loose_first_seen[stream] = 1;
      loose_records_of[stream]++;
      loose_matched[key] = 1;
      return;
    end
    if (!model.receive(data, drops_allowed)) fail(model.message);
  endfunction

  // ---------------------------------------------------------------
  // COMMON STEPS
  // ---------------------------------------------------------------
  task automatic wait_apb_cycles(int n);
    repeat (n) @(posedge apb_clk);
    #1;
  endtask

  // poll a core register until the core answers
  task automatic wait_core_ready(input real timeout_ns = 40000.0);
    bit [31:0] data;
    bit        error;
    realtime   start;
    start = $realtime;
    forever begin
      apb_read(counter_address(C_INGRESS), data, error);
      if (!error) break;
      if ($realtime - start > timeout_ns) begin
        fail("the core never answered after reset or clear");
        break;
      end
    end
  endtask

  task automatic set_roles(input int r0, input int r1, input int r2, input int r3);
    pause_starts();
    write_ok(A_TAP_ROLE, {24'd0, 2'(r3), 2'(r2), 2'(r1), 2'(r0)});
    tb_role[0] = r0;
    tb_role[1] = r1;
    tb_role[2] = r2;
    tb_role[3] = r3;
    wait_taps(12);
    starts_on = 1;
  endtask

  task automatic set_shifts(input int latency_shift, input int jitter_shift);
    write_bin_shift(latency_shift, jitter_shift, 0);
  endtask

  // A write that changes DUPLICATE_RECORDS_OFF leaves the order free for duplicates in flight, from those still owed
  // when it starts to those whose egress frame starts before it has ended.
  task automatic write_bin_shift(input int latency_shift, input int jitter_shift, input bit records_off,
                                 input bit [31:0] unused_bits = 0);
    bit changes;
    changes = records_off != model.duplicate_records_off;
    if (changes) begin
      model.duplicates_in_flight();
      field_write_open = 1;
    end
    write_ok(A_BIN_SHIFT, (unused_bits & ~BIN_SHIFT_FIELDS) |
                          {15'd0, records_off, 3'd0, 5'(jitter_shift), 3'd0, 5'(latency_shift)});
    model.set_shifts(latency_shift, jitter_shift);
    model.duplicate_records_off = records_off;
    if (changes) begin
      field_write_open = 0;
      field_write_end  = $realtime;
    end
  endtask

  // a MODE write between frame headers, followed until both muxes run on the new sources
  task automatic switch_mode(input bit x, input bit quiet = 0);
    bit [31:0] status;
    realtime   start;
    pause_starts();
    if (quiet) while (!taps_idle()) wait_taps(1);
    start = $realtime;
    write_ok(A_MODE, {31'd0, x});
    read_ok(A_STATUS, status);
    if (status[1] != 1) fail($sformatf("STATUS reads 0x%h just after a MODE write, without the switch bit", status));
    forever begin
      if (status[1] == 0 && status[0] == x) break;
      read_ok(A_STATUS, status);
      if ($realtime - start > 20000.0) begin
        fail($sformatf("mode switch to %s never finished (STATUS 0x%h)", x ? "X" : "G", status));
        break;
      end
    end
    epoch_cost[epoch] = ns_to_units($realtime - start) + 2 * 80;
    epoch++;
    tb_x = x;
    wait_taps(8);
    @(posedge core_clk_out);
    @(posedge core_clk_out);
    @(posedge core_clk_out);
    if (core_period_seen < (x ? 12.7 : 7.9) || core_period_seen > (x ? 12.9 : 8.1))
      fail($sformatf("core_clk_out period %.2f ns after the switch to %s", core_period_seen, x ? "X" : "G"));
    starts_on = 1;
  endtask

  task automatic check_counters(input string when);
    bit [31:0] data;
    for (int c = 0; c < COUNTERS; c++) begin
      read_ok(counter_address(c), data);
      if (data != model.counter[c])
        fail($sformatf("%s: %s is %0d, model %0d", when, counter_name(c), data, model.counter[c]));
    end
  endtask

  task automatic check_stats(input string when, input int first_stream, input int streams, input bit use_fed = 0);
    bit [31:0] data;
    bit [31:0] expected;
    for (int s = first_stream; s < first_stream + streams; s++) begin
      for (int w = 0; w < 8; w++) begin
        read_ok(A_STATS + 16'(4 * (8 * s + w)), data);
        expected = use_fed ? model.fed.stats_word(8 * s + w) : model.seen.stats_word(8 * s + w);
        if (data != expected)
          fail($sformatf("%s: stream %0d row %0d word %0d is 0x%h, model 0x%h", when, s, w / 2, w % 2, data, expected));
      end
    end
  endtask

  // histogram bins of the streams, with only_used just those where the model has counts
  task automatic check_hist(input string when, input int first_stream, input int streams, input bit only_used = 0,
                            input bit use_fed = 0);
    bit [31:0] data;
    bit [31:0] expected;
    dlm_results results;
    results = use_fed ? model.fed : model.seen;
    for (int j = 0; j < 2; j++) begin
      for (int s = first_stream; s < first_stream + streams; s++) begin
        for (int b = 0; b < BINS; b++) begin
          expected = results.hist_word(j[0], BINS * s + b);
          if (only_used && expected == 0) continue;
          read_ok(hist_address(j[0], s, b), data);
          if (data != expected)
            fail($sformatf("%s: %s histogram stream %0d bin %0d is %0d, model %0d", when, j ? "jitter" : "latency",
                           s, b, data, expected));
        end
      end
    end
  endtask

  task automatic check_records(input string when);
    int missing;
    missing = model.owed(drops_allowed);
    if (!drops_allowed && missing > 0) fail($sformatf("%s: %0d records never arrived", when, missing));
  endtask

  // zero counters, reset statistics and an empty table, as after reset or a clear
  task automatic check_cleared(input string when, input int streams);
    bit [31:0] data;
    for (int c = 0; c < COUNTERS; c++) begin
      read_ok(counter_address(c), data);
      if (data != 0) fail($sformatf("%s: %s is %0d, not 0", when, counter_name(c), data));
    end
    for (int s = 0; s < streams; s++) begin
      for (int w = 0; w < 8; w++) begin
        read_ok(A_STATS + 16'(4 * (8 * s + w)), data);
        if (data != ((w == 0) ? 32'hFFFF_FFFF : 32'd0))
          fail($sformatf("%s: stream %0d row %0d word %0d is 0x%h", when, s, w / 2, w % 2, data));
      end
    end
  endtask

  task automatic full_check(input string when, input bit all_hist = 0, input int hist_streams = MAX_STREAMS);
    $display("%s: %0d inserts, %0d lookups, %0d matches, %0d unmatched, %0d untracked, %0d evictions, %0d aged, %0d duplicates, %0d records",
             when, model.counter[C_INGRESS], model.counter[C_EGRESS], model.counter[C_MATCHES], model.counter[C_UNMATCHED],
             model.counter[C_UNTRACKED], model.counter[C_EVICTIONS], model.counter[C_AGED], model.counter[C_DUPLICATE],
             records_seen);
    check_counters(when);
    check_stats(when, 0, n_streams);
    check_hist(when, 0, (hist_streams < n_streams) ? hist_streams : n_streams, !all_hist);
    check_records(when);
  endtask

  function automatic void reset_bench_state();
    model.clear();
    model.forget_records();
    guard_clear();
    for (int s = 0; s < MAX_STREAMS; s++) loose_first_seen[s] = 0;
  endfunction

  // ---------------------------------------------------------------
  // RESET SEQUENCES
  // ---------------------------------------------------------------
  // both resets from the first instant, each at its minimum length
  task automatic power_on_reset();
    bit [31:0] data;
    bit        error;
    // Both resets are low from time 0 and fall once more just after it, so that every asynchronous reset acts before
    // the first clock edge from any start state. No clock has an edge while they are high.
    // scan_mode is held high until then, because the divided clock and the reset synchronizers start at random
    // values. It holds the core clock low and passes the pin reset to every domain, so no core flop or check sees an
    // edge before the reset has acted.
    #0.05;
    rst_n     = 1;
    apb_rst_n = 1;
    #0.05;
    rst_n     = 0;
    apb_rst_n = 0;
    #0.05;
    scan_mode = 0;
    clocks_started = 1;
    repeat (8) @(posedge apb_clk);
    #1;
    apb_rst_n = 1;
    apb_access(0, A_ID, 0, data, error, 1);
    if (error || data !== ID_VALUE) fail($sformatf("ID in the first cycle after apb_rst_n reads 0x%h, error %0d", data, error));
    apb_access(0, counter_address(C_MATCHES), 0, data, error);
    if (!error) fail("a core read answered while rst_n was still asserted");
    expect_read(A_STATUS, 32'h4, "STATUS while rst_n is asserted");
    while ($realtime < 1000.1) @(posedge apb_clk);
    @(posedge apb_clk);
    #1;
    rst_n = 1;
    apb_access(0, counter_address(C_MATCHES), 0, data, error, 1);
    if (!error) fail("a core read in the first cycle after rst_n answered without PSLVERR");
    core_accesses = 0;
    wait_core_ready();
    phase_check_on = 1;
    if ($isunknown({rec_valid, apb_pready, apb_pslverr, core_clk_out}))
      fail("a control output is unknown after reset");
  endtask

  // rst_n alone for its minimum length, and a core access in the first APB cycle after it, which must be refused
  task automatic pulse_rst_n(input bit first_write = 1, input real length_ns = 1000.0);
    bit [31:0] data;
    bit        error;
    bit [31:0] unused;
    realtime   start;
    rst_n = 0;
    start = $realtime;
    core_accesses = 0;
    #(length_ns);
    @(posedge apb_clk);
    #1;
    rst_n = 1;
    if (first_write) begin
      apb_access(1, A_BIN_SHIFT, 32'h0000_1F1F, unused, error, 1);
      if (!error) fail("a core write in the first cycle after rst_n answered without PSLVERR");
    end else begin
      apb_access(0, A_AGE_TIMEOUT, 0, data, error, 1);
      if (!error) fail("a core read in the first cycle after rst_n answered without PSLVERR");
    end

    // the initialization sweep still runs, but STATUS shows rst_n alone
    read_ok(A_STATUS, data);
    if (data[2]) fail("STATUS bit 2 is set after rst_n rose, during the initialization sweep");
    wait_core_ready();
    core_accesses = 1;
    model.set_shifts(0, 0);
    model.duplicate_records_off = 0;
  endtask

  // ---------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------
  task automatic run_for(input real ns);
    #(ns);
  endtask

  function automatic int half_streams();
    return n_streams / 2;
  endfunction

  // ingress taps 0 and 1 looped to egress taps 2 and 3, each carrying half of the streams
  task automatic start_loop_traffic(input real delay_min_ns, input real delay_max_ns, input int payload_max = 44,
                                    input int noise_pct = 0, input int drop_pct = 0, input int reorder_pct = 0,
                                    input int inject_pct = 0);
    gen_ethernet(0, 0, half_streams(), payload_max);
    gen_ethernet(1, half_streams(), n_streams - half_streams(), payload_max);
    for (int t = 0; t < 2; t++) begin
      gen_loop(t, t + 2, delay_min_ns, delay_max_ns);
      gen_noise_pct[t]     = noise_pct;
      gen_untracked_pct[t] = noise_pct;
      gen_drop_pct[t]      = drop_pct;
      gen_reorder_pct[t]   = reorder_pct;
    end
    for (int t = 2; t < 4; t++) begin
      gen_ethernet(t, (t == 2) ? 0 : half_streams(), (t == 2) ? half_streams() : n_streams - half_streams());
      gen_on[t]         = inject_pct > 0;
      gen_loop_tap[t]   = -1;
      gen_inject_pct[t] = inject_pct;
      gen_spacing[t]    = ns_to_units(1500.0);
    end
    starts_on = 1;
  endtask

  // ---------------------------------------------------------------
  // SUSTAINED WINDOWS, every probe matched and rec_ready high
  // ---------------------------------------------------------------
  localparam real G_WINDOW_NS     = 24000.0;   // 3,000 core cycles
  localparam int  X_WINDOW_CYCLES = 6000;

  // Header-only probes without preamble, ingress taps 0 and 1 looped to egress taps 2 and 3. A spacing of zero
  // sends at the taps' line rate.
  task automatic start_matched_traffic(input real delay_min_ns, input real delay_max_ns, input real spacing_ns);
    gen_short(0, 0, half_streams());
    gen_short(1, half_streams(), n_streams - half_streams());
    gen_short(2, 0, half_streams());
    gen_short(3, half_streams(), n_streams - half_streams());
    for (int t = 0; t < 4; t++) begin
      gen_pre_min[t]       = 0;
      gen_pre_max[t]       = 0;
      gen_noise_pct[t]     = 0;
      gen_untracked_pct[t] = 0;
      gen_drop_pct[t]      = 0;
      gen_reorder_pct[t]   = 0;
      gen_inject_pct[t]    = 0;
      gen_delay_log[t]     = 0;
      gen_spacing[t]       = (t < 2) ? ns_to_units(spacing_ns) : 0;
      gen_on[t]            = t < 2;
      gen_loop_tap[t]      = -1;
    end
    gen_loop(0, 2, delay_min_ns, delay_max_ns);
    gen_loop(1, 3, delay_min_ns, delay_max_ns);
    idle_rxer_pct = 0;
    starts_on     = 1;
  endtask

  // every event the core took, read with the core cycle of the first read
  task automatic read_events(output longint events, output longint cycle, output bit [31:0] drops);
    bit [31:0] word;
    read_ok(counter_address(C_INGRESS), word);
    cycle  = apb_start_cycle;
    events = word;
    read_ok(counter_address(C_EGRESS), word);
    events += word;
    read_ok(counter_address(C_UNTRACKED), word);
    events += word;
    read_ok(counter_address(C_FIFO_DROP), drops);
  endtask

  // events per 1000 core cycles in a window, with its FIGURE lines
  task automatic sustained_window(input string name, input real length_ns, input int length_cycles, output int rate,
                                  output longint cycles);
    longint    events_first;
    longint    events_last;
    longint    cycle_first;
    longint    cycle_last;
    bit [31:0] drops_first;
    bit [31:0] drops_last;
    int        matches_first;
    realtime   time_first;
    time_first    = $realtime;
    matches_first = model.counter[C_MATCHES];
    read_events(events_first, cycle_first, drops_first);
    if (length_cycles > 0) while (core_cycles < cycle_first + length_cycles) @(posedge core_clk_out);
    else run_for(length_ns);
    read_events(events_last, cycle_last, drops_last);
    cycles = cycle_last - cycle_first;
    rate   = int'(((events_last - events_first) * 1000) / cycles);
    $display("%s window: %0d events, %0d matches in %0d core cycles, %0d FIFO drops", name, events_last - events_first,
             model.counter[C_MATCHES] - matches_first, cycle_last - cycle_first, drops_last - drops_first);
    $display("FIGURE %s_window_start_ns %0d", name, longint'(time_first));
    $display("FIGURE %s_window_end_ns %0d", name, longint'($realtime));
    if (drops_last != drops_first) fail($sformatf("%0d events dropped in the %s window", drops_last - drops_first, name));
    if (model.counter[C_MATCHES] - matches_first < (events_last - events_first) / 2 - 8)
      fail($sformatf("the %s window had %0d matches for %0d events", name, model.counter[C_MATCHES] - matches_first,
                     events_last - events_first));
  endtask

  // ---------------------------------------------------------------
  // WORKLOAD, sustained traffic in G and X, then loops of every length
  // ---------------------------------------------------------------
  task automatic test_workload();
    int     rate;
    longint cycles;
    int     long_stream;

    // G: four taps at the line rate of the shortest probe, 22 byte times, so 4000 / 22 events per 1000 cycles
    set_shifts(0, 0);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    start_matched_traffic(300.0, 1000.0, 0.0);
    run_for(3000.0);
    sustained_window("g", G_WINDOW_NS, 0, rate, cycles);
    $display("FIGURE cycles %0d", cycles);
    $display("FIGURE g_events_per_kcycle %0d", rate);
    // the pending-set guard skips a start now and then, so the taps offer a little under 181.8
    if (rate < 175) fail($sformatf("%0d events per 1000 core cycles in G, well below the taps' 181.8", rate));
    drain_traffic();
    full_check("after the G window", 1);

    // loop delays from 100 ns to 60 us, binned unshifted (bins 9 to 19) and then shifted by 10 (bins 0 to 9)
    generators_off();

    // Four frames loop for 450 us and 860 us, into latency bins 22 and 23. The timeout is raised to 1.6 ms so
    // that no entry of the run ages while the drain waits for them.
    write_ok(A_AGE_TIMEOUT, 32'd4000);
    long_stream = half_streams() + 3;
    for (int k = 0; k < 4; k++) begin
      frame_t    f;
      bit [15:0] sid;
      sid = (k < 2) ? 16'd2 : 16'(long_stream);
      f = probe(sid, next_seq[sid], 7, 44, 12);
      f.loop_tap   = (k < 2) ? 2 : 3;
      f.loop_delay = ns_to_units((k % 2 == 0) ? 450000.0 : 860000.0);
      guard_take(set_of(sid, next_seq[sid]));
      next_seq[sid]++;
      directed[(k < 2) ? 0 : 1].push_back(f);
    end
    start_loop_traffic(100.0, 60000.0, 80, 4, 2, 4, 50);
    for (int t = 0; t < 4; t++) gen_pre_min[t] = 0;
    gen_delay_log[0] = 1;
    gen_delay_log[1] = 1;
    idle_rxer_pct    = 3;
    run_for(40000.0);
    drain_traffic(1);
    for (int bin = 22; bin < 24; bin++) begin
      if (model.fed.hist_latency[2][bin] != 1 || model.fed.hist_latency[long_stream][bin] != 1)
        fail($sformatf("the long loops did not reach latency bin %0d once on each stream", bin));
    end
    check_hist("after the long loops", 2, 1);
    check_hist("after the long loops", long_stream, 1);
    set_shifts(10, 10);
    starts_on = 1;
    run_for(40000.0);
    drain_traffic();
    full_check("after the workload", 1);

    // X: the ingress taps send every 153.6 ns (12 core cycles) and their copies return, so four events come in each
    // 12 core cycles and the core grants one in every three. The loop delays spread by less than one spacing, so
    // the FIFOs stay within a few events.
    generators_off();
    switch_mode(1);
    set_shifts(0, 0);
    start_matched_traffic(400.0, 500.0, 153.6);
    run_for(10000.0);
    sustained_window("x", 0.0, X_WINDOW_CYCLES, rate, cycles);
    $display("FIGURE events_per_kcycle %0d", rate);
    if (rate < 333) fail($sformatf("%0d events per 1000 core cycles in X, below one per three cycles", rate));
    drain_traffic();
    full_check("after the X window");
  endtask

  // ---------------------------------------------------------------
  // SATURATION IN X, header-only frames on every tap keep every FIFO full
  // ---------------------------------------------------------------
  localparam int SATURATION_FRAMES = 1400;
  localparam int WINDOW_CYCLES     = 6000;

  // events per 1000 core cycles between two reads of one counter
  task automatic measure_rate(input int counter, input bit [3:0] busy_taps, output int rate);
    bit [31:0] first;
    bit [31:0] last;
    longint    first_cycle;
    longint    last_cycle;
    bit [31:0] drops_first;
    bit [31:0] drops_last;
    read_ok(counter_address(C_FIFO_DROP), drops_first);
    read_ok(counter_address(counter), first);
    first_cycle = apb_start_cycle;
    while (core_cycles < first_cycle + WINDOW_CYCLES) @(posedge core_clk_out);
    read_ok(counter_address(counter), last);
    last_cycle = apb_start_cycle;
    read_ok(counter_address(C_FIFO_DROP), drops_last);
    rate = int'((longint'(last - first) * 1000) / (last_cycle - first_cycle));
    $display("saturation window: %0d %s in %0d core cycles, %0d FIFO drops", last - first, counter_name(counter),
             last_cycle - first_cycle, drops_last - drops_first);
    if (drops_last == drops_first) fail("no FIFO dropped an event in the saturation window, so the FIFOs were not full");
    if (!directed_pending(busy_taps)) fail("the bench ran out of frames inside the saturation window");
  endtask

  function automatic bit directed_pending(bit [3:0] busy_taps);
    for (int t = 0; t < 4; t++) begin
      if (busy_taps[t] && directed[t].size() == 0) return 0;
    end
    return 1;
  endfunction

  // one more event per tap, so that the drop count it carries reaches FIFO_DROPS
  task automatic flush_drop_counts(input int tag_base, input bit one_set, input bit [8:0] set);
    for (int t = 0; t < 4; t++) begin
      frame_t f;
      f = probe(16'(t), one_set ? seq_in_set(16'(t), set, 21'(tag_base + t)) : 32'h0100_0000 + 32'(tag_base + t));
      f.silent = 1;
      directed[t].push_back(f);
    end
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    run_for(2000.0);
  endtask

  task automatic test_saturate(input bit one_set);
    int        rate_insert;
    int        rate_lookup;
    int        rate_mixed;
    int        rate;
    bit [31:0] count [COUNTERS];
    bit [31:0] base [4];
    bit [31:0] word;
    bit [31:0] sum_count;
    bit [31:0] sum_loss;
    bit [31:0] sum_latency;
    bit [31:0] sum_jitter;
    int        streams_matched;
    int        offered;
    longint    pending;
    bit [8:0]  the_set;

    the_set = 9'(random_range(0, SETS - 1));
    loose_records = 1;
    switch_mode(1, 1);
    set_shifts(12, 10);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_INGRESS, ROLE_INGRESS);

    // inserts, each tap its own stream
    for (int t = 0; t < 4; t++) begin
      base[t] = $urandom;
      for (int k = 0; k < SATURATION_FRAMES; k++) begin
        frame_t f;
        f = probe(16'(t), one_set ? seq_in_set(16'(t), the_set, 21'(k)) : base[t] + 32'(k));
        f.silent = 1;
        directed[t].push_back(f);
      end
    end
    run_for(3000.0);
    measure_rate(C_INGRESS, 4'b1111, rate_insert);
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    run_for(2000.0);
    flush_drop_counts(16'h4000, one_set, the_set);

    // lookups of the same frames
    set_roles(ROLE_EGRESS, ROLE_EGRESS, ROLE_EGRESS, ROLE_EGRESS);
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < SATURATION_FRAMES; k++) begin
        frame_t f;
        f = probe(16'(t), one_set ? seq_in_set(16'(t), the_set, 21'(k)) : base[t] + 32'(k));
        f.silent = 1;
        directed[t].push_back(f);
      end
    end
    run_for(3000.0);
    measure_rate(C_EGRESS, 4'b1111, rate_lookup);
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    run_for(2000.0);
    flush_drop_counts(16'h4000, one_set, the_set);

    // totals once settled
    for (int c = 0; c < COUNTERS; c++) read_ok(counter_address(c), count[c]);
    offered = 0;
    for (int t = 0; t < 4; t++) offered += offered_events[t];
    check_value("events offered against INGRESS + EGRESS + UNTRACKED + FIFO_DROPS",
                count[C_INGRESS] + count[C_EGRESS] + count[C_UNTRACKED] + count[C_FIFO_DROP], offered);
    check_value("MATCHES + UNMATCHED against EGRESS_EVENTS", count[C_MATCHES] + count[C_UNMATCHED], count[C_EGRESS]);
    check_value("records received against MATCHES", records_seen, count[C_MATCHES]);
    check_value("RECORD_DROPS", count[C_REC_DROP], 0);
    check_value("AGED", count[C_AGED], 0);
    pending = longint'(count[C_INGRESS]) - count[C_EVICTIONS] - count[C_MATCHES] - count[C_AGED];
    $display("settled: %0d inserts, %0d evictions, %0d lookups, %0d matches, %0d FIFO drops, %0d records", count[C_INGRESS],
             count[C_EVICTIONS], count[C_EGRESS], count[C_MATCHES], count[C_FIFO_DROP], records_seen);
    if (pending < 0 || pending > (one_set ? 4 : SETS * WAYS))
      fail($sformatf("%0d entries left in the table by the counters (%0d inserts, %0d evictions, %0d matches, %0d aged)",
                     pending, count[C_INGRESS], count[C_EVICTIONS], count[C_MATCHES], count[C_AGED]));
    if (one_set && count[C_MATCHES] > 4) fail($sformatf("%0d matches out of one set of four ways", count[C_MATCHES]));
    sum_count       = 0;
    sum_loss        = 0;
    sum_latency     = 0;
    sum_jitter      = 0;
    streams_matched = 0;
    for (int s = 0; s < 4; s++) begin
      read_ok(stats_address(s, 2, 0), word);
      sum_count += word;
      if (word != 0) streams_matched++;
      read_ok(stats_address(s, 3, 0), word);
      sum_loss += word;
      for (int b = 0; b < BINS; b++) begin
        read_ok(hist_address(0, s, b), word);
        sum_latency += word;
        read_ok(hist_address(1, s, b), word);
        sum_jitter += word;
      end
    end
    check_value("COUNT summed over the streams", sum_count, count[C_MATCHES]);
    check_value("LOSS summed over the streams", sum_loss, count[C_EVICTIONS] + count[C_AGED]);
    check_value("latency histogram total", sum_latency, count[C_MATCHES]);
    check_value("jitter histogram total", sum_jitter, count[C_MATCHES] - streams_matched);

    // two ingress taps alone fill the engine, so the egress FIFOs stay full and their drop counts saturate
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    for (int t = 0; t < 4; t++) begin
      for (int k = 0; k < ((t < 2) ? SATURATION_FRAMES : 40); k++) begin
        frame_t f;
        f = probe(16'(t), one_set ? seq_in_set(16'(t), the_set, 21'(16'h2000 + k)) : base[t] + 32'(16'h2000 + k));
        f.silent = 1;
        directed[t].push_back(f);
      end
    end
    run_for(3000.0);
    read_ok(counter_address(C_EGRESS), count[C_EGRESS]);
    measure_rate(C_INGRESS, 4'b0011, rate_mixed);
    read_ok(counter_address(C_EGRESS), word);
    check_value("lookups granted while two ingress taps keep their FIFOs full", word - count[C_EGRESS], 0);
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    run_for(2000.0);
    for (int t = 0; t < 2; t++) begin
      frame_t f;
      f = probe(16'(t), 32'h0200_0000 + 32'(t));
      f.silent = 1;
      directed[t].push_back(f);
    end
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    run_for(2000.0);
    read_ok(counter_address(C_FIFO_DROP), count[C_FIFO_DROP]);
    for (int t = 2; t < 4; t++) begin
      frame_t f;
      f = probe(16'(t), 32'h0200_0000 + 32'(t));
      f.silent = 1;
      directed[t].push_back(f);
    end
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    run_for(2000.0);
    read_ok(counter_address(C_FIFO_DROP), word);
    check_value("FIFO_DROPS carried by the first events after 32 drops on each egress tap", word - count[C_FIFO_DROP], 30);

    rate = rate_insert;
    if (rate_lookup < rate) rate = rate_lookup;
    if (rate_mixed < rate) rate = rate_mixed;
    $display("FIGURE events_per_kcycle %0d", rate);
    if (rate < 333) fail($sformatf("%0d events per 1000 core cycles, below the specification's 333", rate));
  endtask

  // ---------------------------------------------------------------
  // MODE SWITCHES UNDER TRAFFIC
  // ---------------------------------------------------------------
  task automatic test_modeswitch();
    bit [31:0] status;
    realtime   start;
    set_shifts(5, 3);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    start_loop_traffic(300.0, 1500.0, 120, 2, 0, 3, 30);
    idle_rxer_pct = 2;
    run_for(3000.0);
    for (int i = 0; i < 16; i++) begin
      switch_mode(!tb_x);
      run_for(real'(random_range(2000, 3500)));
    end

    // a second MODE write during a switch: the muxes end on the last value written
    pause_starts();
    start = $realtime;
    write_ok(A_MODE, 32'd1);
    write_ok(A_MODE, 32'd0);
    forever begin
      read_ok(A_STATUS, status);
      if (status[1] == 0) break;
      if ($realtime - start > 20000.0) begin
        fail("the double mode switch never finished");
        break;
      end
    end
    if (status[0] != 0) fail("after MODE writes of X then G the muxes run on the X sources");
    expect_read(A_MODE, 32'd0, "MODE after the double write");
    epoch_cost[epoch] = ns_to_units($realtime - start) + 2 * 80;
    epoch++;
    wait_taps(8);
    starts_on = 1;
    run_for(3000.0);

    // a write of the value MODE already holds is no switch
    write_ok(A_MODE, 32'd0);
    expect_read(A_STATUS, 32'd0, "STATUS after a MODE write that changed nothing");
    expect_read(A_MODE_SWITCHES, 32'd18, "MODE_SWITCHES");
    drain_traffic();
    $display("longest core_clk_out phase %.1f ns", core_longest_phase);
    full_check("after 16 mode switches", 1);
  endtask

  // ---------------------------------------------------------------
  // EACH RESET ALONE IN MID-TRAFFIC
  // ---------------------------------------------------------------
  task automatic test_resets();
    bit [31:0] data;
    bit [31:0] matches_value;
    bit        error;
    bit        reader_done;
    realtime   start;

    set_shifts(3, 2);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    start_loop_traffic(400.0, 2000.0, 100, 2, 0, 2, 20);
    run_for(6000.0);

    // rst_n alone: the write in the first cycle after it is refused and everything in the core starts over
    pause_starts();
    rst_n = 0;
    run_for(200.0);
    expect_read(A_STATUS, 32'h4, "STATUS while rst_n alone is asserted");
    run_for(600.0);
    pulse_rst_n(1, 200.0);
    reset_bench_state();
    expect_read(A_BIN_SHIFT, 32'h0, "BIN_SHIFT after rst_n (the write in the first cycle must not land)");
    expect_read(A_AGE_TIMEOUT, AGE_RESET, "AGE_TIMEOUT after rst_n");
    expect_read(A_TAP_ROLE, 32'h0000_00A5, "TAP_ROLE after rst_n alone");
    expect_read(A_MODE, 32'h0, "MODE after rst_n alone");
    expect_read(A_STATUS, 32'h0, "STATUS after rst_n alone");
    check_cleared("after rst_n alone", n_streams);
    set_shifts(3, 2);
    starts_on = 1;
    run_for(6000.0);

    // rst_n alone after an odd number of core accesses, the last a write
    if (core_accesses % 2 == 1) read_ok(A_AGE_TIMEOUT, data);
    write_ok(A_AGE_TIMEOUT, 32'h0000_1234);
    pause_starts();
    pulse_rst_n(0);
    reset_bench_state();
    expect_read(A_AGE_TIMEOUT, AGE_RESET, "AGE_TIMEOUT after rst_n that followed an odd number of accesses");
    set_shifts(3, 2);
    starts_on = 1;
    run_for(5000.0);

    // rst_n alone in X: both muxes are back on ref_1g before its minimum length ends, then follow MODE again
    switch_mode(1);
    run_for(5000.0);
    pause_starts();
    rst_n = 0;
    start = $realtime;
    run_for(900.0);
    @(posedge core_clk_out);
    @(posedge core_clk_out);
    if (core_period_seen < 7.9 || core_period_seen > 8.1)
      fail($sformatf("core_clk_out period %.2f ns at the end of rst_n in X, not ref_1g's", core_period_seen));
    pulse_rst_n(1, 1000.0 - ($realtime - start));
    reset_bench_state();
    expect_read(A_MODE, 32'h1, "MODE after rst_n alone in X");
    forever begin
      read_ok(A_STATUS, data);
      if (data[1:0] == 2'b01) break;
      if ($realtime - start > 20000.0) begin
        fail($sformatf("the clocks did not return to X after rst_n alone (STATUS 0x%h)", data));
        break;
      end
    end
    wait_taps(8);
    @(posedge core_clk_out);
    @(posedge core_clk_out);
    if (core_period_seen < 12.7 || core_period_seen > 12.9)
      fail($sformatf("core_clk_out period %.2f ns once the muxes follow MODE again after rst_n", core_period_seen));
    set_shifts(3, 2);
    starts_on = 1;
    run_for(5000.0);

    // apb_rst_n alone in mid-read, in X, so that it also sends the clocks back to G
    write_ok(A_AGE_TIMEOUT, 32'd3000);
    read_ok(counter_address(C_MATCHES), matches_value);
    pause_starts();
    reader_done = 0;
    fork
      begin
        bit [31:0] ignored;
        bit        ignored_error;
        apb_read(counter_address(C_EGRESS), ignored, ignored_error);
        reader_done = 1;
      end
    join_none
    wait (apb_penable === 1'b1);
    wait_apb_cycles(random_range(0, 3));
    apb_rst_n = 0;
    apb_abort = 1;
    for (int t = 0; t < 4; t++) tb_role[t] = ROLE_OFF;
    wait (reader_done);
    apb_abort = 0;
    start = $realtime;
    repeat (8) @(posedge apb_clk);
    #1;
    apb_rst_n = 1;
    core_accesses = 0;
    apb_access(0, A_AGE_TIMEOUT, 0, data, error, 1);
    if (error || data != 32'd3000)
      fail($sformatf("first read after apb_rst_n in mid-read returned 0x%h, error %0d, not AGE_TIMEOUT", data, error));
    wait_apb_cycles(4);
    expect_read(A_AGE_TIMEOUT, 32'd3000, "AGE_TIMEOUT after apb_rst_n alone");
    expect_read(A_MODE, 32'd0, "MODE after apb_rst_n");
    expect_read(A_TAP_ROLE, 32'd0, "TAP_ROLE after apb_rst_n");
    forever begin
      read_ok(A_STATUS, data);
      if (data[1:0] == 2'b00) break;
      if ($realtime - start > 20000.0) begin
        fail("the clocks did not return to G after apb_rst_n");
        break;
      end
    end
    epoch_cost[epoch] = ns_to_units($realtime - start) + 2 * 80;
    epoch++;
    tb_x = 0;
    wait_taps(8);
    drain_traffic(1);
    check_counters("after apb_rst_n alone");
    check_stats("after apb_rst_n alone", 0, n_streams);

    // both at their minimum lengths in mid-traffic
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    run_for(5000.0);
    pause_starts();
    rst_n     = 0;
    apb_rst_n = 0;
    start     = $realtime;
    for (int t = 0; t < 4; t++) tb_role[t] = ROLE_OFF;
    repeat (8) @(posedge apb_clk);
    #1;
    apb_rst_n = 1;
    apb_access(0, A_ID, 0, data, error, 1);
    if (error || data != ID_VALUE) fail("ID in the first cycle after apb_rst_n, with rst_n still asserted");
    pulse_rst_n(0, 1000.0 - ($realtime - start));
    reset_bench_state();
    expect_read(A_TAP_ROLE, 32'd0, "TAP_ROLE after both resets");
    check_cleared("after both resets", n_streams);
    set_shifts(3, 2);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    run_for(6000.0);
    drain_traffic();
    full_check("after the resets", 0);
  endtask

  // ---------------------------------------------------------------
  // RESETS IN EACH CYCLE OF A CORE ACCESS, REGISTER MAP
  // ---------------------------------------------------------------
  task automatic check_register_map();
    bit [31:0] data;
    expect_read(A_ID, ID_VALUE, "ID");
    expect_read(A_MODE, 0, "MODE at reset");
    expect_read(A_STATUS, 0, "STATUS at reset");
    expect_read(A_TAP_ROLE, 0, "TAP_ROLE at reset");
    expect_read(A_MODE_SWITCHES, 0, "MODE_SWITCHES at reset");
    expect_read(A_STREAMS, n_streams, "STREAMS");
    expect_read(A_CONTROL, 0, "CONTROL");
    expect_read(A_BIN_SHIFT, 0, "BIN_SHIFT at reset");
    expect_read(A_AGE_TIMEOUT, AGE_RESET, "AGE_TIMEOUT at reset");
    expect_read(A_TIME_LOAD_LO, 0, "TIME_LOAD_LO at reset");
    expect_read(A_TIME_LOAD_HI, 0, "TIME_LOAD_HI at reset");
    check_cleared("after reset", n_streams);
    for (int s = 0; s < n_streams; s++) begin
      for (int b = 0; b < BINS; b += 7) begin
        expect_read(hist_address(0, s, b), 0, "latency histogram after reset");
        expect_read(hist_address(1, s, b), 0, "jitter histogram after reset");
      end
    end

    // writable fields
    write_ok(A_BIN_SHIFT, 32'hFFFF_FFFF);
    expect_read(A_BIN_SHIFT, BIN_SHIFT_FIELDS, "BIN_SHIFT fields");
    write_ok(A_AGE_TIMEOUT, 32'hFFFF_FFFF);
    expect_read(A_AGE_TIMEOUT, 32'h01FF_FFFF, "AGE_TIMEOUT field");
    write_ok(A_TIME_LOAD_LO, 32'hA5A5_5A5A);
    expect_read(A_TIME_LOAD_LO, 32'hA5A5_5A5A, "TIME_LOAD_LO");
    write_ok(A_TIME_LOAD_HI, 32'hFFFF_FFFF);
    expect_read(A_TIME_LOAD_HI, 32'h0000_FFFF, "TIME_LOAD_HI field");
    write_ok(A_TAP_ROLE, 32'hFFFF_FFFF);
    expect_read(A_TAP_ROLE, 32'h0000_00FF, "TAP_ROLE field");
    write_ok(A_TAP_ROLE, 32'h0);

    // read-only words and holes
    expect_error(1, A_ID, 32'h0, "write to ID");
    expect_error(1, A_STATUS, 32'h7, "write to STATUS");
    expect_error(1, A_STREAMS, 32'h3, "write to STREAMS");
    expect_error(1, A_MODE_SWITCHES, 32'h3, "write to MODE_SWITCHES");
    expect_error(1, A_TIME_COARSE, 32'h3, "write to TIME_COARSE");
    expect_error(1, counter_address(C_MATCHES), 32'h5, "write to MATCHES");
    expect_error(1, hist_address(0, 1, 3), 32'h5, "write to a histogram word");
    expect_error(1, stats_address(1, 2, 0), 32'h5, "write to a statistics word");
    expect_error(0, 16'h0018, 0, "read of an unmapped APB word");
    expect_error(0, 16'h0044, 0, "read of an unmapped core word");
    expect_error(0, 16'h00A8, 0, "read past the counters");
    expect_error(0, A_STATS + 16'(4 * 8 * n_streams), 0, "read past the statistics");
    check_unbuilt_streams();
    expect_error(0, A_HIST_LATENCY + 16'h0800, 0, "read past the latency histogram");
    expect_read(A_ID, ID_VALUE, "ID after refused writes");
    expect_read(counter_address(C_MATCHES), 0, "MATCHES after a refused write");
    expect_read(stats_address(1, 2, 0), 0, "COUNT after a refused write");
  endtask

  // histogram and statistics words of streams that are not built
  task automatic check_unbuilt_streams();
    for (int s = n_streams; s < MAX_STREAMS; s++) begin
      for (int j = 0; j < 2; j++) begin
        expect_error(0, hist_address(j[0], s, 0), 0, $sformatf("%s histogram bin 0 of unbuilt stream %0d",
                                                               j ? "jitter" : "latency", s));
        expect_error(0, hist_address(j[0], s, BINS - 1), 0, $sformatf("%s histogram bin %0d of unbuilt stream %0d",
                                                                      j ? "jitter" : "latency", BINS - 1, s));
      end
      expect_error(0, stats_address(s, 0, 0), 0, $sformatf("MIN of unbuilt stream %0d", s));
      expect_error(0, stats_address(s, 3, 1), 0, $sformatf("last statistics word of unbuilt stream %0d", s));
      expect_error(1, stats_address(s, 2, 0), 32'h5, $sformatf("write to COUNT of unbuilt stream %0d", s));
    end
  endtask

  task automatic test_reset_phases();
    bit [31:0] data;
    bit        error;
    bit        access_done;
    bit        access_error;
    realtime   access_end;
    realtime   reset_time;
    int        phase_ns;

    check_register_map();

    // rst_n in each cycle of a core write, from four cycles before its setup phase
    for (int k = -4; k < 14; k++) begin
      write_ok(A_BIN_SHIFT, 32'h0000_0101);
      access_done = 0;
      if (k < 0) begin
        #(real'(random_range(1, 19)));
        rst_n = 0;
        reset_time = $realtime;
        repeat (-k) @(posedge apb_clk);
      end
      fork
        begin
          bit [31:0] unused;
          apb_access(1, A_BIN_SHIFT, 32'h0000_0202, unused, access_error);
          access_end  = apb_ready_time;
          access_done = 1;
        end
      join_none
      wait (apb_in_access);
      if (k >= 0) begin
        repeat (k) @(posedge apb_clk);
        phase_ns = random_range(1, 19);
        #(real'(phase_ns));
        rst_n = 0;
        reset_time = $realtime;
      end
      wait (access_done);
      // an answer already on its way may still end normally, within the
      // three apb_clk cycles that the APB end takes to see rst_n
      if (!access_error && access_end > reset_time + 3.0 * APB_PERIOD)
        fail($sformatf("a core write completed without PSLVERR %.1f ns after rst_n was asserted in its cycle %0d",
                       access_end - reset_time, k));
      pulse_rst_n(k % 2 == 0, 1000.0 - ($realtime - reset_time));
      expect_read(A_BIN_SHIFT, 32'h0, $sformatf("BIN_SHIFT after rst_n in cycle %0d of a write", k));
      write_ok(A_BIN_SHIFT, 32'h0000_0A0B);
      expect_read(A_BIN_SHIFT, 32'h0000_0A0B, "BIN_SHIFT written after the reset");
      expect_read(A_AGE_TIMEOUT, AGE_RESET, "AGE_TIMEOUT after the reset");
    end

    // apb_rst_n in each cycle of a core access, abandoned or held through the reset by the master
    for (int k = 0; k < 14; k++) begin
      bit        held;
      bit [31:0] held_data;
      held = (k % 3 == 2);
      write_ok(A_BIN_SHIFT, 32'h0000_0101);
      write_ok(A_AGE_TIMEOUT, 32'd5000 + 32'(k));
      access_done = 0;
      fork
        begin
          bit [31:0] value;
          apb_access(k % 2 == 0 ? 1'b0 : 1'b1, k % 2 == 0 ? A_AGE_TIMEOUT : A_BIN_SHIFT, 32'h0000_0202, value,
                     access_error);
          held_data   = value;
          access_done = 1;
        end
      join_none
      wait (apb_in_access);
      repeat (k) @(posedge apb_clk);
      #(real'(random_range(1, 19)));
      apb_rst_n = 0;
      apb_abort = !held;
      if (!held) wait (access_done);
      apb_abort = 0;
      repeat (8) @(posedge apb_clk);
      #1;
      apb_rst_n = 1;
      core_accesses = 0;
      if (held) begin
        // the held transfer runs again as a new one
        wait (access_done);
        if (access_error || (k % 2 == 0 && held_data != 32'd5000 + 32'(k)))
          fail($sformatf("a transfer held through apb_rst_n in cycle %0d ended with 0x%h, error %0d", k, held_data,
                         access_error));
        expect_read(A_BIN_SHIFT, (k % 2 == 0) ? 32'h0000_0101 : 32'h0000_0202, "BIN_SHIFT after a held transfer");
      end else begin
        apb_access(0, A_BIN_SHIFT, 0, data, error, 1);
        if (error || (data != 32'h0101 && data != 32'h0202))
          fail($sformatf("first read after apb_rst_n in cycle %0d returned 0x%h, error %0d, not BIN_SHIFT", k, data,
                         error));
      end
      read_ok(A_BIN_SHIFT, data);
      if (data != 32'h0101 && data != 32'h0202)
        fail($sformatf("BIN_SHIFT reads 0x%h after apb_rst_n in cycle %0d", data, k));
      expect_read(A_AGE_TIMEOUT, 32'd5000 + 32'(k), "AGE_TIMEOUT after apb_rst_n");
      write_ok(A_BIN_SHIFT, 32'h0000_0303);
      expect_read(A_BIN_SHIFT, 32'h0000_0303, "BIN_SHIFT written after apb_rst_n");
      expect_read(A_ID, ID_VALUE, "ID after apb_rst_n");
    end

    // both together, released together
    rst_n     = 0;
    apb_rst_n = 0;
    repeat (50) @(posedge apb_clk);
    #1;
    rst_n     = 1;
    apb_rst_n = 1;
    core_accesses = 0;
    apb_access(0, A_BIN_SHIFT, 0, data, error, 1);
    if (!error) fail("a core read in the first cycle after both resets answered without PSLVERR");
    wait_core_ready();
    model.set_shifts(0, 0);
    model.duplicate_records_off = 0;
    expect_read(A_BIN_SHIFT, 0, "BIN_SHIFT after both resets");
    expect_read(A_AGE_TIMEOUT, AGE_RESET, "AGE_TIMEOUT after both resets");
    check_cleared("after both resets", n_streams);
  endtask

  // ---------------------------------------------------------------
  // READS DURING UPDATES
  // ---------------------------------------------------------------
  localparam int READS_AGE     = 700;   // 287 us, past the longest loop
  localparam int READS_ORPHANS = 200;

  longint orphan_ts [$];
  bit [31:0] last_polled [int];

  function automatic int orphans_before(longint limit);
    int n;
    n = 0;
    foreach (orphan_ts[i]) if (orphan_ts[i] < limit) n++;
    return n;
  endfunction

  // one statistics or histogram word against [seen before the request, fed after the answer]
  task automatic poll_word(input bit [15:0] address, input string what, input int kind);
    bit [31:0] data;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] seen_value;
    longint    ts_start;
    seen_value = (kind == 0) ? model.seen.hist_latency[0][20] :
             (kind == 1) ? model.seen.hist_jitter[0][0] :
             (kind == 2) ? model.seen.count[0] :
             (kind == 3) ? model.seen.maximum[0] : model.seen.minimum[0];
    ts_start = tick_ts;
    read_ok(address, data);
    low  = seen_value;
    high = (kind == 0) ? model.fed.hist_latency[0][20] :
           (kind == 1) ? model.fed.hist_jitter[0][0] :
           (kind == 2) ? model.fed.count[0] :
           (kind == 3) ? model.fed.maximum[0] : model.fed.minimum[0];
    if (kind == 4) begin
      // the minimum only falls
      low  = high;
      high = seen_value;
    end
    if (kind == 5) begin
      low  = orphans_before(ts_start - longint'(READS_AGE + 2) * 4096 - ns_to_units(45000.0));
      high = orphans_before(tick_ts - longint'(READS_AGE) * 4096);
    end
    if (data < low || data > high)
      fail($sformatf("%s read %0d, outside %0d..%0d", what, data, low, high));
    if (last_polled.exists(address) && (kind == 4 ? data > last_polled[address] : data < last_polled[address]))
      fail($sformatf("%s read %0d after %0d", what, data, last_polled[address]));
    last_polled[address] = data;
  endtask

  realtime poll_sum_setup_edge;

  task automatic poll_sum(input real hold_ns, output bit [31:0] low_word, output bit [31:0] high_word);
    bit [63:0] low;
    bit [63:0] high;
    bit [63:0] value;
    low = model.seen.sum[0];
    read_ok(stats_address(0, 1, 0), low_word);
    poll_sum_setup_edge = apb_setup_edge;
    high = model.fed.sum[0];
    if (hold_ns > 0.0) run_for(hold_ns);
    read_ok(stats_address(0, 1, 1), high_word);
    value = {high_word, low_word};
    if (value < low || value > high)
      fail($sformatf("SUM_LO then SUM_HI read 0x%h, outside 0x%h..0x%h", value, low, high));
    if (last_polled.exists(-1) && value < {last_polled[-2], last_polled[-1]})
      fail($sformatf("the 64-bit sum went back to 0x%h", value));
    last_polled[-2] = high_word;
    last_polled[-1] = low_word;
  endtask

  // A COUNT read includes a match of the regular stream 0 traffic exactly when its setup edge comes at least a
  // fixed time after that match's header end. Each read narrows that time to the window (offset_low, offset_high].
  real offset_low;
  real offset_high;

  task automatic place_count_read(input bit [31:0] count, input realtime setup_edge);
    if (count == 0 || count >= match_end_time.size()) return;
    foreach (other_match_times[i]) begin
      if (other_match_times[i] > setup_edge - 2000.0 && other_match_times[i] < setup_edge + 1000.0) return;
    end
    if (setup_edge - match_end_time[count] > offset_low) offset_low = setup_edge - match_end_time[count];
    if (setup_edge - match_end_time[count - 1] < offset_high) offset_high = setup_edge - match_end_time[count - 1];
  endtask

  task automatic test_reads();
    longint  latency_units;
    bit      straddled;
    bit [31:0] low_word;
    bit [31:0] high_word;
    int      polls;
    bit [31:0] data;
    int        carry_match;
    bit        carry_planned;
    realtime   carry_end;
    realtime   carry_setup;
    bit        error;
    bit [63:0] sum_before;
    bit [63:0] value;

    switch_mode(1, 1);
    set_shifts(0, 0);
    write_ok(A_AGE_TIMEOUT, READS_AGE);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);

    // Stream 0 at one insert and one lookup per three frames, looped for about 115 us. The arbiter keeps a free
    // frame in every three, so no lookup waits behind an insert and each match comes a fixed time after its header.
    latency_units = 1000 * 18 * 64 + 6 * 64;
    gen_short(0, 0, 1);
    gen_gap_min[0] = 14;
    gen_gap_max[0] = 14;
    gen_short(2, 0, 1);
    gen_gap_min[2] = 2;
    gen_gap_max[2] = 2;
    gen_on[2] = 0;
    gen_loop_tap[0]  = 2;
    gen_delay_min[0] = latency_units;
    gen_delay_max[0] = latency_units;
    next_seq[0] = 0;

    // stream 0 entries that are never looked up and age during the polls
    for (int k = 0; k < READS_ORPHANS; k++) begin
      frame_t f;
      f = probe(16'd0, 32'h2000_0000 + 32'(k), 1, 0, 3);
      directed[1].push_back(f);
      guard_take(set_of(16'd0, 32'h2000_0000 + 32'(k)));
    end

    // stream 1 frames looped for 250 us, whose latencies fall in bin 21
    for (int k = 0; k < 4; k++) begin
      frame_t f;
      f = probe(16'd1, 32'(k), 1, 0, 3);
      f.loop_tap   = 3;
      f.loop_delay = ns_to_units(250000.0);
      directed[1].push_back(f);
      guard_take(set_of(16'd1, 32'(k)));
    end
    starts_on = 1;
    wait (directed[1].size() == 0);
    wait_taps(20);
    foreach (frames[id]) begin
      if (frames[id].tap == 1 && frames[id].sent && frames[id].sid == 0) orphan_ts.push_back(frames[id].sfd_ts);
    end

    // Polls from the first match until the sum has crossed 2^32 and the orphans have aged. Every match adds the
    // same latency, so the match that carries into SUM_HI is known in advance. Its SUM_LO read is placed so that
    // the request reaches the core in the last cycle before that match, and the bench shifts the stream 0 frames
    // by whole periods until an APB edge falls there. COUNT and SUM reads start after a random number of APB cycles,
    // so that between them they meet the matches at every phase.
    carry_match   = int'((64'h1_0000_0000 + latency_units - 1) / latency_units);
    carry_planned = 0;
    offset_low    = -1.0e9;
    offset_high   = 1.0e9;
    while (model.seen.count[0] == 0) run_for(500.0);
    straddled = 0;
    polls = 0;
    forever begin
      if (!carry_planned && ingress_end_time.size() >= carry_match - 40) begin
        real period;
        int  shift;
        period = ingress_end_time[$] - ingress_end_time[ingress_end_time.size() - 2];
        if (period < 18 * 6.4 - 0.01 || period > 18 * 6.4 + 0.01)
          fail($sformatf("stream 0 inserts come %.1f ns apart, not every 18 tap cycles", period));
        if (offset_high - offset_low > 12.0 || offset_high <= offset_low)
          fail($sformatf("COUNT reads left the read-to-match offset open between %.1f and %.1f ns", offset_low,
                         offset_high));
        for (shift = 0; shift < 25; shift++) begin
          realtime earliest;
          carry_end   = ingress_end_time[$] + real'(carry_match - ingress_end_time.size() + shift) * period +
                        real'(latency_units) / real'(UNITS_PER_NS);
          earliest    = carry_end + offset_high - 12.8 + 0.2;
          carry_setup = apb_setup_edge + APB_PERIOD * $ceil((earliest - apb_setup_edge) / APB_PERIOD);
          if (carry_setup <= carry_end + offset_low - 0.2) break;
        end
        if (shift == 25) fail("no stream 0 shift puts an APB edge in the cycle before the carrying match");
        gen_extra_gap[0] = 36 * shift;
        carry_planned = 1;
        $display("carry at match %0d, header end %.1f ns, SUM_LO setup edge %.1f ns, offset in (%.1f, %.1f] ns, shift %0d",
                 carry_match, carry_end, carry_setup, offset_low, offset_high, shift);
      end
      if (carry_planned && !straddled && $realtime > carry_setup - 1500.0) begin
        // SUM_LO in the cycle before the carrying match, SUM_HI well after it: the pair must be the captured one
        #(carry_setup - APB_PERIOD - $realtime - 1.0);
        @(posedge apb_clk);
        #1;
        sum_before = model.seen.sum[0];
        apb_access(0, stats_address(0, 1, 0), 0, low_word, error, 1);
        if (error) fail("the SUM_LO read before the carry ended with PSLVERR");
        if (apb_setup_edge < carry_setup - 0.01 || apb_setup_edge > carry_setup + 0.01)
          fail($sformatf("the SUM_LO read started at %.1f ns, not %.1f ns", apb_setup_edge, carry_setup));
        run_for(1500.0);
        read_ok(stats_address(0, 1, 1), high_word);
        value = {high_word, low_word};
        if (value < sum_before || value > model.fed.sum[0])
          fail($sformatf("SUM_LO then SUM_HI across the carry read 0x%h, outside 0x%h..0x%h", value, sum_before,
                         model.fed.sum[0]));
        if (match_end_time.size() < carry_match || match_end_time[carry_match - 1] < carry_end - 0.01 ||
            match_end_time[carry_match - 1] > carry_end + 0.01)
          fail("the carrying match did not come at its planned time");
        last_polled[-2] = high_word;
        last_polled[-1] = low_word;
        straddled = 1;
        if (model.seen.sum[0] < 64'h1_0000_0000) fail("the sum had not crossed 2^32 when SUM_HI was read");
        if (high_word != 0) fail("SUM_LO was read after the carry, so the pair across it was not tested");
        continue;
      end
      case (polls % 6)
        0: poll_word(hist_address(0, 0, 20), "busiest latency bin", 0);
        1: poll_word(hist_address(1, 0, 0), "busiest jitter bin", 1);
        2: begin
          if (!carry_planned) wait_apb_cycles(random_range(0, 5));
          poll_word(stats_address(0, 2, 0), "COUNT", 2);
          if (!carry_planned) place_count_read(last_polled[stats_address(0, 2, 0)], apb_setup_edge);
        end
        3: begin
          if (!carry_planned) wait_apb_cycles(random_range(0, 5));
          poll_sum(0.0, low_word, high_word);
          if (!carry_planned) place_count_read(32'({high_word, low_word} / latency_units), poll_sum_setup_edge);
        end
        4: poll_word(stats_address(0, 3, 0), "LOSS", 5);
        default: begin
          poll_word(stats_address(0, 0, 1), "MAX", 3);
          poll_word(stats_address(0, 0, 0), "MIN", 4);
        end
      endcase
      polls++;
      if (straddled && model.seen.sum[0] > 64'h1_0000_0000 + 4 * latency_units &&
          tick_ts > orphan_ts[$] + longint'(READS_AGE + 2) * 4096 + ns_to_units(45000.0)) break;
    end
    $display("%0d polls under traffic", polls);
    gen_on[0] = 0;
    drain_traffic();
    void'(model.age_before(tick_ts));
    expect_read(stats_address(0, 3, 0), READS_ORPHANS, "LOSS once the orphans have aged");

    // the holding register belongs to SUM_LO reads alone
    read_ok(stats_address(0, 1, 0), data);
    read_ok(stats_address(0, 2, 0), data);
    read_ok(stats_address(0, 3, 0), data);
    read_ok(stats_address(0, 3, 1), data);
    read_ok(hist_address(0, 0, 20), data);
    if (n_streams < MAX_STREAMS)
      expect_error(0, stats_address(MAX_STREAMS - 1, 1, 0), 0, "SUM_LO of an unbuilt stream");
    expect_read(stats_address(0, 1, 1), model.seen.sum[0][63:32], "SUM_HI after SUM_LO and reads of other words");
    full_check("after the polls", 0, 2);
    if (model.fed.hist_latency[1][21] != 4) fail("the long loops of stream 1 did not reach latency bin 21");
  endtask

  // ---------------------------------------------------------------
  // RECORD BACK-PRESSURE
  // ---------------------------------------------------------------
  task automatic test_backpressure();
    drops_allowed = 1;
    model.seen_from_records = 0;
    ready_mode = 1;
    set_shifts(2, 2);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    gen_short(0, 0, half_streams());
    gen_short(1, half_streams(), n_streams - half_streams());
    gen_gap_min[0] = 1;
    gen_gap_max[0] = 20;
    gen_gap_min[1] = 1;
    gen_gap_max[1] = 20;
    gen_loop(0, 2, 200.0, 900.0);
    gen_loop(1, 3, 200.0, 900.0);
    gen_reorder_pct[0] = 3;
    gen_reorder_pct[1] = 3;
    starts_on = 1;
    run_for(40000.0);
    drain_traffic();
    ready_mode = 0;
    run_for(1000.0);
    check_records("after back-pressure");
    if (model.counter[C_REC_DROP] == 0) fail("back-pressure dropped no record, so the case was not reached");
    $display("%0d records received, %0d dropped", records_seen, model.counter[C_REC_DROP]);
    check_counters("after back-pressure");
    check_stats("after back-pressure", 0, n_streams, 1);
    check_hist("after back-pressure", 0, n_streams, 1, 1);
  endtask

  // ---------------------------------------------------------------
  // HOST CLEAR DURING TRAFFIC
  // ---------------------------------------------------------------
  task automatic test_clear();
    bit [31:0] data;
    bit [31:0] coarse;
    bit        error;
    bit [31:0] unused;

    set_shifts(4, 3);
    write_ok(A_AGE_TIMEOUT, 32'd5000);
    write_ok(A_TIME_LOAD_LO, 32'h1234_5678);
    write_ok(A_TIME_LOAD_HI, 32'h0000_00AB);
    // before the clear every stream is far enough ahead of 0 that a stale tracker would call 0 reordered
    for (int s = 0; s < n_streams; s++) next_seq[s] = 32'h0001_0000 + 32'(random_range(0, 32'h3FFF_0000));
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    start_loop_traffic(300.0, 2000.0, 80, 2, 0, 0, 20);
    run_for(6000.0);

    // CONTROL with neither bit does nothing
    write_ok(A_CONTROL, 32'h0);
    expect_read(counter_address(C_INGRESS), model.counter[C_INGRESS], "INGRESS_EVENTS after a write of 0 to CONTROL");

    // time load with taps on: refused, no clear, no load
    apb_access(1, A_CONTROL, 32'h2, unused, error);
    if (!error) fail("TIME_LOAD while taps are on did not end with PSLVERR");
    read_ok(A_TIME_COARSE, coarse);
    if (coarse[25:16] == 10'((48'h00AB_1234_5678 >> 12) >> 16))
      fail($sformatf("TIME_COARSE reads 0x%h, near the refused load value", coarse));
    read_ok(counter_address(C_INGRESS), data);
    if (data == 0) fail("the refused TIME_LOAD cleared the counters");
    run_for(3000.0);

    // clear: no header on the pins near the write, frames during the clear are discarded
    pause_starts();
    run_for(600.0);
    write_ok(A_CONTROL, 32'h1);
    model_paused = 1;
    run_for(300.0);
    starts_on = 1;
    apb_access(1, A_CONTROL, 32'h1, unused, error);
    if (!error) fail("CLEAR during a clear did not end with PSLVERR");
    apb_access(0, counter_address(C_MATCHES), 0, data, error);
    if (!error) fail("a core read during the clear did not end with PSLVERR");
    run_for(2000.0);
    pause_starts();
    wait_core_ready();
    run_for(400.0);
    check_records("records of matches before the clear");
    model.clear();
    guard_clear();
    check_cleared("after the clear", n_streams);
    for (int s = 0; s < n_streams; s += 3) begin
      for (int b = 0; b < BINS; b++) begin
        read_ok(hist_address(0, s, b), data);
        if (data != 0) fail($sformatf("latency histogram stream %0d bin %0d is %0d after the clear", s, b, data));
      end
    end
    expect_read(A_BIN_SHIFT, 32'h0304, "BIN_SHIFT after a clear");
    expect_read(A_AGE_TIMEOUT, 32'd5000, "AGE_TIMEOUT after a clear");
    expect_read(A_TIME_LOAD_LO, 32'h1234_5678, "TIME_LOAD_LO after a clear");
    expect_read(A_TIME_LOAD_HI, 32'h0000_00AB, "TIME_LOAD_HI after a clear");

    // the streams start again at 0, as first matches with no reorder
    for (int s = 0; s < n_streams; s++) next_seq[s] = 0;
    model_paused = 0;
    starts_on = 1;
    run_for(8000.0);
    drain_traffic();
    full_check("after the clear", 1);
    for (int s = 0; s < n_streams; s++) expect_read(stats_address(s, 2, 1), 0, "REORDER after restarting at 0");

    // a time load alone, once the taps are off, loads the counter and clears
    set_roles(ROLE_OFF, ROLE_OFF, ROLE_OFF, ROLE_OFF);
    write_ok(A_CONTROL, 32'h2);
    wait_core_ready();
    reset_bench_state();
    read_ok(A_TIME_COARSE, coarse);
    if (coarse[25:0] < 26'(48'h00AB_1234_5678 >> 12) || coarse[25:0] > 26'((48'h00AB_1234_5678 + 48'd200000) >> 12))
      fail($sformatf("TIME_COARSE reads 0x%h after a time load", coarse));
    check_cleared("after a time load", n_streams);
  endtask

  // ---------------------------------------------------------------
  // AGING AND TIME LOAD
  // ---------------------------------------------------------------
  localparam int RACE_SETS = 128;

  // the lag, in slots of 12 tap cycles, puts the event that meets an entry past its age of at most 819 ns
  task automatic race_round(input int first_set, input int lag, output int aged_found);
    bit [31:0] count_start [COUNTERS];
    bit [31:0] count_end [COUNTERS];
    bit [31:0] loss_a;
    bit [31:0] loss_b;
    bit [31:0] loss_a_before;
    bit [31:0] loss_b_before;
    bit [31:0] count_a;
    bit [31:0] count_a_before;
    bit [31:0] count_b;
    bit [31:0] count_b_before;
    int        matched_a;
    int        matched_b;
    longint    slot;
    longint    start;
    int        records_before;
    int        records_a_before;
    int        records_b_before;

    for (int c = 0; c < COUNTERS; c++) read_ok(counter_address(c), count_start[c]);
    read_ok(stats_address(0, 3, 0), loss_a_before);
    read_ok(stats_address(1, 3, 0), loss_b_before);
    read_ok(stats_address(0, 2, 0), count_a_before);
    read_ok(stats_address(1, 2, 0), count_b_before);
    records_before   = records_seen;
    records_a_before = loose_records_of[0];
    records_b_before = loose_records_of[1];

    // stream 0 fills set s at slot s, and at slot s + lag an even set is looked up and an odd one gets a stream 1 insert
    slot  = 12 * 64;
    start = tick_ts + ns_to_units(2000.0);
    for (int k = 0; k < RACE_SETS + lag; k++) begin
      frame_t f;
      int     s;
      if (k < RACE_SETS) begin
        f = probe(16'd0, 32'(first_set + k), 1, 0, 2);
        f.start_ts = start + k * slot;
        f.silent   = 1;
        directed[0].push_back(f);
      end
      s = k - lag;
      if (s >= 0) begin
        f = probe((s % 2 == 0) ? 16'd0 : 16'd1, (s % 2 == 0) ? 32'(first_set + s) : 32'((first_set + s) ^ 1), 1, 0, 2);
        f.start_ts = start + k * slot;
        f.silent   = 1;
        directed[(s % 2 == 0) ? 2 : 1].push_back(f);
      end
    end
    write_ok(A_AGE_TIMEOUT, 32'd1);
    while (directed[0].size() > 0 || directed[1].size() > 0 || directed[2].size() > 0 || !taps_idle()) wait_taps(1);
    write_ok(A_AGE_TIMEOUT, 32'd0);
    run_for(3000.0);

    // what the race left: stream 0 entries of odd sets, stream 1 entries
    for (int k = 0; k < RACE_SETS; k++) begin
      frame_t f;
      if (k % 2 == 1) begin
        f = probe(16'd0, 32'(first_set + k), 1, 0, 2);
        f.silent = 1;
        directed[2].push_back(f);
        f = probe(16'd1, 32'((first_set + k) ^ 1), 1, 0, 2);
        f.silent = 1;
        directed[3].push_back(f);
      end
    end
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    run_for(3000.0);

    for (int c = 0; c < COUNTERS; c++) read_ok(counter_address(c), count_end[c]);
    read_ok(stats_address(0, 3, 0), loss_a);
    read_ok(stats_address(1, 3, 0), loss_b);
    read_ok(stats_address(0, 2, 0), count_a);
    read_ok(stats_address(1, 2, 0), count_b);

    // Every entry is counted once, as matched or as aged, on its own stream. A match gives a record, and COUNT
    // leaves out the duplicates that the later rounds give on sets of the earlier ones.
    matched_a  = loose_records_of[0] - records_a_before;
    matched_b  = loose_records_of[1] - records_b_before;
    aged_found = count_end[C_AGED] - count_start[C_AGED];
    check_value("race: inserts", count_end[C_INGRESS] - count_start[C_INGRESS], RACE_SETS + RACE_SETS / 2);
    check_value("race: lookups", count_end[C_EGRESS] - count_start[C_EGRESS], RACE_SETS + RACE_SETS / 2);
    check_value("race: stream 0 entries matched plus lost", matched_a + (loss_a - loss_a_before), RACE_SETS);
    check_value("race: stream 1 entries matched plus lost", matched_b + (loss_b - loss_b_before), RACE_SETS / 2);
    check_value("race: AGED against the losses", aged_found, (loss_a - loss_a_before) + (loss_b - loss_b_before));
    check_value("race: MATCHES", count_end[C_MATCHES] - count_start[C_MATCHES], matched_a + matched_b);
    check_value("race: UNMATCHED", count_end[C_UNMATCHED] - count_start[C_UNMATCHED],
                RACE_SETS + RACE_SETS / 2 - (matched_a + matched_b));
    check_value("race: evictions", count_end[C_EVICTIONS] - count_start[C_EVICTIONS], 0);
    check_value("race: records", records_seen - records_before, matched_a + matched_b);
    check_value("race: COUNT against the matches that are not duplicates", (count_a - count_a_before) + (count_b - count_b_before),
                matched_a + matched_b - (count_end[C_DUPLICATE] - count_start[C_DUPLICATE]));
    $display("race on sets %0d..%0d: stream 0 %0d matched, %0d aged; stream 1 %0d matched, %0d aged", first_set,
             first_set + RACE_SETS - 1, matched_a, loss_a - loss_a_before, matched_b, loss_b - loss_b_before);
  endtask

  // Sweep order. Every fourth set holds one entry, all past the timeout from the moment aging is switched on, and
  // lookups follow in set order at one per two frames, faster than the sweep's four or five frames between them.
  // A lookup then finds the entry gone exactly where the sweep has been first, so the aged sets form one unbroken
  // run in set order, counted cyclically.
  localparam int ORDER_ENTRIES = SETS / 4;

  task automatic sweep_order_round(input int round, input real lead_ns, output int aged_found);
    bit [31:0] seq [ORDER_ENTRIES];
    bit [31:0] count_start [COUNTERS];
    bit [31:0] count_end [COUNTERS];
    bit        gone [ORDER_ENTRIES];
    int        changes;
    longint    start;

    write_ok(A_AGE_TIMEOUT, 32'd0);
    for (int i = 0; i < ORDER_ENTRIES; i++) begin
      frame_t f;
      seq[i] = seq_in_set(16'd2, 9'(4 * i), 21'(16'h1000 + ORDER_ENTRIES * round + i));
      f = probe(16'd2, seq[i], 1, 0, 3);
      f.silent = 1;
      directed[i % 2].push_back(f);
    end
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    run_for(2000.0);
    for (int c = 0; c < COUNTERS; c++) read_ok(counter_address(c), count_start[c]);

    write_ok(A_AGE_TIMEOUT, 32'd1);
    start = tick_ts + ns_to_units(lead_ns);
    for (int i = 0; i < ORDER_ENTRIES; i++) begin
      frame_t f;
      f = probe(16'd2, seq[i], 1, 0, 1);
      f.start_ts = start + i * 12 * 64;
      f.silent   = 1;
      directed[2 + i % 2].push_back(f);
    end
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    run_for(2000.0);
    write_ok(A_AGE_TIMEOUT, 32'd0);
    for (int c = 0; c < COUNTERS; c++) read_ok(counter_address(c), count_end[c]);

    aged_found = 0;
    for (int i = 0; i < ORDER_ENTRIES; i++) begin
      gone[i] = !loose_matched.exists({4'd2, seq[i][23:0]});
      if (gone[i]) aged_found++;
    end
    changes = 0;
    for (int i = 0; i < ORDER_ENTRIES; i++) begin
      if (gone[i] != gone[(i + 1) % ORDER_ENTRIES]) changes++;
    end
    check_value("sweep order: lookups", count_end[C_EGRESS] - count_start[C_EGRESS], ORDER_ENTRIES);
    check_value("sweep order: AGED", count_end[C_AGED] - count_start[C_AGED], aged_found);
    check_value("sweep order: MATCHES", count_end[C_MATCHES] - count_start[C_MATCHES], ORDER_ENTRIES - aged_found);
    check_value("sweep order: UNMATCHED", count_end[C_UNMATCHED] - count_start[C_UNMATCHED], aged_found);
    if (changes > 2) begin
      string pattern;
      pattern = "";
      for (int i = 0; i < ORDER_ENTRIES; i++) pattern = {pattern, gone[i] ? "a" : "m"};
      fail($sformatf("sweep order: the aged entries are not one run in set order (sets 0, 4, 8 .. 508: %s)", pattern));
    end
    $display("sweep order round %0d: %0d of %0d entries aged ahead of their lookups", round, aged_found, ORDER_ENTRIES);
  endtask

  task automatic test_aging();
    int        aged;
    int        aged_total;
    bit [31:0] data;
    bit [47:0] load;
    realtime   load_time;
    bit [25:0] coarse_low;
    bit [25:0] coarse_high;

    // the sweep against the next event, in X, where a core frame is exactly six tap cycles
    loose_records = 1;
    switch_mode(1, 1);
    write_ok(A_AGE_TIMEOUT, 32'd0);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    aged_total = 0;
    for (int round = 0; round < 8; round++) begin
      race_round((round % 4) * RACE_SETS, 12 + 3 * round, aged);
      aged_total += aged;
    end
    if (aged_total == 0) fail("no entry aged in the race rounds, so the sweep never met the events");

    // sweep order from an empty table, four times at different distances between lookups and sweep
    write_ok(A_CONTROL, 32'h1);
    wait_core_ready();
    reset_bench_state();
    aged_total = 0;
    for (int round = 0; round < 4; round++) begin
      sweep_order_round(round, 300.0 + 2300.0 * round, aged);
      aged_total += aged;
    end
    if (aged_total == 0) fail("no entry aged in the sweep order rounds");

    // taps off, time loaded 10 us below the carry into bit 37, then traffic across it
    set_roles(ROLE_OFF, ROLE_OFF, ROLE_OFF, ROLE_OFF);
    switch_mode(0, 1);
    loose_records = 0;
    load = 48'h20_0000_0000 - 48'(ns_to_units(10000.0));
    write_ok(A_TIME_LOAD_LO, load[31:0]);
    write_ok(A_TIME_LOAD_HI, {16'd0, load[47:32]});
    write_ok(A_CONTROL, 32'h3);
    load_time = $realtime;
    wait_core_ready();
    reset_bench_state();
    read_ok(A_TIME_COARSE, data);
    coarse_low  = load[37:12];
    coarse_high = 26'((load + 48'(ns_to_units($realtime - load_time + 200.0))) >> 12);
    if (data[25:0] < coarse_low || data[25:0] > coarse_high)
      fail($sformatf("TIME_COARSE reads 0x%h after the load, expected 0x%h..0x%h", data, coarse_low, coarse_high));
    write_ok(A_AGE_TIMEOUT, 32'd10);
    set_shifts(8, 6);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    start_loop_traffic(300.0, 1500.0, 60, 2, 0, 0, 10);
    run_for(16000.0);
    read_ok(A_TIME_COARSE, data);
    if (data[25:0] < 26'h200_0000 || data[25:0] > 26'h200_0100)
      fail($sformatf("TIME_COARSE reads 0x%h, not just past the carry into bit 37", data));
    drain_traffic();
    full_check("after traffic across the carry into bit 37", 1);
  endtask

  // ---------------------------------------------------------------
  // X TRAFFIC AT 20 US OF LATENCY
  // ---------------------------------------------------------------
  task automatic fill_one_set(input bit [15:0] sid, input bit [8:0] set, input int count);
    for (int k = 0; k < count; k++) begin
      frame_t f;
      f = probe(sid, seq_in_set(sid, set, 21'(100 + k)), 3, 10, 40);
      directed[0].push_back(f);
    end
    while (directed[0].size() > 0 || !taps_idle()) wait_taps(1);
    run_for(1000.0);
    for (int k = 0; k < count; k++) begin
      frame_t f;
      f = probe(sid, seq_in_set(sid, set, 21'(100 + k)), 3, 10, 40);
      directed[2].push_back(f);
    end
    while (directed[2].size() > 0 || !taps_idle()) wait_taps(1);
    run_for(1000.0);
  endtask

  localparam int LOSS_INSERTS = 2100;

  task automatic test_xlatency();
    int odd_stream;
    switch_mode(1, 1);
    set_shifts(10, 6);
    write_ok(A_AGE_TIMEOUT, 32'd100);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    starts_on = 1;

    // six inserts into one set, then nine into another: the victim steps through the ways
    guard_reserved[77]  = 1;
    guard_reserved[300] = 1;
    fill_one_set(16'd3, 9'd77, 6);
    fill_one_set(16'd5, 9'd300, 9);
    check_counters("after filling sets past four ways");
    if (model.counter[C_EVICTIONS] != 7) fail("the model does not count 7 evictions");

    // every stream loses entries of every way, by eviction now and by aging at the end, in sets of the upper half
    for (int s = 0; s < n_streams; s++) begin
      guard_reserved[320 + 11 * s] = 1;
      for (int k = 0; k < 8; k++) begin
        frame_t f;
        f = probe(16'(s), seq_in_set(16'(s), 9'(320 + 11 * s), 21'(1000 + k)), 3, 10, 40);
        directed[0].push_back(f);
      end
    end
    while (directed[0].size() > 0 || !taps_idle()) wait_taps(1);
    run_for(1000.0);
    check_counters("after the loss matrix");

    // more than 2048 evictions on an even and an odd stream, two taps at once, with aging stopped
    write_ok(A_AGE_TIMEOUT, 32'd0);
    odd_stream = half_streams() + 1;
    guard_reserved[140] = 1;
    guard_reserved[141] = 1;
    for (int k = 0; k < LOSS_INSERTS; k++) begin
      frame_t f;
      f = probe(16'd6, seq_in_set(16'd6, 9'd140, 21'(5000 + k)), 1, 0, 6);
      directed[0].push_back(f);
      f = probe(16'(odd_stream), seq_in_set(16'(odd_stream), 9'd141, 21'(5000 + k)), 1, 0, 6);
      directed[1].push_back(f);
    end
    while (directed[0].size() > 0 || directed[1].size() > 0 || !taps_idle()) wait_taps(1);
    run_for(1000.0);
    if (model.seen.loss[6] <= 2048 || model.seen.loss[odd_stream] <= 2048)
      fail($sformatf("the model has %0d and %0d losses on streams 6 and %0d, not over 2048", model.seen.loss[6],
                     model.seen.loss[odd_stream], odd_stream));
    check_counters("after the long eviction runs");
    check_stats("after the long eviction runs", 6, 1);
    check_stats("after the long eviction runs", odd_stream, 1);
    write_ok(A_AGE_TIMEOUT, 32'd100);

    // two ingress taps of minimum frames, 20 us loop, random sets
    start_loop_traffic(20000.0, 20000.0, 44, 3, 3, 0, 30);
    for (int t = 0; t < 4; t++) gen_pre_min[t] = 0;
    for (int t = 0; t < 2; t++) begin
      gen_seq_step[t] = 1000;
      gen_gap_max[t]  = 24;
    end
    idle_rxer_pct = 3;
    run_for(40000.0);
    drain_traffic(0, 3000.0);

    // the dropped frames age: at most 100 x 409.6 ns plus a sweep pass
    run_for(75000.0);
    void'(model.age_before(tick_ts - ns_to_units(50000.0)));
    full_check("after 20 us of loop latency in X", 0);
  endtask

  // ---------------------------------------------------------------
  // LATENCY FLOOR, SEQUENCE WRAP AND DUPLICATES
  // ---------------------------------------------------------------
  task automatic floor_traffic(input real floor_ns, input string when);
    bit [31:0] matched;
    bit [31:0] unmatched;
    bit [31:0] lookups;
    int        first_frame;
    int        at_floor;
    int        looped;
    // the last two streams of each half stay fresh for the wrap and duplicate cases
    gen_ethernet(0, 0, half_streams() - 2);
    gen_ethernet(1, half_streams(), n_streams - half_streams() - 2);
    gen_ethernet(2, 0, 1);
    gen_ethernet(3, 0, 1);
    for (int t = 2; t < 4; t++) begin
      gen_on[t]      = 0;
      gen_gap_max[t] = gen_gap_min[t];
    end
    gen_loop(0, 2, floor_ns, floor_ns);
    gen_loop(1, 3, floor_ns, floor_ns);
    first_frame = frame_count;
    starts_on = 1;
    run_for(12000.0);
    drain_traffic();

    // the looped copies must start right at the floor, not behind a busy egress tap
    at_floor = 0;
    looped   = 0;
    foreach (frames[id]) begin
      if (id >= first_frame && frames[id].origin >= 0 && frames[id].sent) begin
        looped++;
        if (frames[id].sfd_ts - frames[frames[id].origin].sfd_ts == ns_to_units(floor_ns)) at_floor++;
      end
    end
    $display("%s: %0d of %0d looped frames at the floor of %.1f ns", when, at_floor, looped, floor_ns);
    if (at_floor != looped || looped < 20) fail($sformatf("%s: only %0d of %0d looped frames at the floor", when, at_floor, looped));
    read_ok(counter_address(C_EGRESS), lookups);
    read_ok(counter_address(C_MATCHES), matched);
    read_ok(counter_address(C_UNMATCHED), unmatched);
    if (unmatched != model.counter[C_UNMATCHED] || matched != model.counter[C_MATCHES])
      fail($sformatf("%s: %0d of %0d lookups matched at the latency floor, model %0d", when, matched, lookups,
                     model.counter[C_MATCHES]));
  endtask

  // An insert whose header ends one or two core cycles after a lookup's is granted first, because the egress head
  // waits two cycles. Into a full set it must evict, whatever the phase of the arbitration frame.
  task automatic egress_wait_case();
    bit [31:0] evictions_before;
    bit [31:0] evictions_after;
    longint    start;
    generators_off();
    loose_records = 1;
    starts_on = 1;
    read_ok(counter_address(C_EVICTIONS), evictions_before);
    for (int j = 0; j < 12; j++) begin
      bit [8:0]  set;
      bit [15:0] sid;
      frame_t    f;
      set = 9'(40 + 3 * j);
      sid = 16'(half_streams() - 3);
      for (int k = 0; k < 4; k++) begin
        f = probe(sid, seq_in_set(sid, set, 21'(k)), 1, 0, 4);
        f.silent = 1;
        directed[0].push_back(f);
      end
      while (directed[0].size() > 0 || !taps_idle()) wait_taps(1);
      run_for(500.0);
      start = tick_ts + ns_to_units(200.0) + 80 * (j % 3);
      f = probe(sid, seq_in_set(sid, set, 21'(0)), 1, 0, 4);
      f.silent   = 1;
      f.start_ts = start;
      directed[2].push_back(f);
      f = probe(sid, seq_in_set(sid, set, 21'(9)), 1, 0, 4);
      f.silent   = 1;
      f.start_ts = start + 80 * (1 + j % 2);
      directed[0].push_back(f);
      while (directed[0].size() > 0 || directed[2].size() > 0 || !taps_idle()) wait_taps(1);
      run_for(500.0);
    end
    read_ok(counter_address(C_EVICTIONS), evictions_after);
    check_value("evictions by inserts that came one or two cycles behind a lookup into a full set",
                evictions_after - evictions_before, 12);
    write_ok(A_CONTROL, 32'h1);
    wait_core_ready();
    reset_bench_state();
    loose_records = 0;
  endtask

  // ---------------------------------------------------------------
  // DUPLICATES IN LOCKSTEP, WHILE THE SWEEP AGES ENTRIES
  // ---------------------------------------------------------------
  // Lookups in X go out one per core frame (384 counter units), taps 2 and 3 taking turns, so with no other
  // event in flight the core takes them in exactly the order of their header ends, which the model follows.
  // Their ingress copies go out the same way 2 us earlier, so every latency is 2 us unless moved on purpose.
  localparam longint FRAME_UNITS    = 384;
  localparam longint LOCKSTEP_DELAY = 20000;
  localparam int     DUP_AGE        = 10;      // aged past 4.1 to 4.5 us
  localparam bit [31:0] FIRST_SEQ   = 32'h0300_0000;
  localparam bit [31:0] REORDER_SEQ = 32'h0300_0100;
  localparam bit [31:0] BIN_SEQ     = 32'h0300_0200;
  localparam bit [31:0] REPEAT_SEQ  = 32'h0300_0300;

  typedef struct {
    bit [15:0] sid;
    bit [31:0] seq;
    bit        late;     // ingress copy after the lockstep, so its latency differs
  } slot_t;

  slot_t dup_slots [$];

  function automatic void add_slot(int stream, bit [31:0] seq, bit late = 0);
    slot_t slot;
    slot.sid  = 16'(stream);
    slot.seq  = seq;
    slot.late = late;
    dup_slots.push_back(slot);
  endfunction

  // Back-to-back reads of one latency bin while its lockstep updates run, from before the first to after the
  // record of the last. Each value must hold every update whose record came before the read started, and no update
  // that the taps had not handed over when it ended, and the values never fall. The reads start 180 ns before the
  // first lookup of the bin, which with the bench's clock phases puts the third read between the two updates around
  // the bin stream's own duplicate.
  localparam longint BIN_READ_LEAD = 1800;   // counter units

  task automatic read_bin_during_updates(input int stream, input int bin, input longint first_ts);
    bit [15:0] address;
    bit [31:0] data;
    bit [31:0] low;
    bit [31:0] high;
    bit [31:0] start_count;
    bit [31:0] previous;
    bit        error;
    bit        last;
    int        reads;
    int        reads_at [bit [31:0]];
    realtime   first_time;
    string     values;
    string     edges;

    address     = hist_address(0, stream, bin);
    start_count = model.fed.hist_latency[stream][bin];
    while (tick_ts < first_ts - BIN_READ_LEAD) wait_taps(1);
    first_time  = $realtime + real'(first_ts - tick_ts) / real'(UNITS_PER_NS);
    previous    = start_count;
    reads       = 0;
    last        = 0;
    edges       = "";
    @(posedge apb_clk);
    #1;

    // the read that starts after the last record of the lookups closes the run
    while (!last) begin
      last = loops_empty() && taps_idle() && model.seen.hist_latency[stream][bin] == model.fed.hist_latency[stream][bin];
      low  = model.seen.hist_latency[stream][bin];
      apb_access(0, address, 0, data, error, 1);
      high = model.fed.hist_latency[stream][bin];
      reads++;
      edges = {edges, $sformatf(" %.1f:%0d", apb_setup_edge - first_time, data)};
      if (error) begin
        fail($sformatf("read %0d of latency bin %0d of stream %0d during its updates ended with PSLVERR", reads, bin, stream));
        continue;
      end
      if (data < low || data > high)
        fail($sformatf("read %0d of latency bin %0d of stream %0d during its updates is %0d, outside %0d..%0d", reads, bin,
                       stream, data, low, high));
      if (data < previous)
        fail($sformatf("read %0d of latency bin %0d of stream %0d during its updates is %0d after %0d", reads, bin, stream,
                       data, previous));
      if (reads == 1 && data != start_count)
        fail($sformatf("the first read of latency bin %0d of stream %0d is %0d, so it came after the first update", bin,
                       stream, data));
      if (reads_at.exists(data)) reads_at[data]++;
      else reads_at[data] = 1;
      previous = data;
      if (reads == 200) begin
        fail($sformatf("latency bin %0d of stream %0d read 200 times and its updates still not all seen", bin, stream));
        break;
      end
    end

    values = "";
    foreach (reads_at[v]) values = {values, $sformatf(" %0d:%0d", v, reads_at[v])};
    $display("duplicates: %0d back-to-back reads of latency bin %0d of stream %0d, reads by value%s", reads, bin, stream,
             values);
    $display("duplicates: read setup edges in ns after the first lookup of the bin starts, with values%s", edges);
  endtask

  task automatic duplicate_lockstep();
    int        first_stream;
    int        reorder_stream;
    int        bin_stream;
    int        repeat_stream;
    int        test_entries [SETS];
    int        orphans;
    int        late_count;
    int        first_bin_slot;
    longint    fill_done;
    longint    ingress_start;
    longint    lookup_start;
    longint    late_ts;
    longint    aging_on;

    // every stream starts again with no match
    write_ok(A_CONTROL, 32'h1);
    wait_core_ready();
    reset_bench_state();
    write_ok(A_AGE_TIMEOUT, 32'd0);
    generators_off();
    starts_on = 1;

    first_stream   = 0;
    reorder_stream = 1;
    bin_stream     = 2;
    repeat_stream  = 3;
    first_bin_slot = -1;
    dup_slots.delete();

    // even slots on tap 2, odd slots on tap 3
    add_slot(first_stream, FIRST_SEQ);            // first match
    add_slot(repeat_stream, REPEAT_SEQ);
    add_slot(first_stream, FIRST_SEQ, 1);         // duplicate right after the first match, 0.96 us
    add_slot(repeat_stream, REPEAT_SEQ + 1);
    add_slot(first_stream, FIRST_SEQ + 1);        // jitter against the first match's 2 us, bin 0
    add_slot(repeat_stream, REPEAT_SEQ + 2);
    add_slot(reorder_stream, REORDER_SEQ);
    add_slot(repeat_stream, REPEAT_SEQ + 3);
    add_slot(reorder_stream, REORDER_SEQ + 2);
    add_slot(repeat_stream, REPEAT_SEQ);          // duplicate by window bit 3
    add_slot(reorder_stream, REORDER_SEQ + 1);    // reordered, sets window bit 1
    add_slot(repeat_stream, REPEAT_SEQ + 1);
    add_slot(reorder_stream, REORDER_SEQ + 1);    // duplicate of the reordered number
    add_slot(repeat_stream, REPEAT_SEQ + 2);
    add_slot(reorder_stream, REORDER_SEQ + 3);
    add_slot(repeat_stream, REPEAT_SEQ + 3);      // duplicate at distance 0
    add_slot(bin_stream, BIN_SEQ);
    add_slot(bin_stream, BIN_SEQ + 1);
    add_slot(bin_stream, BIN_SEQ + 2);            // same bins as the frame before
    add_slot(repeat_stream, REPEAT_SEQ + 3);      // no update between two of one bin
    add_slot(bin_stream, BIN_SEQ + 3);
    add_slot(bin_stream, BIN_SEQ + 3, 1);         // own duplicate between two of one bin, 1.65 us
    add_slot(bin_stream, BIN_SEQ + 4);            // jitter against BIN_SEQ + 3, bin 0
    add_slot(repeat_stream, REPEAT_SEQ + 4);
    add_slot(bin_stream, BIN_SEQ + 5);
    add_slot(repeat_stream, REPEAT_SEQ + 4);
    add_slot(first_stream, FIRST_SEQ + 2);

    // Entries to age, one in every set that no lookup uses, spread over the streams above the four of the lookups.
    // They sit in way 0, and every set keeps at most four entries, so the sweep freeing one never changes a way
    // that the model picks.
    for (int s = 0; s < SETS; s++) test_entries[s] = 0;
    foreach (dup_slots[k]) test_entries[set_of(dup_slots[k].sid, dup_slots[k].seq)]++;
    for (int s = 0; s < SETS; s++) begin
      if (test_entries[s] > WAYS) fail($sformatf("duplicates: set %0d would hold %0d entries", s, test_entries[s]));
    end
    orphans = 0;
    for (int s = 0; s < SETS; s++) begin
      frame_t    f;
      bit [15:0] sid;
      if (test_entries[s] > 0) continue;
      sid = 16'(4 + orphans % (n_streams - 4));
      f = probe(sid, seq_in_set(sid, 9'(s), 21'(21'h10_0000 + orphans)), 1, 0, 4);
      directed[orphans % 2].push_back(f);
      orphans++;
    end
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    fill_done = tick_ts;

    // the ingress copies, then the lookups, on the slot grid of the taps
    ingress_start = tick_ts + 64 + ns_to_units(4000.0);
    lookup_start  = ingress_start + LOCKSTEP_DELAY;
    late_count    = 0;
    foreach (dup_slots[k]) begin
      frame_t f;
      if (dup_slots[k].late) continue;
      f = probe(dup_slots[k].sid, dup_slots[k].seq, 1, 0, 2);
      f.start_ts = ingress_start + k * FRAME_UNITS;
      directed[k % 2].push_back(f);
    end
    late_ts = ingress_start + dup_slots.size() * FRAME_UNITS + 2 * FRAME_UNITS;
    foreach (dup_slots[k]) begin
      frame_t f;
      if (!dup_slots[k].late) continue;
      f = probe(dup_slots[k].sid, dup_slots[k].seq, 1, 0, 2);
      f.start_ts = late_ts + late_count * FRAME_UNITS;
      directed[k % 2].push_back(f);
      late_count++;
    end
    foreach (dup_slots[k]) begin
      frame_t f;
      f = probe(dup_slots[k].sid, dup_slots[k].seq, 1, 0, 2);
      f.start_ts = lookup_start + k * FRAME_UNITS;
      directed[2 + k % 2].push_back(f);
    end

    // Aging starts when the youngest entry to age is past the timeout, so the sweep takes one about every other
    // frame while the lookups run. The frames of the duplicates are the only free ones then, so loss flushes are
    // due in them.
    while (tick_ts < fill_done + ns_to_units(5000.0)) wait_taps(1);
    write_ok(A_AGE_TIMEOUT, DUP_AGE);
    aging_on = tick_ts;
    $display("duplicates: %0d entries to age on streams 4 to %0d, aging on at %.3f us", orphans, n_streams - 1,
             $realtime / 1000.0);
    if (aging_on + ns_to_units(300.0) > lookup_start) fail("duplicates: aging started after the lookups");
    while (tick_ts < lookup_start) wait_taps(1);
    $display("duplicates: %0d lookups, one per core frame from %.3f us", dup_slots.size(), $realtime / 1000.0);
    foreach (dup_slots[k]) begin
      if (dup_slots[k].sid == bin_stream && first_bin_slot < 0) first_bin_slot = k;
    end
    read_bin_during_updates(bin_stream, bin_of(LOCKSTEP_DELAY, 1), lookup_start + first_bin_slot * FRAME_UNITS);
    while (!loops_empty() || !taps_idle()) wait_taps(1);

    // a whole sweep pass, two frames for each set with an aged entry
    while (tick_ts < aging_on + (SETS + orphans + 64) * FRAME_UNITS) wait_taps(1);
    check_value("duplicates: entries aged by the model", model.age_before(ingress_start), orphans);
    $display("after the duplicates in lockstep: %0d matches, %0d aged, %0d duplicates, %0d records",
             model.counter[C_MATCHES], model.counter[C_AGED], model.counter[C_DUPLICATE], records_seen);

    expect_read(counter_address(C_DUPLICATE), 9, "DUPLICATES after the lockstep");
    expect_read(stats_address(first_stream, 2, 0), 3, "COUNT of the stream with a duplicate after its first match");
    expect_read(stats_address(first_stream, 0, 0), LOCKSTEP_DELAY, "MIN of the stream with a 1 us duplicate");
    expect_read(stats_address(reorder_stream, 2, 0), 4, "COUNT of the stream with a duplicate reordered number");
    expect_read(stats_address(reorder_stream, 2, 1), 1, "REORDER of the stream with a duplicate reordered number");
    expect_read(stats_address(bin_stream, 2, 0), 6, "COUNT of the stream with duplicates between updates of a bin");
    expect_read(stats_address(repeat_stream, 2, 0), 5, "COUNT of the stream of repeated numbers");
    expect_read(hist_address(0, bin_stream, bin_of(LOCKSTEP_DELAY, 1)), 6, "latency bin of the 2 us lookups");
    expect_read(hist_address(1, bin_stream, 0), 5, "jitter bin 0 of the stream with duplicates between updates");
    expect_read(hist_address(1, first_stream, 0), 2, "jitter bin 0 of the stream with a duplicate after its first match");
    expect_read(hist_address(1, first_stream, bin_of(LOCKSTEP_DELAY / 2, 1)), 0,
                "jitter bin of 1 us of the stream with a duplicate after its first match");
    for (int s = 4; s < n_streams; s++) begin
      if (model.seen.loss[s] == 0) fail($sformatf("duplicates: stream %0d has no entry to age", s));
    end
    check_counters("after the duplicates in lockstep");
    check_stats("after the duplicates in lockstep", 0, n_streams);
    check_hist("after the duplicates in lockstep", 0, 4);
    check_records("after the duplicates in lockstep");
  endtask

  task automatic test_floor();
    int wrap_stream;
    int reorder_stream;
    int duplicate_stream;
    int window_stream;
    set_shifts(1, 1);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    egress_wait_case();
    floor_traffic(24.0, "G");
    if (model.counter[C_UNMATCHED] != 0) fail("the model has unmatched lookups at the floor in G");
    full_check("at the floor in G", 0, 2);
    switch_mode(1, 1);
    floor_traffic(38.4, "X");
    if (model.counter[C_UNMATCHED] != 0) fail("the model has unmatched lookups at the floor in X");
    full_check("at the floor in X", 0, 2);

    // one stream across the 32-bit wrap in order, another with 0xFFFF_FFFF overtaken by 0, 1 and 2
    generators_off();
    wrap_stream    = half_streams() - 1;
    reorder_stream = n_streams - 1;
    for (int k = 0; k < 32; k++) begin
      frame_t f;
      f = probe(16'(wrap_stream), 32'hFFFF_FFF0 + 32'(k), 7, 44, 12);
      f.loop_tap   = 2;
      f.loop_delay = ns_to_units(1000.0);
      directed[0].push_back(f);
      f = probe(16'(reorder_stream), 32'hFFFF_FFF8 + 32'(k), 7, 44, 12);
      f.loop_tap   = 3;
      f.loop_delay = ns_to_units((k == 7) ? 1800.0 : 1000.0);
      directed[1].push_back(f);
    end

    // duplicates: base, +1, +2, then base again, and +3 twice
    // a stream whose window holds the oldest bits: base + 1 comes 30 behind, base + 0 again 31 behind
    window_stream = n_streams - 2;
    for (int k = 0; k < 34; k++) begin
      frame_t    f;
      bit [31:0] seq;
      seq = 32'h0200_0000 + ((k == 0) ? 32'd0 : (k < 31) ? 32'(k + 1) : (k == 31) ? 32'd1 : (k == 32) ? 32'd0 : 32'd40);
      f = probe(16'(window_stream), seq, 7, 44, 12);
      f.loop_tap   = 3;
      f.loop_delay = ns_to_units(1200.0);
      directed[1].push_back(f);
    end

    duplicate_stream = half_streams() - 2;
    for (int k = 0; k < 6; k++) begin
      frame_t f;
      bit [31:0] seq;
      seq = 32'h0100_0000 + ((k < 3) ? 32'(k) : (k == 3) ? 32'd0 : 32'd3);
      f = probe(16'(duplicate_stream), seq, 7, 44, 12);
      f.loop_tap   = 2;
      f.loop_delay = ns_to_units(1500.0);
      directed[0].push_back(f);
    end
    starts_on = 1;
    while (!loops_empty() || !taps_idle()) wait_taps(1);
    run_for(3000.0);
    expect_read(stats_address(wrap_stream, 2, 1), 0, "REORDER of the stream that wraps in order");
    expect_read(stats_address(reorder_stream, 2, 1), 1, "REORDER of the stream reordered across the wrap");
    expect_read(stats_address(window_stream, 2, 1), 1, "REORDER of the stream with a frame 30 behind");
    expect_read(counter_address(C_DUPLICATE), 3, "DUPLICATES");
    if (model.counter[C_DUPLICATE] != 3) fail($sformatf("the model counts %0d duplicates, not 3", model.counter[C_DUPLICATE]));
    full_check("after the wrap and duplicates", 1);
    duplicate_lockstep();
  endtask

  // ---------------------------------------------------------------
  // DUPLICATE RECORDS
  // ---------------------------------------------------------------
  // Ingress taps 0 and 1 send one frame per slot, each to three streams in turn, looped to taps 2 and 3. A replay
  // sends a number of the stream again, which the tracker then finds duplicate. A number goes out again only once
  // its last copy has long been looked up, so no two pending entries share a tag.
  localparam longint REPLAY_SLOT    = 3200;    // counter units, 320 ns in G
  localparam longint REPLAY_DELAY   = 10000;
  localparam longint REPLAY_MARGIN  = 40000;
  localparam int     REPLAY_STREAMS = 3;
  localparam int     REPLAY_BACK    = 12;

  bit [31:0] replay_next [MAX_STREAMS];   // next new number of the stream
  int        replay_sent [MAX_STREAMS];   // new numbers since the tracker was cleared
  longint    replay_last [bit [35:0]];    // ingress start of the last copy of {stream, seq}
  int        replay_frames;

  function automatic void replay_restart();
    for (int s = 0; s < MAX_STREAMS; s++) replay_sent[s] = 0;
  endfunction

  function automatic bit [31:0] replay_pick(int stream, longint slot_ts, int replay_pct);
    bit [31:0] seq;
    int        back;
    if (replay_sent[stream] > 0 && chance(replay_pct)) begin
      back = random_range(1, (replay_sent[stream] < REPLAY_BACK) ? replay_sent[stream] : REPLAY_BACK);
      seq  = replay_next[stream] - 32'(back);
      if (replay_last[{4'(stream), seq}] + REPLAY_MARGIN <= slot_ts) begin
        replay_last[{4'(stream), seq}] = slot_ts;
        return seq;
      end
    end
    seq = replay_next[stream];
    replay_next[stream]++;
    replay_sent[stream]++;
    replay_last[{4'(stream), seq}] = slot_ts;
    return seq;
  endfunction

  // The loop delay steps by a byte time from frame to frame, so that records of one number differ in latency.
  function automatic void replay_frame(int t, int stream, bit [31:0] seq, longint start_ts);
    frame_t f;
    f = probe(16'(stream), seq, 1, 0, 2);
    f.start_ts   = start_ts;
    f.loop_tap   = t + 2;
    f.loop_delay = REPLAY_DELAY + 80 * (replay_frames % 16);
    replay_frames++;
    directed[t].push_back(f);
  endfunction

  task automatic queue_replays(input real length_ns, input int replay_pct);
    longint start;
    longint slot_ts;
    int     stream;
    start = tick_ts + ns_to_units(1000.0);
    for (int k = 0; k < int'(ns_to_units(length_ns) / REPLAY_SLOT); k++) begin
      for (int t = 0; t < 2; t++) begin
        slot_ts = start + k * REPLAY_SLOT + t * (REPLAY_SLOT / 2);
        stream  = ((t == 0) ? 0 : half_streams()) + k % REPLAY_STREAMS;
        replay_frame(t, stream, replay_pick(stream, slot_ts, replay_pct), slot_ts);
      end
    end
    starts_on = 1;
  endtask

  // replays with the field as it stands, then every record, counter and statistics word against the model
  task automatic replay_phase(input string when, input real length_ns, input int replay_pct);
    int duplicates_before;
    int records_before;
    int duplicates;
    duplicates_before = model.counter[C_DUPLICATE];
    records_before    = duplicate_records_seen;
    queue_replays(length_ns, replay_pct);
    drain_traffic();
    full_check(when);
    duplicates = model.counter[C_DUPLICATE] - duplicates_before;
    if (duplicates < 8) fail($sformatf("%s: only %0d duplicates", when, duplicates));
    check_value($sformatf("%s: records of duplicates with DUPLICATE_RECORDS_OFF %0d", when, model.duplicate_records_off),
                duplicate_records_seen - records_before, model.duplicate_records_off ? 0 : duplicates);
  endtask

  // Seven matches leave one place in the record FIFO while rec_ready is held low, then five duplicates and three
  // more matches follow. With the field set the first of the three takes the last place and the other two are
  // dropped. With it clear the first duplicate takes it, and seven records are dropped.
  task automatic full_fifo_case(input bit records_off);
    bit [31:0] drops_before;
    bit [31:0] drops_after;
    int        records_before;
    int        duplicate_records_before;
    int        stream;
    bit [31:0] base;
    bit [31:0] seqs [$];
    longint    start;
    string     when;

    when = $sformatf("full record FIFO, DUPLICATE_RECORDS_OFF %0d", records_off);
    write_bin_shift(2, 3, records_off);
    stream = REPLAY_STREAMS;
    base   = replay_next[stream];
    replay_next[stream] += 10;
    seqs = {base, base + 1, base + 2, base + 3, base + 4, base + 5, base + 6,
            base + 6, base + 5, base + 6, base + 4, base + 6,
            base + 7, base + 8, base + 9};
    read_ok(counter_address(C_REC_DROP), drops_before);
    records_before           = records_seen;
    duplicate_records_before = duplicate_records_seen;
    drops_allowed = 1;
    ready_mode    = 2;
    @(posedge core_clk_out);
    @(posedge core_clk_out);
    start = tick_ts + ns_to_units(1000.0);
    foreach (seqs[k]) replay_frame(0, stream, seqs[k], start + k * 4000);
    starts_on = 1;
    drain_traffic();
    if (rec_ready !== 1'b0 || rec_valid !== 1'b1) fail($sformatf("%s: the FIFO is not held full", when));
    read_ok(counter_address(C_REC_DROP), drops_after);
    check_value($sformatf("%s: RECORD_DROPS", when), drops_after - drops_before, records_off ? 2 : 7);
    ready_mode = 0;
    run_for(1000.0);
    check_value($sformatf("%s: records", when), records_seen - records_before, 8);
    check_value($sformatf("%s: records of duplicates", when), duplicate_records_seen - duplicate_records_before,
                records_off ? 0 : 1);
    check_records(when);
    drops_allowed = 0;
    check_counters(when);
  endtask

  task automatic test_duplicate_records();
    bit [31:0] data;
    bit        error;
    bit        records_off;
    int        toggles;
    int        keeps;
    int        outcomes_before [3][2];
    int        exact_given;
    int        exact_withheld;
    int        free_given;
    int        free_withheld;
    bit [31:0] unused;
    realtime   start;

    // REGISTER
    expect_read(A_BIN_SHIFT, 32'h0, "BIN_SHIFT at reset");
    write_ok(A_BIN_SHIFT, 32'hFFFF_FFFF);
    expect_read(A_BIN_SHIFT, BIN_SHIFT_FIELDS, "BIN_SHIFT with every bit written");
    write_ok(A_BIN_SHIFT, 32'h0001_0000);
    expect_read(A_BIN_SHIFT, 32'h0001_0000, "BIN_SHIFT with DUPLICATE_RECORDS_OFF alone");
    write_ok(A_BIN_SHIFT, 32'hFFFE_FFFF);
    expect_read(A_BIN_SHIFT, 32'h0000_1F1F, "BIN_SHIFT with every bit but DUPLICATE_RECORDS_OFF");
    write_ok(A_BIN_SHIFT, 32'h0001_0A05);
    write_ok(A_AGE_TIMEOUT, 32'h01FF_FFFF);
    write_ok(A_TIME_LOAD_LO, 32'hFFFF_FFFF);
    write_ok(A_TIME_LOAD_HI, 32'h0000_FFFF);
    write_ok(A_CONTROL, 32'h0);
    write_ok(A_TAP_ROLE, 32'h0);
    expect_error(1, 16'h0044, 32'hFFFF_FFFF, "write to the unmapped word below BIN_SHIFT");
    expect_error(1, A_TIME_COARSE, 32'hFFFF_FFFF, "write to TIME_COARSE");
    expect_read(A_BIN_SHIFT, 32'h0001_0A05, "BIN_SHIFT after writes of other registers");
    write_ok(A_BIN_SHIFT, 32'hFFFE_E0E0 | 32'h0001_0302);
    expect_read(A_BIN_SHIFT, 32'h0001_0302, "BIN_SHIFT after a write of new shifts and of bits that hold no field");
    write_ok(A_BIN_SHIFT, 32'h0000_0302);
    expect_read(A_BIN_SHIFT, 32'h0000_0302, "BIN_SHIFT with DUPLICATE_RECORDS_OFF cleared");
    write_ok(A_AGE_TIMEOUT, AGE_RESET);
    write_ok(A_TIME_LOAD_LO, 32'h0);
    write_ok(A_TIME_LOAD_HI, 32'h0);

    // FIELD CLEAR, THEN SET
    model.seen_from_records = 0;
    for (int s = 0; s < MAX_STREAMS; s++) replay_next[s] = 32'h0500_0000 + (32'(s) << 20) + 32'(random_range(0, 255));
    replay_restart();
    replay_frames = 0;
    write_bin_shift(2, 3, 0);
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    replay_phase("replays with DUPLICATE_RECORDS_OFF clear", 20000.0, 35);
    write_bin_shift(2, 3, 1);
    expect_read(A_BIN_SHIFT, 32'h0001_0302, "BIN_SHIFT with DUPLICATE_RECORDS_OFF set");
    replay_phase("replays with DUPLICATE_RECORDS_OFF set", 20000.0, 35);

    // TOGGLED IN MID-TRAFFIC
    // Writes that change the field alternate with writes of the other bits, which must not disturb it.
    outcomes_before = model.duplicate_outcomes;
    records_off = 1;
    toggles     = 0;
    keeps       = 0;
    queue_replays(60000.0, 50);
    while (!loops_empty()) begin
      run_for(real'(random_range(1000, 3000)));
      if (chance(70)) begin
        records_off = !records_off;
        toggles++;
        write_bin_shift(2, 3, records_off);
      end else begin
        keeps++;
        write_bin_shift(2, 3, records_off, $urandom);
      end
      expect_read(A_BIN_SHIFT, {15'd0, records_off, 16'h0302}, "BIN_SHIFT in mid-traffic");
    end
    drain_traffic();
    full_check("after the field was toggled in mid-traffic");
    exact_given    = model.duplicate_outcomes[R_GIVEN][1] - outcomes_before[R_GIVEN][1];
    exact_withheld = model.duplicate_outcomes[R_WITHHELD][0] - outcomes_before[R_WITHHELD][0];
    free_given     = model.duplicate_outcomes[R_EITHER][1] - outcomes_before[R_EITHER][1];
    free_withheld  = model.duplicate_outcomes[R_EITHER][0] - outcomes_before[R_EITHER][0];
    $display("toggles: %0d writes changed the field and %0d kept it", toggles, keeps);
    $display("toggles: duplicates %0d given and %0d withheld as the field stood, %0d given and %0d withheld in flight",
             exact_given, exact_withheld, free_given, free_withheld);
    if (toggles < 8) fail($sformatf("the field was toggled only %0d times in mid-traffic", toggles));
    if (exact_given == 0 || exact_withheld == 0 || free_given + free_withheld == 0)
      fail("the toggles left a case of duplicate records untested");

    // FULL RECORD FIFO
    full_fifo_case(1);
    full_fifo_case(0);

    // HOST CLEAR: the field is kept, and a write of it during the clear is refused
    write_bin_shift(2, 3, 1);
    write_ok(A_CONTROL, 32'h1);
    expect_error(1, A_BIN_SHIFT, 32'h0000_0302, "BIN_SHIFT write during a clear");
    wait_core_ready();
    check_records("before the clear");
    model.clear();
    guard_clear();
    replay_restart();
    check_cleared("after the clear", n_streams);
    expect_read(A_BIN_SHIFT, 32'h0001_0302, "BIN_SHIFT after a clear");
    replay_phase("replays after a clear", 16000.0, 50);

    // APB_RST_N ALONE: the field is kept
    pause_starts();
    apb_rst_n = 0;
    for (int t = 0; t < 4; t++) tb_role[t] = ROLE_OFF;
    repeat (8) @(posedge apb_clk);
    #1;
    apb_rst_n = 1;
    core_accesses = 0;
    apb_access(0, A_BIN_SHIFT, 0, data, error, 1);
    if (error || data != 32'h0001_0302)
      fail($sformatf("BIN_SHIFT in the first cycle after apb_rst_n alone reads 0x%h, error %0d", data, error));
    expect_read(A_TAP_ROLE, 32'h0, "TAP_ROLE after apb_rst_n alone");
    set_roles(ROLE_INGRESS, ROLE_INGRESS, ROLE_EGRESS, ROLE_EGRESS);
    replay_phase("replays after apb_rst_n alone", 10000.0, 50);

    // RST_N ALONE: the field is 0 again, so duplicates give records, and writes until the sweep ends are refused
    pause_starts();
    rst_n = 0;
    start = $realtime;
    core_accesses = 0;
    run_for(300.0);
    expect_error(1, A_BIN_SHIFT, 32'h0001_1F1F, "BIN_SHIFT write while rst_n is asserted");
    while ($realtime < start + 1000.0) @(posedge apb_clk);
    #1;
    rst_n = 1;
    apb_access(1, A_BIN_SHIFT, 32'h0001_1F1F, unused, error, 1);
    if (!error) fail("a BIN_SHIFT write in the first cycle after rst_n answered without PSLVERR");
    expect_error(1, A_BIN_SHIFT, 32'h0001_1F1F, "BIN_SHIFT write during the initialization sweep");
    wait_core_ready();
    model.set_shifts(0, 0);
    model.duplicate_records_off = 0;
    reset_bench_state();
    replay_restart();
    expect_read(A_BIN_SHIFT, 32'h0, "BIN_SHIFT after rst_n alone, set before");
    expect_read(A_TAP_ROLE, 32'h0000_00A5, "TAP_ROLE after rst_n alone");
    check_cleared("after rst_n alone", n_streams);
    replay_phase("replays after rst_n alone", 16000.0, 50);

    // BOTH RESETS
    write_bin_shift(2, 3, 1);
    pause_starts();
    rst_n     = 0;
    apb_rst_n = 0;
    start     = $realtime;
    for (int t = 0; t < 4; t++) tb_role[t] = ROLE_OFF;
    repeat (8) @(posedge apb_clk);
    #1;
    apb_rst_n = 1;
    while ($realtime < start + 1000.0) @(posedge apb_clk);
    #1;
    rst_n = 1;
    wait_core_ready();
    model.set_shifts(0, 0);
    model.duplicate_records_off = 0;
    reset_bench_state();
    expect_read(A_BIN_SHIFT, 32'h0, "BIN_SHIFT after both resets, set before");
  endtask

  // ---------------------------------------------------------------
  // TAP ROLES: writes that keep a role, writes that change it, apb_rst_n
  // ---------------------------------------------------------------
  localparam bit [7:0] ROLES_BASE = 8'h81;   // tap 0 ingress, tap 3 egress
  localparam real      ROLES_SETTLED_NS = 100.0;  // frames this long after a write follow its roles

  bit [31:0] role_counts [COUNTERS];   // counters as last read by the roles test
  int        roles_lost;

  task automatic read_role_counts();
    for (int c = 0; c < COUNTERS; c++) read_ok(counter_address(c), role_counts[c]);
  endtask

  // inserts, lookups, matches and misses, with no FIFO drop; one read call, so that the bench stays small
  task automatic expect_changes(input string when, input int ingress, input int egress, input int matched,
                                input int unmatched);
    int        watched  [5];
    int        expected [5];
    bit [31:0] value;
    bit [31:0] change;
    watched  = '{C_INGRESS, C_EGRESS, C_MATCHES, C_UNMATCHED, C_FIFO_DROP};
    expected = '{ingress, egress, matched, unmatched, 0};
    for (int i = 0; i < 5; i++) begin
      read_ok(counter_address(watched[i]), value);
      change = value - role_counts[watched[i]];
      role_counts[watched[i]] = value;
      if (change != 32'(expected[i]))
        fail($sformatf("%s: %s rose by %0d, expected %0d", when, counter_name(watched[i]), change, expected[i]));
    end
  endtask

  task automatic expect_records(input int stream, input int earlier, input int expected, input string when);
    if (records_of[stream] - earlier != expected)
      fail($sformatf("%s: %0d records of stream %0d, expected %0d", when, records_of[stream] - earlier, stream, expected));
  endtask

  // the slot of the first byte that the bench drives at or after a given time, 1 ns after a tap edge
  function automatic longint slot_driven_at(realtime when);
    real    period;
    longint edges;
    period = tb_x ? REF_2G5_PERIOD : ref_1g_period;
    edges  = longint'($ceil((when - 1.0 - tick_time) / period - 0.001));
    return tick_ts + tick_step() * (edges + 1);
  endfunction

  // Waits for an apb_clk rise P at which a local write that starts there ends at P + 40 ns, with that end plus
  // the offset falling where the bench drives a tap byte. Returns 1 ns after P. Each miss slips apb_clk, which runs
  // on its own source, so any offset is reached.
  task automatic align_write(input real offset_ns, output realtime write_end);
    real period;
    real residual;
    period = tb_x ? REF_2G5_PERIOD : ref_1g_period;
    forever begin
      @(posedge apb_clk);
      #1;
      write_end = $realtime - 1.0 + 2.0 * APB_PERIOD;
      residual  = write_end + offset_ns - (tick_time + 1.0);
      residual  = residual - period * $floor(residual / period);
      if (residual < 0.01 || residual > period - 0.01) break;
      apb_slip = -residual - APB_PERIOD;
      apb_slip = apb_slip - period * $floor(apb_slip / period);
    end
  endtask

  // one frame on each of the taps, its start frame delimiter driven at the given time, in lane 1 in X if asked
  function automatic void frames_at(input bit [3:0] taps, input bit [15:0] sid, input bit [31:0] seq, input realtime sfd_time,
                                    input bit lane1);
    frame_t f;
    f = probe(sid, seq);
    f.start_ts = slot_driven_at(sfd_time) + ((tb_x && lane1) ? 32 : 0) - longint'(f.preamble) * byte_step() - 10;
    for (int t = 0; t < 4; t++) begin
      if (taps[t]) directed[t].push_back(f);
    end
  endfunction

  task automatic wait_frames_sent();
    while (!loops_empty() || !taps_idle()) wait_taps(1);
  endtask

  // A TAP_ROLE write whose end is followed by the same frame on the given taps. Returns once the frames are out,
  // with the start frame delimiter's distance from the end of the write.
  task automatic role_write_with_frames(input bit [7:0] roles, input real offset_ns, input bit [3:0] taps,
                                        input bit [15:0] sid, input bit [31:0] seq, input bit lane1,
                                        output real placed_ns);
    realtime   write_end;
    bit [31:0] unused;
    bit        error;
    int        first;
    align_write(offset_ns, write_end);
    frames_at(taps, sid, seq, write_end + offset_ns, lane1);
    apb_access(1, A_TAP_ROLE, {24'd0, roles}, unused, error, 1);
    if (error) fail($sformatf("TAP_ROLE write of 0x%h ended with PSLVERR", roles));
    for (int t = 0; t < 4; t++) begin
      tb_role[t] = ROLE_OFF;
      if (roles[2*t +: 2] == 2'd1 || roles[2*t +: 2] == 2'd2) tb_role[t] = int'(roles[2*t +: 2]);
    end
    wait_frames_sent();
    first = 0;
    while (!taps[first]) first++;
    placed_ns = sfd_pin_time[first] - write_end;
    for (int t = 0; t < 4; t++) begin
      if (taps[t] && (sfd_pin_time[t] - write_end - offset_ns > 0.05 || sfd_pin_time[t] - write_end - offset_ns < -0.05))
        fail($sformatf("the bench drove the SFD on tap %0d %.2f ns after the write, not %.2f ns", t,
                       sfd_pin_time[t] - write_end, offset_ns));
    end
  endtask

  // An ingress frame on tap 0 just after a TAP_ROLE write that keeps every role, then its copy on tap 3.
  task automatic kept_role_frame(input string mode, input real offset_ns, input bit lane1);
    bit [15:0] sid;
    bit [31:0] seq;
    real       placed_ns;
    int        records_before;
    string     when;
    bit [31:0] ingress_before;
    sid = 16'(random_range(0, n_streams - 1));
    seq = next_seq[sid];
    next_seq[sid]++;
    ingress_before = role_counts[C_INGRESS];
    role_write_with_frames(ROLES_BASE, offset_ns, 4'b0001, sid, seq, lane1, placed_ns);
    when = $sformatf("%s, SFD %.1f ns after a TAP_ROLE write that kept the roles", mode, placed_ns);
    if (tb_x && lane1) when = $sformatf("%s (lane 1)", when);
    run_for(300.0);
    expect_changes(when, 1, 0, 0, 0);
    if (role_counts[C_INGRESS] == ingress_before) roles_lost++;
    records_before = records_of[sid];
    directed[3].push_back(probe(sid, seq));
    wait_frames_sent();
    run_for(300.0);
    when = $sformatf("%s, copy on tap 3", when);
    expect_changes(when, 0, 1, 1, 0);
    expect_records(sid, records_before, 1, when);
  endtask

  // Writes that change roles, each followed by frames 100 ns or more after its end, which follow the new roles.
  task automatic changed_roles(input string mode);
    bit [15:0] sid;
    bit [31:0] seq;
    real       placed_ns;
    int        records_before;
    sid = 16'(random_range(0, n_streams - 1));
    seq = next_seq[sid];
    next_seq[sid]++;
    records_before = records_of[sid];

    // tap 0 off and tap 1 ingress: one insert
    role_write_with_frames(8'h84, ROLES_SETTLED_NS + real'(random_range(0, 79)) / 10.0, 4'b0011, sid, seq, 1, placed_ns);
    run_for(300.0);
    expect_changes($sformatf("%s, frames on taps 0 and 1 %.1f ns after TAP_ROLE 0x81 -> 0x84", mode, placed_ns), 1, 0, 0, 0);
    directed[3].push_back(probe(sid, seq));
    wait_frames_sent();
    run_for(300.0);
    expect_changes($sformatf("%s, its copy on tap 3 under TAP_ROLE 0x84", mode), 0, 1, 1, 0);
    expect_records(sid, records_before, 1, $sformatf("%s, TAP_ROLE 0x84", mode));

    // tap 1 off and tap 3 ingress: one insert and no lookup
    seq = next_seq[sid];
    next_seq[sid]++;
    role_write_with_frames(8'h41, ROLES_SETTLED_NS + real'(random_range(0, 79)) / 10.0, 4'b1010, sid, seq, 0, placed_ns);
    run_for(300.0);
    expect_changes($sformatf("%s, frames on taps 1 and 3 %.1f ns after TAP_ROLE 0x84 -> 0x41", mode, placed_ns), 1, 0, 0, 0);

    // back to tap 3 egress with tap 1 off: the entry that tap 3 inserted matches
    records_before = records_of[sid];
    role_write_with_frames(ROLES_BASE, ROLES_SETTLED_NS + real'(random_range(0, 79)) / 10.0, 4'b1010, sid, seq, 1,
                           placed_ns);
    run_for(300.0);
    expect_changes($sformatf("%s, frames on taps 1 and 3 %.1f ns after TAP_ROLE 0x41 -> 0x81", mode, placed_ns), 0, 1, 1, 0);
    expect_records(sid, records_before, 1, $sformatf("%s, TAP_ROLE 0x41 -> 0x81", mode));
  endtask

  // apb_rst_n held for 1 us: frames from 100 ns after its fall give no event on any tap, and the counters keep their
  // values. Then the clocks are back in G, every tap is off, and a new TAP_ROLE write turns the taps on again.
  task automatic apb_reset_roles(input string mode);
    bit [15:0] sid;
    bit [31:0] seq;
    bit [31:0] data;
    bit        was_x;
    realtime   fall;
    real       first_ns;
    real       second_ns;
    int        records_before;
    sid = 16'(random_range(0, n_streams - 1));
    seq = next_seq[sid];
    next_seq[sid] += 3;
    records_before = records_of[sid];
    was_x = tb_x;

    @(posedge apb_clk);
    #(real'(random_range(1, 190)) / 10.0);
    apb_rst_n = 0;
    fall = $realtime;
    for (int t = 0; t < 4; t++) tb_role[t] = ROLE_OFF;
    frames_at(4'b1111, sid, seq, fall + ROLES_SETTLED_NS + real'(random_range(0, 99)) / 10.0, 0);
    wait_frames_sent();
    first_ns = sfd_pin_time[0] - fall;
    frames_at(4'b1111, sid, seq + 1, fall + 500.0, 1);
    wait_frames_sent();
    second_ns = sfd_pin_time[0] - fall;
    if (first_ns < ROLES_SETTLED_NS || $realtime > fall + 990.0)
      fail($sformatf("the bench sent its frames %.1f and %.1f ns after apb_rst_n fell, outside 100 to 900 ns", first_ns,
                     second_ns));
    if ($realtime < fall + 1000.0) #(fall + 1000.0 - $realtime);
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1;
    core_accesses = 0;
    forever begin
      read_ok(A_STATUS, data);
      if (data[1:0] == 2'b00) break;
      if ($realtime - fall > 20000.0) begin
        fail($sformatf("%s: the clocks did not settle in G after apb_rst_n (STATUS 0x%h)", mode, data));
        break;
      end
    end
    if (was_x) begin
      epoch_cost[epoch] = ns_to_units($realtime - fall) + 2 * 80;
      epoch++;
      tb_x = 0;
    end
    wait_taps(8);
    expect_read(A_TAP_ROLE, 32'd0, "TAP_ROLE after apb_rst_n");
    expect_read(A_MODE, 32'd0, "MODE after apb_rst_n");
    expect_changes($sformatf("%s, frames on every tap %.1f and %.1f ns after apb_rst_n fell", mode, first_ns, second_ns),
                   0, 0, 0, 0);
    expect_records(sid, records_before, 0, $sformatf("%s, frames during apb_rst_n", mode));

    // the taps take roles again
    set_roles(ROLE_INGRESS, ROLE_OFF, ROLE_OFF, ROLE_EGRESS);
    seq += 2;
    directed[0].push_back(probe(sid, seq));
    wait_frames_sent();
    run_for(300.0);
    expect_changes($sformatf("%s, tap 0 after apb_rst_n and a new TAP_ROLE write", mode), 1, 0, 0, 0);
    directed[3].push_back(probe(sid, seq));
    wait_frames_sent();
    run_for(300.0);
    expect_changes($sformatf("%s, tap 3 after apb_rst_n and a new TAP_ROLE write", mode), 0, 1, 1, 0);
    expect_records(sid, records_before, 1, $sformatf("%s, after apb_rst_n and a new TAP_ROLE write", mode));
  endtask

  // The SFD follows the end of the write by 0 to 121 ns: 2 to 2.5 ns apart from 8 to 60 ns, where a tap may still
  // be taking the write in, and 4 to 6.5 ns apart elsewhere. The half-nanosecond steps move the write against the
  // tap clock's phase.
  task automatic roles_in_mode(input string mode);
    real offset;
    real last;
    int  trials;
    set_roles(ROLE_INGRESS, ROLE_OFF, ROLE_OFF, ROLE_EGRESS);
    run_for(500.0);
    read_role_counts();
    roles_lost = 0;
    trials     = 0;
    offset     = 0.0;
    while (offset <= 120.0) begin
      last = offset + 0.5 * real'(trials % 4);
      kept_role_frame(mode, last, trials % 2);
      trials++;
      offset += (offset < 8.0) ? 4.0 : (offset < 60.0) ? 2.0 : 6.0;
    end
    $display("%s: %0d frames 0.0 to %.1f ns after TAP_ROLE writes that kept the roles, %0d lost", mode, trials, last,
             roles_lost);
    changed_roles(mode);
    apb_reset_roles(mode);
  endtask

  task automatic test_roles();
    bit [31:0] data;
    read_ok(A_BIN_SHIFT, data);
    set_shifts(0, 0);
    for (int x = 0; x < 2; x++) begin
      if (x == 1) switch_mode(1);
      roles_in_mode(x == 1 ? "X" : "G");
    end
    drain_traffic();
    full_check("after the roles test");
  endtask

  // ---------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------
  real watchdog_ns;

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", ref_1g_period)) ref_1g_period = 8.0;
    void'($urandom(seed));
    watchdog_ns = (test_name == "workload") ? 2_500_000.0 : 2_000_000.0;

    rst_n       = 0;
    apb_rst_n   = 0;
    scan_mode   = 1;
    scan_en     = 0;
    scan_in     = 0;
    apb_psel    = 0;
    apb_penable = 0;
    apb_pwrite  = 0;
    apb_paddr   = 0;
    apb_pwdata  = 0;
    rec_ready   = 1;
    for (int t = 0; t < 4; t++) begin
      rxd[t]  = 0;
      rxdv[t] = 0;
      rxer[t] = 0;
      tb_role[t] = ROLE_OFF;
      cur_active[t] = 0;
      in_header[t]  = 0;
      header_done_ts[t] = 0;
      gap_left[t] = 0;
      offered_events[t] = 0;
      gen_last_start[t] = 0;
      gen_extra_gap[t]  = 0;
    end
    for (int s = 0; s < MAX_STREAMS; s++) next_seq[s] = $urandom;
    for (int t = 0; t < 4; t++) gen_short(t, 0, 1);
    generators_off();
    gen_guard    = 1;
    idle_rxer_pct = 0;
    tb_x         = 0;
    tick_ts      = 0;
    epoch        = 0;
    starts_on    = 0;
    frame_count  = 0;
    ready_mode   = 0;
    drops_allowed = 0;
    loose_records = 0;
    records_seen = 0;
    duplicate_records_seen = 0;
    for (int s = 0; s < MAX_STREAMS; s++) records_of[s] = 0;
    apb_slip     = 0.0;
    tick_time    = 0;
    field_write_open = 0;
    field_write_end  = 0;
    phase_check_on = 0;
    apb_abort    = 0;
    n_streams    = MAX_STREAMS;
    model = new(MAX_STREAMS);

    fork
      begin
        #(watchdog_ns);
        fail("watchdog: the run did not finish");
        $display("BENCH FAIL [%s] stopped by the watchdog", test_name);
        $finish;
      end
    join_none

    power_on_reset();
    read_ok(A_STREAMS, n_streams);
    if (n_streams != 8 && n_streams != 16) fail($sformatf("STREAMS reads %0d, neither 8 nor 16", n_streams));
    if (n_streams != PART_STREAMS) fail($sformatf("STREAMS reads %0d on a part built for %0d", n_streams, PART_STREAMS));
    model.n_streams = n_streams;
    taps_running = 1;

    case (test_name)
      "workload":      test_workload();
      "saturate":      test_saturate(0);
      "saturate_set":  test_saturate(1);
      "modeswitch":    test_modeswitch();
      "resets":        begin
        test_roles();
        test_resets();
      end
      "reset_phases":  test_reset_phases();
      "reads":         test_reads();
      "backpressure":  begin
        test_duplicate_records();
        test_backpressure();
      end
      "clear":         test_clear();
      "aging":         test_aging();
      "xlatency":      test_xlatency();
      "floor":         test_floor();
      "duplicate_records": test_duplicate_records();
      default:         fail($sformatf("no test named %s", test_name));
    endcase

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL [%s] %0d checks failed", test_name, errors);
    $finish;
  end

endmodule
