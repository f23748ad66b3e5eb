// Shift testbench of the stitched netlist: a random pattern through every scan chain.
`timescale 1ns / 1ps

module scan_tb;

  localparam real SCAN_PERIOD = 40.0;
  localparam int  CHAINS      = 8;
  localparam int  WINDOW      = 256;   // compared bits after the chain has filled

  int max_length;
  int cycles;

  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  // functional clocks stopped and resets released, as in the shift mode
  dlm dut (
    .tap0_rxd    (16'd0),
    .tap0_rxdv   (2'd0),
    .tap0_rxer   (1'b0),
    .tap1_rxd    (16'd0),
    .tap1_rxdv   (2'd0),
    .tap1_rxer   (1'b0),
    .ref_1g      (1'b0),
    .ref_2g5     (1'b0),
    .rst_n       (1'b1),
    .tap2_rxd    (16'd0),
    .tap2_rxdv   (2'd0),
    .tap2_rxer   (1'b0),
    .tap3_rxd    (16'd0),
    .tap3_rxdv   (2'd0),
    .tap3_rxer   (1'b0),
    .apb_clk     (1'b0),
    .apb_rst_n   (1'b1),
    .apb_paddr   (16'd0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .core_clk_out(),
    .rec_valid   (),
    .rec_ready   (1'b0),
    .rec_data    (),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(SCAN_PERIOD / 2) scan_clk = !scan_clk;

  // SHIFT
  // scan_in changes and scan_out is sampled on the falling edge, so the
  // sample taken before rising edge k holds the bit shifted in at k - length.
  logic [7:0] sent     [];
  logic [7:0] received [];

  initial begin
    if (!$value$plusargs("max_length=%d", max_length)) max_length = 2048;
    cycles = max_length + WINDOW;
    sent = new[cycles];
    received = new[cycles];
    for (int k = 0; k < cycles; k++) sent[k] = 8'($urandom);

    for (int k = 0; k < cycles; k++) begin
      @(negedge scan_clk);
      received[k] = scan_out;
      scan_in = sent[k];
    end
    @(negedge scan_clk);
    report();
    $finish;
  end

  // LENGTHS
  // A chain's length is the one delay at which every bit of the window
  // comes out as it went in.
  task automatic report();
    int failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = -1;
      for (int delay = 1; delay + WINDOW <= cycles && length < 0; delay++) begin
        bit equal = 1'b1;
        for (int k = delay; k < cycles && equal; k++) begin
          if (received[k][chain] !== sent[k - delay][chain]) equal = 1'b0;
        end
        if (equal) length = delay;
      end
      if (length < 0) begin
        $display("chain %0d broken: no delay up to %0d passes the pattern", chain, max_length);
        failed++;
      end else begin
        $display("chain %0d length %0d", chain, length);
      end
    end
    $display("shifted %0d cycles at %0.1f ns", cycles, SCAN_PERIOD);
    if (failed != 0) $display("SCAN SIM FAIL: %0d chains broken", failed);
    else $display("SCAN SIM DONE");
  endtask

  initial begin
    #1;
    #((cycles + 16) * SCAN_PERIOD * 2);
    $display("SCAN SIM FAIL: watchdog");
    $finish;
  end

endmodule
