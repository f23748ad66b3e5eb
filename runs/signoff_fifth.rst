Fifth sign-off: the first run from an empty build folder
=========================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh checkout
of commit ea7db67 with an empty build folder, so every stage from
synthesis to GDS was rebuilt. The ECO stage now starts from the routed
design and its own extraction alone. It found nothing to repair and passed
the routed DEF on unchanged. The whole target took 49 minutes on 8 threads
(flow 3, the command 43, the own checks 3)::

  SIGNOFF FAIL dlm (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
  fail pending/*: nothing fails under the pending row dlm:record: remove the row
  note: 17 figures were written to runs/signoff.csv, not compared

Every check of the command passed but record, which failed only because
the pending row for the missing record still stood once the run had
written it. The row was removed and the written ``runs/signoff.csv`` was
committed.

Same layout from two build folders
----------------------------------

The final DEF of this run and that of the long-lived build folder, which
had run every stage before and then only the changed ECO stage, are the
same file, and equal to the fourth run's layout::

  355448ddd9b997e4429e0ac25765b9dbd7af936e32045f6592e04641937747bf  empty folder, build/flow/10_eco.def
  355448ddd9b997e4429e0ac25765b9dbd7af936e32045f6592e04641937747bf  long-lived folder, build/flow/10_eco.def

Synthesis and every stage DEF from the floorplan on also matched between
the two folders.

Margins
-------

==========================  ============  ==========================
Figure                      This run      Fourth run
==========================  ============  ==========================
setup g, slow               +0.264 ns     +0.264 ns
setup x, slow               +0.819 ns     +0.819 ns
hold, fast (every mode)     +0.066 ns     +0.066 ns
core insertion, X, slow     2.603 ns      2.603 ns
core skew, slow             0.394 ns      0.394 ns
==========================  ============  ==========================

The three worst paths of each kind (``scripts/worst_paths.py`` on the
run's timing reports):

=====  =====  =======  ====================================  ==========================================  =================================
Check  Mode   Slack    Start                                 End                                         Cause
=====  =====  =======  ====================================  ==========================================  =================================
setup  g      +0.264   scan_lockup_1                         g_fifo[3] entry 1 stored[47]                lockup latch to the next chain
                                                                                                         flop, half a cycle by design
setup  g      +0.419   u_pending.u_bank[3] SRAM              u_pending.u_bank[3].read_entry[9]           SRAM read, clock to output
setup  g      +0.444   u_pending.u_bank[3] SRAM              u_pending.u_bank[3].read_entry[10]          SRAM read, clock to output
setup  x      +0.819   g_fifo[3] entry 6 stored[90]          u_arbiter.grant_event[21]                   FIFO word crossing, bounded by
                                                                                                         its maximum delay
setup  x      +0.834   g_fifo[3] entry 6 stored[90]          u_arbiter.grant_event[51]                   same crossing
setup  x      +0.850   g_fifo[3] entry 6 stored[90]          u_arbiter.grant_event[5]                    same crossing
hold   g, x   +0.066   u_pending.u_bank[2].sweep_set[4]      u_pending.u_bank[2] SRAM address            SRAM address hold at fast
hold   g, x   +0.071   g_tap[0].u_tap.sfd_q                  g_fifo[0] entry 5 stored[84]                short path from tap to FIFO word
hold   g, x   +0.072   u_hist_jitter.read_addr[6]            u_hist_jitter SRAM address                  SRAM address hold at fast
=====  =====  =======  ====================================  ==========================================  =================================

The worst setup path of g runs from a lockup latch, which opens on the low
phase of its clock, into the first flop of the next chain segment. In g it
is a functional half-cycle path that only scan uses; the worst path of the
function proper is the SRAM read of a pending bank at +0.419 ns.

Own checks
----------

The own checks of commit ea7db67 ran on the same layout with the run's
parasitics::

  SCAN PASS  8 chains, 8523 flops, lengths 1065 to 1066, balance 0.09% (limit 5.0%), lockup latches 4
  XCHECK PASS  netlist_g: mode g, every output known from the release of the resets to 6310 ns
  XCHECK PASS  netlist_x: mode x, every output known from the release of the resets to 14730 ns
  MODESWITCH PASS  16 switches, shortest tap_clk 3.200 ns, core_clk 4.000 ns, core_clk_out 4.000 ns
  CLOCK PASS  skew within 0.6 ns and insertion within 2.7 ns in g and x at slow and fast
  CURRENT PASS  every supply segment within the technology LEF's DCCURRENTDENSITY

The delayed mode-switch and scan-shift checks were not yet part of that
commit's own checks. They are recorded in ``checks_modeswitch.rst``.
