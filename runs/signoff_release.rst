Release sign-off run
====================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh checkout
of commit d701bda with an empty build folder, while nothing edited that
tree. Every stage from synthesis to GDS was rebuilt, the sign-off command
ran every check, and the own checks ran on the same layout with the
command's parasitics. The target took 56 minutes on 8 threads (flow 2, the
command 48, the own checks 4; the landing checks of the same commit ran
beside it on a clean clone)::

  SIGNOFF PASS dlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The command wrote its record to ``runs/signoff.csv``, which came out equal
to the committed file of the fifth run. The record check is not applicable
in a run that writes the record.

Final DEF::

  355448ddd9b997e4429e0ac25765b9dbd7af936e32045f6592e04641937747bf  build/flow/10_eco.def, empty build folder (this run)
  355448ddd9b997e4429e0ac25765b9dbd7af936e32045f6592e04641937747bf  build/flow/10_eco.def, long-lived build folder

The long-lived folder had built every stage before and then redone only
the ECO stage after its script changed. The fifth run, also from an empty
folder, gave the same file.

Checks of the command
---------------------

Every check passed: lock, design, bench (18 of 18), coverage, mutants,
gatesim (24 of 24), size, equivalence, RTL, structure, crossings,
placement, macros, grid, routing, antennas, power, IR drop, DRC (0
markers), LVS, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and goals (the die-area goal included).

========================  =============  ====================================
Figure                    Value          Note
========================  =============  ====================================
setup g, slow             +0.264 ns      fast +0.944 ns
setup x, slow             +0.819 ns      fast +2.534 ns
setup shift, slow         +17.234 ns
hold, fast                +0.066 ns      every mode; slow +0.249 ns
IR drop                   0.103%         1.235 mV
power, workload           40.3 mW        typical corner
port skew                 0.209 ns
clock slew                61 ps
die area                  3,577,813 um2  goal at most 3,577,814 um2
utilization               57.2%          46,816 placed cells
cells                     25,586         synthesized (24,587 logic cells
                                         in the layout)
wire length               2.94 m
========================  =============  ====================================

The three worst paths of each kind, from the run's timing reports
(``scripts/worst_paths.py``):

=====  =====  =======  ==================================  ========================================  ================================
Check  Mode   Slack    Start                               End                                       Cause
=====  =====  =======  ==================================  ========================================  ================================
setup  g      +0.264   scan_lockup_1                       g_fifo[3] entry 1 stored[47]              lockup latch into the next chain
                                                                                                     flop, half a cycle by design
setup  g      +0.419   u_pending.u_bank[3] SRAM            u_pending.u_bank[3].read_entry[9]         SRAM read, clock to output
setup  g      +0.444   u_pending.u_bank[3] SRAM            u_pending.u_bank[3].read_entry[10]        SRAM read, clock to output
setup  x      +0.819   g_fifo[3] entry 6 stored[90]        u_arbiter.grant_event[21]                 FIFO word crossing, bounded by
                                                                                                     its maximum delay
setup  x      +0.834   g_fifo[3] entry 6 stored[90]        u_arbiter.grant_event[51]                 same crossing
setup  x      +0.850   g_fifo[3] entry 6 stored[90]        u_arbiter.grant_event[5]                  same crossing
hold   all    +0.066   u_pending.u_bank[2].sweep_set[4]    u_pending.u_bank[2] SRAM address          SRAM address hold at fast
hold   all    +0.071   g_tap[0].u_tap.sfd_q                g_fifo[0] entry 5 stored[84]              short path, tap to FIFO word
hold   all    +0.072   u_hist_jitter.read_addr[6]          u_hist_jitter SRAM address                SRAM address hold at fast
=====  =====  =======  ==================================  ========================================  ================================

G setup (+0.264 ns), fast hold (+0.066 ns) and core insertion in X
(2.603 ns against 2.7 ns) are the thinnest margins, unchanged from the
fourth and fifth runs. Where the X insertion comes from is in
``clock_insertion_x.rst``.

Own checks
----------

::

  SCAN PASS  8 chains, 8523 flops, lengths 1065 to 1066, balance 0.09% (limit 5.0%), lockup latches 4
  scan shift with the fast corner's delays: timing checks: 0 violations
  SCAN PASS  8 chains, 8523 flops, lengths 1065 to 1066, balance 0.09% (limit 5.0%), lockup latches 4
  XCHECK PASS  rtl_g / rtl_x / netlist_g / netlist_x: every output known from the release of the resets
  MODESWITCH PASS  16 switches, shortest tap_clk 3.200 ns, core_clk 4.000 ns, core_clk_out 4.000 ns, leaves 3.200 and 4.000 ns
  MODESWITCH FAIL  22462 short or unknown phases (2568 in a handover), 0 event checks failed   (with delays, slow, seed 1)
  CLOCK PASS  skew within 0.6 ns and insertion within 2.7 ns in g and x at slow and fast
  CURRENT PASS  every supply segment within the technology LEF's DCCURRENTDENSITY

=====  ======  =========  ========  ===============
Mode   Corner  Domain     Skew      Latest arrival
=====  ======  =========  ========  ===============
g      slow    tap_clk    0.156 ns  2.210 ns
g      slow    core_clk   0.394 ns  2.028 ns
x      slow    tap_clk    0.156 ns  2.207 ns
x      slow    core_clk   0.394 ns  2.603 ns
g      fast    core_clk   0.202 ns  0.923 ns
x      fast    core_clk   0.202 ns  1.154 ns
g, x   fast    tap_clk    0.097 ns  0.974 ns
=====  ======  =========  ========  ===============

The mode-switch check with the layout's delays failed in all six runs
(slow and fast, seeds 1 to 3), each with 0 event checks failed and no
timing check violated after the first reset other than on a synchronizer
first stage. Its short phases are the steady duty-cycle distortion of the
clock paths (tap_clk low 3.103 ns in X and core_clk low 3.901 ns in G at
slow), not pulses made by a switch; ``checks_modeswitch.rst`` gives the
figures and the reading of the specification's limit. The item stands in
``signoff/pending``. Every other own check passed.

As a new user
-------------

The run followed the README's commands on a fresh checkout: ``make
signoff``, then ``make handoff`` and ``make check-views``. Nothing needed a
step that the README does not give, and the build folder was created by
make. Two things a new user meets are stated in the README: ``make
signoff`` ends with an error status (2) while the delayed mode-switch check
stays open, although the command's verdict is SIGNOFF PASS, and ``make
handoff`` refuses to run before ``make signoff`` has extracted the final
layout.

Hand-off views
--------------

``make handoff check-views check-views-case`` in the same tree took 2
minutes. The manifest names commit d701bda788738f9f9408bd405caf5fd692dd1515
and 20 files (GDS, LEF, two netlists, three SPEF, three SDC, nine Liberty
models, pin order). The view check passed with 0 failures: all 252 RTL
ports on the side and layer of the pin order, the keep-out open on every
layer, nothing on TopMetal2, each SDC read clean with the hand-off files
alone, and the models within 4 ps of the full layout at slow and fast in
every mode (tolerance 20 ps). Its bad case failed on each of its eight
faults.

Bad inputs
----------

``make -k own-checks-cases`` in the same tree (4 minutes) saw every own
check fail on its bad input, and the target passed::

  SCAN FAIL  8 chains, 8522 flops, lengths 1065 to 1066, ...                  (a chain flop bypassed)
  SCAN FAIL  8 chains, 8522 flops, lengths 1064 to 1066, ...                  (a chain flop's clock 2 ns late, with delays)
  XCHECK FAIL  netlist_g: mode g, 1 outputs unknown after reset, an access without apb_pready
  MODESWITCH FAIL  9404 short or unknown phases (690 in a handover), 0 event checks failed     (tap mux gate held open)
  MODESWITCH FAIL  31622 short or unknown phases (3423 in a handover), 2 event checks failed   (the same, with delays)
  CLOCK FAIL  skew over 0.6 ns or insertion over 2.7 ns, or a run that did not finish
  CURRENT FAIL  2 layers over DCCURRENTDENSITY or segments not judged

The landing checks (``.ci/run``) of commit d701bda passed on a clean clone
with an empty HOME in 14.3 minutes.
