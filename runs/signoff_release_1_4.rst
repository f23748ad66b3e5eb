Sign-off of release 1.4
=======================

Release 1.4 is commit 303f136. Its release run was ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone with an empty build
folder, from 21:01 to 22:10 UTC. The final DEF was trial 15's, byte for
byte. The command gave::

  PASS  clocks       27 of 27 items passed, 2803 s
  PASS  power        6 of 6 items passed, 3304 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS dlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first release run, of commit 73f4909, failed the clock pin slew at
typical and the power goal; its record and fixes are in Release 1.4
trials.

Own checks
----------

``make signoff`` then ran the own checks on the command's extraction, the
comparison of our extraction with it and the way choice report.

- Scan: 8 chains of 1,067 and 1,068 flops, 8,537 of 8,537 flops on them,
  the field register of DUPLICATE_RECORDS_OFF included; shift passes with
  and without delays.
- Four-state runs of the RTL and the netlist in G and X: every output known
  after the resets.
- 16 mode switches without delays pass. With delays they fail as in
  release 1.3 (the listed item): tap_clk's steady low phase is 3.107 ns at
  slow and 3.162 ns at fast, core_clk's 3.899 ns.
- Clock trees (skew over the registers and memories, insertion from the
  reference pin)::

    g     slow  tap_clk     3641    0     1.902     2.003   0.101  ok
    g     slow  core_clk    4738   12     1.507     1.974   0.467  ok
    x     slow  tap_clk     3641    0     1.866     1.967   0.101  ok
    x     slow  core_clk    4738   12     2.042     2.508   0.467  ok
    SLEW x     slow  13542 clock pins, 0 over their limit

- Grid current within the LEF's limits; spare coverage: the farthest cell
  163.3 um from a free spare of some kind, spares 3.35% of the cell area;
  tie cells: 2,282 (1,787 design, 495 spare), at most 8 loads, the farthest
  load 37.7 um from its tie cell.
- Extraction comparison (every endpoint, ours against sign-off's)::

    scene             before   after through worst before worst after largest change outside  over
    g_slow_max         20113   20113       0       0.5946      0.6486                +0.1118     7
    x_slow_max         20113   20113       0       0.9142      0.9724                +0.1118     7
    g_fast_min         19986   19986       0       0.1170      0.1155                -0.0235     0
    SLACK COMPARE PASS  the worst slack of every scene within 100 ps in 10 scenes

  The flow reads the worst setup 54 ps (G) and 58 ps (X) below sign-off,
  so the flow is on the safe side; trial 13 had them within 13 ps. Seven
  endpoints differ by 0.10 to 0.112 ns, within the ECO margin.
- Way choice (G, slow): the worst paths into the four memory enables have
  +2.38, +1.50, +1.49 and +0.86 ns of setup; the worst G endpoint is a
  memory read at +0.649 ns.

``make handoff check-views`` ran in the release run's tree after it. At
303f136 the view check failed on the X models: their forwarded clock's
table took the kit's transitions up to 1.263 ns and then ref_2g5's limit,
now 0.749 ns, so the index did not rise (``Warning 1178: ... non-increasing
table index values``). With the fix of commit 852b3d3, which changes the
views alone, the views of the same layout pass every check (26 lines, the
abstract's 252 pins at release 1.3's places), and ``check-views-case``
fails as it must.

Before and after
----------------

================================  ==================  ==================
Figure                            Release 1.3.1       Release 1.4
================================  ==================  ==================
placed cells without fill         47,863              38,137
tie cells                         11,337              2,282
repeaters (slew, rebuffer)        4,001, 30,471 um2   6,555, 51,872 um2
hold buffers                      447                 869
memory antenna diodes             2,748               0
cell area without fill            928,294 um2         865,055 um2
utilization                       57.9%               56.1%
wire length                       3,062,551 um        2,937,697 um
setup G slow / typ / fast         +0.113 / 0.661 /    +0.649 / 2.199 /
                                  0.909 ns            2.759 ns
setup X slow / typ / fast         +0.980 / 2.184 /    +0.973 / 2.033 /
                                  2.463 ns            2.406 ns
setup shift slow                  +17.034 ns          +16.540 ns
hold slow / typ / fast            +0.233 / 0.143 /    +0.345 / 0.203 /
                                  0.062 ns            0.116 ns
flow against sign-off, G slow     +0.447 / +0.113     +0.595 / +0.649
flow against sign-off, X slow     not compared        +0.914 / +0.973
core skew; tap skew (slow)        0.444; 0.259 ns     0.467; 0.101 ns
core insertion, X slow            2.537 ns            2.508 ns
clock pin slew at typical         121 ps              58 ps
power, G window                   54.685 mW           53.864 mW
of it clock / memories            13.374 / 25.851 mW  12.555 / 25.850 mW
static IR drop                    0.121%              0.095%
DRC markers, LVS                  0, clean            0, clean
landing checks                    22.9 min            17.9 min
================================  ==================  ==================

Release 1.3.1's figures are those of its release run (its ECO layout, the
``dlm_eco`` configuration); its flow figure is release 1.3's ECO stage on
its own unscaled extraction.

Tap skew is not as in release 1.3: it fell from 0.259 to 0.101 ns, 158 ps
lower, where the target asked for release 1.3's within 50 ps. The target
meant no worse than release 1.3; we list it as not met to the letter.

What was not run or stays open
------------------------------

- Landing checks: ``.ci/run`` on a clean clone of 303f136 with an empty
  HOME passed in 17.9 min (bench 918 s, coverage 964 s, mutants 1,072 s),
  while the release run's own checks and views ran beside it part of the
  time; release 1.3.1's took 22.9 min.
- The delayed mode-switch simulation, as in release 1.3
  (``check-modeswitch-sdf`` in ``signoff/pending``).
- A noise analysis of the shared tie nets into reset pins and memory
  inputs, which the router's repair flags and the dont_touch keeps from
  buffering, was not run.
- The kit's strict antenna deck of the sign-off notes was not run; the
  command's antenna check and DRC passed.
