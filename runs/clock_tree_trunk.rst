Clock trees on the core_clk trunk
=================================

The core_clk sinks start on one root net behind the core mux. The tree
stage moves each of them onto the trunk: sinks in a macro channel to the
branch of that channel, the others to the nearest tap on the Metal5
spine. The tree builder then builds the trees below the taps, the
branches, the clock gates and the other clocks' muxes, with at most 8
sinks a cluster, and leaves the spine alone.

First trunk
-----------

The first spine had six sg13g2_buf_16 at 400 um, and the sinks hung on
the spine nets. Each spine stage cost 0.14 to 0.19 ns, so the spine alone
took 1.0 ns to its east end. Its wire costs little: a 400 um segment of
Metal5 adds about 5 ps. The tree builder built each net's tree on its own
and balanced none against another, so the core tree spread by about
1.4 ns, and hold repair needed 966 buffers.

The divided clock of x added 1.3 ns ahead of the core mux. Its flop drove
0.13 pF (the divider's own logic and a scan neighbour) with a slew of
0.82 ns::

  4    0.13    0.82    0.94    1.22 ^ u_clocks.divider$_DFF_P_/Q (sg13g2_sdfrbpq_1)

Changes
-------

- The spine has three buffers 800 um apart. Six tap buffers hang on it
  between them, and the branch buffers stand beside it, so that each
  spine net runs straight on Metal5.
- The divider is a sg13g2_sdfrbpq_2 that drives its test mux alone, and
  its other loads move behind a buffer. The synchronizers beside the mux
  gates move behind buffers too, so that the gates see only the test mux.
- The trees behind clock gates are built first. The nets that feed the
  gates are then built again, which lets their trees count the time
  behind each gate.
- Each early tap or branch gets sg13g2_buf_2 ahead of its buffer until it
  meets the latest one (a step of about 0.12 ns, three rounds).

==========================  ===========  ===========  ===========
Figure                      First trunk  Balanced     Balanced
                            (estimate)   (estimate)   (extracted)
==========================  ===========  ===========  ===========
core skew, g slow           about 1.4    0.488 ns     0.453 ns
core insertion, x slow      2.99 ns      2.401 ns     2.621 ns
tap skew, g slow                         0.244 ns     0.150 ns
hold buffers                966          177
==========================  ===========  ===========  ===========

The estimates are the own clock check on placement parasitics, the
extracted figures the same check on sign-off's parasitics of the first
routed layout (``signoff_first.rst``). Insertion in x is 0.08 ns inside
the limit of 2.7 ns, and the divider, mux and join take 1.2 ns of it.

Shift
-----

The first sign-off run failed hold and port skew in shift, where every
tree carries scan_clk. The tap tree, the APB tree and the synchronizers
of the mux inputs reached their flops up to 1.2 ns before the core tree.
They now start behind buffers of their own and are balanced with the
core taps in shift. scan_clk crossed the die from the north pins to the
APB test mux unbuffered (2.9 ns), and is now buffered by the tree
builder. The repairs load the shift mode as well.
