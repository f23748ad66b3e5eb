Spare cell plan
===============

Release 1.3 rebuilds the layout from synthesis with release 1.2 folded into
the RTL, and adds groups of spare cells for later changes in metal alone
(Plan, Spare cells). These runs decided the reach, the pitch and the group,
and found two faults of the flow that the spares exposed.

Fold
----

Release 1.2's sources were rebuilt from commit 15effe0 (``git archive``,
then ``patch -p1 -F0`` with each patch of ``eco/``) and compared with the
folded tree:

- every file of ``rtl/`` is byte-identical (sha256 of the 22 files'
  digests 84704799... in both trees), so the folded RTL is release 1.2's
  patched RTL and needs no further proof;
- ``tests/unit/latency_tb.sv``, ``tests/xcheck/xcheck_tb.sv``,
  ``tb/dlm_tb.sv`` and ``tb/dlm_model_pkg.sv`` are byte-identical to the
  patched copies, and the last two to the locked files.

The RTL was taken verbatim, so no line was rewritten.

Slack of release 1.2
--------------------

``scripts/endpoint_slack.tcl`` read release 1.2's final DEF with the slow
extraction of its sign-off run, in G with propagated clocks, and wrote the
setup slack of all 20,411 endpoints. Without the scan data and enable pins
11,875 functional endpoints remain:

============  ==========  ==========================================
Percentile    Slack (ns)  Endpoint
============  ==========  ==========================================
worst         0.406       u_pending.u_bank[3].read_entry[1]
0.1%          0.478       u_pending.u_bank[3].read_entry[3]
1%            0.732       u_pending.u_bank[0].read_entry[37]
5%            1.160       u_pending.ingress_ts[32]
median        5.877       u_latency.match_egress[23]
============  ==========  ==========================================

The worst endpoint overall, 0.276 ns, is a scan data pin
(``g_tap[3].u_tap.rxd_q[4]/SCD``), as in sign-off's G figure. The cost of a
spare at 170 um for each kind and the endpoints that it leaves short are in
the plan.

Insertion trials
----------------

Each trial ran the global placement stage (``make global-place``) on the
folded RTL's floorplan; the count is of spare cells with their tie cells.
The share is against the design's standard cells at the final layout,
about 42,900 without fill and antenna cells.

=====================================  =====  ==========  ======  ======
Group, reach, lattice pitch, samples   Lat.   Gaps        Groups  Cells
=====================================  =====  ==========  ======  ======
21 cells, 150 um, 120 um, 20 um        95     33          128     2,688
21 cells, 170 um, 150 um, 20 um        65     20          85      1,785
21 cells, 170 um, 150 um, 20 um (a)    65     35          100     2,100
21 cells, 170 um, 150 um, 10 um (a)    65     32          97      2,037
21 cells, 170 um, 160 um, 10 um (a)    53     50          103     2,163
21 cells, 170 um, 140 um, 10 um (a)    77     24          101     2,121
19 cells, 170 um, 150 um, 10 um (b)    65     34          99      1,881
=====================================  =====  ==========  ======  ======

(a) Samples held to the reach less half a step. (b) Samples held to the
reach less a step, and the tie cells of the group renamed (review S1).

A reach of 150 um gave 128 groups, 6% of the design's cells, above the
share's bound of 5%. At 170 um with samples every 20 um, one cell at the
core's east end came out 171.1 um from its nearest AOI21, so the samples
were tightened. Dropping one inverter pair took the group from 21 to 19
cells and the count to 1,881 (4.4%). A pitch of 150 um gave the fewest
groups, since a closer lattice puts more groups among the macros and a
wider one leaves more gaps.

Chain entry into the tap tree
-----------------------------

The first routed layout with spares missed setup by 0.691 ns in X at slow,
on the scan data pin of ``g_fifo[1].u_fifo.g_entry[3].stored[37]``, fed by
the lockup latch from the ref_1g tree:

::

    Startpoint: scan_lockup_1 (negative level-sensitive latch clocked by ref_1g)
    Endpoint: g_fifo[1].u_fifo.g_entry[3].stored[37]$_DFF_P_
              (rising edge-triggered flip-flop clocked by tap_clk)
                               12.000   12.000   clock ref_1g (fall edge)
         1    0.004    0.051    0.361   14.857 ^ scan_lockup_1/Q (sg13g2_dllrq_1)
                               12.800   12.800   clock tap_clk (rise edge)
                                       -0.691   slack (VIOLATED)

The stitch orders the clock trees from west to east by their flops' mean
x. The mux column's small ref_1g and ref_2g5 trees stand a few um apart,
and the spares moved their flops enough to swap them, so the chain entered
the tap tree from ref_1g. A ref_1g fall comes 0.8 ns before a tap_clk rise
in X, against at least 1.6 ns for a ref_2g5 fall in both modes, and the
ref_1g tree's balance buffers add 2.1 ns of latency. Release 1.2 entered
from ref_2g5 (its worst G slack, 0.276 ns, is that hop). The stitch now
puts the ref_2g5 tree ahead of the tap tree whatever their places, and the
next routed layout closed with +0.13 ns at the flow's repair stage.

Trial change
------------

``make spare-trial spare-trial-frozen``, in the release run's tree of
commit 257e9b4 after the run, made one metal-only change on a copy of the
final layout (``build/trial``) and ran the command's frozen
check of that copy against ``build/flow/10_eco.def``. The stage finds the
free spares, a data net with one load and 1 ns of G slack beside a free
inverter pair, and the register beside a free spare flop whose clock leaf,
reset and data nets take one more load. It lifts dont_touch around each
pin move, destroys the touched nets' wires and routes them again on Metal1
to Metal5 with incremental global routing and detailed routing. Fill is
left as it is.

::

    inverter pair: spare_049_inv_1_0 and spare_049_inv_1_1 on _07825_ (_23415_/Y to _23416_/C)
    inverter pair: slack at _23416_/C 2.289 ns before, 2.198 ns after, change -0.091 ns,
                   plan cost 0.113 ns for one gate, 0.212 ns for two
    shadow flop: spare_030_sdfrbpq_1_0 beside g_tap[3].u_tap.mode_previous, 7.8 um;
                 D on net54656, CLK on clknet_leaf_67__00600_, RESET_B on net51047
    shadow flop: slack at g_tap[3].u_tap.mode_previous/D 6.155 ns before, 6.127 ns after
    router: 0 violations, 0 touched nets without wire, 0 antenna violations, 0 cells added, removed or moved
    design: setup 0.207 ns before, 0.207 ns after; hold 0.206 ns before, 0.206 ns after

The slacks are the flow's own extraction at slow in G. The inverter pair
cost 0.091 ns, within the plan's 0.212 ns for two gates at this distance.
In an earlier trial on a layout before the review's fixes, the shadow flop's
data net was 1.1 mm long and the router moved it from Metal5 to Metal3
when its wire was destroyed, which cost 0.097 ns on the register beside
it. The plan's cost covers the new stub, not a net that the router takes
again in full.

Frozen check, as committed (``signoff/dlm_trial.toml``): keep ports, pins,
pin order, outline, base layers and logic, with the spare flop the one
allowed change of logic, and the layers below and above the signal layers
frozen (Cont, TopVia1, TopMetal1, TopVia2, TopMetal2):

::

    PASS  frozen       12 of 12 items passed, 108 s
            note: logic: frozen.except allows 1 changes
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=9

The command fails every shape that differs on a layer listed under
``layers``, so listing the signal layers and their vias there, which
reads as the layers that a metal-only change may touch, freezes them
instead. That configuration was run once as well, with keep = ports,
pins, pin order, outline and base layers, on the layout of commit 55a4014,
whose trial made the same edit:

::

    FAIL  frozen       5 of 14 items passed, 125 s
            pass base_layers: 0 changes
            fail layer/Metal1: 6 changes: _00433_ (Via1_XY new at 637.92 288.96), net54656 ...
            fail layer/Metal5: 3 changes: _00435_ (Via4_YX gone from 656.16 312.48), ...
    figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=10

Every cell, fill included, stayed in place in both runs, and every change
is on Metal1 to Metal5 and Via1 to Via4. On the release layout nine nets
were routed again: the six that the change touched, the two new ones and
one neighbour that the detailed router moved to make room; on the earlier
layout two neighbours (``_00433_`` and ``_00435_``) moved.
The X mode, the fast corner and hold at the edited pins were not timed in
the trial.
