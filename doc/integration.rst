Integration notes
=================

``dlm`` is handed to chip integration as one hard block. The four receive
taps and the two reference clocks enter on the west edge, APB and the record
stream leave on the east edge, and scan is on the north edge. The block
needs ref_1g, ref_2g5 and apb_clk from the chip, and it forwards its core
clock to the host's record receiver as core_clk_out. What the block does at
its ports and registers is specified in Ports and registers, and its
structure and budgets in Plan.

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - View
     - Content
     - Available
   * - pin order
     - pins per edge in order, the committed file that the floorplan reads
     - now
   * - SDC
     - one file per mode (g, x, shift), with the port budgets
     - now
   * - netlist
     - Verilog, synthesized and placed
     - flow through placement, routed with the first full pass
   * - LEF
     - outline, pins, obstructions and the TopMetal1 supply pins
     - first full pass
   * - Liberty
     - one timing model per corner (slow 1.08 V 125 C, typical, fast) and
       per mode (g, x, shift)
     - first full pass
   * - SPEF
     - parasitics per corner
     - first full pass
   * - GDS
     - the layout merged with the kit's cells and the SRAM macros
     - first full pass

The pin order and the SDC are committed files. The Makefile builds the
other views from a clean checkout. The flow through global placement,
which CI runs on every change, gives the placed netlist. ``make signoff``
rebuilds the block to GDS, writes the routed netlist, LEF, Liberty and SPEF
and runs the sign-off checks. Until the first full pass, the outline is the
estimate of Plan, section Floorplan.

Pins and supplies
-----------------

=====  ======  =====  ========================================================
Edge   Layer   Pins   Order
=====  ======  =====  ========================================================
west   Metal3  79     north to south: tap0, tap1, ref_1g, ref_2g5, rst_n, tap2,
                      tap3, each tap's pins together (PCS pin order)
east   Metal3  154    north to south: APB, records, apb_clk, apb_rst_n,
                      core_clk_out
north  Metal4  19     west to east: scan_clk, scan_mode, scan_en, scan_in,
                      scan_out
=====  ======  =====  ========================================================

The block routes its signals on Metal1 to Metal5. VDD and VSS are the
TopMetal1 straps that run north-south across the block, and the chip
connects to them from above. TopMetal2 belongs to the chip.

A keep-out of 200 x 150 um is centred on the south edge for the chip's
process and temperature monitor. The block leaves it free of cells, routing
and grid on every layer.

Clocks
------

=========  ===========  ===============================================
Clock      Frequency    Required
=========  ===========  ===============================================
ref_1g     125 MHz      always running, also in X and during rst_n
ref_2g5    156.25 MHz   always running, also in G and during rst_n,
                        asynchronous to ref_1g
apb_clk    50 MHz       always running, asynchronous to both references
scan_clk   25 MHz       in scan test only, may be stopped otherwise
=========  ===========  ===============================================

Both references must run at all times, because each clock mux hands over
only while both of its sources run, and rst_n returns the block to ref_1g
through that handover.

core_clk_out is the core clock at the east pin, 8.0 ns in G and 12.8 ns in
X. Across a mode switch it pauses and changes its period, with no phase
shorter than 4.0 ns. In shift it carries scan_clk and has no function.

The host's record receiver is clocked by core_clk_out and uses its rising
edge. The block's record outputs settle within 50% of the period after that
edge at the pin, and rec_ready must arrive at the pin within 50% of the
period after it. Both budgets have a minimum of 0 ns at the pins, so the
chip routes core_clk_out together with the record signals and keeps their
skew small.

Record interface
----------------

A record moves on every rising edge of core_clk_out at which rec_valid and
rec_ready are both high, and rec_data is held while rec_valid is high and
rec_ready low. Records leave in match order through an 8-entry FIFO.
Back-pressure never stalls the engine. A record that finds the FIFO full is
dropped and counted in RECORD_DROPS. rec_valid is low while rst_n is
asserted. The record format is in Ports and registers, section Record
stream.

Resets
------

Both resets are active low and asserted asynchronously. Either may be
asserted alone, and the effect of each is listed in Ports and registers,
section Resets.

=========  =====================================
Reset      Minimum low time
=========  =====================================
rst_n      1 us
apb_rst_n  8 apb_clk cycles (160 ns)
=========  =====================================

The clocks must run during a reset. After rst_n rises the core runs its
initialization sweep of about 520 core cycles (4.2 us in G), and core
accesses end with PSLVERR until it is done.

Mode switching
--------------

Software selects G or X with MODE bit 0 (0 for G, 1 for X) and then polls
STATUS until bit 1 is low, after which STATUS bit 0 shows the sources in
use. All four PCS ports must change rate together. The taps drop a frame
that is being received at the switch and keep the events already taken.

Software start-up
-----------------

#. With ref_1g, ref_2g5 and apb_clk running and scan_mode and scan_en low,
   hold rst_n and apb_rst_n low for at least their minimum lengths, then
   release them.
#. Read a core register (BIN_SHIFT) until the access ends without PSLVERR,
   which shows that the initialization sweep has finished.
#. For X, write MODE with 1 and poll STATUS until bit 1 is low.
#. Write BIN_SHIFT and AGE_TIMEOUT.
#. To start the time counter from a known value, write TIME_LOAD_LO and
   TIME_LOAD_HI, then CONTROL bit 1 while every tap is off, and wait until
   core accesses end without PSLVERR again.
#. Write TAP_ROLE to start the taps.

Scan
----

The block has 8 scan chains, from scan_in[i] to scan_out[i], of about 1,200
flops each (estimate). scan_mode is held high for the whole test. It sends
scan_clk into every clock tree and lets the reset pins drive the flops
directly. scan_en is high to shift and low to capture. Inputs and outputs
have 16 ns each way of the 40 ns scan period. In functional use scan_mode
and scan_en are held low.

IR drop
-------

The specification limits the static IR drop to 3% of the supply per rail.
The block uses the whole 3% from its TopMetal1 pins to its cells and
macros. Drops add in a hierarchy, so the chip must keep its own drop, from
the pads to those pins, within a budget of its own on top of the block's.

What the chip must not do
-------------------------

- Route over the block on any layer other than TopMetal2.
- Place or route anything in the keep-out other than the monitor and its
  connections.
- Stop ref_1g or ref_2g5, or assert a reset for less than its minimum
  length.
- Change the rate of one PCS port without the others.
- Drive scan_mode or scan_en high outside scan test.
