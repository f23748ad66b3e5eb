Ports and registers
===================

This note specifies what ``dlm`` shows at its ports and registers. It is the
reference for the testbench and the reference model, and it settles the
outcome wherever two requests can meet on one address or resource.

Times are given in units of the time counter (100 ps) unless a unit is named.
``N_STREAMS`` is the number of tracked streams: 16 in dlm and 8 in the
derivative dlm8, which STREAMS reads.

Ports
-----

West edge, in the PCS pin order from north to south.

=================  =====  ========  =================================================
Port               Dir    Clock     Function
=================  =====  ========  =================================================
tap0_rxd[15:0]     in     tap_clk   receive data, lane 0 in bits 7:0, lane 1 in 15:8
tap0_rxdv[1:0]     in     tap_clk   data valid per lane
tap0_rxer          in     tap_clk   receive error
tap1_*             in     tap_clk   as tap0
ref_1g             in               125 MHz reference, G mode source
ref_2g5            in               156.25 MHz reference, X mode source
rst_n              in               engine reset, active low, asynchronous
tap2_*, tap3_*     in     tap_clk   as tap0
=================  =====  ========  =================================================

East edge.

=================  =====  ============  =============================================
Port               Dir    Clock         Function
=================  =====  ============  =============================================
apb_clk            in                   host bus clock, 50 MHz
apb_rst_n          in                   host bus reset, active low, asynchronous
apb_paddr[15:0]    in     apb_clk       byte address, bits 1:0 ignored
apb_psel           in     apb_clk       APB3
apb_penable        in     apb_clk       APB3
apb_pwrite         in     apb_clk       APB3
apb_pwdata[31:0]   in     apb_clk       APB3
apb_prdata[31:0]   out    apb_clk       APB3
apb_pready         out    apb_clk       APB3, low for wait states
apb_pslverr        out    apb_clk       APB3 error response
core_clk_out       out                  core_clk forwarded, 8.0 ns in G, 12.8 ns in X
rec_valid          out    core_clk_out  record valid
rec_ready          in     core_clk_out  record accepted
rec_data[63:0]     out    core_clk_out  record
=================  =====  ============  =============================================

North edge: ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``. In functional use ``scan_mode`` and ``scan_en`` are held
low, ``scan_clk`` may be stopped and ``scan_out`` carries no function.

Taps
----

In G mode each tap receives one byte per cycle on lane 0 (``rxd[7:0]``,
``rxdv[0]``), and lane 1 is ignored. In X mode each cycle carries two bytes,
lane 0 first in time, each qualified by its own ``rxdv`` bit.

A frame starts where ``rxdv`` rises after at least one idle byte time. It
carries a preamble of 0x55 bytes (possibly none), the start frame delimiter 0xD5,
then destination and source address (12 bytes), the EtherType, the 16-bit
stream ID and the 32-bit sequence number, all most significant byte first.
A frame whose first byte after the preamble is not 0xD5, or whose EtherType
is not 0x88B5, gives no event. A frame with ``rxer`` high in any tap cycle
that carries one of its bytes, up to its last sequence byte, gives no event.
``rxer`` outside a frame is ignored. After a frame, good or bad, the next one
starts only after an idle byte time. Bytes after the sequence number,
the frame length and the FCS are not checked.

The tap stamps the start frame delimiter. The timestamp is the time counter
value of the tap cycle in which the 0xD5 byte is at the pins, plus half a tap
period (32) when it arrives in lane 1 in X mode. The time counter is 48 bits
wide and advances by 80 per tap cycle in G mode and by 64 in X mode, so an
interval between two stamps is exact in both modes. Stamping takes three tap
cycles from the pins in both modes. The event is written to the tap's event
FIFO two tap cycles after its last sequence byte is at the pins.

Each tap has a role (register ``TAP_ROLE``): off, ingress or egress. The role
is sampled at the start frame delimiter. A tap that is off gives no events.
Ingress events insert into the pending table, egress events look it up.
A TAP_ROLE write does not disturb a tap whose role it keeps. Every frame
whose start frame delimiter reaches the pins 100 ns or more after the write
ends, or after apb_rst_n falls, follows the new roles. An earlier one may
follow the old or the new.

An event whose stream ID is ``N_STREAMS`` or more is untracked. It takes an
arbitration frame, is counted in ``UNTRACKED`` and has no other effect.

Each event FIFO holds 8 events. An event that finds its FIFO full is
dropped, and the next event written carries the number of drops since the
last written event, saturating at 15. The core adds it to ``FIFO_DROPS``.
Drops after the last event written are counted only once a later event is
written. Drops carried by an event that a clear discards are not counted.
Drops still waiting at a tap are counted with its next event, also after a
clear.

Pending table
-------------

Each tracked event has a signature made of a set index and a tag::

    set = seq[8:0] ^ seq[17:9] ^ seq[26:18] ^ {seq[31:27], stream[3:0]}
    tag = seq[29:9]

The table has 512 sets of four ways, one way per bank. An entry holds a
valid bit, the stream, the tag and timestamp bits 37:0.

=====================================  ====================================================
Event                                  Outcome
=====================================  ====================================================
insert, a way free                     written in the lowest free way, ``INGRESS_EVENTS``
insert, all four ways valid            the victim way is evicted: loss on its stream,
                                       ``EVICTIONS``; the new entry replaces it,
                                       ``INGRESS_EVENTS``
lookup, valid way with equal tag       lowest such way: entry invalidated, match,
and stream                             ``EGRESS_EVENTS``, ``MATCHES``
lookup, no such way                    ``EGRESS_EVENTS``, ``UNMATCHED``
sweep, entry aged                      entry invalidated, loss on its stream, ``AGED``
=====================================  ====================================================

The victim is the way named by a 2-bit eviction counter, which starts at 0
after reset and after a clear and steps by one after each eviction.

Each bank sweeps its 512 sets in order. In each arbitration frame it either
reads the next entry or writes the invalidate of the entry it found aged in
the frame before, so a pass over the table takes at least 1,536 core cycles.
While ``AGE_TIMEOUT`` is zero the sweep still steps through the sets in the
same frames but does not read them (an invalidate found before is still
written), and a set whose slot passes then is judged on the next pass.
An entry is aged when
``AGE_TIMEOUT`` is not zero and

    ``(coarse_now - ts[37:12]) mod 2^26 > AGE_TIMEOUT``

where ``coarse_now`` is bits 37:12 of the time counter as seen by the core
(up to four core cycles late). An entry is counted exactly once, as matched,
evicted or aged. An aged entry is counted when the sweep reads it. From then
until the sweep's invalidate is written, an event that reads the entry sees
it as invalid: a lookup does not match it, and an insert may take its way.
The sweep's invalidate is always written before the event's own write in
that frame, so it never removes an entry that an event wrote. An entry that an event writes
(by a match or an eviction) in the frame in which the sweep reads it is not
aged by that read.

Latency, jitter and tracker
---------------------------

A match gives the latency ``(egress_ts - ingress_ts) mod 2^38``, clipped to
0xFFFF_FFFF. Latencies down to three core cycles (24 ns in G, 38.4 ns in X)
are measured: a lookup whose start frame delimiter reaches the egress pins
at least that long after its ingress copy's reaches the ingress pins finds
the entry (a delimiter in lane 1 counts half a tap period late, as in its
timestamp). Shorter paths are outside the specification.

Jitter is ``|latency - last|``, where ``last`` is the latency of the
stream's previous match that was not a duplicate. The first match of a stream after reset or a clear sets ``last``
and gives no jitter update.

Each value is binned as the position of the leading one of
``value >> SHIFT``, where SHIFT is the histogram's field of ``BIN_SHIFT``;
a shifted value of 0 or 1 goes to bin 0.

The tracker keeps for each stream a valid bit, the highest sequence number
seen and a 32-bit window of the sequence numbers received at and below it.
For a match with sequence number ``q`` and ``d = (q - highest) mod 2^32``:

=================================  ===================================================
Case                               Outcome
=================================  ===================================================
stream not valid                   valid set, highest = q, window = 1
d = 0                              duplicate: ``DUPLICATES``
1 <= d <= 2^31 - 1 (ahead)         window shifted left by d with bit 0 set, highest = q
d >= 2^31, b = -d < 32, bit b set  duplicate: ``DUPLICATES``
d >= 2^31, b = -d < 32, bit b      reordered: bit b set, REORDER of the stream
clear
d >= 2^31, b >= 32                 reordered: REORDER of the stream
=================================  ===================================================

A match that the tracker finds duplicate still counts in ``DUPLICATES``
and gives a record with bits 57 and 56 both set, unless
``DUPLICATE_RECORDS_OFF`` is set (Duplicate records, below). No other match
gives that pair, since a stream's first match is never reordered. It
updates neither histogram, no statistics word (MIN, MAX, SUM, COUNT,
REORDER) and not the stream's last latency, so the jitter of the stream's
next match is taken against the last latency that was not a duplicate.
Every other match updates the latency histogram, the jitter histogram (as
above), the statistics and the record stream.

A duplicate here is one of the two tracker cases above, which needs a
second pending entry of the same stream and sequence number, that is, a
second ingress copy. The figures then keep the first match in grant order,
which is the copy that arrived first when the copies share one egress tap,
as the singleton definition of A One-Way Delay Metric for IP Performance
Metrics, section 3, asks. Two egress copies of one ingress frame give one
match and one lookup counted in ``UNMATCHED``, whichever is granted first.
An older copy more than 31 numbers behind the highest is counted as
reordered and updates every figure, since the window no longer holds its
number.

The statistics frame of a duplicate is free, so a host read or a loss flush
may take it as in a frame without a match.

Release 1.1 updates both histograms, the statistics and the stream's last
latency on every match, duplicate or not, and marks a duplicate's record
like any other match (bit 57 clear, bit 56 clear).

Statistics
----------

Each tracked stream has four rows of two 32-bit words.

===  ===========  ===========  ================================================
Row  Word 0       Word 1       Update on a match
===  ===========  ===========  ================================================
0    MIN          MAX          minimum and maximum latency
1    SUM_LO       SUM_HI       64-bit sum of latencies, wrapping
2    COUNT        REORDER      matches that are not duplicates, and matches
                               counted reordered
3    LOSS         reserved     evictions and aged entries of the stream
===  ===========  ===========  ================================================

Counts wrap at 2^32. After reset and after a clear MIN is 0xFFFF_FFFF and
every other word is 0. Row 3 word 1 always reads 0.

Record stream
-------------

Each match gives one record. A duplicate gives one only while
``DUPLICATE_RECORDS_OFF`` is clear.

=======  ==============================================================
Bits     Field
=======  ==============================================================
63:60    stream
59:58    egress tap
57       reordered, as counted in REORDER; set with bit 56 for a duplicate
56       first match of the stream since reset or clear (no jitter); set
         with bit 57 for a duplicate
55:32    sequence number bits 23:0
31:0     latency
=======  ==============================================================

Records leave in match order through an 8-entry FIFO. ``rec_data`` is held
while ``rec_valid`` is high and ``rec_ready`` low, and a record moves in each
``core_clk_out`` cycle in which both are high. A record that finds the FIFO
full is dropped and counted in ``RECORD_DROPS``. The FIFO counts as full
when it holds 8 records at the start of the cycle, even if one leaves in
that cycle. Back-pressure never stalls
the engine. ``rec_valid`` is low while the core is in reset. Records already
in the FIFO when a clear starts are delivered.

Register map
------------

Registers of the APB domain answer without wait states. Registers and
memories of the core domain are reached through a request and acknowledge
handshake, so those accesses insert wait states (typically 6 to 10
``apb_clk`` cycles). Writes to read-only words and accesses to unmapped
addresses end with PSLVERR and have no effect. Every core access ends with
PSLVERR while the core is in reset or initializing. An access that ends with
PSLVERR has no effect.

==========  ==============  ======  ======  ===================================================
Address     Name            Access  Domain  Content
==========  ==============  ======  ======  ===================================================
0x000       ID              RO      APB     0x444C_4D03 (releases 1.2 and 1.3: 0x444C_4D02,
                                            release 1.1: 0x444C_4D01)
0x004       MODE            RW      APB     bit 0: 0 selects G, 1 selects X; reset 0
0x008       STATUS          RO      APB     bit 0 muxes on the X sources; bit 1 high whenever
                                            the muxes do not both run on the sources that MODE
                                            selects, also while rst_n holds them on ref_1g and
                                            until they return; bit 2 core in reset
0x00C       TAP_ROLE        RW      APB     bits 2t+1:2t role of tap t: 0 off, 1 ingress,
                                            2 egress, 3 off; reset 0
0x010       MODE_SWITCHES   RO      APB     writes that changed MODE, wrapping; reset 0
0x014       STREAMS         RO      APB     N_STREAMS
0x040       CONTROL         WO      core    bit 0 CLEAR, bit 1 TIME_LOAD; reads 0
0x048       BIN_SHIFT       RW      core    bits 4:0 latency shift, bits 12:8 jitter shift,
                                            bit 16 DUPLICATE_RECORDS_OFF; reset 0
0x04C       AGE_TIMEOUT     RW      core    bits 24:0, units of 2^12 (409.6 ns); 0 stops
                                            aging; reset 2,442 (about 1 ms)
0x050       TIME_LOAD_LO    RW      core    time to load, bits 31:0; reset 0
0x054       TIME_LOAD_HI    RW      core    time to load, bits 47:32 in 15:0; reset 0
0x058       TIME_COARSE     RO      core    time counter bits 37:12 as seen by the core
0x080       INGRESS_EVENTS  RO      core    inserts
0x084       EGRESS_EVENTS   RO      core    lookups
0x088       MATCHES         RO      core    lookups that matched
0x08C       UNMATCHED       RO      core    lookups that did not match
0x090       UNTRACKED       RO      core    events of untracked streams
0x094       EVICTIONS       RO      core    entries evicted by inserts
0x098       AGED            RO      core    entries aged by the sweep
0x09C       FIFO_DROPS      RO      core    events dropped at full event FIFOs
0x0A0       RECORD_DROPS    RO      core    records dropped at a full record FIFO
0x0A4       DUPLICATES      RO      core    matches found duplicate by the tracker
0x1000      HIST_LATENCY    RO      core    word 32 * stream + bin, 32 * N_STREAMS words
0x2000      HIST_JITTER     RO      core    word 32 * stream + bin, 32 * N_STREAMS words
0x3000      STATS           RO      core    word 8 * stream + 2 * row + word, 8 * N_STREAMS words
==========  ==============  ======  ======  ===================================================

Bits that hold no field read 0 and ignore writes. The counters at 0x080 to
0x0A4 wrap at 2^32 and are cleared by reset and by a clear. Histogram and
statistics words of streams ``N_STREAMS`` and above are unmapped.

Host clear
~~~~~~~~~~

Writing CONTROL bit 0 starts a clear. The core stops granting events, waits
until every update in flight has been written, and then runs the
initialization sweep: every pending entry is invalidated, every histogram
word and statistics word is set to its reset value, and the counters, the
tracker, the last latencies, the loss accumulators and the eviction counter
are cleared. The sweep takes 512 core cycles. Events that reach the core
from the write of CLEAR until the sweep ends are discarded and not counted.
Events waiting in the event FIFOs when CLEAR is written are discarded too.
BIN_SHIFT, AGE_TIMEOUT and the TIME_LOAD words keep their values. Core
accesses during the clear end with PSLVERR. After reset the core runs the
same sweep before it grants its first event, and events that reach it
meanwhile are discarded in the same way.

Time load
~~~~~~~~~

Writing CONTROL bit 1 loads the time counter with TIME_LOAD_HI and
TIME_LOAD_LO and starts a clear, so that no pending entry spans the load.
The write is accepted only while every tap is off, and otherwise ends with
PSLVERR and has no effect. The counter takes the new value within eight tap
cycles of the write's acknowledge, before the clear ends.

Duplicate records
~~~~~~~~~~~~~~~~~

``DUPLICATE_RECORDS_OFF`` (BIN_SHIFT bit 16) keeps duplicate matches out of
the record stream. In a network loop or a replay storm duplicates can fill
the record FIFO and the host's buffers, and the records of real matches are
then dropped at the full FIFO.

=====  =================================================================
Field  Duplicate match
=====  =================================================================
0      one record with bits 57 and 56 set, as every match (release 1.3)
1      no record; not counted in ``RECORD_DROPS``
=====  =================================================================

In both cases the duplicate counts in ``EGRESS_EVENTS``, ``MATCHES`` and
``DUPLICATES`` and leaves the histograms, the statistics and the stream's
last latency as they are. The content and order of the other records do
not depend on the field. Their drops can, since duplicates that fill the
FIFO with the field clear can cause the drop of a later match's record.

The field is decided when a match leaves the latency unit for the record
FIFO. A BIN_SHIFT write is taken in one core cycle, the decode cycle of
its request, and the field holds the new value from the next core cycle.
A duplicate offered to the record FIFO in the decode cycle or earlier
follows the old value, and one offered from the next core cycle on
follows the new value. The write's PREADY comes only after the
acknowledge has crossed back to the APB domain, at least three
``apb_clk`` cycles later. Every duplicate whose egress frame reaches the
pins after the write has ended therefore follows the new value. For a
duplicate already in the engine when the write starts, the order is free.
A match in flight at a BIN_SHIFT write is binned with the old or the new
shifts, and one whose egress frame reaches the pins after the write has
ended uses the new ones.

- A host clear keeps the field, as the rest of BIN_SHIFT. Duplicates that
  are still in flight when the clear starts follow it.
- rst_n clears the field together with the core. The first record after
  release therefore follows the reset value 0.
- apb_rst_n alone keeps the field. A BIN_SHIFT write in flight when
  apb_rst_n falls may or may not take effect, as any core write.
- A BIN_SHIFT write while the core is in reset or initializing ends with
  PSLVERR and leaves the field unchanged.

Reading the 64-bit sum
~~~~~~~~~~~~~~~~~~~~~~

A read of SUM_LO also captures the stream's SUM_HI from the same row access
in a holding register, and a read of SUM_HI returns that holding register.
Software reads SUM_LO first, then SUM_HI, so the pair is never torn by an
update between the two reads. The holding register keeps its value until
the next SUM_LO read, whatever is read in between. The initialization
sweep, after rst_n and after a clear, sets the holding register to 0.

Reads during updates
~~~~~~~~~~~~~~~~~~~~

A histogram or statistics read enters the update pipeline of its memory as
an update that changes nothing. It returns a value that includes every
update of a match made before the read's request reached the core, and
possibly updates of later matches. A read never returns a word that is
half-updated. A LOSS read returns the row plus the stream's loss
accumulator, so it includes every loss counted before the request.

Writes of CONTROL
~~~~~~~~~~~~~~~~~

A CLEAR or TIME_LOAD write made while a clear is running ends with PSLVERR.
A write with both bits set loads the time and runs one clear, and a write
with neither bit set does nothing. STATUS bit 2 shows rst_n as seen in the
APB domain and does not include the initialization sweep.

Modes and clock switching
-------------------------

MODE selects G (0) or X (1). A write that changes MODE switches both clock
muxes: tap_clk moves between ref_1g and ref_2g5 and core_clk between ref_1g
and ref_2g5/2. Each mux gates its old source off before it gates the new
one on, so no tap_clk or core_clk phase is shorter than half the faster
input's period (3.2 ns on tap_clk, 4.0 ns on core_clk). During the handover
tap_clk and core_clk pause for at most 40 ns. STATUS bit 1 is high
from the write until both muxes run on the selected sources. A MODE write
during a switch is taken when the switch in progress ends, and the muxes
always end on the last value written. ``MODE_SWITCHES`` counts writes that
change MODE.

At a switch the taps drop the frame they are receiving and ignore their
pins for four tap cycles from the first cycle in which they run in the new
mode, then look for a new frame. The time counter steps by the new mode's
size from the first tap_clk edge of the new source.
Every event already in an event FIFO is kept and processed. The time counter
stops while tap_clk is stopped, so a latency measured across a switch reads
short by at most the pause.

Resets
------

========================  ==========================================================
Reset                     Effect
========================  ==========================================================
rst_n alone               taps, time counter, event FIFOs, core and record FIFO are
                          reset, and the time counter restarts at 0; both clock
                          muxes return to ref_1g through the normal handover; APB
                          registers keep their values; after release the muxes
                          follow MODE again and the core runs the initialization
                          sweep
apb_rst_n alone           APB registers reset (MODE to G, every tap off), so the
                          clocks switch to G; histograms, statistics, counters and
                          the pending table keep their contents
both                      everything above
========================  ==========================================================

Both ends of the APB-to-core handshake are cleared when either reset is
asserted. Each end sees the other side's reset through a synchronizer and
clears synchronously, so a reset of one side never disturbs flops that the
other, running side samples. While the core end is in reset, and until the
APB end has seen the core end out of reset, a core access ends with
PSLVERR. A core access in flight when rst_n falls ends with PSLVERR, unless
the core had already answered it, in which case it ends normally with
correct data within three ``apb_clk`` cycles of the fall. An access in flight when apb_rst_n falls is abandoned, and a
transfer that the master holds through the reset runs again as a new one
after release.

While rst_n is low the taps accept no frame, ``rec_valid`` is low and no
record is lost that was not already in the FIFO.

Minimum reset lengths:

=========  =====================  ========================================================
Reset      Minimum low time       What it must clear
=========  =====================  ========================================================
rst_n      1 us (125 ref_1g       clock mux handover to ref_1g from any state, reset
           cycles)                synchronizers of tap, core and APB ends
apb_rst_n  8 apb_clk cycles       APB end, its synchronized copy in the core domain
           (160 ns)
=========  =====================  ========================================================

After rst_n rises the core runs the initialization sweep (about 520 core
cycles) before it grants its first event, and core accesses end with
PSLVERR until it is done. Local registers answer as usual.

The tap and core ends leave reset on the second ``tap_clk`` and
``core_clk`` edge after rst_n rises, and the clock muxes see the release on
the second ``ref_1g`` edge, after which they follow MODE. The APB end
leaves reset on the second ``apb_clk`` edge after apb_rst_n rises. An access that starts before then, in the first cycle after the
release for example, gets wait states and then completes as usual. After
apb_rst_n alone, core accesses are served from the first access on.

Throughput
----------

The core works in frames of three core cycles and grants at most one event
per frame, whatever the mix of sets and ways: one event per three core
cycles, 333 events per 1000 core cycles while every event FIFO holds an
event and the host reads no statistics. A statistics read made while every
frame carries a match holds the arbiter for three frames. Histogram reads
cost no frame. Ingress taps are served ahead of egress taps, round robin
within each role, and an egress FIFO head waits two core cycles after it
becomes visible. Each histogram takes one update per core cycle.

Only X mode traffic of short probe frames (header only, two bytes per tap
cycle) can keep the FIFOs filled: four ports of minimum Ethernet frames need
one event per 21 core cycles in G and one per 5.25 in X.
