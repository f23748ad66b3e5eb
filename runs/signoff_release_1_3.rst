Release 1.3: release 1.2 folded in, spare cells
================================================

Release 1.3 builds release 1.2's function from synthesis in one flow, with
99 groups of spare cells placed ahead of global placement (Plan, Spare
cells). The outline, pins, pin order and macro placement are release
1.2's. The runs that decided the spare plan and the trial change on the
spares are in Spare cell plan; the review is in the design review, section
Release 1.3 review.

First full run
--------------

``make signoff THREADS=8`` in the working tree of commit 55a4014 (the
spare groups with the review's fixes, before the ECO stage's margin) gave
every check but two:

::

    FAIL  slack        59 of 60 items passed, 3522 s
            fail setup/g/slow_1p08V_125C: -0.34957 ns (at least 0),
            u_pending.u_bank[0].read_entry[63]$_DFF_P_/Q to u_pending.u_bank[0].u_sram.u_macro/A_MEN;
            2 of 18578 endpoints miss, by 0.4213 ns in all
    FAIL  record       19 of 22 items passed, 0 s
    SIGNOFF FAIL dlm (not signed off): 28 passed; failed: slack, record

The record check compared with release 1.1's recorded figures, since that
run had no ``--record``. The flow's own extraction gave the same path
+0.204 ns. The path runs from bank 0's read register through four gates
of drive 1 and 2 that each drive 130 to 145 fF, with slews of 0.85 to 0.94
ns at slow:

::

         4  145.2770    0.9396    0.8656    3.3558 ^ _16403_/Y (sg13g2_nor2b_2)
         3  142.1225    0.9223    1.0681    4.4239 ^ _18228_/Y (sg13g2_nor2b_2)
         4   46.4855    0.7431    1.0187    5.4426 v _18229_/Y (sg13g2_nand3b_1)
         4  135.9381    0.9140    1.0643    6.5068 ^ _18230_/Y (sg13g2_inv_1)

The gates are the pending controller's shared logic, which the unit
regions leave to a vote of neighbours. Its cells lie along y = 270 um from
x = 737 um in the west bank channel to x = 1,363 um in the east one, so
the nets are 600 um long. At such slews the sign-off extraction, about
10% above ours on these nets, costs 0.55 ns over the path, where the flow's
setup margin of 0.1 ns was set for 0.09 ns.

The ECO stage repairs the routed design on its own extraction. Two trials
on a copy of the routed database, each judged by ``signoff run ... --only
slack,electrical``:

==================================================  ===========  ============
ECO stage                                           Flow, G      Sign-off, G
                                                    slow (ns)    slow (ns)
==================================================  ===========  ============
setup margin 0.1 ns (first full run)                +0.154       -0.350
margin 0.6 ns                                       +0.207 (a)   not run
margin 0.6 ns, scan data pins left out in g and x   +0.447       +0.113
margin 0.9 ns, scan data pins left out in g and x   +0.447       not run
==================================================  ===========  ============

(a) The repair stopped at the scan hop into the tap tree
(``g_fifo[1].u_fifo.g_entry[3].stored[36]/SCD``), which no sizing mends,
and changed three cells. With the scan data pins out of the repair's
constraints in g and x, where scan_en is low and a scan flop ignores SCD,
it upsized 83 cells and reached +0.447 ns at a memory read, which no
sizing mends either, so a margin of 0.9 ns changed nothing more. Sign-off
still times the scan data pins. The stage now repairs to 0.6 ns with them
left out (``eco_setup_margin`` in ``flow/settings.tcl``).

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of
commit 257e9b4 with an empty build folder (06:30 to 08:03 UTC). The
final DEF has sha256 b89592236b6f9fc2..., the same as the trial with the
0.6 ns margin.

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  structure    7 of 7 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 219 s
    PASS  slack        60 of 60 items passed, 1631 s
    PASS  rtl          6 of 6 items passed, 2275 s
    PASS  mutants      2 of 2 items passed, 3707 s
    PASS  drc          3 of 3 items passed, 4704 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The command took the spares without an entry: structure, equiv, rtl,
crossings, clocks and constrained passed with no ``[[allow]]`` for them.
Mutants: 29 of 30 over all modules (the latency bin 27 sent to 31
survives, caught by the latency unit test) and 20 of 20 in control logic.
Coverage as in release 1.2 (lines 99.73%, branches 99.33%). The G goal of
54.8 mW passed at 54.682 mW, spare leakage included (total leakage
0.0138 mW against 0.0134).

Own checks on the same layout, with the run's extraction:

::

    SCAN PASS  8 chains, 8536 flops, lengths 1067 to 1067, balance 0.00% (limit 5.0%), lockup latches 4
    SCAN PASS  (the same with the fast corner's delays)
    XCHECK PASS  rtl_g, rtl_x, netlist_g, netlist_x: every output known from the release of the resets
    MODESWITCH PASS  16 switches, shortest tap_clk 3.200 ns, core_clk 4.000 ns, core_clk_out 4.000 ns
    MODESWITCH FAIL  22462 short or unknown phases (2567 in a handover), 0 event checks failed   (with delays)
    x     slow  core_clk    4737   12     2.093     2.537   0.444  ok
    CLOCK PASS  skew within 0.6 ns and insertion within 2.7 ns ..., core_clk in x at slow within 2.60 ns
    CURRENT PASS  every supply segment within the technology LEF's DCCURRENTDENSITY
    spares: 99 groups, 1881 cells, 4.35% of the design's 43233 standard cells
    spare coverage: PASS

The delayed mode-switch simulation fails as in release 1.2: the steady low
phases at slow are 3.108 ns on tap_clk in X and 3.900 ns on core_clk in G
(release 1.2: 3.106 and 3.902 ns), and no event check failed. It stays in
``signoff/pending``, so ``make signoff`` ends with status 2. The largest
distance from a cell to a free spare of any kind is 161.9 um (an XNOR).

Power runs of their own on the same tree, each with its own ``--out``
(``--only power,ir -D power_window=x -D power_mode=x`` and ``-D
power_window=whole``): X 47.32 mW and 0.121% drop, the whole run 30.77 mW
and 0.097%. The memory access tables were derived again from the folded
RTL's workload (``make memory-power``) and came out unchanged in all three
windows, since the workload has no duplicate match.

In the same tree after the run, ``make handoff check-views`` built the
views of the final layout and passed (the models within 5 ps of the full
layout on the forwarded clock at slow, 1 ps at fast), ``make
check-views-case`` failed on each of its bad views as it must, and the
trial change of the spare plan passed its frozen check (Spare cell plan).
The own checks' bad inputs (``make own-checks-cases``) ran on the first
full run's layout, which differs from the release layout only by the last
repair: every check failed on its bad input, the spare coverage check on
a region's spares removed (7,477 cells beyond reach) and on every spare
mux put to use.

Before and after
----------------

Release 1.2 is its release run of commit 5632f74; release 1.3 is this run.
Cells are counted in the final netlists without fill.

=================================================  ==============  ==============
Figure                                             Release 1.2     Release 1.3
=================================================  ==============  ==============
flops and lockup latches                           8,540           8,738 (198 spare)
logic gates                                        13,083          13,968 (792 spare)
inverters                                          3,412           3,530 (198 spare)
buffers and delay cells                            6,010           6,532 (198 spare)
clock gates                                        1,003           1,004
tie cells                                          10,842          11,337 (495 spare)
antenna diodes                                     2,749           2,749
spare cells                                        none            1,881 in 99 groups
cells without fill                                 45,647          47,866
synthesized cells                                  24,296          24,296
cell area (um2)                                    895,129         928,294
utilization routed (%)                             56.94           57.89
setup G slow / typ / fast (ns)                     0.276 / 0.684   0.113 / 0.661
                                                   / 0.932         / 0.909
setup X slow / typ / fast (ns)                     0.942 / 2.288   0.980 / 2.184
                                                   / 2.538         / 2.463
setup shift slow / typ / fast (ns)                 17.597          17.034 / 17.772
                                                                   / 18.170
hold fast / typ / slow (ns)                        0.0595 / 0.123  0.0618 / 0.143
                                                   / 0.180         / 0.233
core_clk skew slow / fast (ns), own check          0.456 / 0.177   0.444 / 0.190
tap_clk skew slow / fast (ns)                      0.165 / 0.067   0.259 / 0.106
core insertion X slow (ns)                         2.598           2.537
G window power (mW)                                54.267          54.682
X window / whole run power (mW)                    46.74 / 30.43   47.32 / 30.77
IR drop G / X / whole (%)                          0.138 / 0.087   0.121 / 0.121
                                                                   / 0.097
                                                   / 0.132
grid current, cell pins / Metal1 / TopVia1 (%)     33.2/22.8/6.1   33.8/16.3/6.1
wire length (um)                                   2,986,225       3,060,146
vias                                               309,622         317,710
=================================================  ==============  ==============

Losses of more than 20 ps against release 1.2:

- Setup in G at slow, 163 ps: the memory enable path of bank 0 above. The
  shared pending logic spans both bank channels in this placement. The
  ECO stage's upsizing took it from -0.350 to +0.113 ns; its four weak
  drivers are untouched, since the flow's extraction sees the path met.
- Setup in G at typical and fast, 23 ps each: the scan hop from the
  ref_2g5 tree's lockup latch into the tap tree, now ending on
  ``g_fifo[1].u_fifo.g_entry[3].stored[36]`` where release 1.2's ended on
  ``g_tap[3].u_tap.rxd_q[4]``. The chain order within the tap tree
  follows the new placement.
- Setup in X at typical and fast, 104 and 75 ps: the scan hop from the tap
  tree into the core tree through ``scan_lockup_2``, from
  ``g_fifo[0].u_fifo.g_entry[7].stored[42]`` (release 1.2:
  ``g_fifo[0].u_fifo.g_entry[0].stored[45]``).
- Setup in shift, 563 ps at slow: the hop from the core tree into the APB
  tree through ``scan_lockup_3``, from ``u_stats.accumulator[7][8]``,
  whose drive-1 output carries 108 fF and then a buffer of drive 1 carries
  136 fF to the latch. The half-period path keeps 17.0 ns.

Every loss is on a path that meets its limit, and all but the first are
scan hops between clock trees, which the functional modes do not use.

Landing checks
--------------

``.ci/run`` on clean clones with an empty HOME; the middle two ran while a
sign-off run used the machine as well:

=====================  ========  =====================================
Commit                 Minutes   Beside it
=====================  ========  =====================================
5699c84 (release 1.2)  23.5      nothing
55a4014                19.0      the first full run's sign-off
257e9b4                17.3      the release run's sign-off
0279b02                14.9      nothing
=====================  ========  =====================================

The ECO's function checks left the landing checks, and their threads went
to the command's function checks, whose mutant run (19 minutes at
55a4014) still sets the time.
