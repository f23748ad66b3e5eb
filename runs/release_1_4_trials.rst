Release 1.4 trials
==================

The trials took release 1.3's flow with the folded RTL of release 1.3.1 to
the routed and repaired layout (``make eco THREADS=8``), one change set at
a time, and were judged on that layout with the flow's own extraction read
at sign-off's corner scale (1.12 at slow, 0.88 at fast), in one timer
session per stage. Each full run took about six minutes, two at a time.
Trials 3, 6, 8 and 10 ran in a second work tree, differing from the one
before only in the transition limit. Sign-off's own timing
(``make signoff-timing``) ran on trials 9 and 13.

Before the trials, the folded flow gave G +0.076 ns and X +0.898 ns at
slow with the corner scale applied to its extraction. G and X were both
set by a scan lockup latch on the other reference's tree into a flop's SCD
pin (``scan_lockup_0`` on ref_2g5 into ``g_tap[3].u_tap.rxd_q[6]/SCD`` in
g), timed as a synchronous path 1.6 ns long (ref_2g5 fall at 22.4 ns,
tap_clk rise at 24.0 ns). In each mode the muxed clocks follow one
reference while the other still runs, so these pairs are asynchronous; the
constraints now bound them like the other crossings.

========  ====================================================  ===========  ======  ===========  ===========  ======
Trial     Change against the one before                         Cell area    Tie     Setup G      Setup X      Hold
                                                                (um2)        cells   slow (ns)    slow (ns)    (ns)
========  ====================================================  ===========  ======  ===========  ===========  ======
1.3       release 1.3, sign-off's figures                       928,294      11,337  +0.113       +0.980       +0.062
1         ties shared (8 loads, 30 um), 0.64 ns limit, corner   919,578      5,618   +0.102       +0.098       +0.065
          scale in the flow
2         tie nets dont_touch, other reference as crossing      895,403      2,262   +0.703       +1.447       +0.042
3         as 2 with 0.75 ns                                     886,779      2,265   +0.666       +1.285       +0.017
4         2 and setup margins of 0.3 ns, slack spent on area,   900,973      2,262   +0.611       +0.903       +0.090
          hold repaired to 0.06 ns after routing
5         no slack spent, -0.3 ns before the trees, ties        905,924      2,333   +0.483       +1.291       +0.095
          settled after each repair
6         as 5 with 0.75 ns                                     888,753      2,432   +0.692       +1.351       +0.092
7         area priced at 0.3%, margin 0 before the trees        900,166      2,277   +0.617       +1.585       +0.088
8         as 7 with 0.75 ns                                     889,740      2,351   +0.527       +1.085       +0.088
9         0.75 ns, 0.64 ns for tap_clk in x; setup above        872,843      2,280   +0.493       +1.051       +0.107
          0.35 ns recovered into area; no diodes on tie-held
          memory pins; far loads join a near tie
10        as 9 with 0.64 ns on every pin                        878,128      2,277   +0.556       +0.911       +0.099
12        9 and vias extracted at the technology's resistance   873,231      2,280   +0.489       +1.033       +0.108
13        12 without memory diodes, ref_2g5 at 0.64 ns, tie     869,676      2,280   +0.596       +1.021       +0.108
          nets named apart from their cells
14        13 with ECO margins 0.37 and 0.09 ns (752 hold        873,499      2,280   +0.595       +1.022       +0.110
          buffers)
15        trees built on typical wire values, lockup latches    865,055      2,282   +0.595       +0.914       +0.117
          by their own tree
========  ====================================================  ===========  ======  ===========  ===========  ======

Trial 11 repeated trial 9 exactly: its first via fix read the cut
resistances from the stage database, which already held the platform's
2 Ohm a cut.

Tie rule
--------

At trial 1 the repairs undid the sharing. The placement repair reported::

  [INFO RSZ-9912] Tie cells held too many pins or too much wire: added 1500, moved 0, removed 0 buffers behind them.

and the route stage added 1,856 more, so 5,618 tie cells stood in the
final layout. With the tie nets dont_touch the repair reports instead::

  [WARNING RSZ-9918] 348 constant output(s), such as tie_shared_1406/L_HI, hold too many pins or too much wire and were left so.

Setting dont_touch on subsets showed that the 348 are the nets with memory
pins, including nets with a single pin 20 um from the tie cell; no net of
standard cells only was flagged. The router asks for sharper edges at
memory inputs and for a guard on reset pins, neither of which a constant
needs, so the tie nets stay dont_touch.

The tie check of trial 6 found 127 pins farther than 40 um from their tie
cell, up to 91 um: the repairs had moved the loads after the groups were
made (``u_latency.jitter_stream[2]`` 99 um along its row), and the stitch
stage's lockup latch ties stood 152 um from their latches. Settling the
ties before each detailed placement, with a far load joining the nearest
tie of the same value with room, brought trial 9 to 37.4 um at most;
trial 13, whose ECO stage repaired hold, ended one load at 40.1 um after
legalization, so the plan's distance is the reach plus the legalizer's
largest move (14 um), 45 um.

Transition limit
----------------

The folded flow's layout before the trials had 3,282 pins over 0.64 ns at
slow in g, 2,014 over 0.75 ns and 964 over 0.9 ns.
The limit cost 5,300 to 10,000 um2 of repeaters over 0.75 ns on each pair
of trials (2 and 3, 5 and 6, 7 and 8, 9 and 10) and left X with 0.14 ns
less setup at trial 10. The plan's rule, 10% of the launching clock's
period and at most 0.75 ns, gives 0.64 ns to ref_2g5 and tap_clk in x and
0.75 ns to the rest.

Margins and area
----------------

Slack spent on area (trial 4) and a negative margin before the trees
(trial 5) each gave more area, not less, and lower setup. Pricing area at
0.3% changed little (trial 7). Recovering setup above 0.35 ns on global
routes returned 7,300 um2 on a copy of trial 7's tree stage (0.64 to
0.51 ns of setup), and with it trial 9 came under the bound.

Extraction
----------

On trial 9 sign-off's timing (``--only slack,electrical``) gave G +0.496
ns and X +1.097 ns at slow and hold +0.105 ns, against the flow's +0.493,
+1.051 and +0.107 ns. Every endpoint of g and x was then timed with both
extractions on the same layout: the worst slack of every scene agreed
within 0.045 ns, but 24 endpoints differed by 0.10 to 0.11 ns. Comparing
the two SPEF files net by net showed sign-off's resistance above ours on
every net, by 300 to 900 Ohm on the longest (for example 963 against
1,380 Ohm on a clock leaf of the FIFO gates), with capacitance within
10 fF. The platform's estimate script sets the via layers to 2 Ohm a cut
in the database, every stage saves that, and the extraction reads it;
sign-off sets the technology's 20 Ohm a cut first. The ECO stage now does
the same.

Release run 1
-------------

Trial 14 went to a release run (commit 73f4909, a clean clone, ``make
signoff THREADS=8 SIGNOFF_FLAGS=--record``); its final DEF was trial 14's,
byte for byte. The command failed two checks of 29::

  clocks slew/g/typ_1p20V_25C 163.8 ps (at most 150), scan_lockup_2/GATE_N; 1 of 8541 pins over
  goals power_mw 55.04 (at most 54.8)
  SIGNOFF FAIL dlm (not signed off): 27 passed; failed: clocks, goals; not applicable: frozen, rebuilt

Every other check passed (setup G +0.596, X +1.032 ns at slow; hold
+0.110 ns; DRC 0; LVS clean), and the own checks passed but for the
delayed mode switch, which is listed.

- The lockup latch stood at the first flop of the next tree but hung on a
  leaf of the tree before, a long clock wire. The stitch stage now puts
  each latch by the last flop of the tree that clocks it; on trial 15 the
  latches' GATE_N slew at typical is 18 to 26 ps, and no clock input pin
  is over 119 ps.
- Power rose by 0.36 mW over release 1.3.1's 54.682 mW: the instance power
  of the clock buffers by 0.37 mW (223 buf_16 in the trees against 193)
  and of the repeaters by 0.76 mW, against 0.70 mW less in tie cells,
  fanout buffers and logic. Built on a copy of trial 14's placement, the
  clock tree stage gave 14.2 mW of clock power at the slow scale and
  13.3 mW on the platform's typical values, at the same activity (the
  run's) and placement estimates. The trees are now built on the typical
  values, and the repairs after them take the corner scale again. Trial
  15 then read 46.7 mW against 47.8 mW for trial 14 with the same
  activity, our typical extraction and the memories' access energy left
  out, where the command read 55.04 mW for trial 14.
- Trial 15's X setup, +0.914 ns, is set by the time counter's top bit
  (``u_timebase.time_now[37]``) at 6.4 ns; the crossings that set it at
  trial 14 stand at +1.00 ns and more.
