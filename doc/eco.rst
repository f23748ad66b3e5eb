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
structure of their cones (``scripts/eco_edits.py``). A structure other
than the one expected stops the script. Each edit uses one free spare cell
and no start cell changes its master or its place.

=====================  ============================================  ==========================
Edit                   Found as                                      Spare cells
=====================  ============================================  ==========================
field register         D: the net on D of ``u_regs.time_load_low[16]``  scan flop
                       (``req_wdata[16]`` while not loading), which
                       is also the D of ``u_regs.age_timeout[16]``;
                       CLK: the leaf of the ``u_gate_bin_shift`` clock
                       gate with the fewest sinks; RESET_B: that leaf's
                       registers' tie-high net
read-back              on D of ``u_regs.ack_rdata[16]``, a mux that  mux
                       selects the field where the answer decodes
                       BIN_SHIFT; the select is the net that gates
                       ``u_regs.jitter_shift[4]`` into the answer
record offered         the inverted ``u_latency.result_valid`` and   mux, inverter
                       the inverted histogram valid (the gate that
                       also reads ``result_reordered`` and
                       ``result_first``) go to a mux selected by the
                       field; its output replaces the inverted valid
                       at the loads that end in ``u_record``, and an
                       inverter of it replaces ``result_valid`` at
                       the drop counter's gate
ID bit 0               on D of ``u_apb.prdata[0]``, a mux whose      mux
                       select and one input are the net that selects
                       the ID word at the start of a transfer, so it
                       ORs that net into the bit
=====================  ============================================  ==========================

Each mux stands in for an OR or an AND of one net with a select. Where the
select is high, the old function is 0 (BIN_SHIFT bit 16 and ID bit 0 read 0
in release 1.3), so the mux adds exactly the new term. A logic cell of
the kit other than those of the spare groups is never used, no cell is
added, and the tie cells of the used spares stay on their other inputs.

Spare choice
------------

Each edit takes the free spare of its kind whose group is nearest to the
centre of the pins that it joins. The read-back mux and the field
register come from the group nearest the register block's answer, the
record mux and inverter from one group near the latency unit's result
registers, and the ID mux from the group nearest ``u_apb.prdata[0]``. The
distances and the slack of every changed path in every mode are in the
run record.

The field register has no scan connection. Its scan enable and scan data
stay on their tie-low nets, so it captures D at every gated clock edge in
shift too, and the 8 chains keep their 1,067 flops each. It is a known
test gap. Its clock is the gated clock of BIN_SHIFT, a leaf of the core
tree behind ``u_regs.u_gate_bin_shift``, and the clock tree check measures
its arrival with the rest of the core tree.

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

The record path gains a mux between the result register's inverter and the
record FIFO's enables, and the field register's output reaches that mux
select across the register block and the latency unit. Both are core
clock paths of 8 ns in G. The read-back path gains one mux ahead of the
answer register. The ID path is in the APB domain, whose period is 20 ns.
The field register's D comes from the held APB write data, a crossing
that the constraints already bound by the core clock's period.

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
patched RTL; both must fail, the second only on the ID.
