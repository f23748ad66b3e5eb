Congestion at global route
==========================

The placement of ``congestion_placement.rst`` still left 5,672 tracks of
overflow with the router's own layer settings. With the layer adjustments
that the routing stage is to use (0.65 on Metal2, 0.5 on Metal3, 0.15
above) it had 48,578, and the router gave up on it::

  [WARNING GRT-9012] 9% of the die asks for more than detailed routing can fill, up to 417%
  near (1670.4, 1051.2) um. With 19690 tracks over 115% and 9322 gcell edges short of free
  tracks (3.2 tracks a crowded gcell), it is unlikely to close

Cause
-----

We summed the overflow of the congestion report in squares of 100 um.
Four fifths of it was on the vertical layers, in two places: the shaft
between the pending pairs above the keep-out, and the statistics row. The
nets across the statistics row were counted from the placement: 1,668 nets
had pins both below the row and in the channel above it, and 1,409 of them
were scan data nets.

The chain order was meant as a serpentine over bands of 40 um, but the
two sorts in ``stitch.tcl`` were applied the wrong way round, so the last
(stable) sort was by x alone. Neighbours in a chain were therefore flops
at about the same x anywhere in the die's height, and every chain ran up
and down the die some thousand times. The sort by band is now the outer
one.

The placement showed a second fault. The placer filled the bank channels
with the sequence tracker (its median cell sat at y = 272 um, in the east
bank channel), and left the statistics pipeline below the statistics row,
away from the macro pins that face the channel.

Fix
---

- The scan chains are ordered band by band.
- Each macro channel is an exclusive region during global placement: the
  bank slices in the channel of their pair, the histogram and statistics
  pipelines in the channel between the rows. Registers go by name, and
  every other cell takes the unit that most of its neighbours have. The
  regions are removed after global placement, so that repair buffers can
  enter the channels.
- The pipelines of both rows come to 111,000 um2 of cells, which would
  fill the 120 um channel to 62%. The channel is now 160 um wide (47%),
  and the central band below it is 40 um lower.

========================  ==========  ===========  ==========  ==========
Run                       Overflow    Wire length  WNS g at    WNS g
                          (tracks)    (mm)         placement   at route
========================  ==========  ===========  ==========  ==========
chains sorted by x        48,578      6,738        +0.22 ns
chains by band            208         3,333        +0.22 ns    -2.75 ns
and channel regions       17          3,726        +0.42 ns    +0.44 ns
========================  ==========  ===========  ==========  ==========

All three runs used 0.65, 0.5 and 0.15 as above. With the router's own
settings the last two both reach zero overflow, the regions costing 12% of
wire length. We kept the regions because the run without them lost 3 ns at
global route, where its nets were led round the crowded channel mouths.
With 0.5 on Metal2 and 0.4 on Metal3 the overflow of the last run falls to
two tracks at the west mouth of the east bank channel, and these are the
settings of the routing stage.

Two faults of the placed design were mended on the way:

- The repairs had strung chains of up to 22 slew buffers along the core
  reset, and with the new placement its recovery check missed by 0.48 ns.
  scan_en and every reset net of over 64 loads now get a buffer tree from
  the tree builder before the repairs.
- Every pin was centred on the die edge, half outside the die. The pins
  are now placed inside the edge.

One path was left at -0.48 ns in x: a scan lockup latch clocked by tap_clk
into the scan data pin of an apb_clk flop. The crossing from tap_clk to
apb_clk was the only one without a bound, and it now has the tap period
like the others. Detailed routing was not tried in these runs.
