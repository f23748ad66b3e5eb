package hist_tb_pkg;

  bit          checking;          // port checks armed after reset
  int unsigned port_monitors;
  int unsigned port_reads;
  int unsigned port_writes;
  int unsigned port_overlaps;     // cycles with a read and a write
  int unsigned port_collisions;   // a read of the address being written
  int unsigned port_unknowns;

endpackage

// PORT MONITOR, bound into every two-port wrapper
module hist_tb_port_monitor #(
  parameter int AW = 9
) (
  input logic          clk,
  input logic          read,
  input logic [AW-1:0] read_addr,
  input logic          write,
  input logic [AW-1:0] write_addr
);

  initial hist_tb_pkg::port_monitors++;

  always @(posedge clk) begin
    if (hist_tb_pkg::checking) begin
      if ($isunknown(read) || $isunknown(write) || (read && $isunknown(read_addr)) || (write && $isunknown(write_addr))) begin
        hist_tb_pkg::port_unknowns++;
      end
      if (read === 1'b1) begin
        hist_tb_pkg::port_reads++;
      end
      if (write === 1'b1) begin
        hist_tb_pkg::port_writes++;
      end
      if (read === 1'b1 && write === 1'b1) begin
        hist_tb_pkg::port_overlaps++;
        if (read_addr === write_addr) begin
          hist_tb_pkg::port_collisions++;
        end
      end
    end
  end

endmodule

bind dlm_sram_2p hist_tb_port_monitor #(
  .AW($clog2(DEPTH))
) u_hist_tb_port_monitor (
  .clk       (clk),
  .read      (read),
  .read_addr (read_addr),
  .write     (write),
  .write_addr(write_addr)
);

module hist_tb #(
  parameter int DEPTH = 512
);

  localparam int AW            = $clog2(DEPTH);
  localparam int FREE_TIMEOUT  = 16;      // free update cycles a read may wait
  localparam int CYCLE_TIMEOUT = 20000;
  localparam int DRAIN         = 16;      // idle cycles before a final read or an init
  localparam int HISTORY       = 8;
  localparam int ERROR_PRINTS  = 20;

  // ---------------------------------------------------------------
  // DEVICE UNDER TEST
  // ---------------------------------------------------------------
  logic          clk        = 1'b0;
  logic          rst_n      = 1'b0;
  logic          init_start = 1'b0;
  logic          busy;
  logic          upd_valid  = 1'b0;
  logic [AW-1:0] upd_addr   = '0;
  logic          host_req   = 1'b0;
  logic [AW-1:0] host_addr  = '0;
  logic          host_ack;
  logic [31:0]   host_data;

  dlm_hist #(
    .DEPTH(DEPTH)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b0),
    .init_start(init_start),
    .busy      (busy),
    .upd_valid (upd_valid),
    .upd_addr  (upd_addr),
    .host_req  (host_req),
    .host_addr (host_addr),
    .host_ack  (host_ack),
    .host_data (host_data)
  );

  // 125 MHz core clock
  always #4 clk = ~clk;

  // ---------------------------------------------------------------
  // MODEL AND STATE
  // ---------------------------------------------------------------
  logic [31:0]   count       [DEPTH];
  longint        last_update [DEPTH];   // cycle of the bin's last update
  longint        cycle;
  int unsigned   errors;
  int unsigned   rng;
  int unsigned   seed;
  int unsigned   random_cycles;

  // traffic choices
  logic [AW-1:0] hot_bin;
  logic [AW-1:0] warm_bins   [4];
  logic [AW-1:0] history     [HISTORY];  // addresses of the last cycles, idle ones included
  bit            history_valid [HISTORY];

  // init
  bit            init_pulse;
  bit            init_window;

  // host reads
  bit            reader_auto;
  bit            read_start_now;
  logic [AW-1:0] read_start_addr;
  bit            read_open;
  bit            read_acked;
  int            read_gap;
  logic [AW-1:0] read_bin;
  logic [31:0]   read_low;
  longint        read_cycle;
  int            read_free;

  // results
  int unsigned   updates;
  int unsigned   reads_checked;
  int unsigned   reads_exact;          // no update of the bin before the ack
  int unsigned   reads_later;          // value includes updates after the request
  int unsigned   reads_overtaken;      // updates of the bin arrived between request and ack
  int unsigned   read_distance [1:7];  // request cycles after the bin's last update
  int unsigned   update_distance [1:7];
  int unsigned   streaks [1:13];
  int unsigned   alternations;
  int            streak_length;
  logic [AW-1:0] streak_addr;
  longint        wait_max;
  longint        wait_total;
  int unsigned   checksum;

  // ---------------------------------------------------------------
  // HELPERS
  // ---------------------------------------------------------------
  function automatic int unsigned draw(input int unsigned range);
    rng = rng ^ (rng << 13);
    rng = rng ^ (rng >> 17);
    rng = rng ^ (rng << 5);
    return rng % range;
  endfunction

  function automatic logic [AW-1:0] random_bin();
    return AW'(draw(DEPTH));
  endfunction

  function automatic logic [AW-1:0] other_bin(input logic [AW-1:0] avoid_a, input logic [AW-1:0] avoid_b);
    logic [AW-1:0] bin;
    do begin
      bin = random_bin();
    end while (bin == avoid_a || bin == avoid_b);
    return bin;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic start_read(input logic [AW-1:0] bin);
    host_req   = 1'b1;
    host_addr  = bin;
    read_open  = 1'b1;
    read_bin   = bin;
    read_low   = count[bin];
    read_cycle = cycle + 1;
    read_free  = 0;
  endtask

  function automatic logic [AW-1:0] auto_read_bin();
    int unsigned choice;
    choice = draw(100);
    if (choice < 70) begin
      return hot_bin;
    end else if (choice < 85 && history_valid[0]) begin
      return history[0];
    end else if (choice < 92) begin
      return warm_bins[draw(4)];
    end
    return random_bin();
  endfunction

  // ---------------------------------------------------------------
  // ONE CORE CYCLE
  // ---------------------------------------------------------------
  // Inputs change at the falling edge and outputs are sampled just before
  // the rising edge, so the model sees what the design samples at that edge.
  task automatic tick(input bit valid, input logic [AW-1:0] addr);
    @(negedge clk);

    // host request, low for at least one cycle after each ack
    if (read_open && read_acked) begin
      host_req  = 1'b0;
      read_open = 1'b0;
      read_gap  = draw(6);
    end else if (!read_open && !read_acked) begin
      if (read_start_now) begin
        read_start_now = 1'b0;
        start_read(read_start_addr);
      end else if (reader_auto) begin
        if (read_gap > 0) begin
          read_gap--;
        end else begin
          start_read(auto_read_bin());
        end
      end
    end
    read_acked = 1'b0;

    init_start = init_pulse;
    init_pulse = 1'b0;
    upd_valid  = valid;
    upd_addr   = addr;

    #1;
    sample();
  endtask

  task automatic sample();
    longint distance;

    cycle++;

    if (rst_n && ($isunknown(busy) || $isunknown(host_ack))) begin
      fail($sformatf("busy or host_ack unknown (busy %b, host_ack %b)", busy, host_ack));
    end
    if (busy === 1'b1 && !init_window) begin
      fail("busy outside an initialization");
    end

    // request distance from the bin's last update
    if (read_open && host_req && cycle == read_cycle) begin
      distance = cycle - last_update[read_bin];
      if (distance >= 1 && distance <= 6) begin
        read_distance[int'(distance)]++;
      end else begin
        read_distance[7]++;
      end
    end

    // update of this cycle
    if (upd_valid) begin
      updates++;
      count[upd_addr] = count[upd_addr] + 32'd1;
      distance = cycle - last_update[upd_addr];
      if (distance <= 6) begin
        update_distance[int'(distance)]++;
      end else begin
        update_distance[7]++;
      end
      last_update[upd_addr] = cycle;
      if (history_valid[1] && history[1] == upd_addr && !(history_valid[0] && history[0] == upd_addr)) begin
        alternations++;
      end
    end

    // same-bin streaks, closed by another bin or a free cycle
    if (upd_valid && streak_length > 0 && streak_addr == upd_addr) begin
      streak_length++;
    end else begin
      if (streak_length > 0) begin
        streaks[streak_length > 12 ? 13 : streak_length]++;
      end
      streak_length = upd_valid ? 1 : 0;
      streak_addr   = upd_addr;
    end

    for (int i = HISTORY - 1; i > 0; i--) begin
      history[i]       = history[i-1];
      history_valid[i] = history_valid[i-1];
    end
    history[0]       = upd_addr;
    history_valid[0] = upd_valid;

    // host read
    if (host_ack === 1'b1) begin
      if (!read_open || read_acked) begin
        fail("host_ack without an open request");
      end else begin
        check_read();
        read_acked = 1'b1;
      end
    end else if (read_open) begin
      if (!upd_valid) begin
        read_free++;
      end
      if (read_free > FREE_TIMEOUT || cycle - read_cycle > longint'(CYCLE_TIMEOUT)) begin
        fail($sformatf("read of bin %0d requested at cycle %0d has no ack after %0d free cycles", read_bin, read_cycle, read_free));
        finish_test();
      end
    end
  endtask

  // The value must include every update issued before the request, and at
  // most those issued up to the ack cycle.
  task automatic check_read();
    logic [31:0] high;
    longint      waited;

    high   = count[read_bin];
    waited = cycle - read_cycle;
    reads_checked++;
    wait_total += waited;
    if (waited > wait_max) begin
      wait_max = waited;
    end
    if (high == read_low) begin
      reads_exact++;
    end else begin
      reads_overtaken++;
    end

    if ($isunknown(host_data)) begin
      fail($sformatf("read of bin %0d requested at cycle %0d returns %h", read_bin, read_cycle, host_data));
    end else if (host_data < read_low || host_data > high) begin
      fail($sformatf("read of bin %0d requested at cycle %0d returns %0d, expected %0d to %0d", read_bin, read_cycle, host_data, read_low, high));
    end else if (host_data != read_low) begin
      reads_later++;
    end
    checksum = (checksum ^ host_data) * 32'h0100_0193;
  endtask

  // ---------------------------------------------------------------
  // SEQUENCES
  // ---------------------------------------------------------------
  task automatic idle(input int cycles);
    repeat (cycles) begin
      tick(1'b0, '0);
    end
  endtask

  task automatic wait_read_closed();
    while (read_open || read_acked || read_start_now) begin
      tick(1'b0, '0);
    end
  endtask

  task automatic drain();
    reader_auto = 1'b0;
    wait_read_closed();
    idle(DRAIN);
  endtask

  task automatic separator();
    int unsigned choice;
    choice = draw(4);
    if (choice == 0) begin
      idle(1 + draw(3));
    end else if (choice == 1) begin
      tick(1'b1, other_bin(history[0], history[0]));
    end
  endtask

  task automatic run_init();
    int waited;
    bit seen;

    init_window = 1'b1;
    init_pulse  = 1'b1;
    tick(1'b0, '0);
    seen = 1'b0;
    for (waited = 0; waited < 4 && !seen; waited++) begin
      seen = (busy === 1'b1);
      if (!seen) begin
        tick(1'b0, '0);
      end
    end
    if (!seen) begin
      fail("init_start gives no busy");
    end
    waited = 0;
    while (busy !== 1'b0 && waited < 4 * DEPTH + 64) begin
      tick(1'b0, '0);
      waited++;
    end
    if (busy !== 1'b0) begin
      fail("busy does not fall after an initialization");
      finish_test();
    end
    init_window = 1'b0;
    for (int b = 0; b < DEPTH; b++) begin
      count[b] = '0;
    end
  endtask

  // updates stopped: every read must return the model's count exactly
  task automatic read_all();
    int unsigned errors_before;
    errors_before = errors;
    reader_auto = 1'b0;
    wait_read_closed();
    for (int b = 0; b < DEPTH; b++) begin
      read_start_addr = AW'(b);
      read_start_now  = 1'b1;
      wait_read_closed();
    end
    $display("hist_tb: cycle %0d, read every bin, %0d mismatches", cycle, errors - errors_before);
  endtask

  task automatic phase_streaks();
    logic [AW-1:0] bin;
    for (int repeat_index = 0; repeat_index < 8; repeat_index++) begin
      for (int length = 1; length <= 12; length++) begin
        bin = (draw(2) == 0 && history[0] != hot_bin) ? hot_bin : other_bin(history[0], history[0]);
        repeat (length) begin
          tick(1'b1, bin);
        end
        separator();
      end
    end
  endtask

  task automatic phase_alternating();
    logic [AW-1:0] first;
    logic [AW-1:0] second;
    for (int repeat_index = 0; repeat_index < 4; repeat_index++) begin
      for (int length = 2; length <= 16; length++) begin
        first  = (draw(2) == 0) ? hot_bin : random_bin();
        second = other_bin(first, first);
        for (int i = 0; i < length; i++) begin
          tick(1'b1, (i % 2 == 0) ? first : second);
        end
        separator();
      end
    end
  endtask

  // a bin every distance cycles, filled with other bins, free cycles or both
  task automatic phase_distances();
    logic [AW-1:0] bin;
    for (int distance = 1; distance <= 6; distance++) begin
      for (int fill = 0; fill < 3; fill++) begin
        bin = (fill == 1) ? hot_bin : random_bin();
        for (int i = 0; i < 12; i++) begin
          tick(1'b1, bin);
          for (int j = 1; j < distance; j++) begin
            if (fill == 0 || (fill == 2 && draw(2) == 0)) begin
              tick(1'b1, other_bin(bin, bin));
            end else begin
              tick(1'b0, '0);
            end
          end
        end
        separator();
      end
    end
  endtask

  // A read placed offset cycles after an update of its bin, so that it meets
  // the update's write-back in every position of the loop.
  task automatic phase_directed_reads();
    reader_auto = 1'b0;
    wait_read_closed();
    for (int offset = 0; offset <= 10; offset++) begin
      for (int fill = 0; fill < 3; fill++) begin
        for (int after = 0; after < 2; after++) begin
          if (offset == 0) begin
            read_start_addr = hot_bin;
            read_start_now  = 1'b1;
          end
          tick(1'b1, hot_bin);
          for (int j = 1; j <= offset; j++) begin
            if (j == offset) begin
              read_start_addr = hot_bin;
              read_start_now  = 1'b1;
            end
            case (fill)
              0: tick(1'b0, '0);
              1: tick(1'b1, other_bin(hot_bin, hot_bin));
              default: tick(1'b1, hot_bin);
            endcase
          end
          while (read_open || read_start_now) begin
            if (after == 0 || draw(2) == 0) begin
              tick(1'b0, '0);
            end else begin
              tick(1'b1, hot_bin);
            end
          end
          idle(draw(3));
        end
      end
    end
  endtask

  task automatic phase_random(input int cycles, input int idle_percent);
    int unsigned choice;
    reader_auto = 1'b1;
    for (int i = 0; i < cycles; i++) begin
      choice = draw(100);
      if (choice < idle_percent) begin
        tick(1'b0, '0);
      end else begin
        choice = draw(100);
        if (choice < 30) begin
          tick(1'b1, hot_bin);
        end else if (choice < 50) begin
          tick(1'b1, warm_bins[draw(4)]);
        end else if (choice < 62 && history_valid[0]) begin
          tick(1'b1, history[0]);
        end else if (choice < 80) begin
          choice = 1 + draw(5);
          tick(1'b1, history_valid[choice] ? history[choice] : random_bin());
        end else begin
          tick(1'b1, random_bin());
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // RESULTS
  // ---------------------------------------------------------------
  task automatic check_coverage();
    for (int d = 1; d <= 6; d++) begin
      if (update_distance[d] == 0) begin
        fail($sformatf("no bin recurred at distance %0d", d));
      end
      if (read_distance[d] == 0) begin
        fail($sformatf("no read followed an update of its bin at distance %0d", d));
      end
    end
    for (int length = 1; length <= 12; length++) begin
      if (streaks[length] == 0) begin
        fail($sformatf("no streak of length %0d", length));
      end
    end
    if (reads_overtaken == 0) begin
      fail("no read was overtaken by updates of its bin");
    end
    if (hist_tb_pkg::port_monitors == 0) begin
      fail("no two-port wrapper found, so the collision assertion is not live");
    end else if (hist_tb_pkg::port_overlaps == 0) begin
      fail("port A never read while port B wrote, so the collision assertion was not exercised");
    end
    if (hist_tb_pkg::port_collisions != 0) begin
      fail($sformatf("port A read the address that port B wrote in %0d cycles", hist_tb_pkg::port_collisions));
    end
    if (hist_tb_pkg::port_unknowns != 0) begin
      fail($sformatf("unknown SRAM control or address in %0d cycles", hist_tb_pkg::port_unknowns));
    end
  endtask

  task automatic finish_test();
    check_coverage();
    $display("hist_tb: %0d cycles, %0d updates, %0d reads checked (%0d with no update of the bin before the ack, %0d overtaken by updates, %0d returning some of them), wait %0d max %0.1f mean",
             cycle, updates, reads_checked, reads_exact, reads_overtaken, reads_later,
             wait_max, reads_checked == 0 ? 0.0 : real'(wait_total) / real'(reads_checked));
    $display("hist_tb: update distance 1..6,>6: %0d %0d %0d %0d %0d %0d %0d",
             update_distance[1], update_distance[2], update_distance[3], update_distance[4],
             update_distance[5], update_distance[6], update_distance[7]);
    $display("hist_tb: read distance 1..6,>6: %0d %0d %0d %0d %0d %0d %0d",
             read_distance[1], read_distance[2], read_distance[3], read_distance[4],
             read_distance[5], read_distance[6], read_distance[7]);
    $display("hist_tb: streaks 1..12,>12: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, alternations %0d",
             streaks[1], streaks[2], streaks[3], streaks[4], streaks[5], streaks[6], streaks[7],
             streaks[8], streaks[9], streaks[10], streaks[11], streaks[12], streaks[13], alternations);
    $display("hist_tb: SRAM ports: %0d wrappers, %0d reads, %0d writes, %0d cycles with both, %0d collisions, read data checksum %08h",
             hist_tb_pkg::port_monitors, hist_tb_pkg::port_reads, hist_tb_pkg::port_writes,
             hist_tb_pkg::port_overlaps, hist_tb_pkg::port_collisions, checksum);
    if (errors == 0) begin
      $display("PASS hist_tb DEPTH=%0d seed=%0d", DEPTH, seed);
      $finish;
    end else begin
      $display("FAIL hist_tb DEPTH=%0d seed=%0d: %0d errors", DEPTH, seed, errors);
      $fatal(1, "hist_tb failed");
    end
  endtask

  // ---------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------
  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("cycles=%d", random_cycles)) begin
      random_cycles = 20000;
    end
    rng = seed * 32'h9E37_79B9 + 32'h7F4A_7C15;
    if (rng == 0) begin
      rng = 1;
    end

    for (int b = 0; b < DEPTH; b++) begin
      count[b]       = '0;
      last_update[b] = -1000;
    end
    for (int i = 0; i < HISTORY; i++) begin
      history[i]       = '0;
      history_valid[i] = 1'b0;
    end
    hot_bin = random_bin();
    for (int i = 0; i < 4; i++) begin
      warm_bins[i] = other_bin(hot_bin, hot_bin);
    end
    $display("hist_tb: DEPTH=%0d seed=%0d hot bin %0d", DEPTH, seed, hot_bin);

    // reset and initialization, busy unchecked until the first one ends
    init_window = 1'b1;
    idle(8);
    rst_n = 1'b1;
    idle(2);
    hist_tb_pkg::checking = 1'b1;
    idle(2);
    run_init();
    read_all();

    // sustained traffic with reads of the busiest bin
    reader_auto = 1'b1;
    phase_streaks();
    phase_alternating();
    phase_distances();
    phase_directed_reads();
    phase_random(6000, 0);
    phase_random(random_cycles, 12);
    drain();
    read_all();

    // initialization over counted data, then traffic from its first free cycle
    run_init();
    read_all();
    phase_random(random_cycles / 4, 12);
    drain();
    read_all();

    finish_test();
  end

  // watchdog
  initial begin
    #(64'd8 * 64'd2_000_000);
    $display("FAIL hist_tb DEPTH=%0d seed=%0d: watchdog at cycle %0d", DEPTH, seed, cycle);
    $fatal(1, "hist_tb watchdog");
  end

endmodule
