Plan
====

``dlm`` is the one-way delay and loss measurement engine of a four-port
1G/2.5G network test probe (Bauska-DLM). It timestamps probe frames on four
receive taps, pairs each egress frame with its ingress copy in a hashed
pending table, and turns every pair into a latency, a jitter value, two
histogram counts, per-stream statistics and a 64-bit record for the host. A
pair that the sequence tracker finds duplicate gives only its record and its
counts. Entries that stay unmatched past a timeout are counted as lost.

The engine is one flat level on IHP SG13G2, with a 125 MHz core clock,
about 31,000 cells (estimate) and 8 SRAM macros. We keep it flat. At this
size a partition would add views, flat timing and a split IR budget without
saving run time.

What the block shows at its ports and registers is specified in Ports and
registers. This plan gives the structure behind it, its budgets and its
physical design. Figures marked as estimates are replaced by measured ones
as the flow reaches them.

Data flow
---------

Data flows west to east across the block.

- The four taps and the two reference clocks enter on the west edge. Each
  tap front end stamps the start frame delimiter from the shared time
  counter, hashes stream and sequence number, and writes an event into its
  own event FIFO.
- The FIFOs carry the events from tap_clk into core_clk. The arbiter grants
  one event per frame of three core cycles to the pending table, whose four
  banks stand along the south edge on both sides of the keep-out.
- A match goes to the sequence tracker and the latency unit in the centre
  of the block, and from there to the histogram and statistics memories
  along the north edge and to the record FIFO at the east edge.
- The host reaches the register file and the memories over APB on the east
  edge. Records leave on the same edge, beside the forwarded core clock.

Units and clocks
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 20 12 40

   * - Unit
     - Instance
     - Module
     - Clock
     - Content
   * - tap front end (4)
     - ``g_tap[t].u_tap``
     - ``dlm_tap``
     - tap_clk
     - capture register on every pin, SFD detect, header parse, timestamp,
       signature, FIFO write
   * - time base
     - ``u_timebase``
     - ``dlm_timebase``
     - tap_clk
     - 48-bit time counter in units of 100 ps, Gray-coded coarse time,
       load from the core
   * - event FIFO (4)
     - ``g_fifo[t].u_fifo``
     - ``dlm_event_fifo``
     - tap_clk, core_clk
     - 8 entries in flops, Gray pointers through two-flop synchronizers
   * - arbiter
     - ``u_arbiter``
     - ``dlm_arbiter``
     - core_clk
     - frame counter, ingress ahead of egress, round robin within a role,
       untracked and drop counts
   * - pending table
     - ``u_pending``
     - ``dlm_pending``, ``dlm_pending_bank``
     - core_clk
     - controller with way choice and eviction counter, four bank slices
       with read register and tag compare, aging sweep
   * - sequence tracker
     - ``u_seqtrack``
     - ``dlm_seqtrack``
     - core_clk
     - per stream a valid bit, the highest sequence number and a 32-bit
       window, in flops
   * - latency unit
     - ``u_latency``
     - ``dlm_latency``
     - core_clk
     - latency, jitter against the last latency of the stream (flops),
       binning, record assembly
   * - histograms (2)
     - ``u_hist_latency``, ``u_hist_jitter``
     - ``dlm_hist``
     - core_clk
     - counts per {stream, bin}, four-cycle read-modify-write loop with
       merge and forwarding
   * - statistics
     - ``u_stats``
     - ``dlm_stats``
     - core_clk
     - rows of min, max, sum, count, reorder and loss, loss accumulators
   * - record stream
     - ``u_record``
     - ``dlm_record``
     - core_clk
     - 8-entry record FIFO, valid/ready output, drop count
   * - host interface
     - ``u_apb``, ``u_regs``
     - ``dlm_apb``, ``dlm_regs``
     - apb_clk, core_clk
     - APB3 slave and local registers, request and acknowledge handshake,
       core registers and counters, clear and initialization control
   * - clocks and resets
     - ``u_clocks``, ``u_resets``
     - ``dlm_clocks``, ``dlm_resets``
     - all
     - test muxes, divider, glitch-free muxes, reset synchronizers

Clock gates, synchronizers, glitch-free muxes and SRAMs are used only
through their wrappers (``dlm_clk_gate``, ``dlm_sync``, ``dlm_clk_mux``,
``dlm_sram_1p512x64``, ``dlm_sram_2p``). The test muxes and the divider's
hold mux are kit mux cells inside ``dlm_clocks``.

Function
--------

Probe frames
~~~~~~~~~~~~

A probe frame is an Ethernet frame with EtherType 0x88B5, followed by a
16-bit stream ID and a 32-bit sequence number. Every other frame is ignored.
The frame format and the errors that suppress an event are given in Ports
and registers, section Taps.

A tap has three roles: off, ingress and egress. Ingress events insert into
the pending table and egress events look it up. A stream ID of N_STREAMS or
more is untracked and only counted.

The tap stamps the start frame delimiter. The capture register, the SFD
detect and the timestamp register take exactly three tap cycles in both
modes, so the offset from pin to timestamp cancels in every latency. The
time counter counts in units of 100 ps and steps by 80 in G and by 64 in X.
At 2.5G the delimiter can arrive in either byte lane, and lane 1 adds half
a tap period (32 units) to the stamp.

Pending table
~~~~~~~~~~~~~

The four banks are the four ways of one table of 512 sets. A 30-bit
signature of stream and sequence number gives the set index (9 bits) and the
tag (21 bits). Every event reads its set in all four banks in the same
cycle. A pending entry fills one 64-bit word exactly:

=============  ====  =====================================
Field          Bits  Note
=============  ====  =====================================
valid          1
stream         4     tracked stream index
tag            21    signature bits 29:9
timestamp      38    time bits 37:0
=============  ====  =====================================

An insert takes the lowest free way. When all four ways are valid, the way
named by a 2-bit eviction counter is counted lost on its stream and
replaced. A lookup matches the lowest valid way with equal tag and stream.
The full table of outcomes is in Ports and registers, section Pending table.

We chose four ways because a direct-mapped table reports false losses at
the path latencies that the probe must measure. In X, two ingress taps of
minimum frames insert one entry per 268.8 ns each, 7.44 million a second
together. At 20 us of path latency about 149 entries are pending.

- Direct-mapped over 2,048 slots, an insert finds its slot taken with a
  probability of 149 / 2,048, about 7%.
- With four ways per set the mean load is 149 / 512 = 0.29 entries per set,
  and an insert finds all four ways taken with a probability of about
  0.02% (Poisson estimate).

The 38 timestamp bits wrap after 2^38 x 100 ps = 27.5 s. The sweep compares
time bits 37:12 (units of 409.6 ns) modulo 2^26, and AGE_TIMEOUT has 25
bits, so the timeout is at most 2^25 x 409.6 ns = 13.7 s, half the wrap.
This leaves the sweep more than 13 s to see an aged entry before its age
wraps round and looks young again.

Latency, jitter and binning
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The latency is the egress timestamp minus the ingress timestamp modulo
2^38, clipped to 32 bits (429 ms). Jitter is the magnitude of the change
from the stream's previous latency, which the latency unit keeps in flops.
The first match of a stream after reset or a clear sets the previous
latency and gives no jitter update. A match that the tracker finds
duplicate counts in the counters and gives a record, but leaves both
histograms, the statistics and the previous latency as they are (release
1.2, made as an ECO on release 1.1's layout, see `ECO of release 1.2
<eco.html>`_).

A value is binned at the position of its leading one after a right shift
that the host sets for each histogram (BIN_SHIFT), which gives 32
logarithmic bins.

Sequence tracker
~~~~~~~~~~~~~~~~

The tracker keeps a valid bit, the highest sequence number and a 32-bit
window for every stream. It compares sequence numbers in serial-number
arithmetic, so a frame is ahead when its distance from the highest, modulo
2^32, lies between 1 and 2^31 - 1. A stream's first match only sets the
highest number. This keeps the reorder count right across the 32-bit wrap.
The cases are listed in Ports and registers, section Latency, jitter and
tracker.

Statistics
~~~~~~~~~~

Each tracked stream has four 64-bit rows: (MIN, MAX), the 64-bit sum,
(COUNT, REORDER) and LOSS. Losses from evictions and the sweep collect in a
12-bit accumulator per stream before they reach the LOSS row. After reset
and after a clear, MIN holds all ones and every other word zero.

Pipeline and throughput
-----------------------

Frames and bank slots
~~~~~~~~~~~~~~~~~~~~~

The core works in frames of three cycles, and the arbiter grants at most
one event per frame. The engine therefore takes one event per three core
cycles, whatever the mix of sets and ways, less the frames that statistics
reads take (Host reads). Every bank uses the three cycles of a frame in a
fixed order:

#. event read of the set,
#. sweep access (read of the next entry or write of an invalidate),
#. event write (insert, invalidate of a match, or replacement).

Each bank's read data is registered in its slice beside the macro and
compared there in the next cycle. The four slices send their valid and
match bits to the controller, which returns the way to write before the
third cycle. This path takes about 4.7 ns of the 7.76 ns left of an 8 ns
cycle after uncertainty (estimate).

The sweep
~~~~~~~~~

Each bank sweeps its 512 entries in order. In a frame it either reads its
next entry or writes the invalidate of the entry it found aged in the frame
before, so a pass takes between 1,536 and 3,072 core cycles (12.3 us to
24.6 us in G, 19.7 us to 39.3 us in X). An aged entry is counted lost when
the sweep reads it. The sweep then holds the set and way until its write.

- An event that reads that entry in the meantime treats it as invalid.
- The invalidate is written in phase 1, ahead of the event's own write in
  phase 2 of that frame, so it never removes an entry that an event wrote.
- An entry that an event writes in the frame of the sweep read is not aged
  by that read.
- While AGE_TIMEOUT is zero the sweep steps through its sets in the same
  frames without reading them, and a set whose slot passes then is judged
  on the next pass. An invalidate found before is still written.

Every entry is therefore counted once, as matched, evicted or aged.

Arbiter
~~~~~~~

The arbiter serves the ingress taps ahead of the egress taps, round robin
within each role. An egress FIFO head waits two core cycles after it becomes
visible, to cover the spread between the FIFOs' pointer synchronizers. A
frame's insert is then always granted before its own lookup, which sets the
latency floor at three core cycles (24 ns in G, 38.4 ns in X).

At the line rate of minimum frames, ingress priority cannot starve the
egress taps. Three ingress taps at 2.5G produce one event per 89.6 ns, that
is one per 7 core cycles in X, and take at most 3/7 = 43% of the grants.
Header-only probes on two or more ingress taps in X can take every grant,
and the lookups are then dropped at their FIFOs. The drops count in
FIFO_DROPS, and the entries left unmatched age into LOSS.

Throughput against line rate
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A minimum Ethernet frame takes 84 bytes on the wire, preamble and
interframe gap included.

====  ============================  ======================  ================
Mode  Four ports of minimum frames  Core cycles per event   Engine
====  ============================  ======================  ================
G     one event per 168 ns          21 (8.0 ns cycle)       one per 3 cycles
X     one event per 67.2 ns         5.25 (12.8 ns cycle)    one per 3 cycles
====  ============================  ======================  ================

The engine keeps a margin of 7 in G and 1.75 in X. Only header-only probe
frames in X can keep every FIFO full, and the saturation runs use them to
measure the rate.

The event FIFOs hold 8 entries. With four taps of minimum frames, the
longest arbitration wait is four frames (12 core cycles), shorter than one
minimum frame on a tap in either mode, so arbitration alone keeps at most
one event per FIFO. The rest of the depth covers the pointer synchronizers'
round trip and the core clock's pause at a mode switch. Depth 8 is the
plan's estimate, and FIFO_DROPS shows any overflow.

Histogram loop
~~~~~~~~~~~~~~

Each histogram takes one update per core cycle. An update reads its bin on
port A and writes it back on port B four cycles later. The merge compare,
the forwarding and the 32-bit increment share one cycle of that loop, which
makes it the histogram's critical path.

- An update that follows one of the same bin merges into it.
- An update that meets an older update of its bin still in flight takes the
  forwarded value.

No update reads a stale word, or a word that port B writes in the same
cycle. The two-port macros have no collision handling, so every
``dlm_sram_2p`` asserts that port A never reads the address that port B
writes in the same cycle.

Statistics rows and loss accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The two statistics macros run in lockstep as 64-bit rows addressed by
{stream, row}. A match reads rows 0, 1 and 2 on port A in the three cycles
of its frame and writes each back on port B two cycles after its read.

A frame without a match flushes one loss accumulator into its LOSS row, and
the accumulator is cleared in the cycle that its flush write is issued.
When an accumulator reaches 2,048, the statistics unit holds the arbiter for
one frame so that its flush can go out even under a match in every frame.
At most five losses arrive in one frame (one sweep read per bank and one
eviction), so the 2,047 counts left above the hold point last at least 409
frames, far longer than the wait for a free frame.

Host reads
~~~~~~~~~~

A host read of a histogram bin or a statistics row enters the update
pipeline of its memory as an update that changes nothing, and loss flushes
are updates of that pipeline too. A read takes the forwarded value like any
update, so it never reads a word that port B writes in that cycle, and it
returns the count after every update already in flight. A LOSS read adds
the stream's accumulator to the row. A SUM_LO read captures SUM_HI of the
same row access in a holding register, which a SUM_HI read returns, so the
64-bit sum is never torn. The host's view is specified in Ports and
registers, sections Reads during updates and Reading the 64-bit sum.

A histogram read takes a cycle without an update, so it costs no frame. A
match reads statistics rows 0 to 2 in all three cycles of its frame, so a
statistics read made while every frame carries a match must take a grant
frame, and the statistics unit holds the arbiter until the read's slot
comes. Each such read leaves 12 core cycles between two grants instead of
3, a cost of three frames. A host that reads statistics back to back under
saturation in X brings the rate to about 276 events per 1000 core cycles.
Four ports of minimum frames need about 190 in X and still lose nothing.

The testbench measures throughput as ``FIGURE events_per_kcycle N``, the
events accepted per 1000 core cycles while the event FIFOs never run dry.
Every saturation run prints it, one of them with every event in one set,
and so does the workload run's X window, where every lookup matches. The
workload's G window prints ``g_events_per_kcycle``, the taps' line rate of
header-only probes (4000 / 22 = 181.8), which is all that four G ports can
offer.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 34 8 14 30

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Use
   * - ``u_pending.u_bank[0..3]``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 4
     - 784.48 x 191.34
     - one way of the pending table each
   * - ``u_hist_latency``, ``u_hist_jitter``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2
     - 685.49 x 219.77
     - counts per {stream, bin}, the 2P 256x32 at N_STREAMS = 8
   * - ``u_stats.u_ram[0..1]``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 2
     - 702.83 x 136.97
     - statistics rows, word 0 and word 1 (64 of 256 rows used at 16
       streams)

Read timing
~~~~~~~~~~~

The macros are slow against the 8 ns cycle of G. At the slow corner
(1.08 V, 125 C) the Liberty gives these clock to output times, and the read
margin into a scan flop is the period minus the derated clock to output
(5% OCV), the setup uncertainty (0.24 ns) and the setup of
sg13g2_sdfrbpq_1 (0.33 ns):

==========  ================  ===============================  ==========
Macro       Clock to output   8.0 - 1.05 x t - 0.24 - 0.33     Margin
            (t)
==========  ================  ===============================  ==========
1P 512x64   6.42 ns           8.0 - 6.74 - 0.57                0.69 ns
2P 512x32   6.56 ns           8.0 - 6.89 - 0.57                0.54 ns
2P 256x32   5.25 ns           8.0 - 5.51 - 0.57                1.92 ns
==========  ================  ===============================  ==========

These margins are before wire delay and clock-tree differences. In X the
core period is 12.8 ns and the margin is above 5 ns. Two rules follow:

- Every data output goes straight into a flop placed at the macro's pins,
  with no logic in front of it.
- The SRAM clock pins are balanced with the register sinks and count in the
  0.6 ns skew. An early macro clock would spend the skew budget and would
  still not cover the input hold below.

Input hold
~~~~~~~~~~

Data-in and address hold is 1.05 ns at the slow corner and 0.41 ns at the
fast one, against about 0.32 ns of clock to output of the driving flop.
With the 50 ps hold uncertainty, each SRAM input needs about
1.05 + 0.05 - 0.32 = 0.8 ns of added delay at the slow corner. The wrappers
drive 516 input pins from about 500 nets (4 x 76 on the 1P macros,
2 x 54 and 2 x 52 on the 2P macros, with the 2P enables sharing nets).
One sg13g2_dlygate4sd3_1 gives 0.54 ns to 0.66 ns at the slow corner, so
an input needs one or two, and we budget about 700 delay cells (estimate).

Ties and initialization
~~~~~~~~~~~~~~~~~~~~~~~

Every wrapper ties A_DLY, and B_DLY on the two-port macros, high as the
datasheet requires. The simulation model ignores DLY, so only the floorplan
check of the netlist can show an untied pin. The BIST inputs are inactive
and the bit masks are all ones.

After reset an initialization sweep of 512 core cycles invalidates every
pending entry, zeroes the histograms and statistics and writes all ones to
every MIN before the first event is granted. A host clear stops the grants,
waits until every update in flight has been written and then runs the same
sweep. It also clears the tracker, the last latencies, the loss accumulators
and the eviction counter, and events that reach the core during the clear
are discarded. A time load is accepted only while every tap is off and
always starts a clear, so no pending entry spans the load and the Gray
crossing of the coarse time settles during the sweep.

Clocks and modes
----------------

The block closes three modes on one layout: G (tap and core at 125 MHz),
X (tap at 156.25 MHz, core at 78.125 MHz) and scan shift.

.. list-table::
   :header-rows: 1
   :widths: 20 28 14 14 14

   * - Clock
     - Source
     - g
     - x
     - shift
   * - ref_1g
     - pin
     - 8.0 ns
     - 8.0 ns
     - replaced
   * - ref_2g5
     - pin
     - 6.4 ns
     - 6.4 ns
     - replaced
   * - ref_2g5_div2
     - divider on ref_2g5
     - 12.8 ns
     - 12.8 ns
     - held low
   * - tap_clk
     - tap mux
     - ref_1g
     - ref_2g5
     - scan_clk
   * - core_clk
     - core mux
     - ref_1g
     - ref_2g5_div2
     - scan_clk
   * - core_clk_out
     - core_clk at the east pin
     - 8.0 ns
     - 12.8 ns
     - not timed
   * - apb_clk
     - pin
     - 20 ns
     - 20 ns
     - scan_clk
   * - scan_clk
     - pin
     - stopped
     - stopped
     - 40 ns

Clock structure
~~~~~~~~~~~~~~~

- ref_1g, ref_2g5 and apb_clk each pass a test mux that selects scan_clk
  while scan_mode is high.
- The divider is a flop on ref_2g5 without reset, because a reset could
  shorten a phase of the divided clock. Its output is held low while
  scan_mode is high and clocks no flop directly. The enable synchronizer of
  the core mux's divided input therefore runs on ref_2g5 and changes the
  enable only at the edge where the divided clock falls.
- Each glitch-free mux (``dlm_clk_mux``) gates its two sources with kit
  clock gates (sg13g2_slgcp_1), whose enables are synchronized in the
  source's own domain, and joins them in one cell. The old source is gated
  off before the new one is gated on, so no output phase is shorter than
  the shorter input phase.
- The mux state has no asynchronous reset. While rst_n is low the muxes
  are asked for ref_1g and reach it through the normal handover, which
  settles from any start state because both references always run.
- The tap domain takes its mode from the tap mux's ref_2g5 enable. It
  rises one ref_2g5 edge before the first tap_clk edge from ref_2g5 and
  falls at the last one, always while the ref_1g gate is shut, so the time
  step, the lane framing and the four quiet cycles start with the new
  source.
- In shift, scan_mode holds the first gate open through its test enable
  and shuts the second, so every tree carries exactly one scan_clk path.

A write to MODE switches both muxes, and STATUS bit 1 is high until both
run on the selected sources. The taps drop the frame they are receiving and
keep every event already in their FIFO. The time counter stops while
tap_clk is stopped, so a frame that spans the switch reads short by at most
that pause.

Case analysis
~~~~~~~~~~~~~

Each mode's constraints hold the deselected path constant.

=====  ==============================================================
Mode   Case analysis
=====  ==============================================================
g      scan_mode 0, enables of the ref_2g5 and ref_2g5_div2 gates 0
x      scan_mode 0, enables of both ref_1g gates 0
shift  scan_mode 1 (test muxes on scan_clk, second gates shut)
=====  ==============================================================

Core clock trunk
~~~~~~~~~~~~~~~~

The specification limits the insertion delay from the block pin, through
the mux, to 2.7 ns in every mode. The fixed cells ahead of the tree take
about 1.1 ns in X at the slow corner: test mux about 0.2 ns, divider clock
to output about 0.35 ns, its hold mux about 0.2 ns, clock gate about
0.2 ns and the join about 0.2 ns (estimates from the Liberty at light
load). The tree is left with 2.7 - 1.1 = 1.6 ns.

The core tree must reach from the muxes at the middle of the west edge to
the statistics channel and core_clk_out in the north-east, about 2.8 mm
Manhattan (up to 3.0 mm to the far end of the statistics channel at the
estimated outline). A stock tree costs 0.5 to 0.6 ns/mm here, that is 1.4
to 1.7 ns over 2.8 mm, which uses up the 1.6 ns before the leaf levels.

We therefore build the core tree on a designed trunk:

- The muxes sit just inside the west edge beside the reference pins.
- A Metal5 spine of sg13g2_buf_16 at about 400 um spacing runs east along
  the die's mid-line, with branches north and south to the macro channels.
  At about 0.3 ns/mm (estimate) it spends 0.84 ns over 2.8 mm.
- The tree builder builds only the levels below the trunk's taps, with
  about 0.7 ns left for them.

Below the taps, every clock gate is a leaf. A gate with a tree of its own
behind it (a gate delay of about 0.3 ns and three or four stages) made its
registers the latest of the domain, and the tree builder then delayed all
the others to them. Each gate is therefore copied until every copy drives
at most eight registers near it, in the place of a leaf buffer, and the
core trees are built of sg13g2_buf_16, which gave them fewer stages than
the tree builder's own choice. Early taps and branches get delay buffers until they meet
the latest root of the core domain.

The tap tree covers only the west band and needs no trunk. Each muxed tree
serves two sources, and in G tap and core share ref_1g, so one physical
tree per clock must meet the skew limit of 0.6 ns and the insertion limit
in every mode.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 46

   * - Crossing
     - Scheme
   * - tap_clk to core_clk, events
     - Gray pointers through synchronizers, FIFO words qualified by them
   * - tap_clk to core_clk, coarse time for the sweep
     - time bits 37:12 in Gray code through synchronizers (they step at
       most once per tap cycle)
   * - core_clk to tap_clk, time load
     - toggle through a synchronizer, held value qualified by it
   * - apb_clk and core_clk, register and memory access
     - toggle request and acknowledge through synchronizers, held address
       and data qualified by them
   * - apb_clk to tap_clk, tap roles
     - enable through a synchronizer, roles qualified by it; each tap keeps
       its role while the enable is low
   * - tap mux to tap_clk, mode
     - the mux's ref_2g5 enable, which changes only while the ref_1g gate
       is shut, so the tap domain changes mode with its first edge from the
       new source (timed with tap_clk in X)
   * - apb_clk to the mux domains
     - select through synchronizers inside each mux
   * - mux domains to apb_clk
     - mux status through synchronizers
   * - rst_n to tap_clk and core_clk, apb_rst_n to apb_clk
     - asynchronous assertion, synchronized release
   * - rst_n to apb_clk, apb_rst_n to core_clk and tap_clk
     - assertion and release synchronized, applied as a synchronous clear

Constraints
~~~~~~~~~~~

- Clocks carry the names of the table above, per mode.
- Setup uncertainty is 3% of the period and hold uncertainty 50 ps, with
  5% OCV on cells and nets, early and late. The values per clock stand in
  the specification's limits.
- There are no clock groups and no multicycle paths.
- Every crossing has a set_max_delay of the faster clock's period with its
  hold check cut, also in G where tap and core share ref_1g.
- Every exception carries a written reason in the constraints.

Resets
------

=============  ==============================================================
Reset          Effect
=============  ==============================================================
rst_n          taps, time base, event FIFOs, core and record FIFO reset
               asynchronously, released through a synchronizer per domain.
               The muxes return to ref_1g through the normal handover. The
               APB end of the handshake is cleared synchronously.
apb_rst_n      APB domain reset (MODE to G, so the clocks move to G). The
               core end of the handshake and every tap's role are cleared
               synchronously. Memories, counters and the pending table keep
               their contents.
both           all of the above
=============  ==============================================================

A reset of one side reaches the other, running side only through a
synchronizer, for its assertion as well as its release, and acts there as a
synchronous clear. Either reset therefore clears both ends of the APB-to-core
handshake without disturbing a flop that the running side samples. The held
address and data flops of the handshake have no reset. The APB side answers
PSLVERR until both ends are out of reset and request equals acknowledge.
While the core is in reset or initializing, a core access ends with PSLVERR,
the taps accept no frame and rec_valid stays low. In shift, scan_mode
bypasses every reset synchronizer with the raw pin, so no chain flop drives
a reset.

The behaviour at the ports is specified in Ports and registers, section
Resets, which also gives the minimum lengths. They follow from what each
reset must clear:

- rst_n (1 us, 125 ref_1g cycles). The tap, core and record flops reset
  asynchronously and need no clock. The longest step is the handover of
  both muxes to ref_1g from any state, including a switch to X half done.
  It takes a few synchronizer round trips between ref_1g and ref_2g5. The
  clock mux unit test measured at most 13 ref_1g cycles over 40 random
  start states, and counting along the handshake bounds it at about 20.
  The synchronous clear of the APB end takes two apb_clk edges. 1 us covers
  both with a wide margin.
- apb_rst_n (8 apb_clk cycles, 160 ns). The APB domain resets
  asynchronously. Its assertion reaches the core end through two core_clk
  flops and clears it on the third edge, at most 38.4 ns in X. The reset
  of MODE starts a switch to G that pauses core_clk, but the switch needs
  several ref_1g and ref_2g5 cycles before the pause, so the first
  synchronizer stage has taken the reset by then and holds it across the
  pause. 160 ns covers this with margin.

Ports and pin order
-------------------

The ports and their functions are listed in Ports and registers, section
Ports.

.. list-table::
   :header-rows: 1
   :widths: 26 10 8 10 18 28

   * - Group
     - Edge
     - Pins
     - Layer
     - Clock
     - Budget
   * - taps, tap{0..3}_rxd, _rxdv, _rxer
     - west
     - 76
     - Metal3
     - tap_clk
     - input max 40% of the tap period (3.2 ns g, 2.56 ns x), min 0.5 ns
   * - ref_1g, ref_2g5, rst_n
     - west
     - 3
     - Metal3
     -
     -
   * - APB, apb_p*
     - east
     - 85
     - Metal3
     - apb_clk
     - 10 ns each way
   * - apb_clk, apb_rst_n
     - east
     - 2
     - Metal3
     -
     -
   * - records, rec_valid, rec_ready, rec_data
     - east
     - 66
     - Metal3
     - core_clk_out at the pin
     - 50% of the core period each way (4.0 ns g, 6.4 ns x)
   * - core_clk_out
     - east
     - 1
     - Metal3
     -
     -
   * - scan_en, scan_in, scan_out
     - north
     - 17
     - Metal4
     - scan_clk
     - 16 ns each way (40% of the scan period)
   * - scan_clk, scan_mode
     - north
     - 2
     - Metal4
     -
     - static

Every input is driven by sg13g2_buf_4 and every output drives 20 fF.
Signals are routed on Metal1 to Metal5.

The west pins follow the PCS pin order, from north to south: tap0, tap1,
ref_1g, ref_2g5, rst_n, tap2, tap3. The pins of one tap stay together. The
reference pins sit at the middle of the edge, where the muxes and the
trunk start.

Floorplan
---------

Outline
~~~~~~~

The outline is a rectangle of 1.6:1 with its long side east-west. It is
fixed at RTL freeze from the measured cell area. Until then we use the
estimate below.

- Macro area, from the LEF sizes: 4 x 784.48 x 191.34 um (0.600 mm2),
  2 x 685.49 x 219.77 um (0.301 mm2) and 2 x 702.83 x 136.97 um
  (0.193 mm2), together 1.094 mm2.
- Cell area (estimate): 9,600 scan flops at 63.5 um2 (0.610 mm2, about
  500 flops above the count in Size), 700 delay cells at 16.3 um2
  (0.011 mm2) and about 21,000 other cells at an average of 13.8 um2
  (0.29 mm2), together 0.91 mm2.
- Utilization is (cells + macros) / (core minus keep-out) = 52% at the
  first floorplan. The keep-out takes 0.03 mm2, so the core is
  (0.91 + 1.094) / 0.52 + 0.03 = 3.88 mm2.
- At 1.6:1 that gives about 2,490 x 1,560 um.

===================  =============  ====================
Item                 Estimate       Measured at freeze
===================  =============  ====================
cell area            0.91 mm2       0.708 mm2 with scan
macro area           1.094 mm2      1.094 mm2
core                 2,490 x 1,560  2,364 x 1,478 um
die                                 2,384.16 x 1,500.66 um
utilization          52%            52% at the floorplan
===================  =============  ====================

The measured outline follows from the synthesized netlist at freeze. After
the scan flop swap the cells take 0.708 mm2, so the core minus the
keep-out is (0.708 + 1.094) / 0.52 = 3.466 mm2. The keep-out takes
200 x 138.7 um of the core (its lowest 11.3 um lies in the die margin), so
the core is 3.493 mm2, or 2,364 x 1,478 um at 1.6:1 (391 rows). With the
margin to the die edge the die is 2,384.16 x 1,500.66 um, 3,577,813 um2.
Repair buffers, tie cells and the clock trees raise the placed utilization
to about 57% in the routed layout.

Keep-out
~~~~~~~~

A keep-out of 200 x 150 um is centred on the south edge (x from 1,145 to
1,345 um at the estimated outline). It holds the chip's process and
temperature monitor and blocks cells, routing and the grid on every layer.

Macro placement
~~~~~~~~~~~~~~~

The macros' pins lie along one long edge, which is south in the LEF's own
orientation.

- The pending banks stand in two pairs, one on each side of the keep-out,
  flush with the south edge. In each pair the lower bank is mirrored about
  the x axis (MX) so that its pins face north, and the upper bank keeps its
  pins facing south (R0). The two bank slices sit in the 120 um channel
  between them, which opens toward the arbiter and the pending controller
  in the centre above the keep-out. A pair is 785 um wide and 2 x 191.34 +
  120 = 503 um high.
- The two histogram macros lie side by side along the north edge, flush
  with the east edge, pins facing south (R0). The two statistics macros lie
  below them with pins facing north (MX), around a shared channel that
  holds both pipelines. The channel was planned at 120 um. Both pipelines
  filled it to 62% at placement, so it is 160 um wide (47%) in the layout.
- The plan put 40 um between the two macros of a row, giving rows of
  2 x 685.49 + 40 = 1,411 um and 2 x 702.83 + 40 = 1,446 um. The layout
  uses 80 um, which leaves room for the constant ties at the macro pins,
  so the rows are about 1,450 and 1,490 um long and reach about 240 um and
  270 um west of the centre line. With their channel they occupy the top
  520 um of the core (219.77 + 160 + 136.97 um plus halos).

Every macro channel is at least 40 um wide, with soft blockages at its
mouths.

Unit regions
~~~~~~~~~~~~

- West band: taps, time base and the write sides of the event FIFOs, next
  to the tap and reference pins.
- Centre: arbiter, pending controller, tracker and latency unit, between
  the tops of the pending pairs (about 500 um) and the statistics row
  (about 1,083 um).
- East edge below the statistics row: APB, register file and record FIFO,
  next to the east pins.

Power grid
----------

- Metal1 rails run along the rows.
- Metal5 straps run east-west across the core.
- TopMetal1 straps run north-south and are the block's supply pins (VDD,
  VSS).
- Over the SRAMs the Metal5 straps cross the macros' Metal4 supply pins
  (VDD!, VDDARRAY!, VSS!) in a macro grid, with VDDARRAY! on VDD.
- TopMetal2 is left to the chip, and the keep-out stays free of the grid.

The specification limits the static IR drop to 3% of the supply on each
rail. Drops add in a hierarchy, so the limit has to be shared between the
levels. We take the whole 3% as the block's own budget, measured from the
TopMetal1 pins to every cell and macro pin. The chip must budget its own
drop, from the pads to these pins, on top of it.

The grid also stays within the DCCURRENTDENSITY of the technology LEF:
1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5, 15 mA/um on TopMetal1,
0.4 mA per cut on Via1 to Via4 and 1.4 mA per cut on TopVia1. We check it
on the segment currents of the static IR analysis.

Scan and clock gating
---------------------

- Flops become sg13g2_sdfrbpq_1 after the floorplan. They are stitched by
  location after the first global placement into 8 chains whose lengths
  differ by 5% at most (about 1,200 flops each, estimate).
- A lockup latch (sg13g2_dllrq_1) is placed wherever a chain passes from
  one clock tree to another.
- No chain ends on a synchronizer's first stage, because a chain end drives
  a scan-out port and its buffer, a wire across the die that would eat the
  settling time. Inside a chain a first stage drives one SCD pin of a
  neighbour as well as its second stage, which the crossings check
  accepts.
- Clock gates are sg13g2_slgcp_1 with the test enable on scan_en. They
  gate the FIFO and record entries, the tracker windows and stages, the
  taps' header and timestamp registers, the arbiter's grant, the coarse
  Gray time, the pending table's read registers and event stage, the
  latency unit's stages, the histograms' and the statistics unit's stages
  and accumulators, and the register file's counters and response.
- In shift, scan_mode bypasses every reset synchronizer with the raw pin
  and holds the divided clock low.

Size
----

=============================================================  ===============
Part                                                           Flops, estimate
=============================================================  ===============
taps and time base                                             770
event FIFOs (4 x 8 words of 91 bits, pointers, synchronizers)  3,080
arbiter, pending controller and bank slices                    1,540
tracker, last latencies and loss accumulators, 16 streams      1,730
histograms, statistics and latency unit                        800
record FIFO, APB and register file                             1,130
clocks and resets                                              50
total                                                          9,100
=============================================================  ===============

The FIFO row is counted from the RTL, and the other rows are estimates.
With the round figure of 9,600 flops used in the floorplan, about 700 SRAM
hold delay cells and about 21,000 other cells, the engine comes to about
31,000 cells at 16 streams. The per-stream state of the tracker (65 flops),
the last latency (32) and the loss accumulator (12) makes N_STREAMS move
about 2,500 cells between 8 and 16 (estimate). N_STREAMS is set after the
first synthesis of the complete RTL to the value that comes nearest 31,000
cells.

The first synthesis of the complete RTL gave 25,529 cells (8,523 flops) at
N_STREAMS = 16 and 23,056 cells (7,629 flops) at 8, so N_STREAMS is 16. Both
stay well below 31,000. The flops come to 8,523 against the plan's 9,600,
mostly because the event word is 91 bits, and the synthesis maps the
remaining logic into about 17,000 cells instead of 21,000. Hold delay
cells, tie cells and the clock trees are added later in the layout. We
neither pad nor cut function to reach the estimate.

Spare cells
-----------

The layout carries groups of unused cells, so that a later change can be
made in the metal layers alone. The group holds what such a change of this
block most likely needs:

=========================================  =================================
Change                                     Cells
=========================================  =================================
a register or counter bit                  a flop, an XNOR for the sum bit,
                                           a NAND or NOR for the carry
a gating or qualifying term                NAND2, NOR2, an AOI21 or OAI21
a select                                   a 2-input mux
a compare bit                              XNOR2, merged by NAND2 or NOR2
a buffer on a long net                     a buffer of drive 4
an inversion on any of the above           inverters
=========================================  =================================

Group
~~~~~

Each group holds 14 cells: two sg13g2_sdfrbpq_1, the scan flop that every
register of the design uses, two sg13g2_nand2_1, two sg13g2_nor2_1, one
sg13g2_a21oi_1, one sg13g2_o21ai_1, one sg13g2_mux2_1, one sg13g2_xnor2_1,
an inverter pair (sg13g2_inv_1) and two sg13g2_buf_4. Their 33 inputs are
tied low by five sg13g2_tielo, eight loads each at most, which is the
kit's fanout limit. A group is 19 cells and 283 um2, in four rows of at
most 24 um. The gates are of drive 1, which leaks least and loads the net
that a change taps least; the buffers are of drive 4 for long nets. The
kinds and counts are spare_group in flow/settings.tcl.

Reach and placement
~~~~~~~~~~~~~~~~~~~

The distance between groups follows from the longest new wire that a G
path can carry at its slack. A change that puts a spare gate into a net at
distance D from the gate's group adds about D of wire to the net's driver,
the spare gate itself, and D of wire from the spare to the load. Sign-off's
extraction of release 1.2 gave 0.160 fF/um of wire (477 pF over 2,986 mm).
We take each kind's slowest arc at the slow corner, at an input slew of
0.097 ns: its delay into two pin loads (5.4 fF), and its slope between 23.4
and 64.8 fF. The net's own driver is taken as a drive-1 NAND falling (6.78
ps/fF). With 20% for the detours of routing and the slower slews:

    cost(D) = 1.2 x (t0 + (6.78 ps/fF + slope) x 0.160 fF/um x D)

On release 1.2's routed layout, with sign-off's slow extraction, the worst
functional endpoint of G has 0.406 ns of setup slack
(u_pending.u_bank[3].read_entry[1], a memory read). The worst G slack that
sign-off reports, 0.276 ns, is a scan data pin, which no functional change
uses. No reach serves the worst paths with every kind: an OAI21 beside the
net already costs 0.21 ns, and 58 um reaches 0.406 ns. The cells' share
(below) allows groups no closer than about 170 um, so we take 170 um along
x plus y and state what it serves:

==================  ===========  =======  ==============  =======================
Kind                Slope        t0       cost at 170 um  G endpoints short of it
==================  ===========  =======  ==============  =======================
sg13g2_inv_1        4.33 ps/fF   78 ps    0.457 ns        9 of 11,875
sg13g2_buf_4        1.27 ps/fF   161 ps   0.456 ns        9
sg13g2_nand2_1      6.78 ps/fF   116 ps   0.582 ns        39
sg13g2_nor2_1       9.08 ps/fF   133 ps   0.678 ns        81
sg13g2_mux2_1       4.37 ps/fF   276 ps   0.695 ns        99
sg13g2_a21oi_1      9.12 ps/fF   157 ps   0.707 ns        108
sg13g2_xnor2_1      9.09 ps/fF   178 ps   0.732 ns        119
sg13g2_o21ai_1      10.61 ps/fF  178 ps   0.782 ns        174 (1.5%)
==================  ===========  =======  ==============  =======================

The endpoints short of the slowest kind are the pending banks' read
registers (108), the record entries (22), the histograms' read data (26),
the latency unit's jitter result (6), the statistics' written flags (4),
the aged-entry count (3) and one register-file response bit. A change on
these paths needs a spare nearer than the group pitch, the group's buffer
on the long wire, or a timing run of its own. The run that measured the
slacks is in Spare cell plan of the run record.

Groups start on a diamond lattice: rows 150 um apart, points 300 um apart
along a row, every other row shifted by 150 um, the first row and column
half a pitch in from the core's corner. Each group goes to the free place
nearest its point within 75 um, clear of the macros and their halo, the
keep-out, the soft blockages at the channel mouths and the fixed cells of
the clock trunk; a point among macros gets none. The lattice alone does
not meet the reach, since groups move off their points and the core's
corners lie farther out. The row area is therefore sampled every 10 um,
against the macros, their halo and the blockages only, and a sample
farther than 160 um from a spare of some kind gets a group at the nearest
free place, until none is left. The 10 um below the reach keeps the cells
between the samples and at the row ends within 170 um. The stage stops if
any sample stays beyond reach. A lattice pitch of 140 or 160 um gave more
groups than 150 um on this floorplan (101 and 103 against 97, at the first
trial of the stage).

The groups are inserted in the global placement stage, after the tie
repair and ahead of the placer, and are fixed there, so that the design
places around them. None is dropped into fill after routing.

Total
~~~~~

The spares' cell area is held between 1% and 5% of the design's
standard-cell area (spare_share in flow/settings.tcl). Until release 1.3
the share went by count; release 1.4 drops some 9,000 one-pin tie cells,
which raised the share by count from 4.4% to 5.1% while the spares' area
stayed the same. The command's size check
(logic_cells and synth_cells) reads the synthesis netlist, which holds no
spare, so its figures leave them out; its figures of the final layout
(placed cells, cell area, utilization and power) include them. The spare
coverage check below gives the count by kind, and the run record gives
the cells by kind with and without them.

Connections
~~~~~~~~~~~

- Names are spare_NNN_KIND_N for the cells, spare_NNN_tielo_N for the tie
  cells and spare_NNN_tie_N for the tie nets, NNN being the group. A tie
  cell and its net take different names, since a netlist reader refuses a
  cell and a wire of one name.
- Every input is tied low. A flop's D, SCD, SCE, CLK and RESET_B are low:
  it is held in reset with Q at 0, so four-state runs of the netlist see
  no unknown, and it draws no clock power. A change ties RESET_B to a
  reset net and CLK to a leaf of a tree in metal.
- Outputs are open, so no live net carries a spare's load or its
  timing, and a change connects an output to a new net alone.
- The flops are outside the scan chains and the clock trees: the chain
  stitch skips spare_*, since a flop with its clock tied cannot shift, and
  CLK sits on a tie net, which the tree builder does not take for a clock.
  A spare flop put to use is therefore not scanned unless the change also
  rewires a chain.
- Cells and tie nets are dont_touch, so that no repair resizes, buffers or
  removes them (an unloaded buffer or a gate with constant inputs would
  otherwise go).

Checks
~~~~~~

- The command's structure, equiv and rtl checks read the final netlist.
  How they take the spares is recorded with the first run that had them
  (Spare cell plan in the run record); any [[allow]] entry names spare_*
  with its reason.
- The flow's check of unconstrained endpoints leaves spare_* out, since a
  spare flop's clock is tied.
- make signoff runs the spare coverage check (scripts/spare_coverage.py) on
  the final layout: the count by kind, the distance from every standard
  cell to the nearest free spare of each kind, and the share. It fails
  where a cell is beyond reach, where a kind has no free spare, or where
  the share is outside its bounds. A spare is free while its outputs are
  open and its inputs are on its group's tie nets.
- A trial change on a scratch copy of the final layout puts a spare
  inverter pair and a spare flop on existing nets in metal alone, and the
  command's frozen check compares it with the base layers kept.

Revision of release 1.4
-----------------------

Release 1.4 is a full-layer revision of release 1.3.1 with its function and
ID (0x444C_4D03). The field of ``DUPLICATE_RECORDS_OFF`` is an ordinary
register on the scan chains. Outline, pin order and pin places, the grid
and the macro places stay as in release 1.3, and the spare groups are
placed again by Spare cells. The revision changes four things in the flow,
each judged at placement or global route before routing.

Tie cells
~~~~~~~~~

Synthesis drives every constant pin from one tie cell for each value.
Release 1.3 gave each pin its own tie cell before global placement, which
cured the congestion of the first placement (one constant net reached
every macro channel, runs/congestion_placement.rst), but spent 10,842 tie
cells besides the spare groups' (78,700 um2, 8.5% of the cell area): one
for each of 8,986 constant pins, and 1,856 that drove only a memory
antenna diode.

====================================================  =====  ======
Constant loads of the synthesized netlist             Value  Pins
====================================================  =====  ======
RESET_B of flops without reset                        1      7,111
D of flops that hold a constant                       1      13
scan-out buffers, until the chains are stitched       0      8
clock gate test enable, mux input                     0      3
memory bit masks (A_BM, B_BM)                         1      512
memory test inputs (BIST_BM, BIST_DIN, BIST_ADDR,     0      1,188
BIST_EN, WEN, REN, MEN, CLK)
unused memory data, address and enables               0      144
memory DLY                                            1      12
standard cell loads                                          7,135
memory loads                                                 1,856
====================================================  =====  ======

The spare groups hold another 3,267 constant inputs, on 495 tie cells of
their own (Spare cells).

The congestion came from nets that crossed the macro channels, not from
the number of loads on a tie cell, so loads may share a tie cell as long as
its net stays local. The rule:

- At most 8 loads a tie cell, the kit's fanout limit.
- Every load within 30 um, along x plus y, of the group's first load, and
  the tie cell placed beside that load. At the flops' density a group then
  averages about five loads, and its net spans about four global-routing
  cells (7.2 um) and no channel.
- A memory's pins group only among themselves, because its obstruction
  lies between them and any other load.
- Each load ends within 45 um of its tie cell's centre (``tie_distance``):
  the reach and the legalizer's largest moves, 14 um on the trials.

The stage (flow/ties.tcl, at the end of global placement) finds the loads
by query, takes each load in order of x as a seed, adds the nearest free
loads within reach, and replaces the old tie cells by one new cell a group.
The new tie nets are dont_touch. The repairs would otherwise put new tie
cells or buffers on memory pins and reset pins over some wire, for edges
and noise that a constant does not have.

At the first trial 8,991 loads took 1,766 tie cells (5.1 loads a cell, a
median net of 37 um), 2,261 with the spare groups'. The check of the final
layout (``make check-ties``) counts them, at most 2,500 in all, and
measures every load's distance.

Data transitions
~~~~~~~~~~~~~~~~

No data transition limit was set, so the library's 2.5 ns governed.
Release 1.3's worst G path ran through four gates of drive 1 and 2 with
slews of 0.85 to 0.94 ns at slow. The slow library's tables have points at
0.3294, 0.6408 and 1.263 ns.

- A slew is held within 10% of the period of the clock that launches it:
  0.80 ns for the 8 ns clocks of G, 0.64 ns for ref_2g5 and for tap_clk in
  X (6.4 ns), 1.28 ns for the core in X (12.8 ns). The timer applies a
  clock's limit to the pins that the clock's paths reach, its tree
  included.
- No limit exceeds 0.75 ns. There a flop's D setup at slow is 0.53 to
  0.55 ns against 0.32 to 0.34 ns for a sharp edge, 0.21 ns more, which is
  within the 0.24 ns setup uncertainty of an 8 ns clock. A NAND2 of drive 1
  into 23 fF takes 0.50 ns there against 0.20 ns for a sharp edge.
- The 0.64 ns of the 6.4 ns clocks is the tables' point 0.6408 ns. Its
  setup penalty of 0.19 ns is within those clocks' 0.192 ns uncertainty.

The mode constraints of g and x set 0.75 ns on the design and 0.64 ns on
the paths of ref_2g5 and, in x, of tap_clk, so that sign-off's slew check
holds them and the repairs meet them at slow. Shift keeps the library's
limit. Since the limits bind the clock trees' pins too, the clock tree
check measures the slew at every pin that carries a clock, in g and x at
slow and fast, and fails where one is over its limit.
A trial with 0.64 ns on every pin took 5,300 um2 more cell area and left
0.14 ns less setup in X (trials 9 and 10 in the run record of release
1.4).

Pending controller's way choice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The way choice takes the valid and match bits of all four banks and drives
each bank's memory enable in the same cycle. Its fan-in comes from both
bank channels, 1,065 um apart (the enable pins of the west pair stand at
x = 655 um, those of the east pair at x = 1,719 um), and its fan-out goes
back to both, so no one place serves both channels. Release 1.3's worst G
path crossed between them four times through gates of drive 1 and 2 at
slews of 0.85 to 0.94 ns.

- A bit from the far channel must cross once whatever the choice's place,
  so a copy of the choice in each channel would save only the way back
  from the centre to the near channel, about 400 um a path.
- The transition limit puts repeaters on those crossings. ``make
  report-way-choice`` reports the worst path into each bank's enable with
  the place of every cell on it. On the fourth trial (slow, g) the four
  enables had +0.86 to +1.87 ns of setup, all slews within the limit, while
  the worst G endpoint was a memory read at +0.61 ns. In the release run
  they had +0.86 to +2.38 ns against +0.649 ns at the worst endpoint.

So the RTL keeps one way choice, and the placer keeps it in the centre
region. A copy per channel is the remedy if a later report shows an enable
path within 0.2 ns of the worst endpoint.

Area and margins
~~~~~~~~~~~~~~~~

The bound on cell area without fill is 880,000 um2 against release 1.3's
928,294 um2. Shared tie cells return about 66,000 um2 (8,991 tie cells
fewer). The transition limit and the corner-scaled estimates add
repeaters, about 25,000 um2 at the trials. The rest comes from these
settings:

- The route stage no longer puts a diode beside every memory pin (2,748
  diodes, 14,958 um2). It did so on the belief that the memories' LEF has
  no antenna values, but every signal pin of it gives its gate area
  (0.20 um2 on Metal2 for an input) or diffusion area, so the router's
  antenna check and repair see the memories' nets as they see the cells'.
  In release 1.3, 1,856 of these diodes stood on nets of their own beside
  tie-held pins and protected nothing, and its DRC, the kit's antenna
  rules included, was clean.
- After the repair on global routes, setup beyond ``recover_margin``
  (0.35 ns) goes back into area (``repair_timing -recover_power``), and
  hold is repaired again.
- The repairs price area above their default (``area_per_period`` 0.3%
  for 1% of the period).

The setup target is +0.25 ns in G and +0.90 ns in X at slow, and hold
+0.05 ns in every mode and corner. The repairs aim at 0.1 ns on estimates
with propagated clocks, the recovery keeps 0.35 ns on global routes, and
the ECO stage repairs the routed design on its own extraction to 0.37 ns
for setup and 0.09 ns for hold (Extraction, below). With ideal clocks
before the trees the repair aims at 0 ns, since the trees bring back about
0.3 ns.

Extraction
~~~~~~~~~~

Sign-off extracts once, with the kit's rules and the technology's via
resistances, and reads the result with its capacitance unit scaled by the
corner: 1.12 pF at slow, 1 pF at typical and 0.88 pF at fast (the C_UNIT of
its SPEF files), resistance unscaled. The flow extracted the same way and
read the file at 1 pF at every corner, so sign-off read every net's
capacitance 12% above ours at slow. It also extracted the vias at almost no resistance: the
platform's estimate script, which every stage sources, sets the via
layers to 2 Ohm a cut in the saved database, and the extraction reads that
value, where sign-off sets the technology's 20 Ohm a cut (22 for Cont) back
first. On trial 9 sign-off's resistance was above ours on every net, by
300 to 900 Ohm on the longest. These two, not a different extraction of
long nets, were the gap of about 10% on release 1.3's worst path.

The flow now does as sign-off does: the ECO stage extracts with the
technology's cut resistances, the routed design's extraction is read into
each scene with its corner's unit, and the estimates before routing take
the platform's values times the same factors in each scene
(``corner_capacitance``).

``make extraction-compare`` times every endpoint of g and x (setup at
slow, typical and fast, hold at slow and fast) on the final layout with
both extractions, and fails where a scene's worst slack differs by more
than 0.10 ns. On trial 13 the worst slacks agreed within 13 ps in every
scene. Single endpoints still differed by up to 0.116 ns for setup at slow
and 0.031 ns for hold at fast, on nets whose capacitance differs by up to
10 fF. The ECO stage's margins are the targets plus these gaps, rounded
up to 10 ps: 0.25 + 0.12 = 0.37 ns for setup and 0.05 + 0.04 = 0.09 ns
for hold.

Scan and spares
~~~~~~~~~~~~~~~

- The field of ``DUPLICATE_RECORDS_OFF`` is an ordinary register of the
  RTL, so the scan stage swaps and stitches it with the others: 8,537
  flops on 8 chains.
- The spare groups are placed again by Spare cells on the new placement.
  Their tie cells stay their own (up to ``spare_tie_fanout`` loads within
  the group), so the shared ties never tie a spare's input to a design
  net.

Derivative at 8 streams (dlm8)
------------------------------

The requirements accept 8 to 16 tracked streams, with the histogram
memories halved in depth at 8. ``dlm8`` is that part: the RTL, function and
throughput of release 1.4 at N_STREAMS = 8, with two 2P 256x32 histogram
memories and an outline of its own. The module stays ``dlm``, so a chip
holds one part or the other. dlm remains the main part, and its layout of
release 1.4 must rebuild byte for byte.

=========================  ==========================  ==========================
Item                       dlm                         dlm8
=========================  ==========================  ==========================
design file                design.json                 designs/dlm8.json
N_STREAMS, STREAMS reads   16                          8
histogram memories         2 x 2P 512x32               2 x 2P 256x32
macro area                 1.094 mm2                   0.985 mm2
cells, synthesized         24,274 (8,537 flops)        21,714 (7,643 flops)
cell area with scan flops  0.696 mm2                   0.623 mm2
die                        2,384.16 x 1,500.66 um      2,254.56 x 1,417.50 um
sign-off configuration     signoff/dlm.toml            signoff/dlm8.toml
build folder               build/                      build/dlm8/
=========================  ==========================  ==========================

Stream count
~~~~~~~~~~~~

The testbench instantiates ``dlm`` with no parameter override, and the
sign-off command builds every run from the design file. So the stream count
is a define, ``DLM_N_STREAMS``, that the design file of dlm8 sets to 8. The
RTL change is one line in ``dlm``: the default of N_STREAMS is
```DLM_N_STREAMS``, which is 16 when nothing defines it. The synthesized
netlist of dlm is byte for byte that of release 1.4.

Everything else follows from N_STREAMS as written for 8 to 16 streams: the
histogram depth (32 x N_STREAMS) picks the 256-word memory, the tracker,
last latencies and loss accumulators have 8 rows, and stream IDs 8 to 15
are untracked. The host sees STREAMS = 8, and histogram and statistics
words of streams 8 to 15 answer as Ports and registers gives for an
unbuilt stream (PSLVERR).

Outline
~~~~~~~

The outline follows the rule of Floorplan, from dlm8's own synthesized
netlist:

- Cells with scan flops: the 21,714 synthesized cells with each of the
  7,643 flops taken as sg13g2_sdfrbpq_1 come to 622,598 um2.
- Macros: 4 x 784.48 x 191.34 um and 4 x 702.83 x 136.97 um, together
  985,476 um2.
- Core minus keep-out at 52%: (622,598 + 985,476) / 0.52 = 3,092,450 um2.
  The keep-out takes 200 x 138.66 um of the core, so the core is
  3,120,182 um2.
- At 1.6:1 that is 2,234.3 x 1,396.5 um. On the site and row grids the core
  is 4,655 sites (2,234.40 um) by 369 rows (1,394.82 um), 1.602:1. With 370
  rows it would be 51.92% and 1.598:1; 369 rows give 52.06%, nearer the
  target.
- With the margins of 10.08 and 11.34 um the die is 2,254.56 x 1,417.50 um,
  3,195,839 um2, which the limits hold (at most 3,195,840 um2).

The floorplan check measures the starting utilization on the first
floorplan with its scan flops, before any repair or tie cell. It must be
52.0 +- 0.5%; on dlm8 it reads 52.08% (the clock trunk's buffers are
counted too), and on dlm 51.66%, since dlm's cells shrank from 0.708 to
0.696 mm2 after its freeze. The case of a die 3% longer each way (49.0%)
fails.

Macros and channels
~~~~~~~~~~~~~~~~~~~

The floorplan script finds the memories by instance name, so the same
script places both parts. The topology is dlm's:

- Pending pairs flank the keep-out (x 1,027.28 to 1,227.28 um) 40 um away:
  the west pair from x = 202.80 um, the east pair to x = 2,051.76 um, each
  503 um high with its 120 um channel. Lower banks MX, upper banks R0.
- The four 2P 256x32 stand in two rows flush with the north and east
  edges, histograms on top (R0, pins south, y 1,269.19 to 1,406.16 um) and
  statistics below (MX, pins north, from y = 972.22 um) around the 160 um
  channel. We keep dlm's 80 um between the two memories of a row for the
  tie cells at their pins, so each row is 2 x 702.83 + 80 = 1,485.66 um
  long, from x = 758.82 um, 368 um west of the centre line.
- The central band between the pending pairs and the statistics row is
  458 um tall, as in dlm, since the statistics row stands at the same
  height below the top. The west band is 759 um wide at the rows.

Pins
~~~~

The pin order (flow/dlm.pins), edges and layers are dlm's, and so is the
rule that spreads them: west pins at 8.4 um around ref_2g5 at the die's
mid-height, east pins at 5.88 um down from 40 um below the statistics row,
north pins at 9.6 um from x = 200 um. Each edge's group keeps its pitch,
and all fit the shorter edges: the west pins span 655 um of 1,417 um, the
east ones 900 um from y = 932 um down to 33 um, the north ones 173 um.
``scripts/pin_places.py --rule`` writes the table of every pin's layer and
shape from that rule (flow/dlm8.pin_places). For dlm the rule gives
exactly flow/dlm.pin_places, the table of release 1.3's abstract, and
``make check-pin-places PART=dlm8`` holds dlm8's abstract to its table.

Grid, clocks, scan, spares and ties
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The settings of every stage are dlm's. What they give on the new geometry:

- Grid: Metal5 and TopMetal1 straps at 75.6 um, about 19 and 30 for each
  supply on the smaller core (dlm: about 20 and 32). The power density is
  about dlm's, so the IR drop should stay near dlm's 0.1%.
- Core trunk: the spine at y = 712.53 um with buffers every 800 um (three)
  and the three branches to the pending channels and the rows. The taps
  stand every 400 um from x = 275 um, as in dlm, which leaves five on the
  narrower core, the last 369 um from the east edge (dlm: 99 um). A core
  whose last tap stands more than half a spacing from its east edge gets
  one more tap a quarter spacing inside it, so dlm8 has six, the last at
  x = 2,144 um. The tree builder settings (skew 0.4 ns, buffers, fanout 8)
  are unchanged.
- Scan: 7,643 flops in 8 chains of 955 or 956 at the first trial, with 4
  lockup latches.
- Spares: the 150 um lattice gives 92 groups (58 on the lattice, 34 in
  gaps), 1,748 cells, about 3.8% of the cell area.
- Ties: the rule is unchanged. The first trial replaced 8,206 tie cells by
  1,637 (dlm: 8,991 by 1,774).

Estimates
~~~~~~~~~

- Area: the placed cells take 689,311 um2 on the first trial (dlm:
  772,448 um2), 54.2% of core minus keep-out. With the trees and the repairs
  after routing we expect about 790,000 um2.
- Timing: placement left +0.44 ns in G at slow (dlm: +0.41 ns); the long
  paths are dlm's, so G should close near dlm's +0.65 ns and X near
  +0.97 ns.
- Power: 894 fewer flops and their clock load, and histogram memories of
  half the words. We expect about 51 mW in the G window, under the 53.9 mW
  target.

One set of scripts
~~~~~~~~~~~~~~~~~~

flow/parts.mk gives each part its design file, memories, sign-off
configuration and build folder, and ``make TARGET PART=dlm8`` runs any
target for the derivative. The flow reads DLM_PART. flow/settings.tcl holds
dlm's figures and reads flow/part_dlm8.tcl last, which sets the memories,
the core and the sign-off extraction folder. The sign-off configurations
share the modes, scan and crossings (signoff/engine.toml). dlm8 has its own
memory access energy (signoff/dlm8_memory_WINDOW.toml, made by ``make
memory-power PART=dlm8``) and its power goal of 53.9 mW.

Flow changes found on dlm8
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first trials of dlm8 met every timing target but the insertion of
core_clk in X at slow (2.893 ns against the goal of 2.60 ns) and, once
that was mended, the X setup target. Each cause lay in a step that dlm
passes by chance, so each fix is a rule that does nothing on dlm, whose
synthesized netlist and final DEF stay byte for byte those of release 1.4
(runs/dlm8_trials.rst):

- The registers that the reference muxes clock directly (the muxes'
  handshakes and synchronizers) belong beside the mux gates. The placer
  sees ideal clocks, and on dlm8 their data inputs pulled 22 of them
  1,150 um east, so the mux outputs drove that wire ahead of every tree.
  After global placement any of them beyond 100 um (``mux_reach``) goes
  back onto its mux. On dlm the farthest stands 69 um away.
- The divider's output is the divided clock of X. Before the trees stand
  the repairs see it as data, and on dlm8 they moved the test mux behind
  two inverters of the divider's feedback (0.34 ns). The net is dont_touch
  from placement on.
- A core narrower than the tap lattice gets a tap near its east edge (see
  above).
- The tree builder stood the rows tree's root at the middle of its sinks,
  228 um east of the statistics gap and 146 um up the channel, so the
  branch wire crossed the row on the slant (117 fF against dlm's 57 fF).
  A root beyond 100 um (``root_reach``) of the gap's top goes there; dlm's
  stands 39 um from it.
- Hold repair after routing put two buffers on a D pin of the time counter
  (a hold path of shift), which cost X 0.21 ns. The ECO stage judges x
  again after hold repair, and where x misses 0.90 ns in our extraction
  it repairs setup once more with the rest of the X target as extra
  uncertainty on the clocks of x, keeping the hold buffers. On dlm x reads
  0.914 ns there and nothing runs.

Verification
~~~~~~~~~~~~

- The testbench is one file for both parts and reads STREAMS. Runs that
  picked a stream by a number of 8 or more take it relative to half of the
  streams, which leaves every run of dlm as it was (Design review, D1).
- The landing checks run dlm8's lock, design check and testbench at 8
  streams beside dlm's, and its flow to placement with the floorplan
  checks, the equivalence proof and the early sign-off of the placed DEF.
  Its coverage, mutants and routed layout run in its sign-off.
- Own checks, views and reports run on dlm8 from the same targets.

Verification plan
-----------------

- A reference model, written from Ports and registers and this plan before
  the RTL, takes events in grant order and predicts records, counters,
  histogram words and statistics words.
- The self-checking testbench drives the four taps, APB and the record
  port and compares everything against the model. Its runs cover a
  sustained workload (four taps in G at the line rate of header-only
  probes, whose window gives the activity for power, and one event per
  three core cycles in X, every lookup matched in both),
  saturation in X at mixed sets and in one set, X traffic and mode switches
  under traffic, each reset alone in mid-traffic and at its minimum length,
  host reads during updates, record back-pressure, a clear under traffic,
  and each case of Design review.
- A unit test of ``dlm_hist`` runs one update per cycle with same-bin
  streaks, recurring bins and host reads, at depths 512 and 256.
- A unit test of the clock mux measures every phase through 16 switches
  and at rst_n assertion in both modes.
- A unit test of one pending bank ages a run of consecutive sets and
  expects each of them once, in set order, two frames apart. It also
  covers the masking around an aged entry, an event write in the frame of
  the sweep read, and slots that pass while aging is off. It must fail on
  a copy of the bank whose sweep steps twice after each invalidate.
- Sign-off runs the testbench on the RTL and the netlists, with coverage and
  mutants, and proves the netlist equal to the RTL.
- Our own simulations on the routed netlist shift through every scan chain,
  switch modes 16 times under traffic (no tap_clk or core_clk phase below
  half the faster input's period, no event lost beyond frames in flight),
  and check in four-state simulation that no control output is unknown
  after reset.
