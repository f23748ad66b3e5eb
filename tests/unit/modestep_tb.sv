`timescale 1ns/1ps

module modestep_tb;

  localparam real    REF_1G_PERIOD  = 8.0;
  localparam real    REF_2G5_PERIOD = 6.4;
  localparam real    APB_PERIOD     = 20.0;
  localparam real    PATTERN        = 1.6;    // 8.0 and 6.4 ns are multiples of it, so a phase counts modulo it
  localparam int     PHASES         = 16;
  localparam int     QUIET_CYCLES   = 4;
  localparam longint STEP_G         = 80;
  localparam longint STEP_X         = 64;
  localparam int     TAIL_EDGES     = 16;     // tap edges kept after a switch is reported done

  localparam logic [15:0] A_MODE   = 16'h004;
  localparam logic [15:0] A_STATUS = 16'h008;

  int seed;
  int errors;

  function automatic void fail(string message);
    errors++;
    $error("%s", message);
  endfunction

  // ---------------------------------------------------------------
  // DEVICE UNDER TEST, taps idle
  // ---------------------------------------------------------------
  logic        ref_1g    = 1'b0;
  logic        ref_2g5   = 1'b0;
  logic        apb_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        scan_mode = 1'b1;
  logic [15:0] apb_paddr   = '0;
  logic        apb_psel    = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite  = 1'b0;
  logic [31:0] apb_pwdata  = '0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         core_clk_out;
  wire         rec_valid;
  wire  [63:0] rec_data;
  wire  [7:0]  scan_out;

  dlm dut (
    .tap0_rxd    (16'd0),
    .tap0_rxdv   (2'd0),
    .tap0_rxer   (1'b0),
    .tap1_rxd    (16'd0),
    .tap1_rxdv   (2'd0),
    .tap1_rxer   (1'b0),
    .ref_1g      (ref_1g),
    .ref_2g5     (ref_2g5),
    .rst_n       (rst_n),
    .tap2_rxd    (16'd0),
    .tap2_rxdv   (2'd0),
    .tap2_rxer   (1'b0),
    .tap3_rxd    (16'd0),
    .tap3_rxdv   (2'd0),
    .tap3_rxer   (1'b0),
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
    .rec_ready   (1'b1),
    .rec_data    (rec_data),
    .scan_clk    (1'b0),
    .scan_mode   (scan_mode),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // The clock muxes, their synchronizers and the divider have no reset, and a four-state start would hold the
  // muxes unknown for good. They start low here, with both gates shut, and the muxes hand over to ref_1g while
  // rst_n is low, as they do from any other state.
  initial begin
    force dut.u_clocks.divider                           = 1'b0;
    force dut.u_clocks.u_tap_mux.grant                   = 1'b0;
    force dut.u_clocks.u_tap_mux.on0                     = 1'b0;
    force dut.u_clocks.u_tap_mux.on1                     = 1'b0;
    force dut.u_clocks.u_tap_mux.u_sync_select0.stage1   = 1'b0;
    force dut.u_clocks.u_tap_mux.u_sync_select0.stage2   = 1'b0;
    force dut.u_clocks.u_tap_mux.u_sync_release0.stage1  = 1'b0;
    force dut.u_clocks.u_tap_mux.u_sync_release0.stage2  = 1'b0;
    force dut.u_clocks.u_tap_mux.u_sync_on1.stage1       = 1'b0;
    force dut.u_clocks.u_tap_mux.u_sync_on1.stage2       = 1'b0;
    force dut.u_clocks.u_tap_mux.u_sync_grant.stage1     = 1'b0;
    force dut.u_clocks.u_tap_mux.u_sync_grant.stage2     = 1'b0;
    force dut.u_clocks.u_core_mux.grant                  = 1'b0;
    force dut.u_clocks.u_core_mux.on0                    = 1'b0;
    force dut.u_clocks.u_core_mux.on1                    = 1'b0;
    force dut.u_clocks.u_core_mux.u_sync_select0.stage1  = 1'b0;
    force dut.u_clocks.u_core_mux.u_sync_select0.stage2  = 1'b0;
    force dut.u_clocks.u_core_mux.u_sync_release0.stage1 = 1'b0;
    force dut.u_clocks.u_core_mux.u_sync_release0.stage2 = 1'b0;
    force dut.u_clocks.u_core_mux.u_sync_on1.stage1      = 1'b0;
    force dut.u_clocks.u_core_mux.u_sync_on1.stage2      = 1'b0;
    force dut.u_clocks.u_core_mux.u_sync_grant.stage1    = 1'b0;
    force dut.u_clocks.u_core_mux.u_sync_grant.stage2    = 1'b0;
    #0.5;
    release dut.u_clocks.divider;
    release dut.u_clocks.u_tap_mux.grant;
    release dut.u_clocks.u_tap_mux.on0;
    release dut.u_clocks.u_tap_mux.on1;
    release dut.u_clocks.u_tap_mux.u_sync_select0.stage1;
    release dut.u_clocks.u_tap_mux.u_sync_select0.stage2;
    release dut.u_clocks.u_tap_mux.u_sync_release0.stage1;
    release dut.u_clocks.u_tap_mux.u_sync_release0.stage2;
    release dut.u_clocks.u_tap_mux.u_sync_on1.stage1;
    release dut.u_clocks.u_tap_mux.u_sync_on1.stage2;
    release dut.u_clocks.u_tap_mux.u_sync_grant.stage1;
    release dut.u_clocks.u_tap_mux.u_sync_grant.stage2;
    release dut.u_clocks.u_core_mux.grant;
    release dut.u_clocks.u_core_mux.on0;
    release dut.u_clocks.u_core_mux.on1;
    release dut.u_clocks.u_core_mux.u_sync_select0.stage1;
    release dut.u_clocks.u_core_mux.u_sync_select0.stage2;
    release dut.u_clocks.u_core_mux.u_sync_release0.stage1;
    release dut.u_clocks.u_core_mux.u_sync_release0.stage2;
    release dut.u_clocks.u_core_mux.u_sync_on1.stage1;
    release dut.u_clocks.u_core_mux.u_sync_on1.stage2;
    release dut.u_clocks.u_core_mux.u_sync_grant.stage1;
    release dut.u_clocks.u_core_mux.u_sync_grant.stage2;
  end

  // ---------------------------------------------------------------
  // PROBES, read just before each reference rises
  // ---------------------------------------------------------------
  wire         tap_clk = dut.tap_clk;
  wire  [47:0] time_now = dut.u_timebase.time_now;
  wire  [3:0]  blocked = {dut.g_tap[3].u_tap.blocked, dut.g_tap[2].u_tap.blocked,
                          dut.g_tap[1].u_tap.blocked, dut.g_tap[0].u_tap.blocked};

  typedef struct {
    realtime   at;
    longint    time_before;
    bit [3:0]  blocked;     // taps that drop the bytes captured at the edge before this one
    bit        known;
  } probe_t;

  probe_t  probe_1g;
  probe_t  probe_2g5;

  function automatic probe_t take_probe();
    probe_t p;
    p.at          = $realtime;
    p.time_before = time_now;
    p.blocked     = blocked;
    p.known       = !$isunknown({time_now, blocked});
    return p;
  endfunction

  // ---------------------------------------------------------------
  // CLOCKS
  // ---------------------------------------------------------------
  // ref_2g5 runs free. ref_1g gets one longer high phase when a new phase is asked for; that is done in X, where
  // ref_1g passes neither mux.
  localparam real REF_2G5_START = 1.3;
  real ref_1g_stretch = 0.0;

  function automatic real take_stretch();
    real stretch;
    stretch        = ref_1g_stretch;
    ref_1g_stretch = 0.0;
    return stretch;
  endfunction

  initial begin
    #(REF_2G5_START);
    forever begin
      probe_2g5 = take_probe();
      ref_2g5 = 1'b1;
      #(REF_2G5_PERIOD / 2.0);
      ref_2g5 = 1'b0;
      #(REF_2G5_PERIOD / 2.0);
    end
  end

  initial begin
    #1.0;
    forever begin
      probe_1g = take_probe();
      ref_1g = 1'b1;
      #(REF_1G_PERIOD / 2.0 + take_stretch());
      ref_1g = 1'b0;
      #(REF_1G_PERIOD / 2.0);
    end
  end

  initial begin
    #2.7;
    forever #(APB_PERIOD / 2.0) apb_clk = !apb_clk;
  end

  // phase of ref_2g5 behind ref_1g, modulo the pattern
  function automatic real phase_now(realtime ref_1g_rise);
    real distance;
    distance = REF_2G5_START - ref_1g_rise;
    return distance - PATTERN * $floor(distance / PATTERN);
  endfunction

  task automatic set_phase(input real phase);
    real stretch;
    @(posedge ref_1g);
    stretch = phase_now($realtime) - phase;
    if (stretch < 0.0) stretch += PATTERN;
    ref_1g_stretch = real'($rtoi(stretch * 1000.0 + 0.5)) / 1000.0;
    repeat (2) @(posedge ref_1g);
    if (phase_now($realtime) - phase > 0.0005 || phase_now($realtime) - phase < -0.0005)
      fail($sformatf("ref_2g5 runs %.3f ns behind ref_1g, not %.3f ns", phase_now($realtime), phase));
  endtask

  // ---------------------------------------------------------------
  // TAP EDGES
  // ---------------------------------------------------------------
  // The source of an edge is the reference that rose in the same instant; the phases keep the two apart. The step
  // that the time counter takes at an edge shows in the probe of the next edge.
  typedef struct {
    probe_t probe;
    bit     from_2g5;
  } edge_t;

  function automatic string source_name(bit from_2g5);
    if (from_2g5) return "ref_2g5";
    return "ref_1g";
  endfunction

  bit      armed;
  bit      in_switch;
  edge_t   last_edge;
  bit      have_last;
  edge_t   switch_edges [$];
  int      step_errors;

  always @(posedge tap_clk) begin
    edge_t  e;
    longint step;
    longint expected;
    if (armed) begin
      if ($realtime == probe_2g5.at && $realtime != probe_1g.at) begin
        e.probe    = probe_2g5;
        e.from_2g5 = 1'b1;
      end else if ($realtime == probe_1g.at && $realtime != probe_2g5.at) begin
        e.probe    = probe_1g;
        e.from_2g5 = 1'b0;
      end else begin
        fail($sformatf("tap_clk rose at %.3f ns with no single reference edge", $realtime));
        e.probe    = take_probe();
        e.from_2g5 = 1'b0;
      end

      if (!e.probe.known) fail($sformatf("time counter or blocked unknown at the tap edge at %.3f ns", $realtime));

      if (have_last) begin
        step     = e.probe.time_before - last_edge.probe.time_before;
        expected = last_edge.from_2g5 ? STEP_X : STEP_G;
        if (step != expected) begin
          step_errors++;
          fail($sformatf("time counter stepped %0d at the %s edge at %.3f ns, expected %0d", step,
                         source_name(last_edge.from_2g5), last_edge.probe.at, expected));
        end
      end

      if (in_switch) switch_edges.push_back(e);
      else if (e.probe.blocked != 4'b0)
        fail($sformatf("taps %b drop their pins at %.3f ns, outside any switch", e.probe.blocked, $realtime));
      last_edge = e;
      have_last = 1'b1;
    end
  end

  // ---------------------------------------------------------------
  // APB
  // ---------------------------------------------------------------
  task automatic apb_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waits;
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      @(negedge apb_clk);
      if (apb_pready === 1'b1) break;
      waits++;
      if (waits > 200) begin
        fail($sformatf("APB access to 0x%h not answered", address));
        break;
      end
    end
    rdata = apb_prdata;
    if (apb_pslverr !== 1'b0) fail($sformatf("APB access to 0x%h ended with PSLVERR", address));
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ---------------------------------------------------------------
  // SWITCHES
  // ---------------------------------------------------------------
  int switches;

  // A MODE write, followed until STATUS shows the new sources and a few tap edges more, then the edges of the
  // switch against the rule.
  //
  // The tap registers its pins at edge e and parses them at edge e + 1, so blocked, as it stands just before
  // edge e + 1, drops the bytes captured at edge e. With k the first edge of the new source, the pins must be
  // ignored at edges k to k + 3: blocked high before k + 1 to k + 4 and low before k + 5 and later. Blocked before
  // k drops the bytes of the last edge of the old source, the frame that the tap was receiving, which the rule
  // allows. Blocked before an earlier edge of the old source is a fault.
  task automatic switch_mode(input bit x, input real phase, input string name);
    logic [31:0] status;
    realtime     start;
    int          first_new;
    int          old_blocked;
    int          ignored [4];
    string       steps_old;
    string       steps_new;
    string       counts;
    bit          tap_ok;
    int          steps_before;
    string       line;
    longint      step;

    steps_before = step_errors;
    switch_edges.delete();
    in_switch = 1'b1;
    start = $realtime;
    apb_access(1, A_MODE, {31'd0, x}, status);
    forever begin
      apb_access(0, A_STATUS, 0, status);
      if (status[1] == 1'b0 && status[0] == x) break;
      if ($realtime - start > 5000.0) begin
        fail($sformatf("%s: the switch did not end (STATUS 0x%h)", name, status));
        break;
      end
    end
    repeat (TAIL_EDGES) @(posedge tap_clk);
    #0.1;
    in_switch = 1'b0;
    switches++;

    first_new = -1;
    for (int i = 0; i < switch_edges.size(); i++) begin
      if (switch_edges[i].from_2g5 == x) begin
        first_new = i;
        break;
      end
    end
    if (first_new < 0 || first_new + QUIET_CYCLES + 2 > switch_edges.size()) begin
      fail($sformatf("%s: too few edges of the new source after the MODE write", name));
      return;
    end
    for (int i = first_new; i < switch_edges.size(); i++) begin
      if (switch_edges[i].from_2g5 != x) fail($sformatf("%s: an edge of the old source at %.3f ns after the new one",
                                                        name, switch_edges[i].probe.at));
    end

    // blocking at edges of the old source
    old_blocked = 0;
    for (int i = 0; i < first_new; i++) begin
      if (switch_edges[i].probe.blocked != 4'b0) begin
        old_blocked++;
        fail($sformatf("%s: taps %b blocked at the %s edge at %.3f ns, before the first edge of the new source", name,
                       switch_edges[i].probe.blocked, source_name(!x), switch_edges[i].probe.at));
      end
    end

    // new-source captures that each tap ignored
    counts = "";
    for (int t = 0; t < 4; t++) begin
      ignored[t] = 0;
      tap_ok     = 1'b1;
      for (int j = 0; first_new + j + 1 < switch_edges.size(); j++) begin
        if (switch_edges[first_new + j + 1].probe.blocked[t]) ignored[t]++;
        if (switch_edges[first_new + j + 1].probe.blocked[t] != (j < QUIET_CYCLES)) tap_ok = 1'b0;
      end
      if (!tap_ok) begin
        string pattern;
        pattern = "";
        for (int j = 0; first_new + j + 1 < switch_edges.size() && j < 8; j++)
          pattern = $sformatf("%s%0d", pattern, switch_edges[first_new + j + 1].probe.blocked[t]);
        fail($sformatf("%s: tap %0d ignored its pins at new-source edges %s (first eight from the first), expected 11110000",
                       name, t, pattern));
      end
      counts = $sformatf("%s %0d", counts, ignored[t]);
    end

    // steps of the last two edges of the old source and the first two of the new
    steps_old = "";
    steps_new = "";
    for (int i = first_new - 2; i < first_new + 2; i++) begin
      if (i >= 0 && i + 1 < switch_edges.size()) begin
        step = switch_edges[i + 1].probe.time_before - switch_edges[i].probe.time_before;
        if (i < first_new) steps_old = $sformatf("%s %0d", steps_old, step);
        else steps_new = $sformatf("%s %0d", steps_new, step);
      end
    end
    line = $sformatf("%s, phase %.3f ns: first %s edge at %.3f ns, steps%s |%s, wrong steps %0d,", name, phase,
                     source_name(x), switch_edges[first_new].probe.at, steps_old, steps_new,
                     step_errors - steps_before);
    line = $sformatf("%s old-source edges blocked %0d, new-source cycles ignored%s (taps 0-3), last old capture dropped %b",
                     line, old_blocked, counts, switch_edges[first_new].probe.blocked);
    $display("%s", line);
  endtask

  // ---------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------
  initial begin
    real phase;
    errors      = 0;
    switches    = 0;
    step_errors = 0;
    armed       = 1'b0;
    in_switch   = 1'b0;
    have_last   = 1'b0;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    fork
      begin
        #500_000.0;
        fail("watchdog: the run did not finish");
        $display("FAIL modestep_tb: watchdog");
        $finish;
      end
    join_none

    // Both resets fall once more just after time 0 while scan_mode passes the pins to every domain, so that each
    // asynchronous reset acts before the first clock edge. rst_n then stays low for its minimum length.
    #0.05;
    rst_n     = 1'b1;
    apb_rst_n = 1'b1;
    #0.05;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #0.05;
    scan_mode = 1'b0;
    #200.0;
    @(posedge apb_clk);
    #1;
    apb_rst_n = 1'b1;
    #800.0;
    @(posedge apb_clk);
    #1;
    rst_n = 1'b1;
    repeat (10) @(posedge tap_clk);
    #0.1;
    armed = 1'b1;

    switch_mode(1'b1, phase_now(1.0), "start, G to X");
    for (int p = 0; p < PHASES; p++) begin
      phase = PATTERN * (real'(p) + 0.5) / real'(PHASES);
      set_phase(phase);
      repeat ($urandom_range(5, 12)) @(posedge apb_clk);
      switch_mode(1'b0, phase, "X to G");
      repeat ($urandom_range(10, 20)) @(posedge apb_clk);
      switch_mode(1'b1, phase, "G to X");
      repeat ($urandom_range(5, 12)) @(posedge apb_clk);
    end

    if (errors == 0) $display("PASS modestep_tb: %0d switches at %0d phases", switches, PHASES);
    else $display("FAIL modestep_tb: %0d errors, %0d of them time steps, in %0d switches", errors, step_errors, switches);
    $finish;
  end

endmodule
