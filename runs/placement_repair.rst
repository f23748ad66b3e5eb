Timing at placement
===================

The placement target is a WNS no worse than -0.40 ns in g and -0.32 ns
on tap paths in x, at the slow corner with scan flops, clock gates, 5%
OCV and uncertainty, with ideal clocks.

Without repair
--------------

The first placement ran only the placer's own timing weights. The main
mode ended at -3.67 ns. The worst paths were:

- ``u_regs.ack_rdata[2]`` (core_clk), -3.67 ns: the register read
  multiplexer of the core register block.
- ``u_stats.written[0][42]`` (core_clk), -1.55 ns: the statistics
  write-back data.
- ``u_pending.u_bank[2].sweep_set[1]``, -1.02 ns, and
  ``u_arbiter.grant_event[62]``, -1.02 ns.

The reset tree showed the cause: the placer's own buffering had left
chains of ten ``buf_1`` on ``core_rst_n``. We now let the placer weight
nets only (``-keep_resize_below_overflow 0``) and run ``repair_design``
and ``repair_timing`` after the chains are stitched, ahead of detailed
placement.

Repair in g alone
-----------------

With repair against the g constraints, g closed (about 0 ns), but x
showed -0.75 ns and -21.7 ns TNS, all on the crossing bound from the
event FIFO words to ``u_arbiter.grant_event``. In x that bound is the tap
period of 6.4 ns, against 8.0 ns in g, and repair had not seen it::

  u_arbiter.grant_event[76]$_DFFE_PP0P_/D    6.02    6.77   -0.75 (VIOLATED)

Repair in g and x
-----------------

Placement and repair now see g and x as two scenes at the slow corner.

=====  ===========  ===========  ============
Mode   WNS before   WNS after    Target
=====  ===========  ===========  ============
g      -3.67 ns     +0.21 ns     -0.40 ns
x      -0.75 ns     -0.07 ns     -0.32 ns
shift               +17.75 ns
=====  ===========  ===========  ============

Tap paths in x have +1.77 ns. In a later run the one endpoint left in x
(-0.07 ns) was the scan data pin of a tap synchronizer, which the timer
keeps checking although scan_en is held low. A false path to every scan
data pin in g and x cleared it, but it also lifted the crossing bounds on
the scan paths between domains, and the early sign-off run then failed
``crossings/g`` and ``crossings/x``, so we took it out again. Hold,
congestion and the clock tree were not looked at in these runs.
