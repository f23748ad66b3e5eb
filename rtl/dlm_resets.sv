// Reset synchronizers of the tap, core and APB domains.
module dlm_resets (
  input  logic rst_n,
  input  logic apb_rst_n_pin,
  input  logic scan_mode,
  input  logic tap_clk,
  input  logic core_clk,
  input  logic apb_clk,
  output logic tap_rst_n,
  output logic core_rst_n,
  output logic apb_rst_n,
  output logic core_apb_reset,  // synchronous clear, core_clk
  output logic tap_apb_reset,   // synchronous clear, tap_clk
  output logic apb_core_reset   // synchronous clear, apb_clk
);

  // RELEASE PER DOMAIN
  // Asserted at once, released on the second edge of the domain's clock.
  // In scan mode the raw pin bypasses each synchronizer, so that no chain
  // flop drives a reset.
  logic tap_release;
  logic core_release;
  logic apb_release;

  dlm_sync u_sync_tap (
    .clk  (tap_clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (tap_release)
  );

  dlm_sync u_sync_core (
    .clk  (core_clk),
    .rst_n(rst_n),
    .d    (1'b1),
    .q    (core_release)
  );

  dlm_sync u_sync_apb (
    .clk  (apb_clk),
    .rst_n(apb_rst_n_pin),
    .d    (1'b1),
    .q    (apb_release)
  );

  assign tap_rst_n  = scan_mode ? rst_n : tap_release;
  assign core_rst_n = scan_mode ? rst_n : core_release;
  assign apb_rst_n  = scan_mode ? apb_rst_n_pin : apb_release;

  // RESET OF THE OTHER SIDE
  // A reset of one side reaches the running other side only as a
  // synchronous clear, whose assertion is synchronized too, so that it
  // never clears flops that the other side is sampling.
  dlm_sync u_sync_apb_in_core (
    .clk  (core_clk),
    .rst_n(1'b1),
    .d    (!apb_rst_n_pin),
    .q    (core_apb_reset)
  );

  dlm_sync u_sync_apb_in_tap (
    .clk  (tap_clk),
    .rst_n(1'b1),
    .d    (!apb_rst_n_pin),
    .q    (tap_apb_reset)
  );

  dlm_sync u_sync_core_in_apb (
    .clk  (apb_clk),
    .rst_n(1'b1),
    .d    (!rst_n),
    .q    (apb_core_reset)
  );

endmodule
