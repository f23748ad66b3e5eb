Core clock insertion in X
=========================

In the fourth sign-off run's layout, core_clk arrives at its latest sink
2.603 ns after ref_2g5 at the slow corner in X, against 2.028 ns after
ref_1g in G, with 2.7 ns allowed. We traced the latest sink's clock path in
X with the sign-off run's slow parasitics (OpenROAD, one corner loaded, no
derates)::

  ref_2g5 (in)                               0.010
  u_clocks.u_test_2g5/X (sg13g2_mux2_2)      0.212   +0.202
  u_clocks.divider/Q (sg13g2_sdfrbpq_2)      0.603   +0.389   X only
  u_clocks.u_test_div2/X (sg13g2_mux2_2)     0.795   +0.191   X only
  u_clocks.u_core_mux.u_gate1/GCLK           0.942   +0.147
  u_clocks.u_core_mux.u_join/X               1.102   +0.160
  core_trunk_0 ... leaf buffer               2.547   +1.445
  g_coarse_sync[24].u_sync.stage2/CLK        2.548

The 0.58 ns that X adds is the divider's clock-to-output (0.389 ns) and
the test mux behind it (0.191 ns). Both wires are under 2 ps, because the
floorplan stage already places the test muxes, the divider and the
glitch-free muxes in a column beside the reference pins. The divider is
sg13g2_sdfrbpq_2 and the test mux sg13g2_mux2_2, the strongest scan flop
and two-input mux of the kit, and the divider drives the test mux alone
(its other load sits behind a buffer). No stronger cell or shorter wire is
left on this path, so no layout change was tried. Removing the test mux
would change the RTL's scan structure, which the RTL freeze does not allow
for a met target.

The margin that remains is 0.097 ns. Every later run record gives it.
