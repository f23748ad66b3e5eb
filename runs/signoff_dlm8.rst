Sign-off of release 1.5: dlm8 and dlm
=====================================

Release 1.5 is commit d1cdc2a. Its release runs were ``make signoff
PART=dlm8 THREADS=8 SIGNOFF_FLAGS=--record`` and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record``, each on a clean clone of its own with
an empty build folder, side by side from 01:52 UTC (dlm8 done at 03:03,
dlm at 02:59). dlm8's final DEF was trial 7's byte for byte. dlm's
synthesized netlist (388286e3...) and final DEF (a15e1bc4...) were release
1.4's byte for byte, and its figures repeat release 1.4's exactly. The
command gave::

  PASS  goals        9 of 9 items passed, 0 s
  SIGNOFF PASS dlm8: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

  SIGNOFF PASS dlm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check had nothing to judge in a clone outside the project's
folder (release 1.4's run had it at 29 checks); in the work tree
``signoff run ... --only lock`` passes for both configurations. The record
check takes no figures while ``--record`` writes them; runs/signoff.csv
now has dlm8's rows, and dlm's rows came out unchanged.

Own checks of dlm8
------------------

- Scan: 8 chains of 955 and 956 flops, 7,643 of 7,643 flops on them, 4
  lockup latches; shift passes with and without delays.
- Four-state runs of the RTL and the netlist in G and X: every output known
  after the resets.
- 16 mode switches without delays pass, STREAMS reading 8. With delays
  they fail as dlm's do (listed in signoff/pending): tap_clk's steady low
  phase is 3.106 ns at slow and 3.161 ns at fast, core_clk's 3.900 ns,
  against dlm's 3.107, 3.162 and 3.899 ns; no event check failed.
- Clock trees::

    g     slow  tap_clk     3641    0     1.984     2.081   0.098  ok
    g     slow  core_clk    3845   12     1.552     1.991   0.439  ok
    x     slow  tap_clk     3641    0     1.965     2.063   0.098  ok
    x     slow  core_clk    3845   12     2.108     2.547   0.439  ok
    SLEW x     slow  12106 clock pins, 0 over their limit

- Grid current within the LEF's limits. Spares: 92 groups, 3.48% of the
  cell area, the farthest cell 163.0 um from a free spare of some kind.
  Tie cells: 2,104 (1,644 design, 460 spare), at most 8 loads, the farthest
  load 38.5 um from its tie cell. Pin places: the abstract's 252 pins as
  the rule gives them (flow/dlm8.pin_places).
- Floorplan check: starting utilization 52.08%, 1.602:1.
- Extraction comparison::

    scene             before   after through worst before worst after largest change outside  over
    g_slow_max         18094   18094       0       0.5884      0.5899                +0.1018     1
    x_slow_max         18094   18094       0       0.9096      0.9472                +0.1018     1
    g_fast_min         17968   17968       0       0.1199      0.1196                -0.0247     0
    SLACK COMPARE PASS  the worst slack of every scene within 100 ps in 10 scenes

- Way choice (G, slow): +1.90, +2.25, +1.49 and +1.76 ns into the four
  memory enables, against +0.590 ns at the worst endpoint.

``make handoff views-check views-check-case`` ran in each release run's
tree after it, for dlm8 with ``PART=dlm8`` into build/dlm8/handoff: every
view check passed on both parts (27 lines each: ports, pin order and
sides, keep-out, TopMetal2, LVS netlist against the final DEF, the models
at slow and fast in g and x, the forwarded clock, and the abstract's 252
pins at the part's places), and every bad case failed as it must. The
manifests name the release commit as dirty, since ``--record`` had
rewritten runs/signoff.csv in the clones.

dlm8 against dlm
----------------

Cells are counted by instance name in the final DEF, with the cell LEF's
sizes; the cell area row is sign-off's figure.

================================  ====================  ====================
Figure                            dlm (1.4, 1.5)        dlm8 (1.5)
================================  ====================  ====================
synthesized cells (flops)         24,274 (8,537)        21,714 (7,643)
placed cells without fill         38,137                34,123
of them logic and flops           24,700, 719,259 um2   22,170, 644,166 um2
clock tree cells                  1,512, 37,344 um2     1,367, 33,430 um2
repeaters, hold buffers           7,386; 869            6,293; 897
tie cells; spare cells            1,787; 1,881          1,644; 1,748
cell area without fill            865,055 um2           774,562 um2
macro area                        1,094,243 um2         985,476 um2
die                               2,384.16 x 1,500.66   2,254.56 x 1,417.50
                                  um, 3,577,814 um2     um, 3,195,839 um2
utilization (sign-off)            56.1%                 56.5%
wire length                       2,937,697 um          2,616,879 um
setup G slow / typ / fast         +0.649 / 2.199 /      +0.590 / 2.109 /
                                  2.759 ns              2.705 ns
setup X slow / typ / fast         +0.973 / 2.033 /      +0.948 / 2.039 /
                                  2.406 ns              2.419 ns
setup shift slow                  +16.540 ns            +15.883 ns
hold slow / typ / fast            +0.345 / 0.203 /      +0.332 / 0.218 /
                                  0.116 ns              0.122 ns
flow against sign-off, G slow     +0.595 / +0.649       +0.588 / +0.590
flow against sign-off, X slow     +0.914 / +0.973       +0.910 / +0.947
core skew; tap skew (slow)        0.467; 0.101 ns       0.439; 0.098 ns
core insertion, X slow            2.508 ns              2.547 ns
clock pin slew at typical         58 ps                 87 ps
power, G window                   53.864 mW             52.083 mW
of it clock / memories            12.555 / 25.850 mW    11.408 / 25.417 mW
static IR drop, VDD / VSS         0.095 / 0.093%        0.176 / 0.094%
DRC markers, LVS                  0, clean              0, clean
global-route overflow             none                  none
mutants; coverage                 29/30, 20/20;         29/30, 20/20;
                                  99.73 / 99.33%        99.73 / 99.33%
landing checks (both parts)       17.8 min              17.8 min
================================  ====================  ====================

Neither global route wrote its congestion report, and detailed routing
ended with no violation on either part.

dlm8's worst VDD drop, 2.11 mV, stands at the clock mux registers beside
the west edge, which trial 2 moved back there; it is within the 3% limit
by a factor of 17.

Landing checks
--------------

``.ci/run`` on a clean clone of commit 3d1471f (the release commit and
its records) with an empty HOME passed in 1,070 s (17.8 min), with dlm8's
lock, design check and bench, its flow to placement with the floorplan
checks and its equivalence proof beside dlm's, and nothing else running.
The last landing with dlm alone took 894 s (14.9 min).

What was not run or stays open
------------------------------

- The delayed mode-switch simulation of each part (``check-modeswitch-sdf``
  and ``dlm8-check-modeswitch-sdf`` in ``signoff/pending``).
- dlm8's power in the X window and over the whole run was not measured.
- A noise analysis of the shared tie nets and the kit's strict antenna
  deck were not run, as for dlm.
- The locked die bound of dlm8 is still the ceiling of 3,365,712 um2; its
  outline of 3,195,839 um2 is held by its own configuration.
