// Netlist testbench of G/X mode switches under traffic: clock phases and lost events.
`timescale 1ns / 1ps

module modeswitch_tb;

  localparam real REF_1G_PERIOD  = 8.0;
  localparam real REF_2G5_PERIOD = 6.4;
  localparam real APB_PERIOD     = 20.0;
  localparam real TAP_LIMIT      = 3.2;   // half of the faster input's period
  localparam real CORE_LIMIT     = 4.0;
  localparam int  SWITCHES       = 16;
  localparam int  TAPS           = 4;

  logic        ref_1g = 1'b0;
  logic        ref_2g5 = 1'b0;
  logic        apb_clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        apb_rst_n = 1'b1;
  logic [15:0] apb_paddr = 16'd0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = 32'd0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        core_clk_out;
  logic        rec_valid;
  logic [63:0] rec_data;
  logic [15:0] rxd  [TAPS];
  logic [1:0]  rxdv [TAPS];

  dlm dut (
    .tap0_rxd    (rxd[0]),
    .tap0_rxdv   (rxdv[0]),
    .tap0_rxer   (1'b0),
    .tap1_rxd    (rxd[1]),
    .tap1_rxdv   (rxdv[1]),
    .tap1_rxer   (1'b0),
    .ref_1g      (ref_1g),
    .ref_2g5     (ref_2g5),
    .rst_n       (rst_n),
    .tap2_rxd    (rxd[2]),
    .tap2_rxdv   (rxdv[2]),
    .tap2_rxer   (1'b0),
    .tap3_rxd    (rxd[3]),
    .tap3_rxdv   (rxdv[3]),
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
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    ()
  );

  // The mux outputs by the names of their join cells, which the layout keeps,
  // and a register clock pin at the far end of each tree.
  wire tap_clk  = dut.\u_clocks.u_tap_mux.u_join .X;
  wire core_clk = dut.\u_clocks.u_core_mux.u_join .X;
  wire tap_leaf  = dut.\g_tap[3].u_tap.rxd_q[0]$_DFF_P_ .CLK;
  wire core_leaf = dut.\u_record.rec_valid$_DFFE_PP0P_ .CLK;

  // CLOCKS, with a random phase between the references
  // Before each switch the reference that is about to be selected gets one
  // longer high phase, so that every switch meets a new phase offset. It is
  // gated off at both muxes then, and a longer phase is never a hazard.
  real ref_1g_stretch  = 0.0;
  real ref_2g5_stretch = 0.0;

  initial begin
    #($urandom_range(0, 7999) / 1000.0);
    forever begin
      ref_1g = 1'b1;
      #(REF_1G_PERIOD / 2 + ref_1g_stretch);
      ref_1g_stretch = 0.0;
      ref_1g = 1'b0;
      #(REF_1G_PERIOD / 2);
    end
  end

  initial begin
    #($urandom_range(0, 6399) / 1000.0);
    forever begin
      ref_2g5 = 1'b1;
      #(REF_2G5_PERIOD / 2 + ref_2g5_stretch);
      ref_2g5_stretch = 0.0;
      ref_2g5 = 1'b0;
      #(REF_2G5_PERIOD / 2);
    end
  end

  initial forever #(APB_PERIOD / 2) apb_clk = !apb_clk;

  // PHASES
  // A phase that ends while a switch or the rst_n handover is in progress
  // is counted apart from those of steady running, so that a hazard of the
  // handover is not confused with the duty cycle of the trees.
  bit  armed;
  bit  handover;
  int  short_phases;
  int  short_handover;

  class phase_monitor;
    string name;
    real   limit;
    real   last;
    real   shortest_high;
    real   shortest_low;
    real   shortest_handover;
    int    phases;
    int    short_count;

    function new(string name, real limit);
      this.name              = name;
      this.limit             = limit;
      this.last              = -1.0;
      this.shortest_high     = 1.0e9;
      this.shortest_low      = 1.0e9;
      this.shortest_handover = 1.0e9;
    endfunction

    function void edge_seen(logic level);
      real now = $realtime;
      if ($isunknown(level)) begin
        if (armed) begin
          if (short_count++ < 10) $display("ERROR: %s unknown at %0.3f ns", name, now);
          short_phases++;
        end
      end else if (armed && last >= 0.0) begin
        real width = now - last;
        phases++;
        if (level && width < shortest_low) shortest_low = width;
        if (!level && width < shortest_high) shortest_high = width;
        if (handover && width < shortest_handover) shortest_handover = width;
        if (width < limit - 0.001) begin
          if (short_count++ < 10) begin
            $display("ERROR: %s %s phase of %0.3f ns at %0.3f ns%s", name, level ? "low" : "high", width, now,
                     handover ? " in a handover" : "");
          end
          short_phases++;
          if (handover) short_handover++;
        end
      end
      last = now;
    endfunction

    function real shortest();
      return shortest_high < shortest_low ? shortest_high : shortest_low;
    endfunction

    function void show();
      $display("%-14s %7d %9.3f %9.3f %9.3f %6.1f", name, phases, shortest_high, shortest_low, shortest_handover, limit);
    endfunction
  endclass

  phase_monitor tap_phases  = new("tap_clk", TAP_LIMIT);
  phase_monitor core_phases = new("core_clk", CORE_LIMIT);
  phase_monitor out_phases  = new("core_clk_out", CORE_LIMIT);
  phase_monitor tap_leaf_phases  = new("tap_clk leaf", TAP_LIMIT);
  phase_monitor core_leaf_phases = new("core_clk leaf", CORE_LIMIT);

  always @(tap_clk) tap_phases.edge_seen(tap_clk);
  always @(core_clk) core_phases.edge_seen(core_clk);
  always @(core_clk_out) out_phases.edge_seen(core_clk_out);
  always @(tap_leaf) tap_leaf_phases.edge_seen(tap_leaf);
  always @(core_leaf) core_leaf_phases.edge_seen(core_leaf);

  // CLOCK MUX START
  // With cell delays every clock net is unknown until its first edge
  // arrives, so the mux state would capture X and never settle. Each mux
  // flop is held on a value drawn from the seed until both resets are
  // asserted (clock_start.svh, written by the check).
`ifdef CLOCK_START
  `include "clock_start.svh"

  initial begin
    hold_clock_state();
    #500;
    release_clock_state();
  end
`endif

  // SWITCH WINDOWS
  // From the MODE write until the switch is seen done and four more tap
  // cycles have passed, a frame on a tap may be dropped. A frame that
  // overlaps such a window is in flight.
  bit  window;
  bit  mode_x;       // format of frames that start now
  bit  traffic_on;

  // TAP DRIVERS
  // Taps 0 and 1 are ingress, 2 and 3 egress; tap t + 2 repeats every frame
  // of tap t some 200 ns later. Bytes change on the falling edge of tap_clk.
  typedef struct {
    logic [15:0] stream;
    logic [31:0] sequence_number;
    real         ready_at;
  } frame_t;

  frame_t copies [2][$];
  int     sent [TAPS];
  int     in_flight [TAPS];
  int     pairs_clear;
  bit     ingress_clear [2][int];
  logic [31:0] next_sequence [16];

  // The part's tracked streams, 16 unless +streams says otherwise; stream
  // IDs fold into them, so that no event is untracked.
  int streams = 16;
  initial void'($value$plusargs("streams=%d", streams));

  task automatic send_frame(int tap, logic [15:0] stream, logic [31:0] sequence_number, output bit overlapped);
    byte unsigned bytes [$];
    bit  format_x = mode_x;
    int  index = 0;
    overlapped = window;
    repeat (2) bytes.push_back(8'h55);
    bytes.push_back(8'hD5);
    for (int i = 0; i < 12; i++) bytes.push_back(8'(i + 16 * tap));
    bytes.push_back(8'h88);
    bytes.push_back(8'hB5);
    bytes.push_back(stream[15:8]);
    bytes.push_back(stream[7:0]);
    for (int i = 3; i >= 0; i--) bytes.push_back(sequence_number[8*i +: 8]);
    repeat (5) bytes.push_back(8'hA0);
    while (index < bytes.size()) begin
      @(negedge tap_clk);
      if (window) overlapped = 1'b1;
      if (format_x) begin
        rxd[tap]  = {bytes[index + 1], bytes[index]};
        rxdv[tap] = 2'b11;
        index += 2;
      end else begin
        rxd[tap]  = {8'h00, bytes[index]};
        rxdv[tap] = 2'b01;
        index += 1;
      end
    end
    @(negedge tap_clk);
    rxd[tap]  = 16'd0;
    rxdv[tap] = 2'd0;
    repeat (3) begin
      @(negedge tap_clk);
      if (window) overlapped = 1'b1;
    end
  endtask

  task automatic ingress(int tap);
    forever begin
      bit overlapped;
      logic [15:0] stream;
      repeat ($urandom_range(4, 40)) @(negedge tap_clk);
      if (!traffic_on || window) continue;
      stream = 16'(($urandom_range(0, 7) * 2 + tap) % streams);
      send_frame(tap, stream, next_sequence[stream], overlapped);
      sent[tap]++;
      if (overlapped) in_flight[tap]++;
      copies[tap].push_back('{stream, next_sequence[stream], $realtime + 200.0});
      ingress_clear[tap][{stream[3:0], next_sequence[stream][27:0]}] = !overlapped;
      next_sequence[stream]++;
    end
  endtask

  task automatic egress(int tap);
    forever begin
      bit overlapped;
      frame_t frame;
      @(negedge tap_clk);
      if (copies[tap - 2].size() == 0 || copies[tap - 2][0].ready_at > $realtime || window) continue;
      frame = copies[tap - 2].pop_front();
      send_frame(tap, frame.stream, frame.sequence_number, overlapped);
      sent[tap]++;
      if (overlapped) in_flight[tap]++;
      if (!overlapped && ingress_clear[tap - 2][{frame.stream[3:0], frame.sequence_number[27:0]}]) pairs_clear++;
    end
  endtask

  initial begin
    for (int tap = 0; tap < TAPS; tap++) begin
      rxd[tap]  = 16'd0;
      rxdv[tap] = 2'd0;
    end
    foreach (next_sequence[stream]) next_sequence[stream] = $urandom;
    wait (traffic_on);
    fork
      ingress(0);
      ingress(1);
      egress(2);
      egress(3);
    join_none
  end

  // RECORDS
  int records;

  always @(posedge core_clk_out) begin
    if (rst_n && rec_valid === 1'b1) records++;
  end

  // APB
  logic [31:0] read_data;
  logic        read_error;

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    @(posedge apb_clk);
    #1;
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = data;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    do @(posedge apb_clk); while (apb_pready !== 1'b1);
    read_data  = apb_prdata;
    read_error = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic read_core(input logic [15:0] address, output logic [31:0] value);
    int tries = 0;
    do begin
      access(1'b0, address, 32'd0);
      tries++;
    end while (read_error === 1'b1 && tries < 400);
    if (read_error !== 1'b0) $error("MODESWITCH FAIL: core read of %h ends with PSLVERR", address);
    value = read_data;
  endtask

  task automatic switch_to(bit to_x);
    int tries = 0;
    if (to_x) ref_2g5_stretch = $urandom_range(0, 6399) / 1000.0;
    else ref_1g_stretch = $urandom_range(0, 7999) / 1000.0;
    #20;
    window = 1'b1;
    handover = 1'b1;
    access(1'b1, 16'h0004, {31'd0, to_x});
    do begin
      access(1'b0, 16'h0008, 32'd0);
      tries++;
    end while ((read_data[1] !== 1'b0 || read_data[0] !== to_x) && tries < 200);
    if (read_data[1] !== 1'b0 || read_data[0] !== to_x) $error("MODESWITCH FAIL: switch to %s did not end",
                                                                to_x ? "x" : "g");
    mode_x = to_x;
    repeat (4) @(posedge tap_clk);
    window = 1'b0;
    handover = 1'b0;
  endtask

  // SEQUENCE
  logic [31:0] ingress_events;
  logic [31:0] egress_events;
  logic [31:0] matched;
  logic [31:0] untracked;
  logic [31:0] fifo_drops;
  logic [31:0] record_drops;
  logic [31:0] switches_counted;
  logic [31:0] streams_read;
  int          failed;

  initial begin
    #53;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #1000;
    apb_rst_n = 1'b1;
    rst_n     = 1'b1;
    armed     = 1'b1;
    $display("timing checks count from %0.0f ps", $realtime * 1000.0);
    read_core(16'h0080, ingress_events);
    access(1'b1, 16'h000C, 32'h0000_00A5);
    traffic_on = 1'b1;
    #2000;

    for (int switch_index = 0; switch_index < SWITCHES; switch_index++) begin
      switch_to(!mode_x);
      #($urandom_range(2000, 4000));
    end

    // drain, then compare what the core counted with what was sent
    traffic_on = 1'b0;
    wait (copies[0].size() == 0 && copies[1].size() == 0);
    #3000;
    read_core(16'h0080, ingress_events);
    read_core(16'h0084, egress_events);
    read_core(16'h0088, matched);
    read_core(16'h0090, untracked);
    read_core(16'h009C, fifo_drops);
    read_core(16'h00A0, record_drops);
    access(1'b0, 16'h0010, 32'd0);
    switches_counted = read_data;
    access(1'b0, 16'h0014, 32'd0);
    streams_read = read_data;
    check_events();

    // rst_n alone in x: the muxes hand over to ref_1g and back
    switch_to(1'b1);
    #500;
    handover = 1'b1;
    rst_n = 1'b0;
    #1000;
    rst_n = 1'b1;
    #3000;
    handover = 1'b0;
    access(1'b0, 16'h0008, 32'd0);
    if (read_data[0] !== 1'b1 || read_data[1] !== 1'b0) begin
      $display("ERROR: muxes not back on x after rst_n, STATUS %h", read_data);
      failed++;
    end

    report();
    $finish;
  end

  task automatic check_events();
    int sent_ingress = sent[0] + sent[1];
    int sent_egress  = sent[2] + sent[3];
    int flight_ingress = in_flight[0] + in_flight[1];
    int flight_egress  = in_flight[2] + in_flight[3];
    int lost_ingress = sent_ingress - int'(ingress_events);
    int lost_egress  = sent_egress - int'(egress_events);

    $display("switches %0d (MODE_SWITCHES %0d), streams %0d (STREAMS %0d)", SWITCHES, switches_counted, streams,
             streams_read);
    $display("%-8s %6s %9s %7s %5s", "role", "sent", "in flight", "counted", "lost");
    $display("%-8s %6d %9d %7d %5d", "ingress", sent_ingress, flight_ingress, ingress_events, lost_ingress);
    $display("%-8s %6d %9d %7d %5d", "egress", sent_egress, flight_egress, egress_events, lost_egress);
    $display("pairs clear of switches %0d, matches %0d, records %0d, fifo drops %0d, record drops %0d, untracked %0d",
             pairs_clear, matched, records, fifo_drops, record_drops, untracked);

    if (lost_ingress < 0 || lost_ingress > flight_ingress) begin
      $display("ERROR: %0d ingress events lost, %0d frames in flight", lost_ingress, flight_ingress);
      failed++;
    end
    if (lost_egress < 0 || lost_egress > flight_egress) begin
      $display("ERROR: %0d egress events lost, %0d frames in flight", lost_egress, flight_egress);
      failed++;
    end
    if (int'(matched) < pairs_clear) begin
      $display("ERROR: %0d matches, %0d pairs clear of every switch", matched, pairs_clear);
      failed++;
    end
    if (records != int'(matched) || fifo_drops != 0 || record_drops != 0 || untracked != 0) begin
      $display("ERROR: records, drops or untracked events off");
      failed++;
    end
    if (streams_read != streams) begin
      $display("ERROR: STREAMS %0d", streams_read);
      failed++;
    end
    if (switches_counted != SWITCHES) begin
      $display("ERROR: MODE_SWITCHES %0d", switches_counted);
      failed++;
    end
    if (sent_ingress == 0 || sent_egress == 0) begin
      $display("ERROR: no traffic");
      failed++;
    end
  endtask

  task automatic report();
    $display("%-14s %7s %9s %9s %9s %6s", "point", "phases", "high", "low", "handover", "limit");
    tap_phases.show();
    core_phases.show();
    out_phases.show();
    tap_leaf_phases.show();
    core_leaf_phases.show();
    if (short_phases != 0 || failed != 0) begin
      $error("MODESWITCH FAIL: %0d short or unknown phases (%0d in a handover), %0d event checks failed",
             short_phases, short_handover, failed);
    end else begin
      $display("MODESWITCH PASS: %0d switches, shortest tap_clk %0.3f ns, core_clk %0.3f ns, core_clk_out %0.3f ns, leaves %0.3f and %0.3f ns",
               SWITCHES, tap_phases.shortest(), core_phases.shortest(), out_phases.shortest(),
               tap_leaf_phases.shortest(), core_leaf_phases.shortest());
    end
  endtask

  initial begin
    #400000;
    $error("MODESWITCH FAIL: watchdog");
    $finish;
  end

endmodule
