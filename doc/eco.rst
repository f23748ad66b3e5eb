ECO of release 1.3.1
====================

Release 1.3.1 adds ``DUPLICATE_RECORDS_OFF`` (BIN_SHIFT bit 16), which
keeps duplicate matches out of the record stream, and reads ID as
0x444C_4D03 (Ports and registers, section Duplicate records). Everything
else is release 1.3's.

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

=====================  ============================================  ======================
Edit                   Found as                                      Spare cells
=====================  ============================================  ======================
field register         D: the net on D of ``u_regs.time_load_low[16]``  scan flop
                       (``req_wdata[16]`` while not loading), which
                       is also the D of ``u_regs.age_timeout[16]``;
                       CLK: the leaf of the ``u_gate_bin_shift`` clock
                       gate with the fewest sinks; RESET_B: the
                       tie-high net of a register on that leaf
read-back              on D of ``u_regs.ack_rdata[16]``: the old D   2 NAND2, inverter
                       ORed with the field where the answer decodes
                       BIN_SHIFT, as NAND2(NAND2(select, field),
                       NOT old D); the select is the net that gates
                       ``u_regs.jitter_shift[4]`` into the answer
record offered         NOR2(NOR2(inverted ``result_valid``, field),  2 NOR2, inverter
                       histogram valid) is the record not offered;
                       it replaces the inverted valid at the loads
                       that end in ``u_record``, and its inverse
                       replaces ``result_valid`` at the drop
                       counter's gate
ID bit 0               on D of ``u_apb.prdata[0]``: NOT NOR2(old D,  NOR2, inverter
                       ID select), where the select is the net that
                       picks the ID word at the start of a transfer,
                       found in the cone of ``u_apb.prdata[8]``
=====================  ============================================  ======================

The read-back and ID edits OR a new term into an answer bit that was 0
wherever the term is 1 (BIN_SHIFT bit 16 and ID bit 0 read 0 in release
1.3), so they add exactly the new term. The histogram valid is
``result_valid`` without a duplicate, so the record edit offers a record
where the match is valid and either not a duplicate or the field is
clear. That is nine spare cells.

Spare choice
------------

The spare groups hold one mux, AOI21, OAI21 and XNOR each, and two of the
other kinds. Using a kind that a group holds once, or both cells of a
pair, leaves a hole in the spare coverage (Plan, Spare cells): three
muxes left 1,532 cells beyond 170 um of a free mux. So the edits use only
NAND2, NOR2, inverters and the flop, at most one of a kind from each
group. Each cell comes from the nearest group, to the centre of the start
cells that its edit joins, that still has a free cell of its kind not yet
taken by this change. The spare coverage check then runs with the used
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
- No timing repair runs. A miss on a changed path would be mended with a
  spare buffer, and a miss elsewhere stops the stage.
- A script compares the ECO's GDS with release 1.3's layer by layer and
  lists the layers that differ, the masks that the change would remake.
- The stage writes its own database, DEF, netlist and GDS.

Timing
------

The record path gains two NOR2 gates between the result register's
inverter and the record FIFO's enables, and the field register's output
reaches the first of them across the register block and the latency
unit. Both are core clock paths of 8 ns in G, with about 5 ns of slack in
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
below the signal layers and TopVia1 upward. Only the spare cells put to
use are excepted. Its goals: no cell added, moved, resized or removed, and
G window power at most 54.8 mW by the same method as release 1.3. Its
equivalence check compares the ECO's netlist with a synthesis of the
patched RTL, and its RTL check with the patched RTL.

Tests
-----

The ECO's testbench is the locked top-level testbench with
``eco/tb.patch`` applied, and the four-state reset check takes
``eco/xcheck_tb.patch``. ``make eco-sim-frozen`` runs the patched bench on
release 1.3's RTL and ``make eco-sim-locked`` the locked bench on the
patched RTL. Both must fail, the second only where the specification
changed: the ID and the read-back of BIN_SHIFT, whose bit 16 the locked
bench sets when it writes all ones, and the records of duplicates that
the field then holds back.
