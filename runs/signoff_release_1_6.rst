Sign-off of release 1.6
=======================

Release 1.6 mends two faults of the RTL that release 1.5 (commit
fa88d38) showed at its ports, and lays out both parts again from
synthesis, since the repair changes the netlist of each.

Faults and repairs
------------------

A TAP_ROLE write turned every tap off for about 50 ns. The APB side
drops the role enable for three apb_clk cycles while the new roles
settle, and each tap cleared its role while it saw the enable low. So
every tap, also one whose role the write kept, dropped the frame whose
delimiter fell in that window, and counted it nowhere. Each tap now keeps
its role while the enable is low and takes the new one when it rises,
at most 84 ns after the write. apb_rst_n still turns every tap off: its
assertion reaches the tap domain through a two-flop synchronizer, as it
reaches the core domain, and clears the role. The other qualified
crossings (event FIFO liveness, time load, register request and
acknowledge, mux status) force no value while their qualifier is low in
normal operation.

The taps took a new MODE four to five tap cycles before tap_clk changed
source. The tap domain brought MODE in through a synchronizer of its own,
apart from the tap mux's, so the time step, the lane framing and the
quiet window changed on edges of the old source: after X to G the counter
stepped 80 on up to five ref_2g5 edges, and the quiet window had run out
before the first ref_1g edge. The tap domain now reads the tap mux's
ref_2g5 enable, which changes only while the ref_1g gate is shut and one
ref_2g5 edge before the first tap_clk edge from it. In G that is a
crossing from ref_2g5 that no tap_clk edge sees move; the sign-off
configuration lists it with its reason. In X it is timed with tap_clk.

Tests
-----

=========================================  ====================  ====================
Test                                       release 1.5's RTL     release 1.6's RTL
=========================================  ====================  ====================
resets run, 39 frames 0 to 121 ns after a  fails: 23 of 39 lost  passes, none lost
TAP_ROLE write that keeps the roles, G     (0 to 49 ns)
the same in X                              22 of 39 lost         none lost
                                           (0 to 46.5 ns)
unit-modestep, 33 switches at 16 phases    fails: 300 errors     passes
unit-modestep-sim                          fails: 296 errors     passes
=========================================  ====================  ====================

The resets run starts with the TAP_ROLE test, since sign-off takes at most
twelve bench runs: 39 rewrites of TAP_ROLE = 0x81 in G and in X, each
followed by a probe frame on tap 0 whose delimiter reaches the pins 0 to
121 ns after the write ends and its copy on tap 3, then writes that change
roles and apb_rst_n held for 1 us. The mode step test runs the whole
engine at 16 phases of ref_2g5 against ref_1g and checks the time step and
the ignored cycles at every tap_clk edge. On release 1.5's RTL every G to X
switch stepped 64 on the last ref_1g edge and ignored only three new
cycles, and every X to G switch stepped 80 on three to five ref_2g5 edges.
``unit-modestep-case`` puts the own synchronizer back by a sed script and
requires the test to fail. All runs of the testbench pass in both
simulators on both parts.

Release runs
------------

Release 1.6 is commit 1244340. Its release runs were ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` and ``make signoff PART=dlm8 THREADS=8
SIGNOFF_FLAGS=--record``, each on a clean clone of its own with an empty
build folder, side by side from 12:24 UTC (dlm8's command done at 13:43,
dlm's at 13:50). Each layout is the one that the flow gave on the same
sources in the work tree, byte for byte (final DEF f0588608... for dlm,
c9a5544b... for dlm8). The command gave::

  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS dlm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS dlm8: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check has nothing to judge in a clone outside the project's
folder; in the work tree ``signoff lock`` passes. A first pair of release
runs, of commit f434087, stopped at the design check (``bench/runs: 13
runs (at most 12)``), when the TAP_ROLE test was a run of its own.

Own checks
----------

``make signoff`` then ran the own checks on the command's extraction, the
floorplan check, the comparison of our extraction with sign-off's and the
way choice report. Every own check passes on both parts except the delayed
mode switch, which fails as before (listed in ``signoff/pending``).

- Scan: dlm 8 chains of 1,067 and 1,068 flops (8,537), dlm8 8 chains of
  955 and 956 flops (7,643), 4 lockup latches each; shift passes with and
  without delays.
- Four-state runs of the RTL and the netlist in G and X: every output known
  after the resets.
- 16 mode switches without delays pass on both parts, with no event check
  failed. With delays, no event check fails either, but the steady low
  phases stay below half the input period:

  ==========================  ==============  ==============
  Low phase, ns               dlm             dlm8
  ==========================  ==============  ==============
  tap_clk in X, slow / fast   3.106 / 3.162   3.107 / 3.162
  core_clk in G, slow / fast  3.902 / 3.960   3.900 / 3.959
  ==========================  ==============  ==============

- Clock trees (skew over the registers and memories, insertion from the
  reference pin)::

    dlm   x slow  tap_clk     3641    0     1.939     2.060   0.121  ok
    dlm   x slow  core_clk    4738   12     2.117     2.506   0.389  ok
    dlm8  x slow  tap_clk     3641    0     1.928     2.014   0.087  ok
    dlm8  x slow  core_clk    3845   12     2.104     2.496   0.391  ok

  Every clock pin is within its slew limit.
- Grid current within the LEF's limits. Spares: dlm 99 groups (3.35% of
  the cell area), dlm8 92 groups (3.47%); every cell lies within 163.5 um
  (dlm) and 163.9 um (dlm8) of a free spare of each kind. Tie cells: dlm
  2,272 (1,777 design, 495 spare), dlm8 2,117 (1,657 design, 460 spare),
  at most 8 loads each. Pin places: each abstract's 252 pins at the part's
  places.
- Floorplan check: starting utilization 51.67% (dlm) and 52.11% (dlm8).
- Extraction comparison (every endpoint, ours against sign-off's), dlm::

    scene             before   after through worst before worst after largest change outside  over
    g_slow_max         20111   20111       0       0.7429      0.7418                +0.1317   142
    x_slow_max         20111   20111       0       1.0822      1.1451                +0.1316   141
    g_fast_min         19980   19980       0       0.1134      0.1123                -0.0358     0
    SLACK COMPARE PASS  the worst slack of every scene within 100 ps in 10 scenes

  and dlm8::

    g_slow_max         18093   18093       0       0.5462      0.5526                +0.1046     5
    x_slow_max         18093   18093       0       1.1473      1.2059                +0.1045     3
    g_fast_min         17963   17963       0       0.1207      0.1199                -0.0230     0
    SLACK COMPARE PASS  the worst slack of every scene within 100 ps in 10 scenes

  On dlm, 142 endpoints of G at slow differ by more than 0.10 ns (up to
  0.132 ns), against 7 in release 1.4; all are far from the worst slack.
  Their cause was not analysed.
- Way choice (G, slow): the worst paths into the four memory enables have
  +1.81, +2.45, +2.14 and +1.71 ns on dlm and +2.11, +1.20, +1.17 and
  +1.78 ns on dlm8.

``make handoff views-check views-check-case`` ran in each release tree
after its run (dlm8 with ``PART=dlm8``): every view check passed on both
parts (27 lines each) and every bad case failed as it must.

Release 1.6 against release 1.5
-------------------------------

================================  ================  ================  ================  ================
Figure                            dlm 1.5           dlm 1.6           dlm8 1.5          dlm8 1.6
================================  ================  ================  ================  ================
synthesized cells                 24,274            24,301            21,714            21,731
placed cells without fill         38,137            38,119            34,123            34,194
cell area, um2                    865,055           864,678           774,562           775,930
wire length, um                   2,937,697         2,839,153         2,616,879         2,580,734
setup G slow / typ / fast, ns     +0.649 / 2.199    +0.742 / 1.915    +0.590 / 2.109    +0.553 / 2.257
                                  / 2.759           / 2.568           / 2.705           / 2.797
setup X slow / typ / fast, ns     +0.973 / 2.033    +1.145 / 2.105    +0.948 / 2.039    +1.206 / 2.252
                                  / 2.406           / 2.445           / 2.419           / 2.538
setup shift slow, ns              +16.540           +15.910           +15.883           +16.720
hold slow / typ / fast, ns        +0.345 / 0.203    +0.313 / 0.200    +0.332 / 0.218    +0.326 / 0.208
                                  / 0.116           / 0.111           / 0.122           / 0.120
flow against sign-off, G / X      54 / 58 ps        1 / 63 ps         2 / 38 ps         6 / 59 ps
core skew; tap skew, ns           0.467; 0.101      0.389; 0.121      0.439; 0.098      0.391; 0.087
core insertion, X slow, ns        2.508             2.506             2.547             2.496
power, G window, mW               53.864            53.927            52.083            52.052
of it clock / memories, mW        12.555 / 25.850   12.658 / 25.846   11.408 / 25.417   11.379 / 25.418
static IR drop, VDD / VSS         0.095 / 0.093%    0.211 / 0.103%    0.176 / 0.094%    0.111 / 0.087%
tie cells                         2,282             2,272             2,104             2,117
DRC markers, LVS                  0, clean          0, clean          0, clean          0, clean
mutants; coverage                 29/30, 20/20;     29/30, 20/20;     29/30, 20/20;     29/30, 20/20;
                                  99.73 / 99.33%    99.73 / 99.33%    99.73 / 99.33%    99.73 / 99.33%
================================  ================  ================  ================  ================

X setup rose by 0.17 ns on dlm and by 0.26 ns on dlm8; the paths were not
traced one by one to find why. dlm's worst VDD drop moved to a tap capture
register at the west edge (2.53 mV, 0.211%), 14 times below the 3% limit;
its cause was not analysed either.

X window
--------

``signoff run signoff/PART.toml --only power,ir -D power_window=x -D
power_mode=x`` ran on each release tree after its run, with the memories'
access energy of that window:

=======================  ================  ================
X window (typical)       dlm               dlm8
=======================  ================  ================
power                    46.581 mW         45.079 mW
of it clock / memories   10.366 / 23.544   9.681 / 23.005
IR drop, VDD / VSS       0.236 / 0.092%    0.105 / 0.079%
=======================  ================  ================

The whole-run window was not measured on either part.

Landing checks
--------------

``.ci/run`` on a clean clone of commit a361554 (the release commit and its
records) with an empty HOME passed in 1,233 s (20.6 min), with nothing else
running, against 17.8 min at release 1.5 and the aim of 20 minutes. They now
run the early sign-off of dlm8's placed DEF (lock, sdc, constrained and
exceptions passed) and the three mode step unit targets (17 s together).
The critical path is the testbench's build in the bench and coverage
checks: the bench check took 1,086 s and coverage ended at 1,218 s. The
TAP_ROLE test grew the bench's largest generated C++ file from 13.0 to
13.9 MB. An earlier measurement of commit 604fd36, with two power runs
beside it, took 1,240 s, and one of commit 7f21f23 (README and records
only) with nothing else running 1,197 s (19.9 min). The landing checks are
at their aim's edge, which is listed in ``signoff/pending``.

What was not run or stays open
------------------------------

- The landing checks' time, 19.9 to 20.6 min against the aim of 20
  (``landing-time`` in ``signoff/pending``).
- The delayed mode-switch simulation of each part (``check-modeswitch-sdf``
  and ``dlm8-check-modeswitch-sdf`` in ``signoff/pending``).
- A noise analysis of the shared tie nets and the kit's strict antenna
  deck were not run.
- The causes of the higher X setup slack, of dlm's moved VDD drop and of
  the 142 endpoints of dlm whose two extractions differ by more than
  0.10 ns were not analysed.
- The unit tests other than the mode step test run at 16 streams only in
  the landing checks.
