// Test muxes, divider and glitch-free muxes of the engine clocks.
module dlm_clocks (
  input  logic ref_1g,
  input  logic ref_2g5,
  input  logic apb_clk_pin,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic rst_n,
  output logic apb_clk,
  input  logic apb_rst_n,
  input  logic mode_x_req,      // apb domain
  output logic mode_x_active,   // apb domain
  output logic mode_switching,  // apb domain
  output logic tap_clk,
  output logic tap_mode_x,      // tap_clk runs on ref_2g5, read in the tap domain
  output logic core_clk,
  output logic core_clk_out
);

  // TEST MUXES
  logic ref_1g_test;
  logic ref_2g5_test;

  sg13g2_mux2_2 u_test_1g (
    .A0(ref_1g),
    .A1(scan_clk),
    .S (scan_mode),
    .X (ref_1g_test)
  );

  sg13g2_mux2_2 u_test_2g5 (
    .A0(ref_2g5),
    .A1(scan_clk),
    .S (scan_mode),
    .X (ref_2g5_test)
  );

  sg13g2_mux2_2 u_test_apb (
    .A0(apb_clk_pin),
    .A1(scan_clk),
    .S (scan_mode),
    .X (apb_clk)
  );

  // DIVIDER
  // No reset, so that a reset never shortens a phase of the divided clock.
  // The output is held low in scan mode and clocks no flop directly.
  logic divider;
  logic ref_2g5_div2;

  always_ff @(posedge ref_2g5_test) begin
    divider <= !divider;
  end

  sg13g2_mux2_2 u_test_div2 (
    .A0(divider),
    .A1(1'b0),
    .S (scan_mode),
    .X (ref_2g5_div2)
  );

  // GLITCH-FREE MUXES
  // While rst_n is low both muxes are asked for ref_1g and reach it by the
  // ordinary handover, whatever state they start in.
  logic tap_on_1g;
  logic tap_on_2g5;
  logic core_on_1g;
  logic core_on_div2;

  dlm_clk_mux u_tap_mux (
    .source0       (ref_1g_test),
    .source1       (ref_2g5_test),
    .source1_domain(ref_2g5_test),
    .source1_step  (1'b1),
    .select        (mode_x_req),
    .release_n     (rst_n),
    .scan_mode     (scan_mode),
    .clk_out       (tap_clk),
    .on0           (tap_on_1g),
    .on1           (tap_on_2g5)
  );

  // the divided side changes its enable only where the divided clock falls
  dlm_clk_mux u_core_mux (
    .source0       (ref_1g_test),
    .source1       (ref_2g5_div2),
    .source1_domain(ref_2g5_test),
    .source1_step  (divider),
    .select        (mode_x_req),
    .release_n     (rst_n),
    .scan_mode     (scan_mode),
    .clk_out       (core_clk),
    .on0           (core_on_1g),
    .on1           (core_on_div2)
  );

  assign core_clk_out = core_clk;

  // MODE OF THE TAP DOMAIN
  // The tap mux's enable of ref_2g5 changes only while the ref_1g gate is
  // shut, at a ref_2g5 edge: it rises one edge before the first tap_clk edge
  // from ref_2g5 and falls at the last one, which still sees it high. So the
  // tap domain's step, framing and quiet window change at the first edge
  // from the new source.
  assign tap_mode_x = tap_on_2g5;

  // STATUS TO THE APB DOMAIN
  logic both_on_1g;
  logic both_on_x;
  logic on_1g_seen;
  logic on_x_seen;

  always_ff @(posedge ref_1g_test) begin
    both_on_1g <= tap_on_1g && core_on_1g;
  end

  always_ff @(posedge ref_2g5_test) begin
    both_on_x <= tap_on_2g5 && core_on_div2;
  end

  dlm_sync u_sync_on_1g (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (both_on_1g),
    .q    (on_1g_seen)
  );

  dlm_sync u_sync_on_x (
    .clk  (apb_clk),
    .rst_n(apb_rst_n),
    .d    (both_on_x),
    .q    (on_x_seen)
  );

  // The status lags a new request by up to about 100 ns, so a switch counts
  // as in progress for the first seven APB cycles after each request.
  logic       request_last;
  logic [2:0] request_age;  // saturating

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_last <= 1'b0;
      request_age  <= 3'd7;
    end else begin
      request_last <= mode_x_req;
      if (mode_x_req != request_last) begin
        request_age <= 3'd0;
      end else if (request_age != 3'd7) begin
        request_age <= request_age + 3'd1;
      end
    end
  end

  assign mode_x_active  = on_x_seen;
  assign mode_switching = request_age != 3'd7 || (mode_x_req ? !on_x_seen : !on_1g_seen);

endmodule
