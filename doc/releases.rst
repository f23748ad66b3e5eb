Releases
========

The dlm block is released as one layout that serves G mode, X mode and scan
shift. A release is named by the commit on which its release run ran, and
the repository holds no tags. Each release run is ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a clean clone with an empty build folder, and
every figure below names the run that gave it. Figures of the current
release are in the README.

========  ==============  ==========================================================
Release   Commit          Change
========  ==============  ==========================================================
1.6       1244340         taps keep their role through a TAP_ROLE write, the tap
                          domain's mode follows tap_clk; both parts laid out again
1.5       d1cdc2a         the 8-stream derivative dlm8; dlm unchanged
1.4       303f136         full-layer revision: ties shared, transitions limited
1.3.1     8450cd7         duplicate records can be turned off, a metal-only ECO
1.3       257e9b4         release 1.2 in the RTL, spare cell groups
1.2       5632f74         duplicate matches kept out of the delay figures, as an ECO
1.1       0b673e9         clock gating for power
1.0.1     b680d0d         power, IR drop and grid current over a sustained window
1.0       d701bda         first release
========  ==============  ==========================================================

Release 1.6
-----------

Release 1.6 mends two faults of the RTL and lays out dlm and dlm8 again from
synthesis with the same flow, outlines, pins and macro places.

- A tap keeps its role while the role enable is low, so a TAP_ROLE write
  leaves a tap whose role it keeps undisturbed, and every frame whose
  delimiter reaches the pins 100 ns or more after the write follows the new
  roles. apb_rst_n clears every tap's role through a synchronizer in the
  tap domain (Ports and registers, section Taps).
- The tap domain takes its mode from the tap mux's ref_2g5 enable, so the
  time step, the lane framing and the four quiet cycles start with the
  first tap_clk edge of the new source (Ports and registers, section Modes
  and clock switching). The sign-off configuration lists that crossing in G.
- The bench's resets run starts with a TAP_ROLE test in G and X, and the
  unit test ``make unit-modestep`` checks the step and the quiet window at
  every tap_clk edge over 33 switches. Both fail on release 1.5's RTL.
- The landing checks also run the early sign-off on dlm8's placed DEF and
  the mode step unit test. They take 19.9 to 20.6 min on a clean clone,
  at their aim of 20 minutes (listed in signoff/pending).

The release runs of commit 1244340 gave ``SIGNOFF PASS dlm`` (setup +0.742
ns in G and +1.145 ns in X at slow, hold +0.111 ns, G power 53.927 mW, cell
area 864,678 um2) and ``SIGNOFF PASS dlm8`` (+0.553 and +1.206 ns, hold
+0.120 ns, 52.052 mW, 775,930 um2), with the table against release 1.5 in
runs/signoff_release_1_6.rst.

Release 1.5
-----------

Release 1.5 adds ``dlm8``, the engine at 8 tracked streams with two 2P
256x32 histogram memories and an outline of its own (2,254.56 x
1,417.50 um), as a second part of the same sources (Plan, section
Derivative at 8 streams). dlm is unchanged: at commit d1cdc2a its
synthesized netlist and final DEF are release 1.4's byte for byte.

- The stream count is the define ``DLM_N_STREAMS`` of the part's design
  file (designs/dlm8.json); dlm's default stays 16.
- ``make TARGET PART=dlm8`` builds and checks the derivative in
  build/dlm8 with the same flow, constraints, own checks and views.
- Five flow rules found on dlm8, each doing nothing on dlm: the registers
  of the clock muxes are kept beside them, the divided clock's net is
  dont_touch, a narrow core gets a tap near its east edge, the rows tree's
  root stands at the statistics gap, and the ECO stage repairs x to its
  target after hold repair.
- The bench and the mode switch test take their streams from the part;
  the bench checks STREAMS and the unbuilt streams' words.

The release runs of commit d1cdc2a gave ``SIGNOFF PASS dlm8`` (setup
+0.590 ns in G and +0.948 ns in X at slow, hold +0.122 ns, G power
52.083 mW, cell area 774,562 um2) and ``SIGNOFF PASS dlm`` with release
1.4's figures (runs/signoff_dlm8.rst).

Release 1.4
-----------

Release 1.4 is a full-layer revision of release 1.3.1 with its function
and ID (0x444C_4D03), built from synthesis by one flow (Plan, section
Revision of release 1.4).

- The RTL, the top-level testbench and the four-state bench take release
  1.3.1's patches, and the ECO's patches, configuration and make rules are
  gone. The field of ``DUPLICATE_RECORDS_OFF`` is an ordinary register on
  the scan chains (8,537 flops on 8 chains). The record FIFO takes the
  duplicate gate inside, and a unit test of the record path (``make
  unit-record``) pins the core cycle at which a BIN_SHIFT write, a core
  reset or a host clear meets a duplicate, in G and X.
- Constant loads share tie cells by place (2,282 against 11,337), data
  transitions are limited to 0.75 ns (0.64 ns for ref_2g5 and tap_clk in
  X), the flow extracts with the technology's via resistance and reads
  its parasitics at sign-off's corner scale, the trees are built on the
  typical wire values, and setup beyond 0.35 ns goes back into area.
- Outline, pins (``make check-views`` checks the abstract's pins against
  release 1.3's), grid and macro places are release 1.3's.

The release run of commit 303f136 gave ``SIGNOFF PASS dlm`` (29 checks):
cell area 865,055 um2, setup +0.649 ns in G and +0.973 ns in X at slow,
hold +0.116 ns, G power 53.864 mW. A first release run, of commit 73f4909,
failed on one lockup latch's clock slew at typical and on G power
(55.04 mW); both are mended (Release 1.4 trials in the run record, and the
release run's record).

Release 1.3.1
-------------

Release 1.3.1 adds ``DUPLICATE_RECORDS_OFF`` (BIN_SHIFT bit 16), which keeps
duplicate matches out of the record stream, and reads ID as 0x444C_4D03
(Ports and registers, section Duplicate records). It is a metal-only ECO on
release 1.3's final layout (ECO of release 1.3.1). The list below
describes the repository at commit 8450cd7, from which release 1.3.1 still
builds; release 1.4 folds the change into the sources and retires the
ECO's patches, configuration and make rules.

- Release 1.3's RTL, testbench, constraints and layout scripts are
  unchanged, and ``make signoff`` rebuilds release 1.3's final layout in
  ``build/flow`` exactly. The RTL and test changes are patches in ``eco/``,
  applied to copies in ``build/eco/src``.
- Nine spare cells of release 1.3, at most one of a kind from a group, are
  wired by a layout stage of its own that finds its nets by query. No cell
  is added, moved, resized or removed, fill included. The stage routes
  again only the 28 nets whose pins change; the router also moved one
  neighbour, an SRAM read data net, so 29 nets differ from release 1.3.
- The field register sits in a spare scan flop that is off the chains, so
  the chains stay 8 x 1,067 and the register is a listed test gap.
- The GDS differs from release 1.3's in Metal1 to Metal5 and Via1 to Via4
  alone (``make eco-layers``).
- Every scene's worst slack is within 0.4 ps of release 1.3's, but 17
  endpoints beside the change, outside the fan-out of the changed nets,
  move by 21 to 60 ps through coupling to the new wires (``make
  eco-slack``; the release run's record).
- ``make signoff`` runs the command on both layouts side by side, and
  ``make handoff`` and ``make check-views`` serve release 1.3.1's
  (``build/eco/handoff``); ``make views`` builds release 1.3's.

The release run of commit 8450cd7 gave ``SIGNOFF PASS dlm`` for release
1.3 rebuilt and ``SIGNOFF PASS dlm_eco`` for release 1.3.1, with the same
layouts and figures as the first release run, of commit 0919a15, which
came before the slack comparison was part of ``make signoff`` (Release
1.3.1 in the run record).

Release 1.3
-----------

Release 1.3 has the function of release 1.2 (ID 0x444C_4D02) and is built
from synthesis by one flow.

- Every RTL file is byte-identical to release 1.2's patched copy. The
  latency unit test and the four-state reset bench take the ECO's patches
  as they were, and the locked top-level testbench and model are release
  1.2's.
- The ECO's patches, its edit list, its layout stage and its own sign-off
  configuration are gone. ``make signoff`` runs the command once on the
  final layout and then the own checks, and ``make handoff`` and ``make
  check-views`` serve that layout (``build/handoff``). The landing checks
  give the threads that the ECO's checks used to the command's function
  checks, which set their time.
- Groups of spare cells are placed for changes in the metal layers alone
  (Plan, Spare cells). A group holds 14 cells (two scan flops, NAND2,
  NOR2, AOI21, OAI21, a mux, an XNOR, an inverter pair and two buffers of drive 4)
  and five tie cells. The groups stand on a lattice of rows 150 um apart,
  with gaps filled, so that every standard cell has a free spare of each
  kind within 170 um, the shortest reach that the share allows. They are
  inserted and fixed at
  global placement, held between 1% and 5% of the design's standard cells,
  and kept out of the scan chains and clock trees.

The layout is rebuilt from synthesis, so every figure of release 1.2 could
move. We held core insertion in X at slow to at most 2.60 ns (2.537 ns)
and G window power to at most 54.8 mW (54.68 mW). The first full run
missed G setup by 0.350 ns on a memory enable path of the pending
controller, which the flow's own extraction read 0.55 ns better, so the
last repair stage now aims at 0.6 ns on its own extraction; G setup closed
at +0.113 ns. The release run of commit 257e9b4 gave ``SIGNOFF PASS dlm``
(Release 1.3 in the run record).

Release 1.2
-----------

Release 1.2 keeps a duplicate match out of the delay figures. A match that
the tracker finds duplicate still counts in ``DUPLICATES`` and still gives
a record, now with bits 57 and 56 both set, but it leaves both histograms,
the statistics and the stream's last latency as they are (Ports and
registers, section Latency, jitter and tracker). ID reads 0x444C_4D02.

The ECO
~~~~~~~

Release 1.1 closed with thin clock margins, and its clock tree moves with
small placement changes, so release 1.2 was made as an ECO on release 1.1's
routed database (ECO of release 1.2). Release 1.1's RTL, testbench and flow
scripts stayed as they were, make rebuilt its final DEF (sha256
63ff21db...), and the RTL and test changes were patches that make applied
to copies in the build folder.

- The edit list was found by query in release 1.1's routed netlist, by the
  register, clock gate and port names that synthesis keeps: 17 gates on
  the enables of the last latency and the jitter valid bit, two ORs for the
  record's flag pair, two cells for the histogram and statistics valid and
  two for ID bits 0 and 1.
- New cells were placed in filler sites near their loads. No start cell
  was moved, resized or removed, and no register was added, so the clock
  tree, the scan chains, the pins and the outline stayed as they were.
- Three layout runs were dropped before the fourth was kept. Gating the
  enable once, ahead of its decode, left the late duplicate flag 0.651 ns
  short at G slow before repair, and the repair took 120 buffers. One gate
  at each enable net, after its decode, met +0.230 ns with 13 buffers (run
  record "Release 1.2: the duplicate ECO on release 1.1's layout", section
  ECO runs).

================================================  ===========  ===========
Figure                                            Release 1.2  Goal
================================================  ===========  ===========
cells added (23 of the edit list, 13 buffers)     36           at most 46
start cells moved, resized or removed             0            0
nets rerouted                                     108          reported
G window power                                    54.27 mW     at most 54.8 mW
mutants on the patched RTL                        29 of 30,    at least 29
                                                  20 of 20     and 19
================================================  ===========  ===========

Release run
~~~~~~~~~~~

The release run of commit 5632f74 rebuilt release 1.1's final DEF, gave
``SIGNOFF PASS dlm`` for it (30 checks, goals 3 of 3, record within 2%),
applied the ECO and gave ``SIGNOFF PASS dlm_eco`` (30 checks, goals 7 of
7, with the lock, frozen, equivalence and RTL checks), each in g, x and
shift on one layout. No slack of the ECO's layout differs from release
1.1's by more than 1 ps, and the worst setup path of each mode is release
1.1's own. The new paths, from the tracker's duplicate flag to the gated
enables of the last latency, met +0.23 ns at G slow with the layout stage's
extraction.

Figures of that run (release 1.1 is the same run's rebuild, which repeats
its own release record, except X and whole-run power and IR drop, which
come from that record):

==============================================  ======================  ======================
Figure                                          Release 1.2             Release 1.1
==============================================  ======================  ======================
setup G, slow / typ / fast (ns)                 +0.276 / +0.684 /       the same
                                                +0.932
setup X, slow / typ / fast (ns)                 +0.942 / +2.288 /       the same
                                                +2.538
setup shift, slow / typ / fast (ns)             +17.597 / +18.085 /     the same
                                                +18.330
hold fast / typ / slow (ns)                     +0.060 / +0.123 /       the same
                                                +0.180
core_clk skew, slow / fast (ns)                 0.456 / 0.177           the same
tap_clk skew, slow / fast (ns)                  0.165 / 0.067           the same
insertion at slow, core X / core G / tap (ns)   2.598 / 2.032 / 2.111   the same
insertion at fast, core X / core G / tap (ns)   1.114 / 0.887 / 0.934   the same
port skew (ns)                                  0.235                   the same
power, G / X / whole (mW)                       54.27 / 46.74 / 30.43   the same
IR drop, G / X / whole                          0.138% / 0.087% /       the same
                                                0.132%
grid current, cell pins / Metal1 / TopVia1      33.2% / 22.8% / 6.1%    the same
utilization routed                              56.94%                  56.93%
cell area (um2)                                 895,129                 894,777
synthesized cells                               24,296 (patched RTL)    24,332
==============================================  ======================  ======================

The workload has no duplicate in its windows, so the ECO changes its
activity only by the new cells' own loads (+0.001 mW in G). The ECO's DEF
has sha256 685011cb... and scan still shifts through 8
chains of 1,067 flops, also with the fast corner's delays. Every own check
passed on the ECO's layout except the delayed mode-switch simulation,
which failed as on release 1.1 (see Mode-switch limit). The views were
built from the ECO's layout and passed their check, and the check of the
bad views failed on each of them as it must.

Benches
~~~~~~~

The patched bench fails on release 1.1's RTL in all twelve runs on the ID,
and its floor run on 52 checks of the duplicates. The locked bench fails
on the patched RTL in all twelve runs on the ID, and its floor run on the
duplicates' records. Commit e1e6510, after the release run, added APB
reads of the duplicate sequence's latency bin to the floor run, checked
against the model's counts before and after each read. Its landing checks
ran them, and the floor run fails on a histogram copy without forwarding.
The release run's bench did not have these reads.

Landing checks
~~~~~~~~~~~~~~

With their parts side by side under ``make -j 4``, the landing checks
(``.ci/run`` on a clean clone with an empty HOME) passed in 23.5 minutes on
commit 5699c84 with the machine otherwise idle, and in 28.5 minutes on
commit e1e6510 while the release run shared the machine. Release 1.1's
landing checks, in series, took 35.9 minutes. The command's function checks
of release 1.1's configuration set the time. Its bench check ends after 12.5
minutes, coverage after 21 and the mutants after 23.5.

Weaknesses of the ECO
~~~~~~~~~~~~~~~~~~~~~

These went with the ECO:

- The edit list was found by the names and structure of release 1.1's
  routed netlist, and the script stopped where they differed, so it served
  that layout only.
- The cone comparison after the layout stage was random simulation. The
  proof was the command's equivalence and RTL checks.

Release 1.1
-----------

Release 1.1 recovers power at unchanged function, outline and testbench
(run record "Release 1.1 sign-off run: power recovery by clock gating"; the
analysis is in "Power analysis of release 1.0.1").

- 60 new clock gates, 156 in all, each with its test enable on scan_en.
  7,707 of 8,536 registers are gated.
- The pending banks' read register is clocked only in the cycle after a
  read, and the sweep's read is skipped while aging is off.
- Each clock gate is copied until a copy drives at most eight registers,
  with one buffer beside each copy. The core trees are built of the
  strongest buffer, and balance delays go only ahead of leaf roots.
- The repair keeps 20% of each capacitance limit in hand from detailed
  placement on.
- Power goals and windows stand in the sign-off configuration, with the
  memory share derived per window.
- A unit test of one pending bank catches the ``sweep_was_read`` mutant
  that the gating let survive.

The release run of commit 0b673e9 gave ``SIGNOFF PASS dlm`` (29 checks,
goals 3 of 3), coverage of 99.73% of lines and 99.33% of branches, and
mutants 29 of 30 and 19 of 20. Its final DEF has sha256 63ff21db....
Release 1.0.1 was rebuilt from its commit for the comparison:

===========================  =============  ===========
Figure                       Release 1.0.1  Release 1.1
===========================  =============  ===========
power, G window (mW)         63.63          54.27
power, X window (mW)         52.31          46.74
power, whole run (mW)        41.80          30.43
IR drop, G / X / whole       0.114% /       0.138% /
                             0.124% /       0.087% /
                             0.105%         0.132%
setup G, slow (ns)           +0.264         +0.276
setup X, slow (ns)           +0.819         +0.942
hold, slow / fast (ns)       +0.249 /       +0.180 /
                             +0.066         +0.060
core_clk skew, slow (ns)     0.394          0.456
core insertion X, slow (ns)  2.603          2.598
synthesized cells            25,586         24,332
===========================  =============  ===========

Power fell 14.7% in G (goal 10%), 27.2% over the whole run (goal 20%) and
10.6% in X. Every timing margin stayed within 50 ps of release 1.0.1's or
improved, except core skew at slow (+62 ps, a histogram memory's clock pin
now earlier than the gated registers) and hold at slow (-70 ps, a
statistics read register behind a gate copy).

Operand isolation of the event FIFOs' write bus would save about 3 mW in
G by estimate. Tried on the gated RTL, its layout came out of the tree
builder with a core insertion of 3.48 ns in X, so it was left out.

Release 1.0.1
-------------

Release 1.0 took power from the whole workload run, which is close to
idle. Release 1.0.1 adds a sustained G window and an X window to the
workload run and takes power, IR drop and grid current over the G window.
The layout is release 1.0's (final DEF sha256 355448ddd9b9...). Its own
run, with a memory share typed in from one run, gave 67.48 mW in G. By
release 1.1's method, which derives the share per window, it is 63.63 mW
(run record "Release 1.0.1 sign-off run: power at the sustained
workload"). It still builds from its commit: ``git checkout b680d0d`` and
``make signoff THREADS=8`` give that DEF again.

Release 1.0
-----------

The release run of commit d701bda gave ``SIGNOFF PASS dlm`` with 29
checks, g, x and shift on one layout (run record "Release sign-off run").
The RTL was frozen at commit 6eae2f6, and the frozen netlist set the
outline at 52% starting utilization and 1.6:1: core 2,364 x 1,478 um, die
2,384.16 x 1,500.66 um (Plan, Floorplan).

=========================  ================================
Figure                     Release 1.0
=========================  ================================
setup G / X / shift, slow  +0.264 / +0.819 / +17.234 ns
hold, fast                 +0.066 ns
IR drop                    0.103% (whole workload run)
power                      40.3 mW (whole workload run)
die area                   3,577,813 um2
utilization                57.2%
synthesized cells          25,586
=========================  ================================

Power windows
-------------

Power, IR drop and grid current are taken over one window of the workload
run at a time:

=======  ========  ============================================================
Window   Length    Traffic
=======  ========  ============================================================
g        25.6 us   four taps at the line rate of header-only probes, every
                   lookup matched, rec_ready high
x        77.7 us   four events in every 12 core cycles, every lookup matched
whole    1,849 us  the whole run, almost all of it idle
=======  ========  ============================================================

``make signoff`` takes the G window. The others are runs of their own on
the same layout, each in its own folder::

    signoff run signoff/dlm.toml --only power,ir -D power_window=x -D power_mode=x --out build/signoff_x
    signoff run signoff/dlm.toml --only power,ir -D power_window=whole --out build/signoff_whole

The whole run's goal (at most 33.4 mW) is judged with ``--only
power,goals -D power_window=whole``. Such a run measures neither the
events nor the die area, so it reports those two goals as errors and ends
``SIGNOFF FAIL``. Both pass in ``make signoff``.

The timer weighs a memory's access energy by the product of its enables'
probabilities, and the wrappers drive a two-port memory's two enables from
one net, so it counts far too few accesses. ``make memory-power`` counts
each memory port's enable states over a window of the RTL workload run and
derives the missing energy from the kit's clock energies into the window's
memory table. It must be run again when the memory enables or the workload
change, and it stops when a memory instance or its activity is missing.
For release 1.2 only the G table was derived again, and it was unchanged.

The G window cannot reach one event per three core cycles. The shortest
frame that a tap accepts takes 22 byte times, so four taps offer at most
4000 / 22 = 181.8 events per 1000 core cycles in G. The G window runs at
that rate (181 measured, no event dropped), and the X window measures the
333.

Mode-switch limit
-----------------

The mode-switch simulation passes without delays (shortest phases 3.200 ns
on tap_clk and 4.000 ns on core_clk). With the layout's delays it loses no
event beyond the frames in flight, and no switch makes a phase shorter
than the steady one. It fails the specification's limit as written,
because the faster clock of each tree already runs below half its input
period in steady running. The steady low phases at slow are 3.106 ns on
tap_clk in X and 3.902 ns on core_clk in G in releases 1.1 and 1.2, from
the duty-cycle distortion of the clock path with references of exactly 50%
duty. A limit of exactly half the input period leaves no room for any
distortion, so we read it as misstated. The item stands in the pending
list of the sign-off configuration (run record "Mode switches on the
netlist").

Known gaps
----------

Checks:

- The delayed simulations check the memories' clock to output, but not
  their input setup and hold.
- The delayed mode-switch bench sets the clock mux state through a net
  inside the kit's cell model.
- The Liberty models leave out exceptions that end at a port, and the
  typical-corner models are not checked by the project.
- The LVS netlist is compared with the final DEF by name, but it is not
  run through LVS against the GDS.
- The sign-off command is the project's sign-off, and no fault of the
  command is open.
- The mode step unit test sets the clock muxes' state for its first
  0.5 ns, since their flops have no reset and stay unknown in a four-state
  run.
- The unit tests run at 16 streams; dlm8's units differ only in the
  number of per-stream rows, which the bench covers at 8.
- At release 1.6 the X power window was measured on both parts' release
  layouts; the whole run was not measured on either.

Power figures:

- The memory share comes from the RTL workload's enable states and the
  kit's clock energies, not from the timer.
- Glitch power is left out, since the activity comes from a simulation
  without cell delays.
- The command takes one window a run, so X and the whole run are runs of
  their own (see Power windows).
