First full sign-off
===================

``make signoff`` ran the sign-off command on all checks and the own
checks on the first routed layout (``10_eco``, which the ECO stage passed
on unchanged). It took 43 minutes with 8 cores, of which DRC took 38.

The verdict::

  SIGNOFF FAIL dlm (not signed off): 18 passed; failed: bench, coverage, mutants, gatesim, rtl,
  structure, crossings, drc, slack, clocks, electrical, record

Placement, routing (0 router markers), antennas, grid, IR drop, power,
macros, LVS, equivalence with the synthesized netlist and all constraint
checks passed. The own checks passed too::

  SCAN PASS  8 chains, 8523 flops, lengths 1065 to 1066, balance 0.09% (limit 5.0%), lockup latches 4
  MODESWITCH PASS  16 switches, shortest tap_clk 3.200 ns, core_clk 4.000 ns, core_clk_out 4.000 ns
  CLOCK PASS  skew within 0.6 ns and insertion within 2.7 ns in g and x at slow and fast
  CURRENT PASS  every wire and via of the grid within the technology LEF's DCCURRENTDENSITY

=====================  ==========  ==========  ==========
Figure                 slow        typical     fast
=====================  ==========  ==========  ==========
setup slack g          +0.391 ns   +0.743 ns   +0.931 ns
setup slack x          +0.802 ns   +2.400 ns   +2.584 ns
hold slack g and x     +0.240 ns   +0.141 ns   +0.048 ns
hold slack shift       -1.055 ns   -0.658 ns   -0.448 ns
core skew, own check   0.453 ns                0.215 ns
core insertion x       2.621 ns                1.150 ns
=====================  ==========  ==========  ==========

Utilization was 56.9%, wire length 3.02 m, IR drop 0.08% and power
40.5 mW.

Failures of the layout
----------------------

- drc: 70 markers of NW.b1 (1.8 um of p-well between n-wells of
  different nets) at the edges of the upper pending banks that face the
  keep-out shaft, where cells stood 1.76 um from the macro.
- slack: hold in shift, from ``u_clocks.both_on_1g`` into the mode
  synchronizer. The flow repaired hold in g and x only.
- clocks: in shift the port registers of scan_clk spread by 1.287 ns
  against 1.2 ns. A chain starts on a synchronizer of the ref_1g tree,
  which reaches its flops about 1.2 ns before the core tree.
- electrical: the tree builder left the roots of two tap trees with 33
  and 23 loads against the fanout limit of 8, and 223 data ports met
  logic without a buffer.

Failures outside the layout
---------------------------

- bench, coverage and gatesim fail on one test (``reset_phases``: a core
  write completed without PSLVERR 41 ns after rst_n was asserted).
- rtl and mutants cannot elaborate the RTL in Yosys.
- structure: apb_paddr[1:0] and apb_penable are never read.
- crossings: 37,379 crossings had no entry in the configuration.
- record: no row in runs/signoff.csv yet.

Each stands in ``signoff/pending`` until the next run.
