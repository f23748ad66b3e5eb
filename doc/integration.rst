Integration notes
=================

``dlm`` is handed to chip integration as one hard block of 2,384.16 x
1,500.66 um. The four receive taps and the two reference clocks enter on
the west edge, APB and the record stream leave on the east edge, and scan
is on the north edge. The block needs ref_1g, ref_2g5 and apb_clk from the
chip, and it forwards its core clock to the host's record receiver as
core_clk_out. What the block does at its ports and registers, with every
port budget and register table, is specified in Ports and registers. Its
structure and budgets are derived in Plan.

These notes describe the layout of the release named in the README and the
sign-off run given there.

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

Inside the block two glitch-free muxes form the tap and core clocks:

=====  =====================  ========================
Mode   tap_clk                core_clk, core_clk_out
=====  =====================  ========================
G      ref_1g, 125 MHz        ref_1g, 125 MHz
X      ref_2g5, 156.25 MHz    ref_2g5 / 2, 78.125 MHz
shift  scan_clk               scan_clk
=====  =====================  ========================

Both references must run at all times, because each mux hands over only
while both of its sources run, and rst_n returns the block to ref_1g through
that handover. The clock trees add duty-cycle distortion: with references
at exactly 50% duty, the low phase of tap_clk in X is 3.106 ns and that of
core_clk in G 3.902 ns at the slow corner (Open items).

Switching modes
~~~~~~~~~~~~~~~

Software selects G or X with MODE bit 0 (0 for G, 1 for X) and polls STATUS
until bit 1 is low, after which STATUS bit 0 shows the sources in use. Each
mux gates its old source off before it gates the new one on, so the switch
makes no phase shorter than the running clock's own. The clocks pause
during the handover, whose end STATUS shows. All four PCS ports must change
rate together.

Traffic in flight is treated as follows. Each tap drops the frame it is
receiving at the switch and ignores its pins for four tap cycles in the new
mode. Every event already in an event FIFO is kept and processed. The time
counter stops while tap_clk is stopped, so a latency measured across a
switch reads short by at most the pause. In the mode-switch simulation of
16 switches under traffic, the events lost were always fewer than the
frames in flight.

Resets and power-on
-------------------

Both resets are active low and asserted asynchronously. Either may be
asserted alone, and the effect of each is listed in Ports and registers,
section Resets.

=========  =====================================
Reset      Minimum low time
=========  =====================================
rst_n      1 us
apb_rst_n  8 apb_clk cycles (160 ns)
=========  =====================================

At power-on, rst_n and apb_rst_n are held low from the moment the supply is
up, with scan_mode and scan_en low, and the references and apb_clk must run
for at least the minimum low time before the resets are released. The two
may be released in either order. The mux state has no reset of its own and
settles to ref_1g through the handover while rst_n is low, within 13 ref_1g
cycles from any state in simulation. After rst_n rises the core runs its
initialization sweep of about 520 core cycles (4.2 us in G), and core
accesses end with PSLVERR until it is done.

Software start-up
~~~~~~~~~~~~~~~~~

#. Release both resets as above.
#. Read a core register (BIN_SHIFT) until the access ends without PSLVERR,
   which shows that the initialization sweep has finished.
#. For X, write MODE with 1 and poll STATUS until bit 1 is low.
#. Write BIN_SHIFT and AGE_TIMEOUT.
#. To start the time counter from a known value, write TIME_LOAD_LO and
   TIME_LOAD_HI, then CONTROL bit 1 while every tap is off, and wait until
   core accesses end without PSLVERR again.
#. Write TAP_ROLE to start the taps.

Interfaces
----------

The port budgets are those of Ports and registers. The hand-off SDC gives
each as an input or output delay that counts from a register clock pin of
the block near the mean arrival of its clock, so the chip's timer sees the
budget against the clock as it arrives inside the block.

- Taps: data and valid are sampled on tap_clk. They must arrive within 40%
  of the tap period after the reference edge (3.2 ns in G, 2.56 ns in X)
  and be held 0.5 ns.
- APB: every input may arrive 10 ns after the rising edge of apb_clk, and
  every output is valid 10 ns after it.
- Records: the host's receiver is clocked by core_clk_out and uses its
  rising edge. Except when rst_n falls, rec_valid and rec_data settle within
  50% of the core period after that edge at the pin, and rec_ready must
  arrive within 50% of the period after it. Both budgets have a minimum of
  0 ns at the pins, so the chip routes core_clk_out together with the
  record signals and keeps their skew small. A record moves on every rising
  edge at which rec_valid and rec_ready are both high. Records that find the
  8-entry FIFO full are dropped and counted in RECORD_DROPS, so
  back-pressure never stalls the engine. When rst_n falls, rec_valid falls
  asynchronously and rec_data may change at once, so the receiver must be
  reset with rst_n or take no record from that moment.

Scan
----

The block has 8 chains, from scan_in[i] to scan_out[i], of 1,067 or 1,068
flops each (8,537 flops), with 4 lockup latches where a chain passes between clock trees.
scan_mode is held high for the whole test. It sends scan_clk into every
clock tree and lets the reset pins drive the flops directly. scan_en is
high to shift and low to capture. scan_clk runs at 40 ns, and scan_in,
scan_en and scan_out have 16 ns each way. Both ends of every chain are on
the north edge. In functional use scan_mode and scan_en are held low.

Floorplan, power and keep-out
-----------------------------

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

The block routes its signals on Metal1 to Metal5. Its grid is Metal1 rails,
Metal5 straps (1.2 um at a 75.6 um pitch) and TopMetal1 straps (2.2 um at a
75.6 um pitch) that run north-south across the block. VDD and VSS are the
TopMetal1 straps, and the chip connects to them from TopMetal2. TopMetal2
holds nothing of the block and belongs to the chip.

At sustained traffic in G (four taps at the line rate of header-only
probes, every lookup matched) the block draws 53.9 mW at the typical
corner, about 45 mA on each of VDD and VSS at 1.2 V, and 46.6 mW in X at
one event per three core cycles. Both figures include the memories' access
energy that the timer leaves out (see the sign-off configuration). Its own
static IR drop is 0.21% of the supply in G and 0.24% in X, from the
TopMetal1 pins, fed over every strap. The specification
allows 3% per rail for the whole chip, so the chip's share is what remains
after the block's.

A keep-out of 200 x 150 um is centred on the south edge (x from 1,092.08
to 1,292.08 um, y up to 150 um) for the chip's process and temperature
monitor. It holds no cell, wire or grid shape of the block on any layer,
and the abstract is open there on every layer, so that the monitor can be
placed inside and routed from the south.

Hand-off views
--------------

``make handoff`` builds every view from the final layout into
``build/handoff`` and writes ``manifest.txt`` with each file's size,
SHA-256 and the commit it was built from, and ``make check-views`` checks
them. No view is committed. The ports, pins and outline are those of
every release since 1.1, so the LEF's pins and the pin order are the same.
The spare cells are inside the abstract's obstruction and appear in both
netlists; the outputs of the free ones are open.

==================  ==========================================================
View                How it is made
==================  ==========================================================
dlm.gds             the final routed layout streamed with the kit's cell and
                    SRAM layouts
dlm.lef             the router's abstract of the final layout, obstructed on
                    Metal1 to TopMetal1 except in the keep-out, signal pins on
                    the edges and layers of the pin order, VDD and VSS on the
                    TopMetal1 straps, nothing on TopMetal2
dlm.v               routed netlist without fill, decap and tap cells, for
                    simulation and timing (antenna diodes stay, since the
                    SPEF connects them)
dlm_lvs.v           routed netlist with every cell and its supply
                    connections, for LVS
dlm_{slow,typ,      the sign-off run's extraction of the final layout, copied
fast}.spef          only when the layout that sign-off read is the final one
dlm_{g,x,shift}     each mode's constraints written from the layout in a
.sdc                session of its own, needing no other file
dlm_{mode}_         one timing model per mode and corner, each written in a
{corner}.lib        session of its own with that corner's SPEF and the mode's
                    SDC without the input driver
dlm.pins            the committed pin order, headed by the PCS order of the
                    west edge
==================  ==========================================================

The Liberty models already include the block's clock tree and its 5% OCV
derate in their setup and hold arcs. Read them with propagated clocks and
the chip's own derates; with ideal clocks, the timer adds the clock tree
again.

In X the record registers run on ref_2g5 divided by two, which a Liberty
model cannot describe, so the X models relate the record port to ref_2g5
and carry an arc from ref_2g5 to core_clk_out (rising edge), taken from the
timer on the full layout. To time the record port in X from the models, the
chip adds:

- core_clk_out as a generated clock of ref_2g5, divided by 2, at the pin;
- a multicycle of 2 for setup and 1 for hold, with ``-start`` from ref_2g5
  to core_clk_out and with ``-end`` from core_clk_out to ref_2g5;
- a clock uncertainty from core_clk_out to ref_2g5 of 0.384 ns for setup
  and 0.05 ns for hold, the constraints' 3% of the 12.8 ns core period.

The models cannot see the clock path that the record registers and
core_clk_out share, so the record slack that they give is lower than the
full layout's by that path's credit: 160 ps at slow and 69 ps at fast in X,
102 and 46 ps in G.

``make check-views`` reads the LEF back against the RTL ports, the pin
order and the keep-out, and compares the models at slow and fast with the
full layout under the same parasitics: the setup and hold of a tap input,
apb_prdata, rec_data and rec_ready, and the arrival of core_clk_out at its
pin, in G and X, were within 4 ps of the full layout (without its credit),
against a tolerance of 20 ps. It also compares every instance of
dlm_lvs.v, with its master, and every pin's net, supplies and ports
included, with the final DEF in both directions.

The 8-stream part dlm8
----------------------

dlm8 is the same engine at 8 tracked streams, for a chip that needs the
smaller block. It keeps the module name ``dlm``, its ports, port budgets,
clocks, modes, pin order, edges and layers, and it is a part of its own
(``make ... PART=dlm8``, views in ``build/dlm8/handoff``), so a chip holds
one or the other. What differs:

==================  ===============================  ===============================
Item                dlm                              dlm8
==================  ===============================  ===============================
outline             2,384.16 x 1,500.66 um           2,254.56 x 1,417.50 um
keep-out (x)        1,092.08 to 1,292.08 um          1,027.28 to 1,227.28 um
pin places          flow/dlm.pin_places              flow/dlm8.pin_places
histogram memories  2 x 2P 512x32                    2 x 2P 256x32
STREAMS             16                               8
histogram words     512 each, 0x1000 and 0x2000      256 each
statistics words    128 at 0x3000                    64
==================  ===============================  ===============================

The pins keep dlm's order and spacing on each edge. The west pins stand
around the die's mid-height, so they sit 41.58 um lower than on dlm; the
east pins stand at the same heights and the north pins at the same x. On
dlm8 every histogram and statistics word of streams 8 to 15 ends with
PSLVERR, as for any unmapped word, and events of those streams count as
untracked. Software tells the parts apart by STREAMS. The figures of dlm8's
release run are in runs/signoff_release_1_6.rst.

What the chip must not do
-------------------------

- Route over the block on any layer other than TopMetal2.
- Place or route anything in the keep-out other than the monitor and its
  connections.
- Stop ref_1g or ref_2g5, or assert a reset for less than its minimum
  length.
- Change the rate of one PCS port without the others.
- Drive scan_mode or scan_en high outside scan test.

Open items
----------

- With the layout's delays, the steady low phase of the faster clock on
  each tree is shorter than half the input period by the clock path's
  duty-cycle distortion: tap_clk 3.106 ns in X and core_clk 3.902 ns in G
  at the slow corner, against 3.2 and 4.0 ns. No switch makes a shorter
  phase. The chip's timing of the block's ports is not affected, since the
  timer sees the same distortion, but a reference whose duty cycle is
  below 50% adds to it.
- The models leave out exceptions that end at a port (the bounds on
  scan_out in G and X, and on the functional outputs in shift), so those
  arcs may be tighter than the block's constraints.
- The typical-corner models have not been checked by the project.
  ``dlm_lvs.v`` is compared with the final DEF by name, but the project
  does not run LVS of it against the GDS.
