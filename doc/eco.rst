ECO of release 1.3.1
====================

Release 1.3.1 adds ``DUPLICATE_RECORDS_OFF`` (BIN_SHIFT bit 16), which
keeps duplicate matches out of the record stream, and reads ID as
0x444C_4D03 (Ports and registers, section Duplicate records). Everything
else is release 1.3's.

The change is folded into the sources from release 1.4 on, where the field
is an ordinary register on the scan chains. The patches, make rules and
sign-off configuration that this page names are those of commit 8450cd7,
from which release 1.3.1 builds.

Release 1.3's base layers stand as the reference for this change, so it is
made in the metal layers alone, from the spare cells that release 1.3
placed (Plan, section Spare cells). Release 1.3's RTL, testbench,
constraints and layout scripts stay as they are, and make still rebuilds
its final database exactly. The RTL and test changes are patches in
``eco/``, which make applies to copies in the build folder. The layout
change is a stage of its own on release 1.3's final database.

RTL change
----------

==================  ======================================================
Unit                Change
==================  ======================================================
register block      ``duplicate_records_off`` beside the two shift fields,
                    written through the same clock gate and loaded with 0
                    through it in reset; read back as BIN_SHIFT bit 16
top level           ``record_offered`` is ``record_valid`` without a
                    duplicate while the field is set, and feeds the record
                    FIFO in place of ``record_valid``
APB end             ``ID_VALUE`` 0x444C_4D03
==================  ======================================================

The record FIFO decides its drop from the offered record, so a duplicate
that is held back is not counted in ``RECORD_DROPS``. The counters take
their inputs ahead of the change and are unchanged.

Netlist edits
-------------

The edits are found by query in release 1.3's routed netlist, by the
register, clock gate and port names that synthesis keeps and by the
structure of their cones (``scripts/eco_edits.py``). Every select and
valid net that an edit reads is proved by its truth table over the
registers and ports that it depends on. A structure other than the one
expected stops the script. No start cell changes its master or its place.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Edit
     - Found as
     - Spare cells
   * - field register
     - D: the net on D of ``u_regs.time_load_low[16]`` (``req_wdata[16]``
       while not loading), which is also the D of
       ``u_regs.age_timeout[16]``. CLK: the leaf of the ``u_gate_bin_shift``
       clock gate with the fewest sinks. RESET_B: the tie-high net of a
       register on that leaf.
     - scan flop
   * - read-back
     - On D of ``u_regs.ack_rdata[16]``, the old D ORed with the field where
       the answer decodes BIN_SHIFT, as NAND2(NAND2(select, field), NOT old
       D). The select is the net that gates ``u_regs.jitter_shift[4]`` into
       the answer.
     - 2 NAND2, inverter
   * - record offered
     - NAND2(``result_valid``, NAND2(field, histogram not offered)) is the
       record not offered, where the histogram gate's output is high for a
       duplicate or no match. It replaces the inverted valid at the loads
       that end in ``u_record``, and its inverse replaces ``result_valid``
       at the drop counter's gate.
     - 2 NAND2, inverter
   * - ID bit 0
     - On D of ``u_apb.prdata[0]``, NOT NOR2(old D, ID select), where the
       select is the net that picks the ID word at the start of a transfer,
       found in the cone of ``u_apb.prdata[8]``.
     - NOR2, inverter

The read-back and ID edits OR a new term into an answer bit that was 0
wherever the term is 1 (BIN_SHIFT bit 16 and ID bit 0 read 0 in release
1.3), so they add exactly the new term. The record edit offers a record
where the match is valid and either not a duplicate or the field is
clear. That is nine spare cells.

Spare choice
------------

The spare groups hold one mux, AOI21, OAI21 and XNOR each, and two of the
other kinds. Using a kind that a group holds once, or both cells of a
pair, leaves a hole in the spare coverage (Plan, Spare cells): three
muxes left 1,532 cells beyond 170 um of a free mux. So the edits use only
NAND2, NOR2, inverters and the flop, at most one of a kind from each
group. Each cell comes from the nearest group, to the centre of the cells
that it joins (start cells, and spares taken before it), that still has a
free cell of its kind not yet taken by this change. The spare coverage check then runs with the used
spares out of the pool. The distances and the slack of every changed path
in every mode are in the run record.

The field register has no scan connection. Its scan enable and scan data
stay on their tie-low nets, so it captures D at every gated clock edge in
shift too, and the 8 chains keep their 1,067 flops each. Its output is
therefore not observed or controlled by scan, and a stuck-at fault on it
or on the inputs that it feeds escapes the scan test. That is a known
gap, and the floorplan and scan check counts the flop as off the chains.
Its clock is the gated clock of BIN_SHIFT, a leaf of the core tree behind
``u_regs.u_gate_bin_shift``, and the clock tree check measures its
arrival with the rest of the core tree.

Layout
------

- The stage opens release 1.3's final database and connects the spares by
  the edit list. No cell is added, moved, resized or removed, fill
  included.
- Only the nets whose pins change lose their wires. They are routed again
  by an incremental global route and a detailed route on Metal1 to Metal5,
  and the stage stops on any violation, open net or antenna.
- No timing repair runs. The stage stops on a negative slack in any scene
  or a new slew, load or fanout miss; a miss on a changed path would be
  mended with a spare buffer.
- A script compares the ECO's GDS with release 1.3's layer by layer and
  lists the layers that differ, the masks that the change would remake.
- The stage writes its own database, DEF, netlist and GDS.

Timing
------

The record path gains two NAND2 gates between the result register and the
record FIFO's enables, and the field register's output reaches the first
of them across the register block and the latency unit. Both are core clock paths of 8 ns in G, with about 5 ns of slack in
release 1.3. The read-back path gains two NAND2 gates ahead of the answer
register, which had 2.4 ns of slack. The ID path is in the APB domain,
whose period is 20 ns. The field register's D comes from the held APB
write data, a crossing that the constraints already bound by the core
clock's period.

Sign-off
--------

The ECO has a sign-off configuration of its own with the same locked
limits (``signoff/dlm_eco.toml``). Its design files are the patched
copies. Its ``[frozen]`` table starts from release 1.3's final layout,
keeps ports, pins, pin order, outline and base layers, and lists as
``layers`` the layers that a metal change must leave alone: the contacts
below the signal layers and TopVia1 upward. It excepts nothing, since no
item that it keeps sees the spares put to use. Its goals: no cell added, moved, resized or removed, and
G window power at most 54.8 mW by the same method as release 1.3. Its
equivalence check compares the ECO's netlist with a synthesis of the
patched RTL, and its RTL check with the patched RTL.

Tests
-----

The ECO's testbench is the locked top-level testbench with
``eco/tb.patch`` applied, and the four-state reset check takes
``eco/xcheck_tb.patch``. The model follows the field, and every record that
it expects is one that must arrive, one that must not (a duplicate while
the field is set), or one that may arrive (a duplicate in flight during a
write that changes the field). A duplicate whose egress frame starts after
a write has ended must follow the new value.

The test ``duplicate_records`` covers:

- read-back of BIN_SHIFT at reset, with every bit written, with the field
  alone and without it, after writes of the neighbouring registers and of
  the bits that hold no field;
- 20 us of replayed traffic with the field clear and 20 us with it set,
  each checked record by record and on every counter, statistics word and
  histogram bin that it used;
- 60 us of traffic with a BIN_SHIFT write every 1 to 3 us, most of which
  toggle the field, each read back;
- a record FIFO held full by ``rec_ready``, with duplicates arriving, once
  with the field set (RECORD_DROPS counts only the real matches) and once
  clear;
- a host clear, apb_rst_n alone and rst_n alone with the field set, with
  writes refused during the clear, the reset and the initialization
  sweep, and both resets together.

The sign-off command takes at most 12 bench runs, so the patched
``backpressure`` run starts with this test, which ``make eco-sim
ECO_RUN=duplicate_records`` also runs alone. ``make eco-sim-frozen`` runs
the patched bench on release 1.3's RTL and ``make eco-sim-locked`` the
locked bench on the patched RTL. Both must fail, the second only where the
specification changed: the ID in every run, and the read-back of BIN_SHIFT,
whose bit 16 the locked bench sets when it writes all ones, in
``reset_phases``.

The four-state reset check reads BIN_SHIFT after the resets and wants bit
16 known and 0; ``make eco-xcheck-case`` runs it on a copy of the patched
RTL whose field takes no value at reset, where it must fail.

``make eco-slack`` times both layouts as their sign-off runs exported and
extracted them, every endpoint in each mode and corner, setup and hold, and
compares them endpoint by endpoint. Endpoints in the fan-out of a touched
net are the paths through the change and are listed with both slacks; any
other endpoint that moves by more than 20 ps, or is in one layout only,
fails the comparison. ``make eco-slack-case`` takes 25 ps from one endpoint
outside the change, where the comparison must fail. ``make signoff`` runs
the comparison after both sign-off runs.

Known gaps of the tests: the exact core cycle at which the field changes
cannot be seen from the pins; resets and clears with duplicates in flight
are not tested; the test runs in G only; the field register is not
reached by scan.
