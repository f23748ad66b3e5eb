Second sign-off: the layout's own misses
========================================

The layout was rebuilt with the fixes of ``signoff_first.rst``:

- a macro halo of 3 um, for NW.b1 beside the upper pending banks;
- the shift mode loaded in the clock, placement and routing repairs;
- the tap tree, the APB tree and the synchronizers of the mux inputs
  behind buffers of their own, balanced with the core taps in shift;
- scan_clk given to the tree builder, which buffers its wire across the
  die to the APB test mux (it had taken 2.9 ns unbuffered);
- tree roots over the fanout limit parted into groups behind buffers;
- a buffer at every data port;
- the crossing entries of the FIFOs, the APB handshake, the time load and
  the tap roles.

Every layout check then passed, bar the crossings: drc (0 markers),
lvs, routing, antennas, grid, placement, electrical, clocks and slack.

====================  ===========  ===========  ===========
Slack                 slow         typical      fast
====================  ===========  ===========  ===========
setup g               +0.132 ns    +0.620 ns    +0.903 ns
setup x               +0.658 ns    +2.270 ns    +2.553 ns
hold g, x and shift   +0.189 ns    +0.133 ns    +0.058 ns
====================  ===========  ===========  ===========

Port skew fell to 0.151 ns. Utilization was 57.0% and wire length 3.00 m.

Two crossing faults remained::

  fail synchroniser/g_fifo[*].u_fifo.rd_gray: ... stage 1 of 2 (g_fifo[2].u_fifo.u_sync_rd_alive.stage1)
  must feed one flip-flop of its own clock and nothing else, and feeds
  g_fifo[2].u_fifo.u_sync_rd_alive.stage2, scan_lockup_2
  fail unlisted/g: 84 crossings with no [[crossing]] entry: rec_ready (ref_1g) to
  u_record.write_pointer[2] (core_clk) ...

A scan chain left two clock trees through the first stage of a
synchronizer, so that stage also drove a lockup latch. The stitching now
ends no tree's part of a chain on a first stage. The record port is timed
against core_clk_out, which the crossing search traces to the reference
clock behind the core mux, and is now listed with that reason. A run of
crossings, slack, electrical and clocks alone on the new layout passed
crossings, but read one setup path of g at the slow corner at -0.003 ns::

  fail setup/g/slow_1p08V_125C: -0.00258 ns (at least 0), u_stats.apply_stream[0]$_DFF_P_/Q
  to u_stats.written[0][27]$_DFF_P_/D; 1 of 17645 endpoints miss

Our own extraction had read +0.091 ns on that layout, so the repairs and
the ECO stage now keep 0.1 ns of setup in hand. On the next layout the
ECO stage found +0.097 ns, repaired to +0.10 ns and routed its changes
with no marker.

The failures of the bench (every test stops on an unanswered APB access
after the APB slave changed), and with it coverage, gatesim, mutants,
power, IR drop and the throughput goal, lie outside the layout and stand
in ``signoff/pending``.
