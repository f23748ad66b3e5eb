ECO of release 1.2
==================

Release 1.2 keeps a duplicate match out of the delay figures. A match that
the tracker finds duplicate still counts in ``DUPLICATES`` and still gives a
record, now with bits 57 and 56 both set, but it leaves both histograms, the
statistics and the stream's last latency as they are (Ports and registers,
section Latency, jitter and tracker). ID reads 0x444C_4D02. Everything else,
one event per three core cycles included, is as in release 1.1.

Release 1.1 is signed off with thin clock margins, and its clock tree moves
with small placement changes. So the change is made as an ECO on release
1.1's routed database: its RTL, top-level testbench and flow scripts stay as
they are, and make still rebuilds its final DEF exactly. The RTL and test
changes are patches in ``eco/``, which make applies to copies in the build
folder.

RTL change
----------

The tracker already finds a duplicate in its classify stage, for the
``DUPLICATES`` counter, and that stage lines up with the latency unit's
measure stage (the unit asserts this for the valid bits). The flag is
passed to the latency unit beside the reordered flag.

========================  ===================================================
Unit, stage               Change
========================  ===================================================
top level                 the tracker's duplicate flag goes to the latency
                          unit as ``track_duplicate``
latency, measure          ``measure_update`` is ``measure_valid`` without a
                          duplicate. It enables the stream's last latency
                          (the 16 clock gates of ``last_latency``), the
                          clock gate of ``last_known`` and the jitter valid
                          bit of the result stage
latency, result           ``result_reordered`` and ``result_first`` are each
                          also set by a duplicate, which gives the record's
                          pair 57 and 56
latency, outputs          the latency histogram and the statistics take
                          ``result_valid`` without that pair. The record
                          takes ``result_valid`` as before
APB                       ``ID_VALUE`` 0x444C_4D02
========================  ===================================================

No register is added. A stream that has a duplicate is already known to
the latency unit: both valid bits are cleared by the same resets and
clears, the first match after either is never a duplicate and sets both,
and a duplicate needs the tracker's bit set. So gating the ``last_known``
clock with ``measure_update`` changes no state that the design can reach,
and keeps one enable for all per-stream state of the unit.

What the units behind see:

- Latency histogram. A duplicate leaves a cycle without an update. An
  update of a bin after that gap meets the older update either in flight
  (forwarding) or written, as after any idle cycle. Merging applies only to
  back-to-back updates, so it never spans a duplicate.
- Jitter histogram. Its valid bit already leaves out a stream's first
  match; now it leaves out duplicates too.
- Statistics. A duplicate's frame has no ``upd_valid``, so its three cycles
  are free as in a frame without a match: a host read or a loss flush may
  take the first of them.
- Record FIFO. Unchanged: every match, duplicates included, writes one
  record, and a full FIFO drops it and counts it.
- Clock gates. The 17 gates above get the new enable. The gates of the
  match, measure and result stages keep theirs.

Netlist edits
-------------

The edits are found by query in release 1.1's routed netlist, by the
register, clock gate and port names that synthesis keeps, and are checked
against a synthesis of the patched RTL. The ECO adds cells in free sites
(filler sites) near their loads and moves no start cell.

======================================  =========================================  ==========
Edit                                    Found as                                   New cells
======================================  =========================================  ==========
duplicate flag                          the net on D of ``u_regs.duplicate_q``,    0
                                        which takes the tracker's flag unchanged
``measure_update``                      one cell from the flag and                 1
                                        ``u_latency.measure_valid``
last latency, last known, jitter        each load of ``u_latency.measure_valid``   0
valid                                   whose forward cone ends only on those
                                        clock gates and ``result_jitter_valid``
                                        moves to ``measure_update``; a load whose
                                        cone also ends elsewhere stops the ECO
``result_reordered``,                   an OR ahead of each D pin                  2
``result_first``
histogram and statistics valid          the load of ``u_latency.result_valid``     1
                                        whose cone ends only in
                                        ``u_hist_latency`` and ``u_stats``; its
                                        output takes the pair through one gate
ID bits 0 and 1                         in the D cones of ``u_apb.prdata[0]`` and  2
                                        ``[1]``, the net that decodes word 0 of
                                        the APB page (found by its truth table
                                        over ``apb_paddr[7:2]``) and the local
                                        read data bit that it selects
======================================  =========================================  ==========

That is six cells. The router and the repair may add buffers on the new
nets. The goal caps the cells added at 40.

Physical rules of the ECO:

- No start cell moves, is resized or is removed. Only the fillers under new
  cells are taken out, and the gaps around them are filled again.
- No register is added, so no clock gate is copied, no cell joins the clock
  tree and the scan chains keep their 1,067 flops each.
- Only the nets whose pins change are routed again, by an incremental
  global route and a detailed route of the whole block.
- The ECO writes its own database, DEF, netlist and GDS.

Timing
------

The duplicate flag is combinational from the tracker's classify registers
(the distance, the stream's window bit and its valid bit). Until now it
ended at one counter register. After the ECO it also reaches the latency
unit's two result registers, the jitter valid bit and the 17 clock gate
enables, which lie in the latency unit's region. The G period of 8 ns
holds these paths with room, since the same flag already reaches the
counter register and the reordered flag, of the same depth, reaches the
result stage. The clock gates' enables are timed against the gate's clock
pin, at the leaves of the tree.

Sign-off
--------

The ECO has a sign-off configuration of its own with the same locked
limits (``signoff/dlm_eco.toml``). Its ``[frozen]`` table starts from
release 1.1's final DEF and keeps ports, pins, pin order, outline, placement
and the clock tree. Its goals: no start cell moved, at most 40 cells added,
and G window power at most 54.8 mW (release 1.1's 54.27 mW plus 1%) by the
same method. Its equivalence and RTL checks prove the ECO's netlist against
the patched RTL.

Tests
-----

The ECO's testbench is the locked top-level testbench with ``eco/tb.patch``
applied. Its duplicates case covers a duplicate right after a stream's
first match, a duplicate of a reordered number (window bit set), a
duplicate between two updates of one histogram bin, a duplicate in a frame
where a loss flush is due, and a match after a duplicate whose jitter uses
the earlier latency. Through that sequence the bench reads the latency bin
of the updates around the duplicates over APB, back to back, and checks
every value against the model's counts before and after the read. The
latency unit's test is patched the same way.
