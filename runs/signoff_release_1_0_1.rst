Release 1.0.1 sign-off run: power at the sustained workload
===========================================================

Release 1.0 took power, IR drop and grid current from the whole workload
run: 1,294 us, of which 40 us carried traffic (457 events, 184 matches)
and the rest was the drain of two long loops with only the aging sweep
running. Its 40.3 mW was close to idle power. The histogram and
statistics memories drew 2 to 6 uW each.

Change
------

- The workload run opens with a sustained G window: header-only probes
  without preamble on all four taps at their line rate, taps 0 and 1
  ingress looped to 2 and 3 with delays of 300 to 1,000 ns, every lookup
  matched, rec_ready high, 24 us (3,100 core cycles). A probe takes 22
  byte times, so four taps offer 4000 / 22 = 181.8 events per 1000 core
  cycles in G, and the run measured 181 with no FIFO drop. One event per
  three core cycles cannot be offered in G.
- After the loops of every length that it had before, it switches to X and
  runs 6,000 core cycles with the ingress taps sending every 153.6 ns (12
  core cycles), so that four events arrive in every 12 core cycles, every
  lookup matched. It measured 333 events per 1000 core cycles with no FIFO
  drop. Each window prints its FIGURE lines; the run's other checks are
  unchanged.
- ``signoff/dlm.toml`` takes power over the G window. The X window is taken
  with ``-D power_mode=x -D power_from=x_window_start_ns -D
  power_to=x_window_end_ns``.
- The timer weighs a memory's access energy by the product of its enables'
  probabilities. The wrappers drive a two-port memory's MEN and REN (or
  MEN and WEN) from one net, so it counted 0.0907 x 0.0907 of the cycles
  as histogram reads where the activity shows 0.0907 (0.097 mW per
  histogram memory against 0.89 mW from 11.3 M reads and writes a second
  at 36.0 and 42.3 pJ). The share that it leaves out at the busiest
  instance of each memory in the G window is added per macro under
  ``[power] macro_mw``: 1.65 mW for the pending banks, 0.80 for the
  histograms, 1.45 for the statistics memories, 11.1 mW in all.

Run
---

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh checkout
of commit b680d0d with an empty build folder, while nothing edited that
tree. It took 52 minutes::

  SIGNOFF PASS dlm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  note: activity is counted from 8876 to 34463 ns of the run's 1.84922e+06

Final DEF sha256 355448ddd9b997e4429e0ac25765b9dbd7af936e32045f6592e04641937747bf,
the layout of release 1.0. Bench 18 of 18, gatesim 24 of 24 (the longer
workload run included), coverage passed, mutants 29 of 30 and 20 of 20,
DRC 0, LVS clean. Timing is unchanged: setup g +0.264 ns and x +0.819 ns
at slow, hold +0.066 ns at fast. ``runs/signoff.csv`` holds the record
that the run wrote.

Power in G
----------

Power of the G window (25.6 us) at the typical corner, in mW, against the
whole workload run of release 1.0 (1,294 us):

=====================  ============  ============
Figure                 Release 1.0   Release 1.0.1
=====================  ============  ============
power                  40.31         67.48
clock                  11.07         11.21
sequential             17.86         23.59
combinational          0.97          2.96
macro                  10.42         29.71
leakage                0.014         0.014
=====================  ============  ============

The macro figure includes the 11.1 mW added under ``macro_mw``; without
it the run gives 56.38 mW and 18.61 mW. From access counts of the window
and the kit's read and write energies, the eight memories draw 25.1 to
28.2 mW (the pending banks' split between reads and writes is not known
from the activity, which gives the range), so the added share is about
2 mW on the safe side.

By unit and memory (``scripts/power_units.py`` on the command's
``power/instances.tsv``, which holds the timer's figures without the added
share), in mW:

=================================  ============  ============
Unit                               Release 1.0   Release 1.0.1
=================================  ============  ============
clock tree                         10.00         10.13
event FIFOs (g_fifo, 4)            0.89          4.44
taps (g_tap, 4)                    3.21          4.16
top level (buffers, ties)          1.94          3.95
u_stats                            3.04          3.14
u_pending                          2.57          2.70
u_regs                             2.11          2.13
u_latency                          1.47          1.68
u_hist_latency, u_hist_jitter      2.43          2.55
u_seqtrack                         0.62          0.99
u_arbiter                          0.49          0.55
u_record                           0.08          0.27
other (clocks, timebase, APB,      1.03          1.06
resets)
pending bank memories (4)          10.40         17.23
histogram memories (2)             0.004         0.19
statistics memories (2)            0.012         1.19
=================================  ============  ============

The clock tree, the registers and the pending banks' sweep run whatever
the traffic, so release 1.0's 40.3 mW, taken almost all while only the
sweep ran, is close to what the block draws in G without traffic. The
traffic adds most in the event FIFOs, the taps and the memories.

Power in X
----------

A second run on the same tree, ``signoff run signoff/dlm.toml --only
power,ir -D power_mode=x -D power_from=x_window_start_ns -D
power_to=x_window_end_ns`` with its own output folder, took the X window
(77.7 us, 6,000 core cycles at 78.125 MHz, taps at 156.25 MHz) with the X
constraints::

  PASS  power        6 of 6 items passed
  PASS  ir           2 of 2 items passed
  figures: power_mw=57.039

=====================  ============
Figure                 X window
=====================  ============
power                  57.04
clock                  8.45
sequential             17.78
combinational          2.52
macro                  28.29
leakage                0.014
=====================  ============

Without the added share it gives 45.94 mW. X uses the G window's
additions, which fall 0.03 mW short of X's own estimate on each histogram
memory and exceed it on the others. G draws more than X, mainly in the
clock tree and the registers, since its core clock is 1.6 times faster,
although X takes 15% more events a second (26.0 M against 22.6 M).

IR drop and grid current
------------------------

=========================  ============  ==============  ==============
Figure                     Release 1.0   1.0.1, G        1.0.1, X
=========================  ============  ==============  ==============
IR drop, VDD               0.103%        0.114%          0.124%
worst cell-pin segment     49.7%         49.7%           47.5%
Metal1 rail                15.3%         15.3%           15.4%
TopVia1                    2.7%          7.1%            6.5%
Metal5 strap               2.0%          4.9%            4.5%
Metal4 (memory pins)       1.0%          2.4%            2.2%
=========================  ============  ==============  ==============

The current figures of X come from ``make check-current-density`` on the
X run's ``ir`` folder; ``make signoff`` judges the G window. The worst segments into cell pins and on Metal1 sit on a clock cell in the
west band at (61.03, 748.44), whose current does not depend on the
traffic. The current on the straps and their vias doubles or more with
the traffic but stays below 8% of its limit. Nothing is over a limit, so
the grid and the layout are unchanged.

Own checks
----------

Every own check gave the result of release 1.0: scan shift (8 chains,
1,065 to 1,066 flops, also with fast-corner delays), four-state reset in g
and x on RTL and netlist, mode switch without delays, clock skew and
insertion, and current density passed; the mode-switch check with the
layout's delays failed in all six runs with 0 event checks failed, as
listed in ``signoff/pending``. ``make signoff`` therefore ended with exit
status 2 after the command's verdict.

Hand-off views
--------------

``make handoff check-views check-views-case`` in the same tree: the view
check passed with 0 failures, now including the LVS netlist against the
final DEF::

  pass  LVS instances: 165700 in the netlist, 165700 in the layout, each with the same master (118876 without signal pins)
  pass  LVS connections: 476942 pins (331408 supply) and 254 ports on the same nets as in the final layout

Its bad case failed on all ten faults, the two new ones among them::

  FAIL  LVS instances: 165699 in the netlist, 165700 in the layout, in the layout only: FILLER_0_0 (sg13g2_fill_8)
  FAIL  LVS connections: 476940 pins (331406 supply) and 254 ports, differ: u_hist_jitter.u_ram.g_512.u_macro/A_REN on net58224 (layout net47900), ...

The manifest names commit b680d0d marked dirty, because the run's
``--record`` had rewritten ``runs/signoff.csv`` in that tree; no other
file differed. The comparison is by name between two files written from
one database. It is not LVS of the netlist against the GDS, which the
command's LVS check does for its own export.

Bad inputs and landing checks
-----------------------------

``make -k own-checks-cases`` in the same tree saw every own check fail on
its bad input (scan with a bypassed flop and with a late clock, four-state
reset, mode switch without and with delays, clock tree, current density),
and the target passed. The landing checks (``.ci/run``) of commit b680d0d
passed on a clean clone with an empty HOME in 15.7 minutes.

Not run or not checked
----------------------

- Glitch power, since the activity comes from a simulation without cell
  delays (the command's note).
- The 333 events per 1000 core cycles in G: the taps cannot offer it, see
  above.
- The additions under ``macro_mw`` are fixed figures from this run's G
  window. A change of the workload or of the memory wrappers needs them
  derived again.
