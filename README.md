# dlm: one-way delay and loss measurement engine

`dlm` is the measurement engine of a four-port 1G/2.5G network test probe
(Bauska-DLM), built on IHP SG13G2. It stamps probe frames on four receive
taps, pairs each egress frame with its ingress copy in a four-way hashed
pending table, and turns every pair into a latency, a jitter value, two
histogram counts, per-stream statistics and a 64-bit record for the host.
A pair that the sequence tracker finds duplicate gives only its record and
its counts. Entries left unmatched past a timeout count as lost. The host reads results
over APB3 and takes the records from a valid/ready stream. One layout serves
G mode (tap and core at 125 MHz), X mode (tap at 156.25 MHz, core at
78.125 MHz) and scan shift.

![Layout](doc/layout.png)

The picture shows the placed block, cells coloured by density: the four
pending-table banks along the south edge on both sides of the monitor
keep-out, the histogram and statistics memories along the north edge with
their pipelines in the channel between the rows, taps and event FIFOs in
the west band, and the APB and record ports on the east edge
(``make doc/layout.png``, from the placed layout of release 1.1, commit
0b673e9; the ECO of release 1.2 adds 36 cells to it and moves none).

## Status

Release 1.2 is the current release. It keeps duplicate matches out of the
delay figures: a match that the tracker finds duplicate still counts in
`DUPLICATES` and still gives a record, now with bits 57 and 56 both set,
but leaves both histograms, the statistics and the stream's last latency
as they are, and ID reads 0x444C_4D02
([doc/interface.rst](doc/interface.rst), section Latency, jitter and
tracker). It is made as an ECO on release 1.1's routed database
([doc/eco.rst](doc/eco.rst)): release 1.1's RTL, top-level testbench and
flow scripts are unchanged, make rebuilds its final DEF (sha256
63ff21db...), and the RTL and test changes are patches in `eco/` that make
applies to copies in the build folder. The ECO adds 23 cells found by query
in the routed netlist and 13 buffers of the repair, moves, resizes or
removes no start cell, adds no register and leaves the clock tree, the
pins and the outline as they were.

RTL freeze is declared at commit 6eae2f6. The frozen netlist set the
outline at 52% starting utilization and 1.6:1: core 2,364 x 1,478 um, die
2,384.16 x 1,500.66 um (3,577,813 um2, within the die-area goal of
3,577,814 um2); the derivation is in [doc/plan.rst](doc/plan.rst), section
Floorplan. After the freeze the RTL changed for release 1.1, to recover
power at unchanged function ([runs/power_analysis.rst](runs/power_analysis.rst)),
and for release 1.2 only through `eco/rtl.patch`. The locked top-level
testbench (tb/dlm_tb.sv, tb/dlm_model_pkg.sv) is unchanged since commit
b680d0d; the ECO's bench is its copy with `eco/tb.patch` applied.

The sign-off command **passes** on both layouts: the release run of commit
5632f74, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` from a clean
checkout and an empty build folder, rebuilt release 1.1's final DEF
(sha256 63ff21db..., as in its own release run), gave `SIGNOFF PASS dlm`
(30 checks passed, goals 3 of 3, record within 2%), applied the ECO and
gave `SIGNOFF PASS dlm_eco` (30 checks passed, goals 7 of 7, lock, frozen,
equiv and rtl among them), each with g, x and shift on one layout. The own
checks on the ECO's layout are as in release 1.1: all pass but the
mode-switch simulation with the layout's delays, so sign-off is **not
complete**.

The mode-switch simulation passes without delays, and with the layout's
delays it loses no event beyond the frames in flight and shows no pulse
made by a switch, but it fails the specification's limit as written: the
faster clock of each tree already runs below half its input period in
steady running, by the clock path's duty-cycle distortion. A limit of
exactly half the input period leaves no room for any distortion, so we
read it as misstated; the item stands in `signoff/pending` and in the list
below.

Figures below come from that release run
([runs/eco_release_1_2.rst](runs/eco_release_1_2.rst)); release 1.1's
column is the same run's rebuild of release 1.1, which repeats its own
release record ([runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst)),
except its X and whole-run power and IR drop, which come from that record.
The X window and the whole workload run are power runs of their own on the
same tree, named in the record. Power, IR drop and grid current are taken
over the workload run's sustained G window (four taps at the line rate of
header-only probes, every lookup matched, rec_ready high).

| Target (specification) | Release 1.2 (ECO) | Release 1.1 | Status |
|---|---|---|---|
| Setup, G, slow corner, OCV 5%, uncertainty 3% | +0.276 ns (typ +0.684, fast +0.932) | +0.276 ns (typ +0.684, fast +0.932) | met |
| Setup, X, slow corner | +0.942 ns (typ +2.288, fast +2.538) | the same | met |
| Setup, shift | +17.597 ns slow (typ +18.085, fast +18.330) | the same | met |
| Hold, every mode | fast +0.060 ns, typ +0.123, slow +0.180 | the same | met |
| Skew within 0.6 ns, core_clk, SRAM clock pins included; own check | slow 0.456 ns, fast 0.177 ns (g and x) | slow 0.456 ns, fast 0.177 ns (g and x) | met |
| Skew within 0.6 ns, tap_clk; own check | slow 0.165 ns, fast 0.067 ns | slow 0.165 ns, fast 0.067 ns | met |
| Insertion within 2.7 ns from the block pin through the mux; own check | core X slow 2.598 ns, G slow 2.032; tap slow 2.111; fast core X 1.114, G 0.887, tap 0.934 | core X slow 2.598 ns, G slow 2.032; tap slow 2.111; fast core X 1.114, G 0.887, tap 0.934 | met |
| Tap input 40% of the tap period, hold 0.5 ns; record 50%; APB 10 ns | sign-off sdc and slack checks pass; port skew 0.235 ns | the same | met |
| Static IR drop within 3% per rail | 0.138% at 54.27 mW (G); X 0.087%, whole run 0.132% | 0.138% at 54.27 mW (G); X 0.087%, whole run 0.132% | met |
| Grid within the LEF's DC current limits; own check | cell-pin segments 33.2%, Metal1 rails 22.8%, TopVia1 6.1% | cell-pin segments 33.2%, Metal1 rails 22.8%, TopVia1 6.1% | met |
| 8 scan chains within 5% of each other | 1,067 flops each, 0.00% (no register added); shift passes every chain, also with fast-corner delays | the same | met |
| No tap_clk or core_clk phase below half the faster input's period in 16 switches, no event lost beyond frames in flight | without delays: 3.200 ns tap, 4.000 ns core, no event lost; with the layout's delays: no event lost, no phase in a switch shorter than the steady one, but steady low phases of 3.106 ns (tap_clk, X) and 3.902 ns (core_clk, G) at slow | steady low phases 3.106 ns (tap_clk, X) and 3.902 ns (core_clk, G) at slow | met without delays; missed with delays (limit misstated, open) |
| One event per three core cycles (at least 333 per 1000) | 333 in the workload's X window and in both saturation runs; 181 in its G window, the taps' line rate there | the same | met |
| Starting utilization 52%, 1.6:1; die area at most 3,577,814 um2 | 52% at the floorplan, 56.94% routed; 3,577,813 um2 | 56.93% routed | met |
| DRC and LVS with the kit's decks | 0 markers; LVS clean | the same | met |
| Cells (planned about 31,000, ceiling 62,000) | 24,296 synthesized from the patched RTL; the layout keeps release 1.1's 24,332 and adds 36 | 24,332 synthesized | below plan |

No slack of the ECO's layout differs from release 1.1's by more than
1 ps (hold at fast +0.0595 ns in both), and the worst setup path in each
mode is release 1.1's own. The new paths, from the tracker's duplicate
flag to the gated enables of the last latency, met +0.23 ns with the
layout stage's own extraction at G slow; the record gives them.

### The ECO

| Figure | Release 1.2 | Goal |
|---|---|---|
| Cells added (23 of the edit list, 13 buffers of the repair) | 36 | at most 46 |
| Start cells moved, resized or removed | 0 | 0 |
| Nets rerouted | 108 | reported |
| Ports, pins, pin order, outline, placement, clock tree | unchanged (the command's frozen check) | unchanged |
| G window power | 54.27 mW (54.266 in release 1.1) | at most 54.8 mW |
| Mutants on the patched RTL | 29 of 30, 20 of 20 | at least 29 and 19 |

### Power

| Window | Release 1.2 | Release 1.1 | Goal |
|---|---|---|---|
| G (sustained, 25.6 us) | 54.27 mW | 54.27 mW | release 1.2 at most 54.8 mW; release 1.1 at most 57.2 mW; both met |
| X (77.7 us) | 46.74 mW | 46.74 mW | reported |
| Whole workload run (1,849 us, almost all idle) | 30.43 mW | 30.43 mW | reported |

The workload has no duplicate in its windows, so the ECO changes its
activity only by the new cells' own loads (+0.001 mW). The memories'
access energy that the timer leaves out is included as in release 1.1;
`make eco-memory-power` derived it again from the patched workload run and
found it equal to `signoff/memory_g.toml`.

## Releases

Each release is named by the commit on which its release run ran. The
repository holds no release tags.

- Release 1.2, commit 5632f74, on which its release run ran; it is an ECO
  on release 1.1's routed database. Changed from release 1.1: a duplicate
  match updates neither histogram, no statistics word and not the
  stream's last latency, and its record has bits 57 and 56 set; ID reads
  0x444C_4D02. The RTL and test changes are `eco/*.patch`; the netlist
  edits are found by `scripts/eco_edits.py` and applied by
  `flow/eco_duplicates.tcl`; the configuration is `signoff/dlm_eco.toml`.
  `SIGNOFF PASS dlm_eco`, and `SIGNOFF PASS dlm` for release 1.1 in the
  same run ([runs/eco_release_1_2.rst](runs/eco_release_1_2.rst)). Commit
  e1e6510, after the release run, adds the APB reads of the duplicate
  sequence's bin to the ECO's bench; that commit's landing checks ran it,
  the release run's did not. Later commits add the run records and this
  README. Release 1.1 still builds from its commit, and `make signoff`
  rebuilds it here too, to the same DEF.

- Release 1.1, commit 0b673e9, on which its release run ran; later
  commits add only the run records, the layout picture and this README.
  Changed from release 1.0.1: 60 new clock gates (156 in all, each with
  its test enable on scan_en; 7,707 of 8,536 registers gated), the
  pending banks' read register clocked only after a read, the sweep's
  read skipped while aging is off; a clock tree with each gate copied to
  at most eight registers and a buffer beside each copy, core trees of
  the strongest buffer, and balance delays ahead of leaf roots only; the
  repair keeps 20% of each capacitance limit in hand; the power goals and
  windows in the sign-off configuration, with the memory share derived per
  window; a unit test of the pending bank. Function, outline and the
  top-level testbench are unchanged. `SIGNOFF PASS dlm`; G power 54.27 mW
  ([runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst); analysis
  in [runs/power_analysis.rst](runs/power_analysis.rst)).
- Release 1.0.1, commit b680d0d. Power, IR drop and grid current over the
  sustained G window; `SIGNOFF PASS dlm`, final DEF sha256
  355448ddd9b9..., the layout of release 1.0
  ([runs/signoff_release_1_0_1.rst](runs/signoff_release_1_0_1.rst)). It
  still builds from its commit: `git checkout b680d0d` and `make signoff
  THREADS=8` give that DEF again (rebuilt for the comparisons of release
  1.1).
- Release 1.0, commit d701bda. `SIGNOFF PASS dlm`, 29 checks passed, g, x
  and shift on one layout; final DEF sha256 355448ddd9b9...
  ([runs/signoff_release.rst](runs/signoff_release.rst)).

Views: `make signoff` and then `make handoff` rebuild them into
`build/eco/handoff`: GDS merged with the kit's layouts, abstract LEF, netlists
for simulation and for LVS, SPEF at slow, typical and fast, SDC of g, x and
shift, Liberty of each mode at slow, typical and fast (each written in a
timer session with one corner loaded), and the pin order, with
`manifest.txt` giving each file's size, SHA-256 and commit. `make
check-views` checks them; for release 1.2 they were built from the ECO's
layout in the release tree (`build/eco/handoff`) and passed, and `make
check-views-case` failed on each of its bad views as it must. `make views`
builds release 1.1's into `build/handoff`. How each view is made and how the chip reads them is in
[doc/integration.rst](doc/integration.rst). No view is committed.

## What is open

- Open: the mode-switch simulation with the layout's delays
  (`check-modeswitch-sdf` in `signoff/pending`). Its short phases are the
  clock paths' steady duty-cycle distortion with references of exactly 50%
  duty, which the specification's limit of exactly half the input period
  leaves no room for. No switch makes a shorter phase and no event is lost
  beyond frames in flight ([runs/checks_modeswitch.rst](runs/checks_modeswitch.rst)).
- Open: one mutant survives in the command's draw over all modules, on
  both layouts: a latency of bin 27 sent to bin 31 (the top-level bench
  would need 13.4 ms of tap time to reach it); the latency unit test
  catches it. In the control draw release 1.1 leaves the pending bank's
  `sweep_was_read` flag, which its unit test catches; the ECO's bench
  catches all 20 of its control draw. The bars are met: 29 of 30 and 19
  (release 1.1) or 20 (release 1.2) of 20.
- Open, weaker than asked: of the bench's two cases of a duplicate between
  two updates of one histogram bin, the APB reads of that bin land in the
  gap of one (the stream's own duplicate) at seed 1, and that only by the
  clocks' phases; the other gap is met by no read. The release run's bench
  did not have these reads yet (commit e1e6510 added them).
- Open: the landing checks took 23.5 minutes with their parts side by
  side (`.ci/run` on a clean clone of commit 5699c84, machine otherwise
  idle; 35.9 minutes in series at release 1.1), against the 20 that the
  requirements aim at. The command's function checks of release 1.1 set
  the time: its bench check ends after 12.5 minutes, coverage after 21
  and the mutants after 23.5.
- Open candidate for power: operand isolation of the event FIFOs' write
  bus (about 3 mW in G by estimate). Tried on the gated RTL, its layout
  came out of the tree builder with a core insertion of 3.48 ns in X, so
  it is not in release 1.1 ([runs/power_analysis.rst](runs/power_analysis.rst)).
- Closed in release 1.2: duplicates kept out of the delay figures as an
  ECO on release 1.1's layout, with release 1.1 rebuilt to its DEF and
  signed off in the same run; the patched bench fails on release 1.1's RTL
  (all twelve runs, on the ID, and the floor run on 52 checks of the
  duplicates) and the locked bench fails on the patched RTL (all twelve on
  the ID, and the floor run on the duplicates' records).
- Closed in release 1.1: power 14.7% below release 1.0.1 in G and 27.2%
  over the near-idle workload run, with the function, the outline and the
  testbench unchanged and every timing margin within 50 ps of release
  1.0.1's or better, except the two figures named above; the memory share
  derived per window by a committed script rather than typed in.
- Not possible as asked: one event per three core cycles in G. The
  shortest frame a tap accepts takes 22 byte times, so four taps offer at
  most 4000 / 22 = 181.8 events per 1000 core cycles in G. The workload's
  G window runs at that line rate (181 measured, no event dropped), and its
  X window, where the taps are fast enough, measures the 333.
- Weaknesses: the ECO's edit list is found by the names and the structure
  of release 1.1's routed netlist, and the script stops where they differ,
  so it serves that layout only; the cone comparison after the layout stage
  is random simulation, and the proof is the command's equiv and rtl
  checks. Core insertion in X is 0.102 ns inside its limit and fast hold
  0.060 ns; the tree builder's result moves with small changes of the
  placement (two netlists that differ by one bus's isolation gave 2.54 and
  2.84 ns), so an RTL change needs the insertion measured again; the
  delayed simulations check the memories' clock to output but not their
  input setup and hold; the delayed mode-switch bench sets the clock mux
  state through a net inside the kit's cell model; the Liberty models
  leave out exceptions that end at a port; the typical-corner models are
  not checked by the project, and the LVS netlist is compared with the
  final DEF by name but not run through LVS against the GDS.
- Weaknesses of the power figures: the memory share comes from the RTL
  workload's enable states and the kit's clock energies, not from the
  timer; glitch power is left out, since the activity comes from a
  simulation without cell delays; the command takes one window a run, so
  the X window and the whole run are runs of their own, and the whole
  run's goal is judged in such a run, which ends SIGNOFF FAIL on the two
  goals that it does not measure, and not in the release run.
- The sign-off command is the project's sign-off; no 'tool:' item is
  open.

## Use

```
make -j 4 ci     # the landing checks (what .ci/run calls)
make place       # synthesis to detailed placement
make signoff     # release 1.1 to GDS, the ECO, the command on both, own checks on the ECO
make handoff     # the hand-off views of the ECO's layout, after make signoff
make check-views # the own check of those views
make eco-layout  # release 1.2: the edit list and the layout stage of the ECO
make eco-sim     # the ECO's bench on the patched RTL (eco-sim-frozen, eco-sim-locked: the cross runs)
make eco-unit-latency  # the patched latency unit test
make sim         # the top-level testbench, every run
make unit-hist   # histogram unit test at both depths
make unit-latency  # latency unit test
make unit-pending-bank  # pending bank unit test
make memory-power  # memory access counts per power window, signoff/memory_*.toml
make doc         # builds the documents
```

The test command is `make -j 4 ci`. It runs the sign-off command's lock,
design, bench, coverage and mutant checks, the same command's lock,
design and bench checks of the ECO's configuration with the patched
copies, the patched latency unit test, the flow through detailed placement with
its checks of constraints, macros, supplies, floorplan and scan targets,
the equivalence proof of the placed netlist against the RTL, the sign-off
command's early check on the placed layout, the clock-mux, histogram,
latency and pending bank unit tests, and the document build.

`make signoff` rebuilds release 1.1 from synthesis to GDS, applies the
ECO of release 1.2, runs the sign-off command on all checks of both
configurations side by side (`signoff/dlm.toml`, `signoff/dlm_eco.toml`),
and then the own checks on the ECO's layout with the command's
parasitics: scan shift through 8 chains without and with
the fast corner's delays, four-state reset, 16 mode switches without and
with the layout's delays, clock skew and insertion per mode and corner, and
grid current density. `SIGNOFF_FLAGS=--record` writes the command's record
of the ECO's run to `runs/signoff.csv`; release 1.1's run compares with
its recorded figures. The layouts repeat exactly at `THREADS=8`.
While the delayed mode-switch check is open, `make signoff` ends with an
error status after the command's verdict. `make handoff` needs the sign-off
run's extraction of the final layout, so it comes after `make signoff`, and
it stops if that extraction is of another layout.

`make signoff` takes power over the G window. After it, the X window and
the whole workload run are taken on the same layout, each in a folder of
its own:

```
signoff run signoff/dlm_eco.toml --only power,ir -D power_window=x -D power_mode=x --out build/signoff_eco_x
signoff run signoff/dlm_eco.toml --only power,ir -D power_window=whole --out build/signoff_eco_whole
```

`make memory-power` rebuilds `signoff/memory_*.toml` from the workload
run when the RTL's memory enables or the workload change; it stops when a
memory instance or its activity is missing.
With `--only power,goals -D power_window=whole` the command judges the
whole run's power goal (30.432 mW, at most 33.4, passed on release 1.1)
and reports its other two goals as errors, since such a run measures
neither the events nor the die area; both pass in `make signoff`.

Tools the project needs, all installed on the build machine: the sign-off
command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools named in [tools/README.rst](tools/README.rst), OpenROAD,
Yosys, Verilator, KLayout and Python 3 with docutils. Everything that names
the four design tools lives in [tools/](tools/).

## Layout of the repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `dlm` |
| tb/ | reference model and self-checking top-level testbench |
| tests/ | unit tests, own-check benches and the bad inputs each check must reject |
| flow/ | constraints per mode, one Tcl script per layout stage, the hand-off views |
| tools/ | tool layer: make includes, synthesis script, equivalence job, tool notes |
| scripts/ | own checks: floorplan and scan targets, scan shift, reset, mode switch, clock tree, current density, SDF, views |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | plan (specification), ports and registers, integration notes, design review |
| runs/ | table of runs, a record of each run that decided something, and the command's record |
