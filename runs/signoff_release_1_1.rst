Release 1.1 sign-off run: power recovery by clock gating
========================================================

Release 1.1 gates the clocks of the register groups that the power
analysis of release 1.0.1 found idle (``runs/power_analysis.rst``), and
changes the clock tree so that the new gates cost no insertion. The
function, the outline and the locked testbench are unchanged.

Changes
-------

- 60 new clock gates in the RTL (156 in all), each through ``dlm_clk_gate`` with its
  test enable on scan_en: the taps' header and timestamp registers, the
  arbiter's grant, the coarse Gray time, the pending banks' read registers
  (clocked only in the cycle after a memory read), the pending table's
  event stage, the latency unit's and the tracker's stages, the histograms'
  and the statistics unit's stages and accumulators, and the register
  file's counters and response. 2,664 more registers are behind gates
  (7,707 of 8,536).
- The sweep leaves its bank's memory idle while AGE_TIMEOUT is zero (its
  read is then never used). The workload keeps aging on, so this saves
  nothing there. The interface and the design review (G3) state the
  consequence for a set whose slot passes while aging is off.
- Clock tree: every clock gate is copied until each copy drives at most
  eight registers near it, through one sg13g2_buf_8 beside it; the core
  trees are built of sg13g2_buf_16 after the tap and APB trees; the taps'
  balance delays go only ahead of roots that feed no other root, against
  the latest root of the core domain.
- The flow keeps 20% of each capacitance limit in hand from detailed
  placement on.
- A unit test of one pending bank catches the mutant that the clock gating
  left to survive in the command's count.
- The time base's check that the coarse Gray time is current waits for a
  known move flag. Before the first reset the four-state reset check runs
  the RTL with every register unknown, and the check failed there (25.3,
  31.7 and 37.3 ns, in g and x). Synthesis does not read the check. On a
  copy of the RTL whose move flag is set only by a load, the top-level
  bench's workload run stops on this check at 1,460 ns (Verilator, seed 1).

Runs that decided the clock tree
--------------------------------

Each run is synthesis to GDS at ``THREADS=8`` with ``make
check-clock-tree``; insertion is core_clk in X at the slow corner, with
the layout's own extraction:

===============================================  =========  =========  ===========
Tree                                             Insertion  Core skew  Outcome
===============================================  =========  =========  ===========
release 1.0.1                                    2.603      0.394      
gates with trees of their own, as in 1.0.1       3.102      0.561      over 2.7 ns
balance ahead of splits only                     3.061      0.485      over
gates copied to eight registers each             2.845      0.481      over
core trees of sg13g2_buf_16, built last          2.540      0.452      clock slew
one buffer behind each gate copy (sg13g2_buf_4)  2.675      0.406      
the same with sg13g2_buf_8                       2.568      0.496      one latch
lockup latch buffer made sg13g2_buf_16           2.564      0.499      passed
===============================================  =========  =========  ===========

- A gate with a tree of its own behind it (a gate delay of 0.29 to 0.35 ns
  driving an sg13g2_inv_16, then three or four stages) was the latest
  sink, and the tree builder delayed every other register of the tree to
  it. The rows branch, which had no gate in release 1.0.1, came out about
  0.6 ns later than before.
- The balance loop delayed a tap whose loads were split and each of its
  splits, so the splits' registers got both delays, and the target moved
  later in each round (3.06, 3.11, 3.24 ns in the shift estimate).
- With each gate at a leaf, the sign-off command's clock check failed:
  an sg13g2_slgcp_1 driving eight registers gave clock edges of up to
  850 ps at the typical corner at 6,833 of 8,540 clock pins (limit
  150 ps). A buffer behind each copy fixes the edge and costs nothing in
  insertion, since the gate then drives a light load.
- One scan lockup latch is clocked behind a FIFO word's gate in the west
  band but stands by the next chain in the east. Its edge was 157 ps; the
  buffer that drives it is now an sg13g2_buf_16.
- Tried and dropped: a tree built with the gates as plain sinks and the
  late gates moved up the tree afterwards (skew 1.16 ns), hand-built
  two-stage trees behind the gates (the gate then drove 43 fF, 0.88 ns
  behind each gate), tap-domain gates left with their own trees (tap skew
  0.885 ns), and -distance_between_buffers, -sink_clustering_max_diameter
  and -max_skew settings of the tree builder, none better than its own.
- The tree builder's result moves with small changes of the placement:
  the same flow gave 2.54 and 2.84 ns on two netlists that differ by the
  isolation of one bus. The release layout is the one that the committed
  files make (the DEF repeats exactly at ``THREADS=8``).

The sign-off command's extraction put one pending memory output
(u_pending.u_bank[3] A_DOUT[0], 58.5 fF of wire to its read register,
which the placer now pulls towards the bank's read gate) at 65.9 and then
69.5 fF against 64 fF, while the flow's own read 62.2 fF. The repair now
keeps 20% of each limit in hand from detailed placement on.

Run
---

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit 0b673e9 with an empty build folder, while nothing edited that
tree. It started at 18:15 and ended at 19:57 (102 minutes; the X and
whole-run power runs below and a rebuild of release 1.0.1 shared the
machine for most of it)::

  SIGNOFF PASS dlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  PASS  goals        3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  PASS  lock         3 of 3 items passed

Final DEF sha256
63ff21db938dcee0722eb3cb0b7e30be8f5f782e37d082d5d9988bd6a93d5767, the same
as the integration tree's layout of the same sources. Lock 3 of 3 on the
testbench of commit b680d0d, bench 18 of 18 (all twelve runs), gatesim 24
of 24, coverage lines 99.73% and branches 99.33%, mutants 29 of 30 and 19
of 20 (see below), DRC 0, LVS clean, goals 3 of 3 (events 333 per 1000
core cycles, die area, power 54.27 mW against 57.2). 24,332 cells
synthesized (1.0.1: 25,586), 8,536 registers (8,523), cell area 894,777
um2 (903,464). ``runs/signoff.csv`` holds the record that the run wrote.

Release 1.0.1 was rebuilt for the comparisons below: ``make gds
THREADS=8`` on commit b680d0d gave its final DEF (sha256 355448dd...)
again, and the G, X and whole-run power runs and a timing run
(``--only slack,electrical``) were made on it with this release's power
configuration, each with its own output folder.

Power by figure
---------------

The G window in the release run; X (``--only power,ir -D power_window=x
-D power_mode=x``) and the whole workload run (``--only power,ir -D
power_window=whole``) in runs of their own on the same tree. Typical
corner, in mW, every figure with the memory share of
``signoff/memory_*.toml``:

==========================  =======  =======  =======  =======  =======  =======
Figure                      G 1.0.1  G 1.1    X 1.0.1  X 1.1    whole    whole
                                                                1.0.1    1.1
==========================  =======  =======  =======  =======  =======  =======
power                       63.63    54.27    52.31    46.74    41.80    30.43
clock                       11.21    13.09    8.45     10.60    10.73    11.40
sequential                  23.59    12.91    17.78    10.48    17.38    5.42
combinational               2.96     2.41     2.52     2.10     1.04     0.97
macro                       25.86    25.85    23.56    23.55    12.65    12.65
of which added share        7.25     7.25     6.37     6.37     2.07     2.07
macro without the share     18.61    18.60    17.19    17.18    10.58    10.58
leakage                     0.014    0.013    0.014    0.013    0.014    0.013
IR drop, worst rail         0.114%   0.138%   0.124%   0.087%   0.105%   0.132%
==========================  =======  =======  =======  =======  =======  =======

G is 14.7% below release 1.0.1 (goal at most 57.2 mW, 10% below), the
whole run 27.2% below (goal at most 33.4 mW, 20% below, met in its own
run: the command takes one window a run) and X 10.6% below. The
analysis's estimate was 47 to 50 mW in G and 24 to 27 mW over the whole
run; the difference is the clock group below.

- Sequential power fell by 10.7 mW in G and 12.0 mW over the whole run:
  7,707 of 8,536 registers are now behind 156 gates.
- The clock group rose by 1.9 mW in G and 0.7 mW over the whole run. The
  156 gates are copied to 1,003 sg13g2_slgcp_1, each with an sg13g2_buf_8
  beside it (1,115 in the layout against 416), and these run on every
  edge whose enable is high, which in G is most edges for the taps'
  header gates and the FIFO words' write path. The tree's own buffers and
  inverters (``clkbuf``, ``clkload``, ``cts``) fell from 1,804 to 450.
  This is the cost of the tree structure that keeps core insertion within
  2.7 ns (the runs above).
- The memories are unchanged: the workload keeps aging on, so the sweep
  still reads every frame, and the banks' reads and writes are those of
  release 1.0.1.
- IR drop rose in G and over the whole run and fell in X. The worst
  point is on VSS at the root of the rows branch,
  ``clkbuf_0_core_branch_rows_clock``, an sg13g2_buf_16 of the core tree
  driving 267 fF (1.66 mV, 0.138%). The core trees of the strongest buffer
  draw their current at fewer, larger cells. Every figure stays below
  0.14% against the 3% limit.

By unit and memory
------------------

``scripts/power_units.py`` on each run's ``power/instances.tsv`` (the
timer's figures, without the added share; the memories also with it), in
mW. Gate copies and their leaf buffers are named after the gate's unit and
count there; "clock tree" holds the tree builder's cells only:

===================================  =======  =======  =======  =======  =======  =======
Unit                                 G 1.0.1  G 1.1    X 1.0.1  X 1.1    whole    whole
                                                                         1.0.1    1.1
===================================  =======  =======  =======  =======  =======  =======
clock tree                           10.13    8.53     7.65     6.69     9.69     8.30
event FIFOs (g_fifo, 4)              4.44     5.18     3.02     3.92     1.03     1.71
taps (g_tap, 4)                      4.16     4.19     4.45     3.50     3.29     1.64
top level (buffers, ties, fill)      3.95     3.34     3.16     2.72     1.97     1.85
u_stats                              3.14     1.01     2.06     0.99     2.89     0.41
u_pending                            2.70     2.22     1.78     1.76     2.44     1.53
u_hist_latency, u_hist_jitter        2.55     0.67     1.65     0.66     2.28     0.27
u_regs                               2.13     0.39     1.33     0.29     2.00     0.31
u_latency                            1.68     0.61     1.11     0.55     1.40     0.24
u_seqtrack                           0.99     0.61     0.79     0.56     0.60     0.30
u_arbiter                            0.55     0.40     0.38     0.31     0.46     0.15
u_record                             0.27     0.32     0.24     0.26     0.09     0.18
other (clocks, timebase, APB,        1.06     0.94     1.12     0.98     1.02     0.91
resets)
pending bank memories (4)            17.23    17.23    14.39    14.39    10.54    10.53
  with the added share               19.97    19.97    16.79    16.79    12.02    12.02
histogram memories (2)               0.19     0.19     0.38     0.37     0.01     0.01
  with the added share               1.79     1.79     2.06     2.05     0.28     0.27
statistics memories (2)              1.19     1.19     2.42     2.42     0.03     0.03
  with the added share               4.10     4.09     4.71     4.71     0.35     0.35
===================================  =======  =======  =======  =======  =======  =======

The statistics, histogram, register file and latency units give back 1
to 2 mW each in every window, most of it over the near-idle run. The taps
gain nothing in G, where the header register loads on most edges at line
rate, and 1.65 mW over the whole run. The event FIFOs rise, since the
gate copies and leaf buffers of the words stand in that unit and the
words' data pins still toggle with the write bus (the operand isolation
in the analysis, not in this release). The per-unit table was made with
an ad hoc grouping of the script's output into these rows; the script is
committed, the grouping is the one of the release 1.0.1 record.

Grid current
------------

``make check-current-density`` (G window, in the release run)::

  CURRENT PASS  every supply segment within the technology LEF's DCCURRENTDENSITY

Worst segments over both rails, against release 1.0.1's record: segments
into cell pins (judged at the narrowest cell pin width) 33.2% on VDD
(49.7%), Metal1 rails 22.8% on VSS (15.3%), TopVia1 6.1% (7.1%), Metal5
4.3% (4.9%), Metal4 2.1% (2.4%), Via1 to Via4 2.8%. The worst Metal1
points lie in the west band by the taps' clock cells, as in release
1.0.1; the rail's rise from 15.3% to 22.8% came with the gate copies and
their buffers placed there, which this record did not trace cell by
cell. Nothing is near a limit.

Timing
------

From the command's report of each release (release 1.0.1 from the timing
run on its rebuilt layout, which gave the figures of its release record),
worst slack in ns:

=====  ======  ==============  ==============  ==============  ==============
Mode   Corner  Setup 1.0.1     Setup 1.1       Hold 1.0.1      Hold 1.1
=====  ======  ==============  ==============  ==============  ==============
g      slow    +0.264          +0.276          +0.249          +0.180
g      typ     +0.695          +0.684          +0.134          +0.123
g      fast    +0.944          +0.932          +0.066          +0.060
x      slow    +0.819          +0.942          +0.249          +0.180
x      typ     +2.287          +2.288          +0.134          +0.123
x      fast    +2.534          +2.538          +0.066          +0.060
shift  slow    +17.234         +17.597         +0.249          +0.180
shift  typ     +17.889         +18.085         +0.134          +0.123
shift  fast    +18.234         +18.330         +0.066          +0.060
=====  ======  ==============  ==============  ==============  ==============

Clock skew and insertion from ``make check-clock-tree`` (release 1.0.1
with its timing run's SPEF, which gives the figures of its record):

=====  ======  ========  ===============  ===============  ===============  ===============
Mode   Corner  Domain    Skew 1.0.1       Skew 1.1         Latest 1.0.1     Latest 1.1
=====  ======  ========  ===============  ===============  ===============  ===============
g      slow    tap_clk   0.156            0.165            2.210            2.111
g      slow    core_clk  0.394            0.456            2.028            2.032
g      fast    tap_clk   0.097            0.067            0.974            0.934
g      fast    core_clk  0.202            0.177            0.923            0.887
x      slow    tap_clk   0.156            0.165            2.207            2.100
x      slow    core_clk  0.394            0.456            2.603            2.598
x      fast    tap_clk   0.097            0.067            0.971            0.930
x      fast    core_clk  0.202            0.177            1.154            1.114
=====  ======  ========  ===============  ===============  ===============  ===============

Two figures lose more than 50 ps:

- Core skew at slow, 0.394 to 0.456 ns (+62 ps). The latest core sink
  stays where it was (2.032 against 2.028 ns in g), but the earliest, the
  clock pin B_CLK of a histogram memory, comes 58 ps earlier (1.576
  against 1.634 ns). The memories hang on the core trees directly, which
  are now of sg13g2_buf_16, while the registers sit behind gate copies
  and their leaf buffers, which the tree builder balances to the latest
  root. Insertion in X fell by 5 ps (2.598 ns against 2.603).
- Hold at slow, +0.249 to +0.180 ns (-70 ps). The worst path is now from
  the statistics unit's read data register to a statistics memory's
  write data, ``u_stats.read_data[60]`` to ``u_ram[1]`` B_DIN[28]: the
  register is behind a gate copy and clocks 0.147 ns after the memory,
  and its path of two gates and a buffer takes 0.78 ns against the
  memory's hold time of 0.846 ns. In release 1.0.1 the shortest path into
  that pin started at ``match_latency[28]`` with +0.945 ns, and the worst
  at slow was a histogram memory's write data (+0.249 ns). The same path
  is the worst at fast, +0.060 ns against +0.066 ns, a loss of 6 ps.

Setup in G at slow is 12 ps better; its worst path is still the scan
lockup latch into the next chain's flop, half a cycle by design. Setup in
X improves by 123 ps at slow (the FIFO word crossing).

Own checks
----------

::

  SCAN PASS  8 chains, 8536 flops, lengths 1067 to 1067, balance 0.00% (limit 5.0%), lockup latches 4
  SCAN PASS  (with the fast corner's delays) the same, timing checks 0 violations
  XCHECK PASS  rtl_g / rtl_x / netlist_g / netlist_x: every output known from the release of the resets
  MODESWITCH PASS  16 switches, shortest tap_clk 3.200 ns, core_clk 4.000 ns, core_clk_out 4.000 ns
  MODESWITCH FAIL  22463 short or unknown phases (2568 in a handover), 0 event checks failed   (with delays, slow, seed 1)
  CLOCK PASS  skew within 0.6 ns and insertion within 2.7 ns in g and x at slow and fast
  CURRENT PASS  every supply segment within the technology LEF's DCCURRENTDENSITY

The mode-switch check with the layout's delays failed in all six runs
(slow and fast, seeds 1 to 3) with 0 event checks failed, as in release
1.0.1: tap_clk's steady low phase is 3.106 ns in X (1.0.1: 3.103 ns) and
core_clk's 3.902 ns in G (3.901 ns) at slow. The item stands in
``signoff/pending``. ``make signoff`` therefore ended with exit status 2
after the command's verdict. Every other own check passed.

Mutant survivors
----------------

The command's draw left one survivor in each set: the latency unit's
mutant of release 1.0 (a latency of bin 27 sent to bin 31, 29 of 30), and
in control logic the pending bank's ``sweep_was_read`` mutant (19 of 20),
which the gated read register let survive. ``make unit-pending-bank``
catches the second, as ``make unit-latency`` catches the first; both are
in ``make ci``. The bars (85% and 70%) are met.

Hand-off views
--------------

``make handoff check-views check-views-case THREADS=8`` in the same tree,
after the run. The views were rebuilt for this layout, each Liberty model
in a timer session with one corner loaded, and the check passed with 0
failures::

  pass  LVS instances: 163776 in the netlist, 163776 in the layout, each with the same master (118165 without signal pins)
  pass  LVS connections: 470470 pins (327560 supply) and 254 ports on the same nets as in the final layout
  pass  constraints g: read clean with the hand-off netlist and slow SPEF, worst setup 0.2764 ns, hold 0.1795 ns
  pass  model g slow: 4 ports, largest difference 10 ps against 20 ps
  pass  model x fast: 4 ports, largest difference 2 ps against 20 ps

Its bad case failed on all ten faults, as it must. The manifest names
commit 0b673e9 marked dirty, because the run's ``--record`` had rewritten
``runs/signoff.csv`` in that tree; no other file differed.

Bad inputs
----------

``make -k own-checks-cases THREADS=8`` in the same tree saw every own
check fail on its bad input, and the target passed: scan with a bypassed
flop (8,535 flops found) and with the fast corner's delays, four-state
reset with a floating apb_pready in g and x, mode switch without and with
delays, clock tree with a delayed memory clock pin, and current density on
its overloaded segments (Metal1 136.4%, Via1 125.0%).

Not run or not checked
----------------------

- The whole run's goal (at most 33.4 mW) is not judged in the release
  run, which takes the G window. A run ``--only power,goals -D
  power_window=whole`` on the same tree judged it::

    goals power_mw pass 30.432 (at most 33.4)
    goals bench_min_events_per_kcycle error  this run measured no figure bench_min_events_per_kcycle
    goals die_area_um2 error  this run measured no figure die_area_um2

  The two errors are goals that such a run does not measure; both passed
  in the release run, which therefore stands as the sign-off.
- Glitch power, since the activity comes from a simulation without cell
  delays (the command's note).
- The rise of the Metal1 rail current was not traced cell by cell.
- The FIFO operand isolation was tried on an integration tree only, and
  its layout is not kept.
