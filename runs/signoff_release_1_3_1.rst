Release 1.3.1: duplicate records can be turned off, a metal-only ECO
=====================================================================

Release 1.3.1 adds DUPLICATE_RECORDS_OFF (BIN_SHIFT bit 16) and reads ID
as 0x444C_4D03, made in metal alone from the spare cells of release 1.3
(ECO of release 1.3.1). The review before the layout stage is in the design
review, section Release 1.3.1 review; the runs that chose the edits and
spares are in Release 1.3.1: choosing the spares.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on clean clones with
empty build folders, twice: commit 0919a15, 12:40 to 13:54 UTC, and
commit 8450cd7, the release, 14:34 to 16:15 UTC, whose ``make signoff``
also runs the slack comparison below. Both gave the same two
verdicts, final DEFs with the same sha256 (release 1.3
b89592236b6f9fc2..., release 1.3.1 5a8a6549f56418cb...), the same own
check lines and figures equal in every field but the RTL simulation's
seconds, and neither changed ``runs/signoff.csv`` against the other. The
logs and figures below are from the run of 0919a15. Each run rebuilt
release 1.3 from synthesis, applied the ECO stage to its final database and
ran the command on both layouts side by side, then each layout's own
checks. Release 1.3's final DEF has sha256 b89592236b6f9fc2..., the same as
release 1.3's own release run, so the rebuilt base is release 1.3's layout.

Release 1.3, rebuilt:

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  slack        60 of 60 items passed, 1219 s
    PASS  mutants      2 of 2 items passed, 2001 s
    PASS  drc          3 of 3 items passed, 2786 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Release 1.3.1, the ECO's configuration:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  frozen       10 of 10 items passed, 145 s
    PASS  lvs          12 of 12 items passed, 1073 s
    PASS  slack        60 of 60 items passed, 2824 s
    PASS  equiv        6 of 6 items passed, 2848 s
    PASS  bench        18 of 18 items passed, 3064 s
    PASS  drc          3 of 3 items passed, 3176 s
    PASS  rtl          6 of 6 items passed, 3259 s
    PASS  coverage     3 of 3 items passed, 3316 s
    PASS  mutants      2 of 2 items passed, 3645 s
    PASS  power        6 of 6 items passed, 3745 s
    PASS  goals        7 of 7 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS dlm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check kept ports, pins, pin order, outline and base layers, and
Cont and TopVia1 to TopMetal2, with no change and no exception. Goals:
cells_added, cells_moved, cells_resized and cells_removed 0, G window power
54.685 mW (at most 54.8). Mutants on the patched RTL: 29 of 30 over all
modules (the latency bin 27 sent to 31 survives, as in release 1.3; the
latency unit test catches it) and 20 of 20 in control logic. Coverage: lines
99.73% (1,106 of 1,109), branches 99.33% (447 of 450). Equivalence: the
ECO's routed netlist against a synthesis of the patched RTL, and the rtl
check against the patched RTL. The record check wrote the figures of both
configurations and compared none; the rows of ``dlm_eco`` before this run
were release 1.2's ECO.

Own checks
----------

On the ECO's layout with its sign-off extraction (``make eco-own-checks``,
run by ``make signoff``):

::

    SCAN PASS  8 chains, 8536 flops, lengths 1067 to 1067, balance 0.00% (limit 5.0%), lockup latches 4
    SCAN PASS  (the same with the fast corner's delays)
    XCHECK PASS  rtl_g, rtl_x, netlist_g, netlist_x: every output known from the release of the resets
    MODESWITCH PASS  16 switches, shortest tap_clk 3.200 ns, core_clk 4.000 ns, core_clk_out 4.000 ns
    MODESWITCH FAIL  22462 short or unknown phases (2567 in a handover), 0 event checks failed   (with delays)
    CLOCK PASS  skew within 0.6 ns and insertion within 2.7 ns in g and x at slow and fast, core_clk in x at slow within 2.60 ns
    CURRENT PASS  every supply segment within the technology LEF's DCCURRENTDENSITY
    spare coverage: PASS
    FAIL  scan coverage: 8536 of 8537 scan flops on chains

- Scan: the chains are release 1.3's, 8 x 1,067. The field register
  ``u_regs.duplicate_records_off`` is ``spare_035_sdfrbpq_1_0``, off the
  chains (listed in ``signoff/pending``).
- Four-state reset: the patched bench reads BIN_SHIFT after the resets and
  wants bit 16 known and 0, in RTL and netlist, G and X. ``make
  eco-xcheck-case`` ran it on a patched RTL whose field takes no value at
  reset and it failed as it must ("BIN_SHIFT reads 000X0000 ... bit 16 not
  0", rtl_g and rtl_x).
- Clock tree: the field register's clock pin is a sink of the gated leaf
  ``u_regs.u_gate_bin_shift.u_cell_part1_leaf_clock`` (BIN_SHIFT's clock
  gate, now three sinks). The core tree has 4,738 sinks with it:

  =====  ======  ============  =============  ===========
  Mode   Corner  Core arrival  Field          Core skew
                 (ns)          register (ns)  (ns)
  =====  ======  ============  =============  ===========
  g      slow    1.549-1.994   1.904          0.444
  g      fast    0.692-0.882   0.830          0.190
  x      slow    2.093-2.537   2.448          0.444
  x      fast    0.911-1.102   1.049          0.190
  =====  ======  ============  =============  ===========

  Core insertion in X at slow stays 2.537 ns, the limit 2.60 ns.
- Spare coverage with the nine used spares out of the pool: every cell
  within 170 um of a free spare of each kind, farthest 161.9 um (an XNOR,
  as in release 1.3); NAND2 159.5 um, inverter 159.8 um, flop 156.9 um.
- Delayed mode switch: fails as in release 1.3, the same counts (listed in
  ``signoff/pending``).

Release 1.3's own checks in the same run gave the same lines as its own
release run.

After the run, in the same tree: ``make handoff check-views`` built the
views of the ECO's layout and passed (0 failed; models within 13 ps of the
layout, forwarded clock within 5 ps); ``make check-views-case`` failed on
each bad view as it must. ``make eco-layers``:

::

    layers that differ: 9
    masks: Metal1, Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4

and ``make eco-layers-case`` found ``Metal3, Via2`` on its moved shapes.
``make eco-memory-power`` derived the G window's memory access power from
the patched workload again, and it equals ``signoff/memory_g.toml`` (the
workload has no duplicate match, so the field changes no access).

Slack of every endpoint
-----------------------

``make eco-slack`` (after the run of 0919a15, and inside ``make signoff``
in the run of 8450cd7, with the same result) timed both layouts as their
sign-off runs exported and extracted them, with the flow's constraints and propagated clocks, every
endpoint in g, x and shift at slow, typical and fast, setup and hold (36
runs, 16 s). 29 nets differ between the two DEFs: the 28 that the stage
touched and ``_00435_``, an SRAM read data net of bank 1 that the router
moved beside the change (Metal1 and Metal2 to Metal2 and Metal3). 166
endpoints lie in their fan-out, the paths through the change.

=================  =============  =============  =========================
Scene              Worst, 1.3     Worst, 1.3.1   Largest change outside
                   (ns)           (ns)           the change (ps)
=================  =============  =============  =========================
g slow setup       0.1138         0.1138         -60.0
g slow hold        0.2336         0.2336         +50.3
g typ setup        0.6611         0.6611         -34.6
g typ hold         0.1437         0.1437         +26.8
g fast setup       0.9097         0.9097         -18.9
g fast hold        0.0617         0.0615         +14.5
x slow setup       1.4910         1.4910         -60.0
x slow hold        0.2336         0.2336         +50.3
x typ setup        2.1864         2.1864         -34.6
x typ hold         0.1437         0.1437         +26.8
x fast setup       2.4636         2.4636         -18.9
x fast hold        0.0617         0.0615         +14.5
shift slow setup   17.0379        17.0376        -59.9
shift slow hold    0.2336         0.2336         +50.3
shift typ setup    17.7726        17.7724        -34.6
shift typ hold     0.1437         0.1437         +26.8
shift fast setup   18.1704        18.1703        -18.9
shift fast hold    0.0617         0.0616         +14.5
=================  =============  =============  =========================

Every scene's worst slack is within 0.4 ps of release 1.3's, here and in
sign-off's own figures (below). In X the comparison reads 1.491 ns where
sign-off reads 0.980 ns, since sign-off times the record port against the
forwarded clock in its own way; the comparison sets the two layouts against
each other and does not replace sign-off's figures.

**Unmet: 17 endpoints outside the change move by more than 20 ps**
(``make eco-slack`` fails; listed in ``signoff/pending``). None is in the
fan-out of a changed net. Their nets run beside the new wires and gained
or lost coupling capacitance to them, which the extraction adds to each
net's load:

=============================================  ===========  ======  ========
Endpoint                                       Largest      Setup   Hold
                                               change (ps)  left    left
                                                            (ns)    (ns)
=============================================  ===========  ======  ========
u_stats.match_stream[2] D                      -60.0        5.287   0.603
u_latency.jitter_stream[2] D                   -59.7        5.395   0.603
u_record.g_entry[0..6].data[62] D (7)          -58.8        5.817   0.431
u_latency.result_stream[1] SCD                 -40.4        6.326   0.366
u_latency.result_latency_bin[4] SCD            -33.2        6.076   0.403
apb_prdata[16]                                 +29.7        8.264   0.275
u_regs.time_load_low[29] D                     +26.5        6.380   0.234
u_apb.mode_switches[10] SCD                    +25.3        18.177  0.298
u_apb.req_wdata[29] D                          +25.1        6.136   0.204
u_apb.u_sync_ack.stage1 SCD                    -23.4        18.625  0.199
u_regs.age_timeout[3] D                        -20.8        6.220   0.258
=============================================  ===========  ======  ========

The change is the largest move of the endpoint's slack in any scene (G or
X or shift at slow for most, hold in shift at slow for ``req_wdata[29]``
and ``time_load_low[29]``), and the slack left is the least over all
scenes. Loads below are the timer's at slow on the sign-off extraction.
The first ten start at ``u_latency.result_stream[2]``, whose inverter of
drive 1 (``rebuffer54851``) drives ``net54851``: the new nets
``eco_record_held_n`` and ``eco_record_not_offered`` run beside it and
couple 12.3 and 5.1 fF onto it, so its load grows from 105.0 to 112.6 fF,
59 ps at slow. The ``result_latency_bin[4]`` scan hop starts at
``result_latency_bin[3]``, whose output takes 15.4 fF of coupling from the
rerouted ``_02820_`` (172.5 to 178.7 fF). The output net of
``u_apb.prdata[16]`` (``net50270``) lies beside the rerouted nets and its
load fell from 94.4 to 89.8 fF, which speeds its two paths; we did not find
which wire it lost. And the tie net of the field register's reset
(``net5959``, 4 to 95 um of wire) couples 11.2 fF onto
``u_apb.req_wdata[29]`` (15.4 to 18.8 fF).

A trial gave the touched nets a non-default rule of three and of five times
the layers' spacing (``create_ndr``, ``assign_ndr`` before the incremental
route), on a copy of this run's database. Both routed clean, and on our
extraction in G at slow the five-times rule left three endpoints outside 20
ps (``apb_prdata[16]``, +24.5 ps, and ``mode_switches[10]`` SCD, both on
``u_apb.prdata[16]``'s lost coupling). But the router then rerouted 106
nets that the change does not touch, clock nets among them, to keep the
spacing, against the rule that only the changed nets are routed again, so
the rule was not taken. Holding the other wires in place needs them copied
to special wires in a scratch session and the new wiring spliced back,
which we have not built.

Before and after
----------------

Release 1.3 and 1.3.1 are both from this run. Cells are counted in the
final netlists without fill.

==================================================  ===============  ===============
Figure                                              Release 1.3      Release 1.3.1
==================================================  ===============  ===============
cells added / moved / resized / removed             (base)           0 / 0 / 0 / 0
placed cells, fill included                         47,863           47,863
spare cells free                                    1,881            1,872
nets with changed wires (``nets_rerouted``)         (base)           29
layers whose masks differ                           (base)           9: Metal1-5,
                                                                     Via1-4
registers                                           8,536            8,537
cell area (um2)                                     928,294          928,294
wire length (um)                                    3,060,146        3,062,551
vias                                                317,710          317,787
wire capacitance at slow (pF)                       498.01           498.43
setup G slow / typ / fast (ns)                      0.1132 / 0.6606  0.1132 / 0.6606
                                                    / 0.9091         / 0.9091
setup X slow / typ / fast (ns)                      0.9805 / 2.1844  0.9805 / 2.1844
                                                    / 2.4633         / 2.4633
setup shift slow / typ / fast (ns)                  17.0340          17.0337
                                                    / 17.7716        / 17.7715
                                                    / 18.1701        / 18.1700
hold fast / typ / slow (ns)                         0.0618 / 0.1435  0.0616 / 0.1435
                                                    / 0.2335         / 0.2335
core_clk skew slow / fast (ns), own check           0.444 / 0.190    0.444 / 0.190
tap_clk skew slow / fast (ns)                       0.259 / 0.106    0.259 / 0.106
core insertion X slow (ns)                          2.537            2.537
port skew (ns)                                      0.1960           0.1960
G window power (mW)                                 54.682           54.685
IR drop G (%)                                       0.121            0.121
grid current, cell pins / Metal1 / TopVia1 (%)      33.8/16.3/6.1    33.8/16.3/6.1
==================================================  ===============  ===============

Cross runs of the bench
-----------------------

In the working tree of commit 0919a15 on this machine (Verilator, seed 1):

- ``make eco-sim-frozen``, the patched bench on release 1.3's RTL: every run
  fails. Each fails on the ID (0x444c4d02 in the first cycle after
  apb_rst_n); ``reset_phases`` also on the BIN_SHIFT read-back (18
  checks), ``resets`` on the ID twice, and ``backpressure``, which starts
  with the duplicate records test, on 155 checks: 126 records of a
  duplicate while DUPLICATE_RECORDS_OFF is set, 20 reads of BIN_SHIFT
  without bit 16, the ID, four counts of duplicate records where none may
  come (replays with the field set, after a clear, after apb_rst_n alone,
  and with a full record FIFO), three of RECORD_DROPS (7 against 2 with the
  field set and a full record FIFO, and the model's count after it), and
  one toggle case left untested. ``make eco-sim-frozen
  ECO_RUN=duplicate_records`` fails on the same 155.
- ``make eco-sim-locked``, release 1.3's bench on the patched RTL: every run
  fails on the ID alone (0x444c4d03 where 0x444c4d02 is expected), and
  ``reset_phases`` on the ID and on one read of BIN_SHIFT after all ones are
  written (0x00011f1f against 0x00001f1f), both where the specification
  changed.

The patched bench on the patched RTL passed all 12 runs in the command's
bench check, on the RTL and on the gate netlists (gatesim, 24 of 24).

After the run, in the same tree, ``make eco-own-checks-cases`` ran the own
checks' bad inputs on the ECO's layout and each failed as it must: the scan
chains with a bypassed flop, with and without delays (8,535 flops); the
four-state check with apb_pready cut from its driver; the mode switch with
a clock gate held open, with and without delays; the clock tree with an
SRAM's clock delayed; the grid current check on a small grid of its own with a
rail and vias over their limits (it does not read the ECO's layout); spare
coverage with a region's spares removed (7,477 cells beyond reach) and with
every spare mux put to use.

Landing checks
--------------

``.ci/run`` on clean clones with an empty HOME, each on an otherwise idle
machine, against 14.9 minutes for release 1.3 (commit 0279b02):

=======  ========  ==============================  ===================
Commit   Minutes   ECO bench check (s)             dlm bench check (s)
=======  ========  ==============================  ===================
8fadcf9  18.2      995                             476
d833b73  22.9      1,265                           547
=======  ========  ==============================  ===================

Both exited 0. The landing checks now include the ECO's lock, design and
bench on the patched copies (``make ci-eco``), and that bench check sets
the time: the command builds the patched bench, and Verilator puts the
bench's test process into one C++ file of 13 MB (9.7 MB for release 1.3's
bench), whose compile took 20 minutes in the second run, 16:18 to 16:38,
however many jobs the build has. The same work ran 27% slower in the
second run, and the release run of 8450cd7 was slower than that of 0919a15
in the same way, so the machine's speed varies. **The second run missed
the aim of 20 minutes.** Keeping the patched test out of the bench's
process would shorten that file, but Verilator refuses ``no_inline_task``
on it, since the test reads the bench's own variables (tried on a copy of
the patched bench, Error-IMPURE). The test would need to be restructured,
which changes the ECO's bench and so waits for a run of the ECO's
configuration.
