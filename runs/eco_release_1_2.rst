Release 1.2: the duplicate ECO on release 1.1's layout
=======================================================

Release 1.2 keeps duplicate matches out of the histograms, the statistics
and the stream's last latency, and reads ID 0x444C_4D02 (Ports and
registers, section Latency, jitter and tracker; the plan in `ECO of
release 1.2`). It is made as an ECO on release 1.1's routed database,
because release 1.1 closes with thin clock margins and its clock tree
moves with small placement changes. Release 1.1's files are unchanged, and
make still rebuilds its final DEF.

Review
------

Before the ECO script was written, a reader who had not seen the patch
worked the changed specification and the patch plan through release 1.1's
RTL. Its rows stand in the design review (section Release 1.2 review):

====  ========  ===========================================================  ==============================
Id    Severity  Case                                                         Outcome
====  ========  ===========================================================  ==============================
E1    medium    two egress copies of one ingress frame: the later copy may   specification reworded
                match first, the earlier one is unmatched
E2    low       a copy more than 31 numbers behind counts as reordered       specification reworded
E3    low       jitter definition still "previous latency"                   specification reworded; bench
                                                                             case checks it
E4    low       ID bit 1 edit from a word decode without the page decode     edit made ahead of the page
                                                                             qualification; equiv proves it
E5    low       plan sentences wrong for a duplicate; a citation by number   documents corrected
====  ========  ===========================================================  ==============================

ECO runs
--------

Each run below is ``make eco-layout`` on release 1.1's final database
(DEF sha256 63ff21db...), with the layout stage's own extraction at the
slow corner, all modes loaded. "Before repair" is the first extraction
after the edits are routed.

==========================================  =====  =============  ======  ========  ============
Run                                         Cells  Before repair  Repair  After     Outcome
==========================================  =====  =============  ======  ========  ============
1. gate ahead of the enable decode,         7      -3.136 ns      11      stopped   placement
   new cells placed in list order                                                   order
2. the same, placed after their loads       7      -0.651 ns      120     +0.230    too many
                                                                                    buffers
3. one gate at each enable, last_known too  24     -0.702 ns      14      +0.230    not equal to
                                                                                    the RTL
4. one gate at each enable, last_known      23     -0.493 ns      13      +0.230    kept
   as in release 1.1
==========================================  =====  =============  ======  ========  ============

Run 1 placed each new cell at the mean place of its output's loads, in the
order of the edit list. The NAND of the duplicate pair came before the AND
that it drives, which still stood at the origin, so the NAND went to the
die's corner (slew 2.9 ns on its output). New cells are now placed after
every new cell that they drive.

Run 2 gated ``measure_valid`` once, ahead of the inverters that start the
16 enable decodes. The duplicate flag comes late from the tracker's window
(6.39 ns into the 8 ns G period at slow), and behind the new gate it still
passed the start cells of the decode, an sg13g2_inv_1 with six loads and
an sg13g2_nor2_1 with four clock gates (1.3 ns together)::

    6.391 ^ _31807_/Y (sg13g2_o21ai_1)
    7.368 v _31848_/Y (sg13g2_a21oi_1)            duplicate flag
    8.255 ^ eco12_measure_update/Y (sg13g2_nor2b_1)
    8.875 v rebuffer53510/Y (sg13g2_inv_1)
    9.569 ^ _19156_/Y (sg13g2_nor2_1)
    9.573 ^ u_latency.g_stream[9].u_gate_last.u_cell_part1/GATE
   -0.651   slack (VIOLATED)

Since start cells are neither resized nor moved, the repair could only
buffer, and took 120 cells. Run 3 gates each enable net after its decode,
one sg13g2_nor2b_1 next to its four clock gate copies, so that the flag
passes only its own buffers and one gate.

Run 3 also gated the clock of ``last_known``. The netlist cone comparison
against the synthesis of the patched RTL (``scripts/netlist_cones.py``)
then differed at ``u_latency.u_gate_known.u_cell/GATE``: that enable is
``init_start || measure_valid``, and a gate after it also dropped a clear
that meets a duplicate. Setting a stream's valid bit again on a duplicate
changes nothing, so the patched RTL keeps release 1.1's enable there, and
run 4 leaves it alone.

Run 4 is the ECO. The repair adds 13 buffers on the duplicate flag (21
loads) and on the new nets, and the worst slack is release 1.1's own path.
The cone comparison of its netlist against the patched synthesis differs
only at the scan outputs, which the synthesis does not have.

Edits
-----

``scripts/eco_edits.py`` finds the edits in release 1.1's routed netlist
and writes ``build/eco/edits.tcl``:

============================================  ===============  ========================================
Edit                                          Cells            Nets found as
============================================  ===============  ========================================
last latency enables (16), jitter valid       17 nor2b_1       each enable net of the
                                                               ``g_stream[*].u_gate_last`` copies, and
                                                               the D net of ``result_jitter_valid``
reordered and first flags                     2 or2_1          D nets of ``result_reordered`` and
                                                               ``result_first``
histogram and statistics valid                1 nand2_1,       the load of ``result_valid`` whose cone
                                              1 and2_1         ends only in ``u_hist_latency`` and
                                                               ``u_stats`` (an inverter)
ID bits 0 and 1                               1 and2_1,        the local read data bits and the word 0
                                              1 nand2b_1       decode in the cones of ``prdata[0:1]``
duplicate flag                                0                the D net of ``u_regs.duplicate_q``
============================================  ===============  ========================================

Checks before sign-off
----------------------

- Cone comparison (``scripts/netlist_cones.py``, 48 x 64 random vectors
  with a bias per bus): synthesis of release 1.1 against that of the
  patched RTL changes 57 endpoints, all in the latency unit, the latency
  histogram's and the statistics unit's entry stages, and ``prdata[0:1]``.
  The ECO's netlist against the patched synthesis: only ``scan_out[0:7]``.
- ``signoff run signoff/dlm_eco.toml --only frozen,equiv,rtl,...`` on run
  4: equiv and rtl passed, frozen passed (ports, pins, pin order, outline,
  placement and clock tree unchanged; 36 cells added, 0 removed, resized
  or moved, 108 nets rerouted), setup at G slow +0.276 ns and hold at fast
  +0.060 ns, as in release 1.1.

Cross runs of the benches
-------------------------

The patched bench on release 1.1's RTL (``make eco-sim-frozen``) fails in
all twelve runs on the ID; its floor run also fails on the duplicates,
52 checks in all, for example::

    BENCH FAIL [floor] 0.243 us: ID in the first cycle after apb_rst_n reads 0x444c4d01, error 0
    BENCH FAIL [floor] 152.280 us: record 6800000000003aa0, expected stream 6 tap 2 seq 000000 latency 15008..15008 reordered 0 first 0 duplicate 1 (frame 465)
    BENCH FAIL [floor] 181.143 us: after the wrap and duplicates: stream 6 row 2 word 0 is 0x00000006, model 0x00000004

The locked bench on the patched RTL (``make eco-sim-locked``) fails in all
twelve runs on the ID, and its floor run on the duplicates' records::

    BENCH FAIL [floor] 0.243 us: ID in the first cycle after apb_rst_n reads 0x444c4d02, error 0
    BENCH FAIL [floor] 152.280 us: record 6b00000000003aa0, expected stream 6 tap 2 seq 000000 latency 15008..15008 reordered 0 first 0 (frame 465)

The patched latency unit test does not elaborate against release 1.1's
unit (no ``track_duplicate`` port); on a copy of the test without that
port it fails 823 checks, such as ``a duplicate of stream 9 updates the
latency histogram``. The patched bench passes all twelve runs on the
patched RTL, and the patched unit test passes (539 matches, 144 of them
duplicates). The workload run's windows and event rates are unchanged
(G 8,876 to 34,463 ns, 181 and 333 per 1,000 cycles), and ``make
eco-memory-power`` derived the G window's memory accesses again and found
``signoff/memory_g.toml`` unchanged.

These runs used the bench of commit 5632f74. Commit e1e6510 adds the APB
reads of the duplicate sequence's bin to the floor run; its landing checks
passed all twelve runs of the ECO's bench, and on a histogram copy without
forwarding the floor run fails on the read after the gap (``read 4 of
latency bin 13 of stream 2 during its updates is 5, outside 6..6``).

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of
commit 5632f74 with an empty build folder (00:32 to 02:44 UTC, the two
configurations side by side at ``-j 6`` each). Release 1.1's final DEF
came out as in its own release run (sha256 63ff21db938dcee0...); the ECO's
DEF has sha256 685011cbb70034cc...

::

    SIGNOFF PASS dlm: 30 passed; not applicable: frozen, rebuilt, levels, ...
    PASS  frozen       6 of 6 items passed, 357 s
    PASS  equiv        6 of 6 items passed, 249 s
    PASS  rtl          6 of 6 items passed, 5073 s
    PASS  mutants      2 of 2 items passed, 5961 s
    PASS  drc          3 of 3 items passed, 6452 s
    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS dlm_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The ECO's frozen check: ports, pins, pin order, outline, placement and
clock tree unchanged; 36 cells added, 0 removed, 0 resized, 0 moved, 108
nets rerouted. Its mutants: 29 of 30 over all modules (the latency bin 27
sent to 31 survives, caught by the latency unit test) and 20 of 20 in
control logic, one set aside.

=================================================  ==============  ==============
Figure                                             Release 1.1     Release 1.2
=================================================  ==============  ==============
setup G slow / typ / fast (ns)                     0.276 / 0.684   the same
                                                   / 0.932
setup X slow / typ / fast (ns)                     0.942 / 2.288   the same
                                                   / 2.538
setup shift slow (ns)                              17.597          17.597
hold fast / typ / slow (ns)                        0.0595 / 0.123  0.0595 / 0.123
                                                   / 0.180         / 0.180
core_clk skew slow / fast (ns), own check          0.456 / 0.177   0.456 / 0.177
tap_clk skew slow / fast (ns)                      0.165 / 0.067   0.165 / 0.067
core insertion X slow (ns)                         2.598           2.598
G window power (mW)                                54.266          54.267
IR drop G (%)                                      0.138           0.138
grid current, cell pins / Metal1 / TopVia1 (%)     33.2/22.8/6.1   33.2/22.8/6.1
cell area (um2)                                    894,777         895,129
wire length (um)                                   2,983,059       2,986,225
vias                                               309,243         309,622
utilization routed (%)                             56.93           56.94
synthesized cells                                  24,332          24,296
=================================================  ==============  ==============

No figure loses 20 ps. The delayed mode-switch simulation fails on the
ECO's layout exactly as on release 1.1's (steady low phases of 3.106 ns on
tap_clk in X and 3.902 ns on core_clk in G at slow, no event check
failed); it stays listed in ``signoff/pending``. Every other own check
passed on the ECO's layout: scan shift through the 8 chains of 1,067 flops
without and with the fast corner's delays (0 timing check violations),
four-state reset of the patched RTL and of the ECO's netlist in g and x,
16 mode switches without delays, clock skew and insertion, and current
density. ``make signoff`` therefore ends with status 2.

In the same tree after the run, ``make handoff check-views`` built the
views of the ECO's layout and passed (manifest commit ``5632f74-dirty``,
since the run had written ``runs/signoff.csv``; the models within 11 ps of
the full layout at slow and 2 ps at fast), and ``make check-views-case``
failed on each of its bad views as it must. The own checks' bad inputs
(``make eco-own-checks-cases``) on the ECO's layout: every check failed on
its bad input as it must (a bypassed chain flop came out one flop short,
with and without delays; a floating pready left an output unknown; a gate
held open broke the mode switches; a late memory clock broke skew; the
current check failed on its overloaded grid).

Power runs of their own on the same tree, each with its own ``--out``:
``signoff run signoff/dlm_eco.toml --only power,ir -D power_window=x -D
power_mode=x`` gave 46.741 mW and 0.087% IR drop (release 1.1: 46.74 mW,
0.087%), and ``-D power_window=whole`` gave 30.432 mW and 0.132% (release
1.1: 30.43 mW, 0.132%). The X and whole windows take release 1.1's memory
access power (``signoff/memory_x.toml``, ``signoff/memory_whole.toml``);
only the G window's was derived again for the ECO, and that was unchanged.

Landing checks
--------------

``.ci/run`` on a clean clone with an empty HOME, its four parts side by
side under ``make -j 4``: commit e1e6510 passed in 28.5 minutes while the
release run's last checks shared the machine, and commit 5699c84 passed in
23.5 minutes on an otherwise idle machine. Release 1.1's landing checks,
in series, took 35.9 minutes.
