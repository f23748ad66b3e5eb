Fourth sign-off: the layout of the RTL at freeze
================================================

The layout was rebuilt from the RTL whose per-stream and forwarding
registers are packed arrays (so that the RTL and mutant checks read them
as registers), with the ECO stage finding no edit to make. The sign-off
command ran on all checks with 8 cores in 38 minutes, DRC 35 of them::

  SIGNOFF FAIL dlm (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim; open: record

Every layout, timing and logic check passed: DRC (0 markers), LVS,
routing (0 router markers), antennas, grid, IR drop, power, placement,
macros, equivalence, RTL, structure, crossings, slack, clocks,
electrical, constraints and the throughput goal. The setup miss of
``signoff_third.rst`` is gone.

====================  ===========  ===========
Slack                 slow         fast
====================  ===========  ===========
setup g               +0.264 ns    +0.944 ns
setup x               +0.819 ns
setup shift           +17.23 ns
hold g, x and shift   +0.249 ns    +0.066 ns
====================  ===========  ===========

The four function failures come from the testbench, which gained two
cases (over 2048 losses on one stream, and latencies in bins 22 and 23)
while the run compiled it. It read a half-edited copy::

  fail run/test=xlatency: BENCH FAIL [xlatency] 243.063 us: after the long eviction runs:
  EVICTIONS is 4251, model 4263

With the committed bench, these checks were run again on their own:

==================================================  ===========================
Run                                                 Result
==================================================  ===========================
``--only bench`` (build/signoff_lead_bench)         PASS, 18 of 18
``--only lock,design,bench,coverage,mutants``       PASS; mutants 2 of 2 items
(landing checks on a clean clone)
``--only gatesim`` (build/signoff_gatesim)          PASS, 24 of 24
==================================================  ===========================

The own checks on this layout, with the sign-off run's parasitics::

  SCAN PASS  8 chains, 8523 flops, lengths 1065 to 1066, balance 0.09% (limit 5.0%), lockup latches 4
  XCHECK PASS  netlist_g / netlist_x: every output known from the release of the resets
  MODESWITCH PASS  16 switches, shortest tap_clk 3.200 ns, core_clk 4.000 ns, core_clk_out 4.000 ns
  CLOCK PASS  skew within 0.6 ns and insertion within 2.7 ns in g and x at slow and fast
  CURRENT FAIL  1 layers over DCCURRENTDENSITY or segments not judged

======  ======  =========  ========  ===============
Mode    Corner  Domain     Skew      Latest arrival
======  ======  =========  ========  ===============
g       slow    core_clk   0.394 ns  2.028 ns
x       slow    core_clk   0.394 ns  2.603 ns
g, x    slow    tap_clk    0.156 ns  2.210 ns
x       fast    core_clk   0.202 ns  1.154 ns
======  ======  =========  ========  ===============

The current density check judged every grid wire and via within its
limit (the Metal1 rails of VDD at 15.3% are the highest), but it could not match 14 supply
segments on a TopMetal1 strap at x = 1631.84 um, over the gap of the
histogram row, to a wire of the grid, and a segment it cannot judge is a
failure. It stands in ``signoff/pending``.

Utilization was 57.2%, 46,816 placed cells (24,587 logic cells), wire
length 2.94 m, IR drop 0.10%, power 40.3 mW on the workload, port skew
0.209 ns and clock slew 61 ps at the typical corner.
