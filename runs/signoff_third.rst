Third sign-off: the final layout of this pass
=============================================

The layout of ``signoff_second.rst`` with the chain fix at the tree
boundaries, the record port's crossing entry, 0.1 ns of setup kept in
hand by the repairs, and one ECO pass on our own extraction (+0.097 ns
found, +0.10 ns after). ``make signoff`` took 42 minutes, DRC 40 of them.

The verdict::

  SIGNOFF FAIL dlm (not signed off): 19 passed; failed: rtl, power, ir, slack, goals;
  open: bench, coverage, mutants, gatesim, structure, record

rtl, power, ir and goals failed only because their pending rows no
longer matched a failure, and those rows are gone. DRC (0 markers), LVS,
routing, antennas, grid, placement, crossings, clocks, electrical,
equivalence and the constraint checks passed.

====================  ===========  ===========  ===========
Slack                 slow         typical      fast
====================  ===========  ===========  ===========
setup g               -0.012 ns    +0.598 ns    +0.869 ns
setup x               +0.879 ns    +2.257 ns    +2.524 ns
hold g and x          +0.253 ns    +0.148 ns    +0.068 ns
hold shift            +0.253 ns    +0.148 ns    +0.051 ns
====================  ===========  ===========  ===========

One endpoint of g missed::

  fail setup/g/slow_1p08V_125C: -0.012179 ns (at least 0), u_pending.u_bank[1].read_entry[12]$_DFF_P_/Q
  to u_pending.cnt_aged[0]$_DFF_PP0_/D; 1 of 17645 endpoints miss

Our own extraction read that layout at +0.10 ns, so sign-off's reads
about 0.11 ns worse. The ECO stage now starts a further round from its
own result with sign-off's parasitics whenever the last run judged that
result; that round was not yet judged by a full run.

The own checks, on sign-off's parasitics:

=====  ======  =========  ========  =========
Mode   Corner  Domain     Skew      Insertion
=====  ======  =========  ========  =========
g      slow    core_clk   0.474 ns  2.111 ns
x      slow    core_clk   0.474 ns  2.681 ns
g      slow    tap_clk    0.144 ns  2.193 ns
x      fast    core_clk   0.228 ns  1.176 ns
=====  ======  =========  ========  =========

Scan shift, four-state reset and mode-switch checks passed. The current
density check failed on 14 supply segments that it could not match to a
grid wire, on a TopMetal1 strap over the gap of the histogram row; every
wire and via that it judged was within its limit.

Utilization was 57.0%, wire length 2.93 m, IR drop 0.11%, power 40.3 mW
and port skew 0.257 ns. The bench's reads test and the unread low address
bits lie outside the layout.
