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

  // The mux outputs by the names of their join cells, which the layout keeps.
  wire tap_clk  = dut.\u_clocks.u_tap_mux.u_join .X;
  wire core_clk = dut.\u_clocks.u_core_mux.u_join .X;

  // CLOCKS, with a random phase between the references
  initial begin
    #($urandom_range(0, 7999) / 1000.0);
    forever #(REF_1G_PERIOD / 2) ref_1g = !ref_1g;
  end

  initial begin
    #($urandom_range(0, 6399) / 1000.0);
    forever #(REF_2G5_PERIOD / 2) ref_2g5 = !ref_2g5;
  end

  initial forever #(APB_PERIOD / 2) apb_clk = !apb_clk;

  // PHASES
  bit  armed;
  int  short_phases;

  class phase_monitor;
    string name;
    real   limit;
    real   last;
    real   shortest;
    int    phases;

    function new(string name, real limit);
      this.name     = name;
      this.limit    = limit;
      this.last     = -1.0;
      this.shortest = 1.0e9;
    endfunction

    function void edge_seen(logic level);
      real now = $realtime;
      if ($isunknown(level)) begin
        if (armed) begin
          $display("ERROR: %s unknown at %0.3f ns", name, now);
          short_phases++;
        end
      end else if (armed && last >= 0.0) begin
        real width = now - last;
        phases++;
        if (width < shortest) shortest = width;
        if (width < limit - 0.001) begin
          $display("ERROR: %s %s phase of %0.3f ns at %0.3f ns", name, level ? "low" : "high", width, now);
          short_phases++;
        end
      end
      last = now;
    endfunction
  endclass

  phase_monitor tap_phases  = new("tap_clk", TAP_LIMIT);
  phase_monitor core_phases = new("core_clk", CORE_LIMIT);
  phase_monitor out_phases  = new("core_clk_out", CORE_LIMIT);

  always @(tap_clk) tap_phases.edge_seen(tap_clk);
  always @(core_clk) core_phases.edge_seen(core_clk);
  always @(core_clk_out) out_phases.edge_seen(core_clk_out);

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
      stream = 16'($urandom_range(0, 7) * 2 + tap);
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
    window = 1'b1;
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
  endtask

  // SEQUENCE
  logic [31:0] ingress_events;
  logic [31:0] egress_events;
  logic [31:0] matched;
  logic [31:0] untracked;
  logic [31:0] fifo_drops;
  logic [31:0] record_drops;
  logic [31:0] switches_counted;
  int          failed;

  initial begin
    #53;
    rst_n     = 1'b0;
    apb_rst_n = 1'b0;
    #1000;
    apb_rst_n = 1'b1;
    rst_n     = 1'b1;
    armed     = 1'b1;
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
    check_events();

    // rst_n alone in x: the muxes hand over to ref_1g and back
    switch_to(1'b1);
    #500;
    out_phases.phases   = 0;
    out_phases.shortest = 1.0e9;
    rst_n = 1'b0;
    #1000;
    rst_n = 1'b1;
    #3000;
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

    $display("switches %0d (MODE_SWITCHES %0d)", SWITCHES, switches_counted);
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
    $display("tap_clk phases %0d, shortest %0.3f ns (limit %0.1f)", tap_phases.phases, tap_phases.shortest, TAP_LIMIT);
    $display("core_clk phases %0d, shortest %0.3f ns (limit %0.1f)", core_phases.phases, core_phases.shortest,
             CORE_LIMIT);
    $display("core_clk_out phases through rst_n in x %0d, shortest %0.3f ns (limit %0.1f)", out_phases.phases,
             out_phases.shortest, CORE_LIMIT);
    if (short_phases != 0 || failed != 0) begin
      $error("MODESWITCH FAIL: %0d short or unknown phases, %0d event checks failed", short_phases, failed);
    end else begin
      $display("MODESWITCH PASS: %0d switches, shortest tap_clk %0.3f ns, core_clk %0.3f ns, core_clk_out %0.3f ns",
               SWITCHES, tap_phases.shortest, core_phases.shortest, out_phases.shortest);
    end
  endtask

  initial begin
    #400000;
    $error("MODESWITCH FAIL: watchdog");
    $finish;
  end

endmodule
