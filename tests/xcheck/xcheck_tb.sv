// Four-state testbench: no output of dlm may be unknown once the resets have acted.
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real REF_1G_PERIOD  = 8.0;
  localparam real REF_2G5_PERIOD = 6.4;
  localparam real APB_PERIOD     = 20.0;
  localparam real RST_N_LENGTH   = 1000.0;  // minimum lengths of the specification
  localparam int  APB_RST_CYCLES = 8;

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
  logic [7:0]  scan_out;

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
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    #1.3;
    forever #(REF_1G_PERIOD / 2) ref_1g = !ref_1g;
  end

  initial begin
    #2.9;
    forever #(REF_2G5_PERIOD / 2) ref_2g5 = !ref_2g5;
  end

  initial forever #(APB_PERIOD / 2) apb_clk = !apb_clk;

  // UNKNOWN OUTPUTS
  // Armed once both resets have been released. scan_out carries no
  // function outside shift and is left out, and rec_data counts only while
  // rec_valid qualifies it, since the record stream's data has no reset.
  localparam int OUTPUTS = 6;
  localparam string NAMES [OUTPUTS] = '{"apb_pready", "apb_pslverr", "apb_prdata", "rec_valid", "rec_data",
                                        "core_clk_out"};
  bit  armed;
  int  unknown [OUTPUTS];
  real first_unknown [OUTPUTS];

  task automatic look();
    bit [OUTPUTS-1:0] seen;
    seen = {$isunknown(core_clk_out), rec_valid !== 1'b0 && $isunknown(rec_data), $isunknown(rec_valid), $isunknown(apb_prdata),
            $isunknown(apb_pslverr), $isunknown(apb_pready)};
    for (int index = 0; index < OUTPUTS; index++) begin
      if (seen[index]) begin
        if (unknown[index] == 0) begin
          first_unknown[index] = $realtime;
          $display("%0.3f ns: %s unknown", $realtime, NAMES[index]);
        end
        unknown[index]++;
      end
    end
  endtask

  initial forever begin
    #0.5;
    if (armed) look();
  end

  always @(apb_pready or apb_pslverr or apb_prdata or rec_valid or rec_data or core_clk_out) begin
    if (armed) look();
  end

  // APB
  logic [31:0] read_data;
  logic        read_error;
  bit          stuck;      // an access saw no apb_pready for 64 cycles

  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
    int waits;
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
    waits = 0;
    do begin
      @(posedge apb_clk);
      waits++;
    end while (apb_pready !== 1'b1 && waits < 64);
    if (apb_pready !== 1'b1) stuck = 1'b1;
    read_data  = apb_prdata;
    read_error = apb_pslverr;
    #1;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
  endtask

  // RESETS
  task automatic resets(input bit both);
    @(posedge apb_clk);
    #3;
    rst_n = 1'b0;
    if (both) apb_rst_n = 1'b0;
    fork
      begin
        #(RST_N_LENGTH);
        rst_n = 1'b1;
      end
      if (both) begin
        repeat (APB_RST_CYCLES) @(posedge apb_clk);
        #3;
        apb_rst_n = 1'b1;
      end
    join
  endtask

  // Core accesses end with PSLVERR until the initialization sweep is done.
  task automatic wait_core();
    int tries = 0;
    do begin
      access(1'b0, 16'h0080, 32'd0);
      tries++;
    end while (read_error === 1'b1 && tries < 400 && !stuck);
    if (read_error !== 1'b0) $error("core never answered after reset");
  endtask

  task automatic wait_switch(input bit to_x);
    int tries = 0;
    do begin
      access(1'b0, 16'h0008, 32'd0);
      tries++;
    end while ((read_data[1] !== 1'b0 || read_data[0] !== to_x) && tries < 200 && !stuck);
    if (read_data[1] !== 1'b0 || read_data[0] !== to_x) $error("mode switch did not end, STATUS %h", read_data);
  endtask

  // DUPLICATE_RECORDS_OFF, BIN_SHIFT bit 16, resets to 0
  task automatic check_bin_shift(input string when);
    access(1'b0, 16'h0048, 32'd0);
    if (read_error !== 1'b0 || read_data[16] !== 1'b0)
      $error("BIN_SHIFT reads %h with error %b %s, bit 16 not 0", read_data, read_error, when);
  endtask

  string mode;
  int    failed;

  initial begin
    if (!$value$plusargs("mode=%s", mode)) mode = "g";
    #50;
    resets(1'b1);
    armed = 1'b1;
    $display("%0.3f ns: both resets released", $realtime);

    access(1'b0, 16'h0000, 32'd0);
    if (read_data !== 32'h444C_4D03) $error("ID reads %h", read_data);
    wait_core();
    $display("%0.3f ns: core answers in g", $realtime);
    check_bin_shift("after both resets");

    if (mode == "x") begin
      access(1'b1, 16'h0004, 32'd1);
      wait_switch(1'b1);
      wait_core();
      $display("%0.3f ns: core answers in x", $realtime);

      // rst_n alone in x: the muxes hand over to ref_1g and back to x
      resets(1'b0);
      wait_switch(1'b1);
      wait_core();
      $display("%0.3f ns: core answers in x after rst_n alone", $realtime);
      check_bin_shift("after rst_n alone");
    end
    repeat (50) @(posedge apb_clk);

    failed = 0;
    if (stuck) $display("an access ended without apb_pready after 64 cycles");
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("%-12s unknown in %0d samples from %0.3f ns", NAMES[index], unknown[index], first_unknown[index]);
        failed++;
      end
    end
    if (failed != 0 || stuck) begin
      $error("XCHECK FAIL: mode %s, %0d outputs unknown after reset%s", mode, failed,
             stuck ? ", an access without apb_pready" : "");
    end else begin
      $display("XCHECK PASS: mode %s, every output known from the release of the resets to %0.0f ns", mode,
               $realtime);
    end
    $finish;
  end

  initial begin
    #200000;
    $error("XCHECK FAIL: watchdog");
    $finish;
  end

endmodule
