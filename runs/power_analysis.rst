Power analysis of release 1.0.1
===============================

This record finds where release 1.0.1 (commit b680d0d, final DEF sha256
355448dd...) spends its power and what can be recovered without changing
the function. It is the reason for every RTL change after the freeze in
release 1.1. It was made before any of those changes, from the release
layout and from three power runs of the sign-off command on it:

- the G window of the release run itself (``runs/signoff_release_1_0_1.rst``);
- the X window, ``--only power,ir -D power_mode=x`` with the window's
  bounds, on the same tree;
- the whole workload run (1,849 us, almost all of it without traffic),
  ``--only power -D power_window=whole`` with the configuration of this
  release, on the same tree.

``scripts/power_analysis.py`` reads the final netlist, the activity that
the command counted and its ``power/instances.tsv``, and gives register
gating by unit and the clock tree by trunk point and level. It is run as::

  python3 scripts/power_analysis.py [--list] build/flow/10_eco.v \
      build/signoff/dlm/activity/activity.tcl build/signoff/dlm/power/instances.tsv

Baseline by one method
----------------------

Every figure below takes the memories' access energy from
``make memory-power`` (``scripts/memory_power.py``): a monitor bound to each
memory port in the workload run counts its enable states on every clock
edge of the window, and the script adds the difference between the kit's
clock energies weighted by the counted states and the timer's own weighting
by independent pin probabilities. The release run instead added a fixed
11.1 mW, taken at the busiest instance of each memory type, so its 67.5 mW
becomes 63.6 mW by this method. The counted states give 25.5 mW for the
eight memories in G, inside the range of 25.1 to 28.2 mW that the release
record estimated.

=====================  ========  ========  ===========
Figure, mW             G window  X window  Whole run
=====================  ========  ========  ===========
power                  63.63     52.31     41.80
clock                  11.21     8.45      10.73
sequential             23.59     17.78     17.38
combinational          2.96      2.52      1.04
macro                  25.86     23.56     12.65
of which added share   7.25      6.37      2.07
leakage                0.014     0.014     0.014
=====================  ========  ========  ===========

The clock tree and the registers draw 34.8 mW in G and 28.1 mW over the
whole run, whatever the traffic. Of the memories, the pending banks'
aging sweep reads one entry of every bank in each three-cycle frame, which
is 2.6 mW per bank at 125 MHz with no traffic at all.

Clock gating coverage by unit
-----------------------------

Registers behind a clock gate against all registers, from the whole run
(near idle); "hold" counts ungated registers with a load enable, that is a
feedback multiplexer in front of the flop, and "idle" the ungated ones
whose output toggles on fewer than 2% of clock edges. The power is the
timer's, clock pin included:

================  =====  =====  =======  =====  =====  ========  ==========
Unit              regs   gated  ungated  hold   idle   reg mW    of it idle
================  =====  =====  =======  =====  =====  ========  ==========
g_tap (4)         576    0      576      444    508    3.29      2.66
u_stats           564    0      564      75     548    2.89      2.77
u_pending         493    0      493      201    447    2.44      2.18
u_regs            483    83     400      60     399    1.99      1.98
u_latency         810    512    298      16     298    1.37      1.36
u_hist_latency    230    0      230      2      230    1.14      1.14
u_hist_jitter     230    0      230      2      230    1.14      1.14
g_fifo (4)        3072   2912   160      0      160    0.97      0.76
u_seqtrack        1146   1024   122      16     122    0.55      0.52
u_arbiter         97     0      97       89     95     0.46      0.43
u_timebase        67     0      67       4      60     0.35      0.30
u_apb             135    0      135      132    133    0.27      0.27
g_coarse_sync     52     0      52       0      52     0.24      0.24
other             45     0      45       4      44     0.21      0.20
u_record          523    512    11       7      11     0.07      0.06
all               8523   5043   3480     1052   3337   17.36     16.00
================  =====  =====  =======  =====  =====  ========  ==========

In the G window the same 3,480 ungated registers hold 2,407 idle ones
(12.2 mW of 23.6 mW). The gated 5,043 (FIFO words, tracker tables, latency
table, record buffer) draw little. Every ungated register clocks on every
edge: an sg13g2_sdfrbpq_1 draws about 5 uW from its clock pin alone at
125 MHz, whether it loads or holds.

Clock tree
----------

By the trunk point that feeds each part of the tree, in the G window and
the whole run. The cells behind the existing gates draw almost nothing:

=================================  =============  =====  ======  ======
Trunk point                        kind           cells  G mW    whole
=================================  =============  =====  ======  ======
core taps (6)                      ungated        257    3.84    3.65
core branch, rows channel          ungated        178    3.04    2.90
core branches, pending banks       ungated        62     1.09    1.03
tap root                           ungated        143    1.79    1.85
roots, spine, balance delays       ungated        91     0.79    0.77
APB root, mux input buffers        ungated        35     0.31    0.31
existing gates                     gate           96     0.19    0.18
behind the existing gates          gated          1101   0.14    0.01
=================================  =============  =====  ======  ======

By level below the trunk point, the ungated tree spends 8.8 mW in G in its
first six levels and 1.5 mW at levels 10 and 11. The tree is driven for
its sinks: 3,480 ungated registers, 96 gates and 12 memory clock pins. Every
register group put behind a gate takes its leaf buffers out of the
ungated tree, so the tree's power falls with the registers behind gates.

Memory enables against used data
--------------------------------

Counted in the whole run by ``make memory-power``:

- Each pending bank reads 76,500 times (one sweep read per frame and the
  event reads) and writes about 520 times; 2.6 mW per bank by the timer,
  3.0 mW counted.
- The sweep's read is used in every frame while aging is on (its valid
  bit and timestamp decide the age), which the workload keeps on (the
  reset value of AGE_TIMEOUT). While AGE_TIMEOUT is zero its data is never
  used, so its enable can be dropped then without changing the schedule.
  In the workload this saves nothing.
- Each bank's read register (``read_entry``, 64 bits) loads every core
  cycle, although the memory's output only changes after a read. Its
  contents are used in phase 2 (the event's compare) and in phase 0 (the
  sweep's decision), each one cycle after the read.
- The histogram and statistics memories are enabled only for an update or
  a host read; their enables carry no unused access.

Wide buses and adders
---------------------

The synthesis flattens the combinational logic, so the timer's
combinational power is not split by unit: 2.96 mW in G and 1.04 mW over
the whole run, 5% and 2% of the total. The register outputs' switching
power is 0.63 mW in G, of which the taps' header registers (shifting on
every byte of a frame, also outside the header) make 0.26 mW and the
pending read registers 0.04 mW. The event FIFO words, the record path and
the statistics and histogram increments switch only with their valid bit
or their data, so operand isolation there would save a small part of the
combinational 3 mW at the cost of a gate level on the buses. It is not
proposed.

Candidates
----------

Estimated savings are the group's register power in the window, less the
share of edges on which it still loads, plus the leaf buffers of the
tree in proportion to the registers behind gates (about 2 uW per register
at 125 MHz). Costs: one sg13g2_slgcp_1 (30.8 um2) per gate against
one multiplexer removed per held bit, so the area falls; the enable path
to a gate has about 0.3 ns less time than a register's data input, so an
enable must come from registers through two or three gates; a gate adds
its own delay to its registers' insertion, which the tree must balance
within the 0.097 ns left in X.

===================================  ====  =========  =========  ================================
Group                                bits  G mW       whole mW   load rate (G) and notes
===================================  ====  =========  =========  ================================
tap header and timestamp (4 taps)    408   2.93       2.10       header loads on frame bytes
                                                                 only, timestamp once a frame
tap parse state and counters         56    0.35       0.31       loads on up to 45% of edges:
                                                                 left ungated
arbiter grant and FIFO head ages     83    0.46       0.37       a grant in one frame of three
timebase coarse Gray time            26    0.13       0.13       one load in 51 cycles
pending read registers (4 banks)     256   1.44       1.31       one or two cycles of three
pending event stage                  151   0.78       0.68       per event
latency stages                       298   1.55       1.36       per match
tracker stages                       122   0.63       0.52       per match
histogram stages (2)                 460   2.55       2.27       per update
statistics stages, accumulators      564   3.14       2.89       per update or flush
register file counters, response     400   2.12       1.98       per counted event or APB read
APB end                              135   0.29       0.27       per APB transfer (50 MHz)
===================================  ====  =========  =========  ================================

These groups hold 3,000 of the 3,480 ungated registers, 16.4 mW in G and
14.2 mW over the whole run. Gated, the registers should give back about
12 mW in G and 13 mW over the whole run, and the tree's leaf buffers about
a third to a half of its 10.2 mW. That puts the G window near 47 to 50 mW
(goal 57.2 mW, 10% below 63.6 mW) and the whole run near 24 to 27 mW
(goal 33.4 mW, 20% below 41.8 mW). What stays is the trunk, the
synchronizers, the taps' line registers, the timebase counter, the FIFO
pointers and the pending banks' aging sweep, which the specification's
schedule keeps at one read per bank and frame.

Not done
--------

- Glitch power is not in any figure: the activity comes from a simulation
  without cell delays.
- Per-unit combinational power could not be split, as above.
- The estimates are the analysis's; the measured figures are in the
  release record.

After the first gated layouts
-----------------------------

The first power run of the gated RTL (G window, 55.1 mW) showed one more
candidate. The event FIFOs' registers drew 4.40 mW in G against 0.97 mW
over the near-idle run, although their 2,912 word registers were gated in
release 1.0.1 already: the tap's header shifts on every byte of a frame,
and the write bus carries it to the data pins of all eight words of each
FIFO. Passing the word to the entries only in the cycle of a write
(operand isolation, 91 AND gates per FIFO) should save about 3 mW in G.
It was tried on the gated RTL: its layout came out of the tree builder
with a core insertion of 3.48 ns in X, against 2.56 ns without it, since
the tree builder's result moves with small changes of the placement (see
the release record). It is not in this release, and stays a candidate.
