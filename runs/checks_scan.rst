Scan shift simulation
=====================

``make check-scan`` shifts a random pattern through all eight chains of the
stitched netlist at once, with scan_mode and scan_en high, scan_clk at
40 ns, the references and apb_clk stopped and both resets released, as in
the shift mode. scan_in changes and scan_out is sampled on the falling
edge. For each chain the testbench finds the one delay at which every bit
of a 256-bit window comes out as it went in, and the script compares that
length with the stitching report and computes the balance (longest over
shortest, limit 5%).

The simulator is Verilator, with the kit's cells written by Yosys from the
typical Liberty, the clock gate model of ``tb/models`` and the kit's memory
models. Yosys writes the lockup latch (sg13g2_dllrq_1) itself, so no model
of our own was needed.

The first placed netlists named the trunk buffers and the lockup latches
after the nets they drive, which Verilog does not allow, so every simulator
(and the sign-off command's own netlist reads) refused them. The layout now
names them apart.

Results
-------

=====  ========  ====================  ====================
Chain  Stitched  Shifted, 7_place.v    Shifted, 10_eco.v
=====  ========  ====================  ====================
0      1066      1066                  1066
1      1066      1066                  1066
2      1066      1066                  1066
3      1065      1065                  1065
4      1065      1065                  1065
5      1065      1065                  1065
6      1065      1065                  1065
7      1065      1065                  1065
=====  ========  ====================  ====================

On the routed netlist after the repair stage (``build/flow/10_eco.v``)::

  SCAN PASS  8 chains, 8523 flops, lengths 1065 to 1066, balance 0.09% (limit 5.0%), lockup latches 4

The build takes about 40 s on the placed netlist and about a minute on the
routed one, and the shift of 2,388 cycles well under a second.

Bad case
--------

``make check-scan-case`` applies ``tests/cases/scan_flop_bypassed.txt``:
the flop after the first of chain 1 takes scan_in[1], so the chain loses a
flop::

  chain 1 shifts 1065 bits, stitched 1066
  SCAN FAIL  8 chains, 8522 flops, lengths 1065 to 1066, balance 0.09% (limit 5.0%), lockup latches 4

Not covered
-----------

The simulation has no delays, so it shows that every chain passes through
its flops, lockup latches and clock gates in order, but not that a lockup
latch is needed or sufficient where two trees meet. Hold on the shift paths
is left to sign-off timing in the shift mode.
