Design review
=============

The plan was read against the requirements before design work, by readers
who had no part in it and were given only the requirements and the plan.
Each of them looked for one kind of fault (normal operation, limits and mode
changes, budgets) and reported only faults shown by a worked case. A second
reading later added cases S1 to S5. The table keeps each case, its severity,
the change it led to and the test or run that covers it. No requirement was
eased.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The sweep reads an aged entry in one frame and invalidates it in the
       next. The event of that next frame still reads the entry as valid, so
       a lookup counts the frame both matched and lost, and an insert evicts
       it and counts a second loss.
     - high
     - The sweep keeps the set and way of its pending invalidate. An event
       that reads that entry meanwhile treats it as invalid, and an entry
       that the event of the same frame writes is not aged by the stale read.
       Loss is counted once, when the sweep reads the entry.
     - bench run ``aging``: eight rounds of aged entries met by an insert
       or by their late lookup around the sweep read, each entry counted
       exactly once
   * - R2
     - With one way per set, two ingress taps of minimum frames in X and
       20 us of path latency keep about 149 entries pending in 2,048 slots,
       so about 7% of inserts find their slot taken and report a false loss.
     - high
     - The four banks are the four ways of a 512-set table with a 21-bit tag
       and a 38-bit timestamp. False evictions fall to about 0.02%.
     - bench run ``xlatency``: 20 us of latency in X with loss and
       unmatched counts equal to the model's, and sets filled past four ways
   * - R3
     - A histogram update reads a bin at t and writes it at t+4. An APB read
       of that bin placed in the free port-A cycle t+4 reads the address
       that port B writes, which the SRAM does not handle. Statistics rows
       and loss flushes have the same hole.
     - high
     - Host reads and loss flushes enter the update pipeline as updates
       that change nothing and take forwarded values. Every two-port wrapper
       asserts that port A never reads the address port B writes in the same
       cycle.
     - bench run ``reads`` with the wrapper assertion live in every run,
       and the histogram unit test (``make unit-hist``)
   * - R4
     - Initialization zeroes the minimum, so min(0, latency) stays 0.
     - high
     - Initialization and host clear write MIN as all ones.
     - bench run ``clear``: every stream's MIN after reset and after a
       clear
   * - R5
     - The only time counter runs on tap_clk. A binary sample in core_clk
       can catch a carry half done, and every entry then looks aged.
     - high
     - Time bits 37:12 cross in Gray code through a synchronizer. The
       counter is loadable only together with a clear.
     - bench run ``aging``: a load 10 us below the carry into bit 37 with
       traffic across it, no live entry aged; sign-off crossings check
   * - R6
     - After 0xFFFF_FFFF the next sequence number is 0, which a magnitude
       compare calls a reorder, and every later frame then counts as one.
     - medium
     - Serial-number comparison and a valid bit per stream.
     - bench run ``floor``: a stream from 0xFFFF_FFF0 across the wrap with
       no reorder, and one with a real reorder across it
   * - R7
     - Round robin over four FIFOs can leave an ingress event three frames
       behind its egress copy, which then misses, and the later insert ages
       as a false loss.
     - high
     - Ingress is served ahead of egress, round robin within each role, and
       an egress head waits two core cycles after it becomes visible. The
       specification states a latency floor of three core cycles.
     - bench run ``floor``: taps looped exactly at the floor in G and X,
       every frame measured
   * - R8
     - The plan tied only A_DLY high. The two-port datasheet requires every
       DLY input tied high, and the simulation model ignores DLY.
     - medium
     - Every SRAM wrapper ties A_DLY and B_DLY high.
     - ``make check-floorplan``, which fails on an untied DLY pin
       (``make check-floorplan-case`` on a bad netlist)
   * - R9
     - With reset synchronizers in a scan chain, the first 0 shifted into a
       last stage resets its domain and destroys the chain contents. The
       divider's output, chain data in shift, clocks a synchronizer.
     - high
     - scan_mode bypasses each reset synchronizer with the raw pin, the
       divided clock is held low in shift, and the divided side's enable
       synchronizer runs on ref_2g5.
     - ``make check-scan`` on the routed netlist; sign-off constraints and
       crossings in shift
   * - R10
     - apb_rst_n alone in mid-read clears the APB end of the toggle
       handshake, so the core sees a new request and the next read returns
       the previous read's data. rst_n alone after an odd number of accesses
       makes the core repeat the last write.
     - high
     - Either reset clears both ends, each release synchronized in its own
       domain, and the APB side answers PSLVERR until both ends are out of
       reset and request equals acknowledge.
     - bench runs ``resets`` and ``reset_phases``: apb_rst_n alone in
       mid-read and rst_n alone after an odd number of accesses, each
       followed by an access in the first cycle after release
   * - R11
     - Clocking the SRAMs 0.5 ns early leaves 0.1 ns of the 0.6 ns skew for
       the registers and still misses data-in hold at slow by about 0.28 ns.
     - high
     - SRAM clock pins are balanced with the register sinks, the read path
       closes without an offset, and about 700 delay cells are budgeted for
       SRAM input hold.
     - ``make check-clock-tree``, which counts SRAM clock pins; sign-off
       hold at slow and fast
   * - R12
     - Two 512x32 two-port macros with a 40 um channel need 1,411 um, and
       two 256x32 need 1,446 um, against an east half of 1,245 um.
     - medium
     - The histogram and statistics rows run about 1,450 um west from the
       east edge at the north, and the central units sit below them.
     - ``make check-floorplan`` (macro positions, orientations, channels)
   * - R13
     - The farthest core sinks are about 2.8 mm from the reference pins.
       After 1.1 ns of muxes a stock tree at 0.5 to 0.6 ns/mm arrives at
       2.6 to 2.9 ns against 2.7 ns.
     - high
     - A Metal5 trunk of sg13g2_buf_16 at about 400 um spacing along the
       die's mid-line, with the tree builder below its taps.
     - trunk in the floorplan and clock tree stages; ``make
       check-clock-tree`` per mode and corner on the routed layout
   * - R14
     - The shortest legal phases of tap_clk (3.2 ns) and core_clk (4.0 ns)
       equal the limit, so there is no margin by construction.
     - low
     - None needed. The mode-switch simulation measures every phase and
       fails only below half the faster input's period.
     - ``make unit-clk-mux``; ``make check-modeswitch``, 16 switches on the
       routed netlist

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - apb_rst_n alone falls just before a core_clk edge while the core end
       presents a host read. The request and held address clear
       asynchronously inside the setup window of running core flops, so a
       count read from one bin can be written back to another. rst_n alone
       does the same to the APB end.
     - high
     - Each reset enters the other domain through a synchronizer for its
       assertion too and acts there as a synchronous clear. The held
       address and data flops have no reset.
     - bench runs ``resets`` and ``reset_phases``: apb_rst_n alone in each
       cycle of a core access under traffic, counts checked against the
       model afterwards
   * - S2
     - A host clear swept only the memories: the tracker kept the old run's
       highest sequence number, the first jitter used the old latency, and
       unflushed losses came back. An update read before the clear wrote
       back its old count after it.
     - high
     - A clear stops grants, drains every pipeline and then sweeps. It also
       clears the tracker, last latencies, loss accumulators and eviction
       counter. Events that reach the core during the clear are discarded.
     - bench run ``clear``: a clear under traffic, then a sequence restart
       at 0 with no reorder and every count from zero
   * - S3
     - Loading the time counter under traffic shifts pending timestamps, so
       live entries age as false losses, survivors read short, and the Gray
       crossing sees many bits change at once.
     - high
     - A time load is accepted only while every tap is off, and it starts a
       clear, so no pending entry spans the load and the crossing settles
       during the sweep.
     - bench run ``clear``: a load refused with PSLVERR while a tap is on,
       then accepted with taps off; bench run ``aging`` for the load itself
   * - S4
     - A 64-bit sum read as two words can be torn by a match between the
       reads, about 2^32 units too large.
     - medium
     - A SUM_LO read captures SUM_HI from the same row access, and a SUM_HI
       read returns the captured word.
     - bench run ``reads``: SUM_LO read before a carry of the low word and
       SUM_HI after it
   * - S5
     - rst_n falling in X mode reset the mux state asynchronously to
       ref_1g, cutting a core_clk pulse to about 1 ns, which core_clk_out
       passes to the host.
     - high
     - The mux state has no asynchronous reset. rst_n requests ref_1g
       through the normal handover, which settles from any start state.
     - ``make unit-clk-mux`` with rst_n asserted in both modes; ``make
       check-modeswitch`` with rst_n asserted in X

Clock gating review
-------------------

Release 1.1 gates the clocks of register groups that load rarely
(``runs/power_analysis.rst``) and changes the clock tree to carry the new
gates. These cases were found by working the change through the first
layouts and the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With a tree of its own behind each new gate, the registers behind a
       gate arrive a gate delay and three or four tree stages after the
       others, and the tree builder delays every other register of the
       domain to them: the first layout of the gated RTL had a core
       insertion of 3.10 ns in X at the slow corner, over the 2.7 ns limit.
     - high
     - Each gate is copied until every copy drives at most eight registers
       near it, so that a gate takes the place of a leaf buffer. The core
       trees are built of the strongest buffer, after the tap and APB trees.
     - own check ``make check-clock-tree`` at both corners in g and x;
       the release run's record
   * - G2
     - The balancing of the core taps delays a tap whose loads were split
       and each of its splits, so the split's registers get both delays.
       The latest root then moves later in each round (3.06, 3.11, 3.24 ns
       in the estimate of the first gated layout).
     - medium
     - Only roots that feed no other root are delayed, and the target is
       the latest root of the core domain. The tap and APB trees meet it but
       never set it.
     - the balance lines of the tree stage's log; ``make check-clock-tree``
   * - G3
     - The sweep skips its read while AGE_TIMEOUT is zero. When AGE_TIMEOUT
       is written non-zero between a set's sweep slot and the decision one
       cycle later, that set is not aged in this pass but in the next, at
       least 1,536 core cycles later.
     - low
     - The interface states that the sweep reads only while aging is on,
       and that a set passed while aging was off is judged on the next
       pass. No entry is lost or counted twice.
     - bench run ``aging``, which turns aging off and on around pending
       entries (seeds 1 to 5)
   * - G4
     - A gate samples its enable before its registers' clock edge. An
       enable made late by logic (the loss accumulators' enable comes from
       the pending banks beside the monitor keep-out) would miss the gate's
       setup.
     - medium
     - Every enable is a register or two to three gates from registers.
       The gates' setup is timed with the rest at both corners in every
       mode.
     - the sign-off command's setup check; the release run's record
   * - G5
     - A gate enable stuck high gives back the ungated design, whose extra
       loads nothing reads, so no test at the ports can catch it.
     - low
     - None needed: the function is unchanged. The command's mutant check
       replaces such a mutant when its proof finishes; the others stay as
       survivors within the bars.
     - the command's mutant check

Release 1.2 review
------------------

Before the ECO script was written, the changed specification and the patch
plan (`ECO of release 1.2 <eco.html>`_) were read against release 1.1's
RTL by a reader who had not seen the patch, through the tracker's classify
stage, the latency unit's stages, the histogram loop, the statistics
frames and flushes, the record FIFO and the clock gates. The pipeline
change was found sound. The faults were in the specification's wording
and in one step of the netlist recipe.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - One ingress copy, two egress copies on taps 2 and 3, the earlier one
       queued behind older lookups on tap 2. The arbiter serves the egress
       taps in turn, so the later copy matches first and its latency enters
       the figures; the earlier copy finds no entry and counts in
       ``UNMATCHED``. The draft said that the figures keep the first copy
       to arrive.
     - medium
     - Specification: a duplicate needs a second ingress copy; the figures
       keep the first match in grant order, which is the first copy to
       arrive only when the copies share one egress tap; egress copies of
       one ingress frame give one match and unmatched lookups. The design
       is unchanged.
     - text of Ports and registers, section Latency, jitter and tracker;
       the behaviour is release 1.1's and no test was added for it
   * - E2
     - A second copy of sequence number 1 after matches up to 40 is 39
       behind the highest, outside the window, so it counts as reordered
       and updates every figure, against the draft's claim that a
       duplicated probe's figures are its first copy's.
     - low
     - Specification: a copy more than 31 numbers behind the highest is
       counted as reordered and updates every figure.
     - text of the same section; the tracker's cases are release 1.1's
   * - E3
     - Latencies 100, then a duplicate of 500, then 120 on one stream. The
       jitter definition still read "the stream's previous latency", which
       gives 380 where the rest of the section gives 20.
     - low
     - Jitter is taken against the latency of the stream's previous match
       that was not a duplicate.
     - bench run ``floor`` of the ECO's bench: a match after a duplicate
       whose latency lies in another jitter bin
   * - E4
     - The recipe for ID bit 1 adds the decode of word 0 from
       ``apb_paddr[7:2]`` alone. If the local read data bit were not
       qualified by the page decode after that point, a read of the
       unmapped 0x0100 would load 0x2 into PRDATA at its start.
     - low
     - The edit is made on the local read data bit ahead of the page and
       start qualification, which the script finds as the widest net of the
       bit's cone fed only by address bits and APB page registers; the
       ECO's netlist is then proved against the patched RTL.
     - the ECO configuration's equiv check (proved) and the netlist cone
       comparison after the layout stage
   * - E5
     - The plan's opening said that every pair gives histogram counts and
       statistics, and its latency section that a duplicate gives "a record
       and nothing else", though a duplicate also counts in ``MATCHES``,
       ``EGRESS_EVENTS`` and ``DUPLICATES``. The draft cited the delay
       metric by its number.
     - low
     - Both sentences corrected; the metric is cited by title and section.
     - documents only

The reader also named three weaknesses without a failing case. The
duplicate flag is taken from the counter register's D pin, and the gated
enables drive 64 clock gate copies: the ECO's layout stage reports the
flag's paths, gates each enable next to its copies, and sign-off times
every copy. The bench's cases of a duplicate between two updates of one
bin leave the first update written before the second is read, so they meet
neither merge nor forwarding. The ECO's bench now reads that bin back to
back over APB through the sequence and checks each value against the
model's counts before and after the read; at seed 1 one read lands in the
gap of the stream's own duplicate (value 4 of 6) and is most likely
forwarded the update before it. The other gap is not met at seed 1. On a
copy of the histogram unit with forwarding turned off, for every read or
for host reads alone, the floor run fails on the read after the gap.

Release 1.3 review
------------------

Before the release run, the fold of release 1.2 and the spare cell plan
(Plan, Spare cells) were read against the requirements and the flow's
stages by a reader who had not seen the plan written: scan, clock trees,
four-state reset, netlist runs, equivalence, power, density and outline.
The fold was found exact (every RTL file byte-identical to release 1.2's
patched copy, the locked bench equal to the lock). The faults were in the
spare stage, in two stage checks and in the plan's derivation. Each case
ran on an early layout with spares.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A tie cell and its net were both named ``spare_000_tie_0``. The
       command's netlist read stopped (``Cannot add cell ... a signal with
       the same name``), and so did the scan check's build.
     - high
     - Tie cells are ``spare_NNN_tielo_N``; their nets keep
       ``spare_NNN_tie_N``.
     - the command's structure, equiv, rtl and crossings checks and the
       own scan check on the final netlist (release run)
   * - S2
     - ``make check-place`` stopped in every mode: ``check_setup
       -no_clock`` listed the spare flops' 198 tied CLK pins.
     - high
     - The stage check leaves spare_* out of the unclocked pins as it
       already did of the unconstrained endpoints; any other pin still
       stops it.
     - ``make check-place`` in the landing checks
   * - S3
     - ``make check-floorplan`` failed on utilization: 55.5% with the
       spares against 52 +- 3%; 54.7% without them.
     - medium
     - The target sizes the core for the logic, so utilization is judged
       without the spares, whose area is given beside it.
     - ``make check-floorplan`` in the landing checks
   * - S4
     - The reach took the NAND2's rising slope (4.33 ps/fF) for every kind.
       The OAI21's slowest arc is 10.61 ps/fF, and no kind of the group
       fits the worst G path at 170 um.
     - high
     - The plan takes each kind's slowest arc, states that no reach
       serves the worst paths with every kind, and lists the endpoints
       that a spare at 170 um does not serve (174 of 11,875 for the
       slowest kind, 9 for an inverter or buffer), by unit.
     - Plan, Spare cells; the trial change's timing in the run record
   * - S5
     - The stage reported every row sample within reach while the coverage
       check failed one cell at 171.1 um. Row samples that overlapped a
       placed tie cell were skipped, though the check counts tie cells.
     - medium
     - Row samples see only macros, halos and blockages, and are held to
       160 um, so that cells between them stay within 170 um.
     - ``make check-spares`` on the final layout in ``make signoff``; it
       fails on a layout with a region's spares removed
   * - S6
     - The clock tree stage handed the spare tie nets to the tree builder
       (99 warnings that a dont_touch net gets no tree), against the plan's
       statement that it does not take them.
     - low
     - The stage leaves spare_* nets out of the clock nets.
     - the clock tree stage's log (no such warning)
   * - S7
     - The plan said that every point of the core lies within 150 um of a
       lattice point and that 20 um covers a group's offset; corners lie
       264 um out, and groups moved up to 73 um off their points.
     - low
     - The plan says that the gap fill, not the lattice, meets the reach.
     - Plan, Spare cells
   * - S8
     - The release goal of 2.60 ns for core insertion in X at slow had no
       check; the clock tree check held 2.7 ns.
     - low
     - The clock tree check holds core_clk in X at slow to 2.60 ns.
     - ``make check-clock-tree`` in ``make signoff``
   * - S9
     - The integration notes named ``build/eco/handoff`` and ``make
       views``, which the fold removed.
     - low
     - The hand-off section describes the one final layout.
     - Integration notes, Hand-off views

Weaknesses named without a failing case: a spare flop put to use is not
scanned unless the change also rewires a chain; the spares' share stood
at 4.92% of the design's cells at placement, close to its bound of 5%, and
the denominator counts the design's tie cells; core skew at placement
read 0.612 ns in X at slow with the spares against 0.480 ns without,
though both were within 0.6 ns after routing.

Release 1.3.1 review
--------------------

Before the layout stage of release 1.3.1 was written, the changed
specification, the RTL patch and the ECO plan were read by a reader who had
no part in them, against release 1.3's routed netlist. The reader hunted
faults at the field's write, clear and reset and in the spare connections
(clock, reset, scan pins, timing), and worked each case through the patched
RTL and the edit list.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The plan took three spare muxes. Each group holds one, so with the
       read-back, record and ID muxes put to use, 1,532 cells lie beyond
       170 um of a free mux, and the spare coverage check fails on the
       ECO's layout. Both NAND2 of one group fail it the same way (446
       cells).
     - medium
     - The edits use only NAND2, NOR2, inverters and the flop, at most one
       of a kind from each group, so every group keeps a free cell of each
       kind.
     - ``make eco-own-checks``: spare coverage on the ECO's layout with the
       nine used spares out of the pool
   * - E2
     - The field register is on no scan chain. Its value at capture is
       whatever D held at the last shift edge, and its output is seen only
       through the read-back and the record gating, so a stuck-at fault on
       it escapes the scan test. The floorplan and scan check counts flops
       without the spare cells and would still report every flop on a
       chain.
     - medium
     - None in this change: the chains stay 8 x 1,067, as release 1.3.1
       asks, and the flop is a listed test gap. The floorplan and scan
       check now counts a used spare flop, so it reports 8,536 of 8,537
       flops on chains on the ECO's layout. A later change can stitch it by
       metal (scan data from ``u_regs.ack_rdata[15]``, its output to
       ``u_regs.ack_rdata[16]``, scan enable from that leaf's tree).
     - ``make eco-own-checks``: the floorplan and scan check on the ECO's
       layout, listed open in ``signoff/pending``
   * - E3
     - The locked bench writes all ones to BIN_SHIFT and expects
       0x0000_1F1F. On the patched RTL it reads 0x0001_1F1F and leaves the
       field set, so ``make eco-sim-locked`` fails on more than the ID.
     - low
     - The ECO plan names every check of the locked bench that the change
       of specification fails.
     - ``make eco-sim-locked``, recorded in the run record
   * - E4
     - "A duplicate that reaches the record FIFO in that cycle or later"
       followed the decode cycle, so it could be read as the decode cycle,
       one cycle early. A duplicate offered in the decode cycle follows the
       old value.
     - low
     - The specification names the decode cycle as the last one with the
       old value.
     - Ports and registers, Duplicate records; bench run
       ``duplicate_records``
   * - E5
     - The plan claimed the old function is 0 wherever each mux select is
       high, which is false for the record mux, whose select is the field.
       The specification said that the other records do not depend on the
       field, but duplicates that fill the FIFO with the field clear can
       cause a later record's drop.
     - low
     - The plan describes the record gating by its function, and the
       specification says that only the drops of other records can depend
       on the field.
     - ECO of release 1.3.1, Netlist edits; Ports and registers, Duplicate
       records

The reader found the RTL patch, the select nets (proved by their truth
tables), the record loads, the fanout of every touched net and the
crossing into the field register sound, and estimated the changed paths
from release 1.3's extraction. Routing, extracted timing after the change,
power and the benches were not part of the reading.

Two more faults showed after the layout stage, in the release run's
comparison of the two layouts (``make eco-slack``). They are not the
reader's findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E6
     - The new wires run up to 500 um beside wires of release 1.3 and couple
       onto them. 17 endpoints outside the fan-out of the changed nets move
       by 21 to 60 ps, most behind an inverter of drive 1 whose net gains
       7.6 fF from ``eco_record_held_n`` and ``eco_record_not_offered``.
     - low (5.29 ns of setup and 0.199 ns of hold left at least)
     - None in this release. A rule of five times the layers' spacing on
       the new nets left three, but the router then moved 106 other nets;
       holding them needs their wires fixed as special wires, not built.
     - ``make eco-slack``, failing, listed in ``signoff/pending``
   * - E7
     - The router moved one net that the change does not touch,
       ``_00435_`` (an SRAM read data bit of bank 1), beside the change, so
       29 nets differ where the stage routed 28.
     - low
     - None; its paths are timed as paths through the change.
     - ``make eco-slack`` (the nets that differ between the two DEFs);
       the command's ``nets_rerouted``, 29

Release 1.4 review
------------------

Before the layout stages of release 1.4 were changed for good, the plan's
revision section was read by a reader who had no part in it, against the
requirements, the flow scripts it names and the kit's Liberty and LEF
files. The reader hunted faults in timing across modes and corners,
congestion, scan and the spare plan, and recomputed the tie table, the
transition limit's derivation and the margins. Trials 1 to 12 of the run
record had run by then; trial 13 and the release run followed the fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The transition limits bind every pin of the clock trees as well, the
       whole tap_clk tree at 0.64 ns in x, but no own check measured clock
       pin slews, and the lockup latches' GATE_N nets cross the die.
     - medium
     - The clock tree check reads the slew at every pin that carries a
       clock, in g and x at slow and fast, against the limit the timer
       gives it, and fails where one is over; its case with a 0.05 ns
       limit fails.
     - ``make check-clock-tree`` and its case in ``make signoff``;
       sign-off's electrical check
   * - F2
     - Nothing in the repairs aims at the X target of +0.90 ns. The
       recovery may size an X crossing down to 0.35 ns of setup, which the
       ECO stage accepts at 0.30 ns.
     - medium
     - None in the repairs, whose margins G sets. The release run's X
       figure is compared with the target in its record: +0.973 ns, met;
       trial 15's flow read +0.914 ns, set by the time counter's top bit.
     - sign-off's setup/x/slow in the release run
   * - F3
     - The ECO stage's setup margin (0.25 ns target plus 0.05 ns) and hold
       margin (0.05 plus 0.01 ns) are smaller than the 0.10 ns that the
       extraction comparison lets through, so an endpoint can pass both
       and miss the target at sign-off.
     - medium
     - The cause of the gap was found (the vias, Extraction in the plan).
       On trial 13 single endpoints still differed by up to 0.116 ns at
       slow and 0.031 ns in hold at fast, so the margins are 0.37 and
       0.09 ns; the comparison judges each scene's worst slack (13 ps
       apart at most).
     - ``make extraction-compare`` in ``make signoff``
   * - F4
     - The ECO stage takes the SCD pins out of its repair in g and x, so a
       scan data path that sign-off times can miss unrepaired.
     - low
     - None; sign-off's worst setup in g and x includes the SCD pins.
     - sign-off's slack check
   * - F5
     - A clock's data limit follows the launching clock, so ref_2g5's own
       6.4 ns flops (divider, mux synchronizers, lockup latch) got 0.75 ns,
       whose setup penalty (0.21 ns) exceeds their 0.192 ns uncertainty.
     - low
     - ref_2g5's paths get 0.64 ns in both modes; the plan states the rule
       by the launching clock.
     - sign-off's electrical check
   * - F6
     - The route stage's memory diodes rest on a false premise: the
       memories' LEF gives every signal pin its gate or diffusion area.
     - low
     - The memory diodes are gone (2,748 cells, 14,958 um2); the router's
       antenna repair covers the memories' nets.
     - the router's antenna check; sign-off's antenna check and DRC
   * - F7
     - The tie figures did not add up: 10,842 one-pin tie cells in release
       1.3 against 8,991 constant pins.
     - low
     - 1,856 of release 1.3's tie cells drove only a memory diode; the plan
       says so.
     - ``make check-ties`` on release 1.3's layout (10,842 design ties,
       1,856 without a load)
   * - F8
     - Inside a chain a synchronizer's first stage drives a neighbour's
       SCD pin, against the plan's reason for keeping first stages off
       chain ends.
     - low
     - The plan gives the real reason (a chain end drives a scan-out port
       across the die); a first stage mid-chain drives one SCD pin.
     - sign-off's crossings check

The reader found the tie table, the spare ties, the setup penalties at
slow, the slew rule's application by the timer, the enable pin places,
the corner scale, the chain lengths, the crossing bounds and shift sound.

Derivative review (dlm8)
------------------------

Before the layout stages of dlm8 were taken further than trials, its plan
(Plan, Derivative at 8 streams) and the scripts that serve both parts were
read by a reader who had no part in them, against the requirements, the
first trial layout of dlm8 and its logs. The reader hunted faults in the
outline, the macro and pin fit, the grid, the clock budgets and the
sign-off configuration. D1 to D4 were known before the plan was written.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The bench picks stream 11 for the workload's long loops and stream 9
       for the eviction runs in X. At 8 streams both are untracked, so the
       workload run fails on latency bins 22 and 23 and the X run reads a
       statistics word that does not exist.
     - high
     - Both numbers are taken relative to half of the streams (N/2 + 3 and
       N/2 + 1), which leaves dlm's stimulus as it was; loops over 16
       streams run over the part's streams. The bench checks STREAMS
       against the part that was built and reads every histogram and
       statistics word of an unbuilt stream for PSLVERR.
     - every bench run on both parts; on dlm the logs of all 12 runs
       against release 1.4's bench (runs/dlm8_trials.rst)
   * - D2
     - The locked die ceiling uses dlm's cells at freeze; an outline at the
       ceiling starts at 49.4%, which the limits and the placed check's
       52 +- 3% both pass.
     - medium
     - The outline follows the 52% rule from dlm8's own synthesized cells
       with scan (Plan, Outline). The floorplan check holds the starting
       utilization at 52.0 +- 0.5%, and dlm8's sign-off holds its die and
       memory area exactly.
     - ``make check-floorplan PART=dlm8`` (52.08%) and its case of a die 3%
       longer each way (49.03%, fails); sign-off's goals
   * - D3
     - One RTL and one set of scripts serve both parts, so a landing can
       break dlm8 alone, and the landing checks took 17.9 of their 20
       minutes with dlm.
     - medium
     - The landing checks run dlm8's lock, design check and bench, and its
       flow to placement with the floorplan checks, the equivalence proof
       and the early sign-off of the placed DEF, beside dlm's. Coverage,
       mutants and the routed layout run in its sign-off.
     - the landing checks' time on a clean clone (README)
   * - D4
     - The size check fails only above 1.5 times the cells setting, so a
       16-stream netlist (24,274 cells) passes dlm8's 57,000.
     - medium
     - dlm8's sign-off configuration lists its two memories and holds its
       die, macro area and at most 23,000 synthesized cells; the bench
       holds STREAMS to the part's define.
     - sign-off's macros and goals checks on dlm8; the bench on both parts
   * - R1
     - core_clk in X at slow reached 2.893 ns on the first trial (goal
       2.60 ns, limit 2.7 ns): the registers that the reference muxes clock
       stood 1,150 um east of them, and the mux outputs drove 110 fF.
     - high
     - Five flow rules, each a no-op on dlm (Plan, Flow changes found on
       dlm8): mux registers back beside the muxes, the divided clock
       dont_touch, a tap near the east edge, the rows tree's root at the
       statistics gap. 2.893 to 2.547 ns on the trials.
     - ``make check-clock-tree PART=dlm8`` in sign-off
   * - R2
     - dlm8's sign-off configuration could not be read: its memory access
       energy files did not exist.
     - high
     - ``make memory-power PART=dlm8`` writes them from the bench at 8
       streams.
     - ``signoff validate`` and the landing checks' dlm8 run
   * - R3
     - The mode switch test picks streams 0 to 15, so on dlm8 half its
       events are untracked (318) and its event checks fail.
     - high
     - Streams fold into the part's STREAMS (+streams from the part), which
       leaves dlm's stimulus as it was, and the test reads STREAMS.
     - ``make check-modeswitch`` on both parts, and its delayed run
   * - R4
     - The bench's D1 change and STREAMS check were not yet committed.
     - high
     - Committed with the bench's comparison against release 1.4.
     - the landing checks' dlm8 bench
   * - R5
     - Nothing held dlm8's outline or part exactly: the die goal allows
       49.4%, the exact floorplan check ran in the landing checks for dlm
       alone, and dlm8's design file listed the 512x32 memory.
     - medium
     - Goals on die area, macro area and synthesized cells in dlm8's
       configuration; its design file lists its two memories;
       ``make signoff`` runs the floorplan check.
     - sign-off's goals; ``make check-floorplan PART=dlm8``
   * - R6
     - The landing checks covered none of dlm8's flow, and their time with
       both parts was not measured.
     - medium
     - dlm8's flow to placement, floorplan checks, proof and early sign-off
       run in the landing checks.
     - the landing checks' time on a clean clone (README)
   * - R7
     - With no sign-off extraction the clock check read the typical SPEF at
       slow (2.893 ns against 2.955 ns with the slow scale).
     - low
     - It falls back to the stage's SPEF of the same corner.
     - ``make check-clock-tree`` before sign-off
   * - R8
     - The tap lattice was not fitted to the narrower core: the last tap
       stood 369 um from the east edge.
     - low
     - A core whose last tap stands more than half a spacing from its east
       edge gets one more a quarter spacing inside it (no-op on dlm).
     - trial 4 in runs/dlm8_trials.rst
   * - R9
     - Strap counts and dlm's starting utilization in the plan were off;
       the power goal of 53.9 mW is dlm's release figure.
     - low
     - The plan's figures are corrected. The goal stays as the target
       sets it; the record gives dlm8's measured power against it.
     - the plan; sign-off's power figure
   * - R10
     - The project's records did not cover the derivative.
     - low
     - Trials, release record, csv rows and this review.
     - runs/dlm8_trials.rst, runs/signoff_dlm8.rst

The reader found the outline's arithmetic, the macro rows and channels,
the pin fit on the shorter edges (the east pins end at 33 um, as in dlm),
the grid over the memories and the keep-out, the scan chains, tie cells and
spares sound.

Mutant survivors
----------------

The sign-off command's mutant check draws 30 mutants over all modules and
20 in control logic. Four survived the bench of the RTL freeze. Each got a
test, and three are now caught by the bench. One more survived the clock
gating of release 1.1 and got a unit test.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mutant
     - Why it survived
     - Test
   * - ``u_clocks`` core mux, a stage of the release synchronizer
     - rst_n alone was applied only in G, where the core mux already runs
       on ref_1g
     - bench run ``resets``: rst_n alone in X, core_clk_out at 8.0 ns before
       the reset's minimum length ends and at 12.8 ns again once STATUS
       shows X
   * - ``u_pending.u_bank[0]`` set index, bit 2 inverted
     - The bit is inverted at every access, writes included, so it only
       renames the sets: evictions, collisions and matches are unchanged
     - bench run ``aging``: entries in every fourth set, looked up in set
       order faster than the sweep moves; the aged entries must form one
       run in set order, as the sweep visits the sets in order
   * - ``u_stats.host_take`` stuck at 0
     - The read is issued again in each free cycle until it is taken, so
       the SUM_HI holding register takes a later row access. It shows only
       when a carrying match lands one cycle after the SUM_LO read
     - bench run ``reads``: stream 0 is shifted until the SUM_LO read lands
       one cycle before the carrying match
   * - ``u_pending.u_bank[2]``, ``sweep_was_read`` stuck at 1 in phase 1
     - Since release 1.1 the sweep's decision takes its own flag of a
       completed read, so this flag only steps the set index. Stuck at 1 it
       steps twice after each invalidate, and the set after an aged entry
       is judged one pass later, which no run of the top-level bench waits
       for
     - unit test ``make unit-pending-bank`` (both simulators): twelve
       consecutive sets aged once each, in set order, two frames apart; it
       fails on a bank with this mutant (``make unit-pending-bank-case``).
       The command's mutant check does not count this test
   * - ``dlm_latency``, bin 27 sent to bin 31
     - Not equivalent. Bin 27 needs a latency of 13.4 ms, bin 31 214.7 ms
       and the clip 429.5 ms. A time load starts a clear and a mode switch
       only shortens latencies, so the top-level bench would need about
       40 s for bin 27 alone, past its budget of 40 s for every run
     - unit test ``make unit-latency`` (both simulators): every leading-one
       position of the 38-bit difference, the clip, the wrap and jitter bins
       against the reference model; it fails on a unit that bins 27 as 31
       (``make unit-latency-case``). The command's mutant check does not
       count this test, so the mutant stays a survivor there
