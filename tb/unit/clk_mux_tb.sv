// Unit testbench of the clock muxes: phase widths through mode switches and resets.
`timescale 1ns / 1ps

module clk_mux_tb;

  localparam real REF_1G_PERIOD  = 8.0;
  localparam real REF_2G5_PERIOD = 6.4;
  localparam real APB_PERIOD     = 20.0;
  localparam real TAP_LIMIT      = 3.2;   // half of ref_2g5
  localparam real CORE_LIMIT     = 4.0;   // half of ref_1g
  localparam int  SWITCHES       = 16;

  logic ref_1g = 1'b0;
  logic ref_2g5 = 1'b0;
  logic apb_clk_pin = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_mode = 1'b0;
  logic rst_n = 1'b0;
  logic apb_rst_n = 1'b0;
  logic mode_x_req = 1'b0;
  logic apb_clk;
  logic mode_x_active;
  logic mode_switching;
  logic tap_clk;
  logic core_clk;
  logic core_clk_out;

  dlm_clocks dut (
    .ref_1g        (ref_1g),
    .ref_2g5       (ref_2g5),
    .apb_clk_pin   (apb_clk_pin),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .rst_n         (rst_n),
    .apb_clk       (apb_clk),
    .apb_rst_n     (apb_rst_n),
    .mode_x_req    (mode_x_req),
    .mode_x_active (mode_x_active),
    .mode_switching(mode_switching),
    .tap_clk       (tap_clk),
    .core_clk      (core_clk),
    .core_clk_out  (core_clk_out)
  );

  // CLOCKS, with a random phase between the references
  real offset_1g;
  real offset_2g5;

  initial begin
    offset_1g  = $urandom_range(0, 7999) / 1000.0;
    offset_2g5 = $urandom_range(0, 6399) / 1000.0;
    #(offset_1g);
    forever #(REF_1G_PERIOD / 2) ref_1g = !ref_1g;
  end

  initial begin
    #(offset_2g5);
    forever #(REF_2G5_PERIOD / 2) ref_2g5 = !ref_2g5;
  end

  initial forever #(APB_PERIOD / 2) apb_clk_pin = !apb_clk_pin;

  // PHASE MONITORS
  bit   armed;
  int   short_phases;
  real  tap_last;
  real  core_last;
  real  tap_shortest;
  real  core_shortest;
  int   tap_phases;
  int   core_phases;

  initial begin
    tap_shortest  = 1.0e9;
    core_shortest = 1.0e9;
  end

  always @(tap_clk) begin
    if (armed && tap_last > 0.0) begin
      tap_phases++;
      if ($realtime - tap_last < tap_shortest) tap_shortest = $realtime - tap_last;
      if ($realtime - tap_last < TAP_LIMIT - 0.001) begin
        short_phases++;
        $error("tap_clk phase of %0.3f ns at %0.3f ns", $realtime - tap_last, $realtime);
      end
    end
    tap_last = $realtime;
  end

  always @(core_clk) begin
    if (armed && core_last > 0.0) begin
      core_phases++;
      if ($realtime - core_last < core_shortest) core_shortest = $realtime - core_last;
      if ($realtime - core_last < CORE_LIMIT - 0.001) begin
        short_phases++;
        $error("core_clk phase of %0.3f ns at %0.3f ns", $realtime - core_last, $realtime);
      end
    end
    core_last = $realtime;
  end

  // PERIOD OF EACH OUTPUT AFTER A SWITCH
  function automatic bit near(input real a, input real b);
    return a - b < 0.001 && b - a < 0.001;
  endfunction

  task automatic check_periods(input bit mode_x);
    real tap_rise;
    real core_rise;
    real tap_period;
    real core_period;
    @(posedge tap_clk);
    tap_rise = $realtime;
    @(posedge tap_clk);
    tap_period = $realtime - tap_rise;
    @(posedge core_clk);
    core_rise = $realtime;
    @(posedge core_clk);
    core_period = $realtime - core_rise;
    if (mode_x ? (!near(tap_period, REF_2G5_PERIOD) || !near(core_period, 2 * REF_2G5_PERIOD))
               : (!near(tap_period, REF_1G_PERIOD) || !near(core_period, REF_1G_PERIOD))) begin
      $error("mode %s: tap_clk period %0.3f ns, core_clk period %0.3f ns", mode_x ? "x" : "g", tap_period, core_period);
    end
  endtask

  // SETTLING ON REF_1G
  // every flop of both handshakes at rest on ref_1g
  function automatic bit on_1g();
    return dut.u_tap_mux.on0 && !dut.u_tap_mux.on1 && !dut.u_tap_mux.grant
        && !dut.u_tap_mux.u_sync_grant.stage1 && !dut.u_tap_mux.u_sync_grant.stage2
        && !dut.u_tap_mux.u_sync_on1.stage1 && !dut.u_tap_mux.u_sync_on1.stage2
        && dut.u_core_mux.on0 && !dut.u_core_mux.on1 && !dut.u_core_mux.grant
        && !dut.u_core_mux.u_sync_grant.stage1 && !dut.u_core_mux.u_sync_grant.stage2
        && !dut.u_core_mux.u_sync_on1.stage1 && !dut.u_core_mux.u_sync_on1.stage2;
  endfunction

  int settle_worst;

  // Counts ref_1g cycles from now until both muxes pass ref_1g alone.
  task automatic settle_on_1g(input string label);
    int cycles;
    cycles = 0;
    while (!on_1g()) begin
      @(posedge ref_1g);
      cycles++;
      if (cycles > 1000) $fatal(1, "%s: the muxes never settled on ref_1g", label);
    end
    // the first gated pulse follows one edge later
    cycles++;
    if (cycles > settle_worst) settle_worst = cycles;
    $display("%s: on ref_1g after %0d ref_1g cycles", label, cycles);
  endtask

  task automatic wait_settled(input bit mode_x);
    int waited;
    waited = 0;
    do begin
      @(posedge apb_clk);
      waited++;
      if (waited > 200) $fatal(1, "switch to mode %s never finished", mode_x ? "x" : "g");
    end while (mode_switching || mode_x_active != mode_x);
  endtask

  // Asserts rst_n at a given delay after an edge of the running source.
  task automatic reset_pulse(input bit mode_x, input real after_edge);
    if (mode_x) @(posedge dut.ref_2g5_div2);
    else @(posedge ref_1g);
    #(after_edge);
    rst_n = 1'b0;
    settle_on_1g(mode_x ? "rst_n in x" : "rst_n in g");
    repeat ($urandom_range(2, 20)) @(posedge ref_1g);
    rst_n = 1'b1;
    if (mode_x) wait_settled(1'b1);
    check_periods(mode_x);
  endtask

  // SEQUENCE
  initial begin
    int switches;

    // power-up from the start state that the simulator drew
    #1;
    settle_on_1g("power-up");
    armed = 1'b1;
    repeat (4) @(posedge apb_clk_pin);
    apb_rst_n = 1'b1;
    rst_n = 1'b1;
    check_periods(1'b0);

    // switches, every fourth taken back in mid-handover
    switches = 0;
    while (switches < SWITCHES) begin
      @(posedge apb_clk);
      mode_x_req = !mode_x_req;
      switches++;
      if (switches % 4 == 3 && switches < SWITCHES) begin
        repeat ($urandom_range(1, 6)) @(posedge apb_clk);
        mode_x_req = !mode_x_req;
        switches++;
      end
      wait_settled(mode_x_req);
      check_periods(mode_x_req);
      repeat ($urandom_range(1, 10)) @(posedge apb_clk);
    end

    // rst_n in both modes, also 1 ns after the running edge
    reset_pulse(1'b0, 1.0);
    mode_x_req = 1'b1;
    wait_settled(1'b1);
    reset_pulse(1'b1, 1.0);
    reset_pulse(1'b1, $urandom_range(0, 12799) / 1000.0);

    // rst_n in the middle of a switch to x
    @(posedge apb_clk);
    mode_x_req = 1'b0;
    wait_settled(1'b0);
    @(posedge apb_clk);
    mode_x_req = 1'b1;
    repeat ($urandom_range(1, 8)) @(posedge ref_2g5);
    rst_n = 1'b0;
    settle_on_1g("rst_n in a switch");
    rst_n = 1'b1;
    wait_settled(1'b1);
    check_periods(1'b1);

    $display("switches %0d, tap_clk phases %0d (shortest %0.3f ns), core_clk phases %0d (shortest %0.3f ns)",
             switches, tap_phases, tap_shortest, core_phases, core_shortest);
    $display("FIGURE clk_mux_settle_cycles %0d", settle_worst);
    if (short_phases == 0) $display("CLKMUX PASS");
    else $error("CLKMUX FAIL: %0d short phases", short_phases);
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "watchdog");
  end

endmodule
