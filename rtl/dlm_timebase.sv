// Free-running 48-bit time counter of the tap domain, loadable from the core.
module dlm_timebase
  import dlm_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                mode_x,
  input  logic                load_toggle,  // core domain, one toggle per load
  input  logic [TIME_W-1:0]   load_value,   // core domain, held around the toggle
  output logic [TIME_W-1:0]   time_now,
  output logic [COARSE_W-1:0] coarse_gray
);

  localparam logic [TIME_W-1:0] STEP_G = TIME_W'(80);
  localparam logic [TIME_W-1:0] STEP_X = TIME_W'(64);

  // LOAD REQUEST
  logic load_sync;
  logic load_seen;
  logic load;

  dlm_sync u_sync_load (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (load_toggle),
    .q    (load_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_seen <= 1'b0;
    end else begin
      load_seen <= load_sync;
    end
  end

  // load_value has been stable since before the toggle, so it is taken as it is
  assign load = load_sync ^ load_seen;

  // COUNTER
  logic [TIME_W-1:0] step;
  logic [TIME_W-1:0] time_next;

  assign step = mode_x ? STEP_X : STEP_G;
  assign time_next = load ? load_value : time_now + step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      time_now <= '0;
    end else begin
      time_now <= time_next;
    end
  end

  // COARSE TIME FOR THE CORE
  // Bits 37:12 move by at most one per cycle, so their registered Gray code
  // changes one bit at a time and each bit can be synchronized on its own.
  logic [COARSE_W-1:0] coarse;
  logic                coarse_moved;  // bits 37:12 changed at the last edge
  logic                coarse_clk;

  assign coarse = time_now[TS_W-1:TS_W-COARSE_W];

  // A step is below 4096, so without a load bits 37:12 change only with a
  // carry into bit 12, and that carry always flips bit 12.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_moved <= 1'b0;
    end else begin
      coarse_moved <= load || (time_next[TS_W-COARSE_W] != time_now[TS_W-COARSE_W]);
    end
  end

  dlm_clk_gate u_gate_coarse (
    .clk        (clk),
    .enable     (coarse_moved),
    .test_enable(scan_en),
    .gated_clk  (coarse_clk)
  );

  always_ff @(posedge coarse_clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_gray <= '0;
    end else begin
      coarse_gray <= coarse ^ (coarse >> 1);
    end
  end

  // CHECKS
  // Until the first reset the flag is unknown in a four-state run, and the
  // second check waits for it; with the flag known it compares all bits.
  always @(posedge clk) begin
    if (rst_n) begin
      coarse_one_step: assert ($past(load) || $countones(coarse_gray ^ coarse ^ (coarse >> 1)) <= 1);
      coarse_current: assert (coarse_moved !== 1'b0 || coarse_gray === (coarse ^ (coarse >> 1)));
    end
  end

endmodule
