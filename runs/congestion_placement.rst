Congestion at placement
=======================

We global-routed the placed design on Metal1 to Metal5 with the router's
own layer settings to judge the floorplan, since routing is not yet part
of the flow. The first placement gave 9,819 tracks of overflow, and the
router named the channel between the histogram and statistics rows::

  [WARNING GRT-1285] 1362 nets must cross the edge of the area from (1123.2, 1137.6)
  to (2384.2, 1274.4) um, but at these settings the router counts 1076 tracks across it

The channel is closed by the core edge on the east and by the two macro
rows, whose own Metal1 to Metal4 are blocked, so every net enters by the
west mouth or one of the gaps between the macros of a row. Most of those
nets were constants: synthesis drove all the memories' mask, test and
delay pins from one tie cell each for 0 and 1.

- Each constant load now gets its own tie cell beside it before global
  placement (about 9,000 tie cells, 0.05 mm2).
- The gap between the two macros of each row grew from 40 um to 80 um,
  which the 40 um rule allows; the rows are now about 1,450 and
  1,490 um long.

==========================  ========  ========  ============  ========
Run                         Overflow  Hottest   Channel nets  WNS g
==========================  ========  ========  ============  ========
one tie cell, 40 um gaps    9,819     445%      1,362         +0.21 ns
own tie cells, 40 um gaps   5,915     312%      1,137         +0.21 ns
own tie cells, 80 um gaps   5,672     314%      fits          +0.22 ns
and density 0.55            4,661     286%      fits          -0.48 ns
==========================  ========  ========  ============  ========

The lower density was not kept, because it cost 0.7 ns in g. About 9%
of the die stays above the router's capacity, mostly on the vertical
layers (Metal2 and Metal4) below the statistics row, where the central
logic reaches up through the gap between the statistics macros. This is
left for the routing stage; detailed routing has not been tried.

Placed utilization rose to 54.9% with the tie cells, against 52 +- 3.
