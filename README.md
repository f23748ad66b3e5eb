# dlm: one-way delay and loss measurement engine

`dlm` is the measurement engine of a four-port 1G/2.5G network test probe
(Bauska-DLM), built on IHP SG13G2. It stamps probe frames on four receive
taps, pairs each egress frame with its ingress copy in a four-way hashed
pending table, and turns every pair into a latency, a jitter value, two
histogram counts, per-stream statistics and a 64-bit record for the host.
Entries left unmatched past a timeout count as lost. The host reads results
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
0b673e9).

## Status

RTL freeze is declared at commit 6eae2f6. The frozen netlist set the
outline at 52% starting utilization and 1.6:1: core 2,364 x 1,478 um, die
2,384.16 x 1,500.66 um (3,577,813 um2, within the die-area goal of
3,577,814 um2); the derivation is in [doc/plan.rst](doc/plan.rst), section
Floorplan. After the freeze the RTL changed for release 1.1 alone, to
recover power at unchanged function: clock gates, the pending banks' read
register clocked only after a read, and the sweep's read skipped while
aging is off. Each of those commits names its reason,
[runs/power_analysis.rst](runs/power_analysis.rst). One later commit
changes a simulation check in the time base, which synthesis does not
read. The top-level testbench (tb/dlm_tb.sv, tb/dlm_model_pkg.sv) is
unchanged since commit b680d0d, and the sign-off command's lock check
compares it.

The sign-off command **passes**: the release run of commit 0b673e9
(release 1.1), `make signoff` from a clean checkout and an empty build
folder, gave `SIGNOFF PASS dlm` with g, x and shift on one layout, 29
checks passed, goals 3 of 3. The design counts as signed off only when the
own checks pass on that layout as well, and one of them does not, so
sign-off is **not complete**. The mode-switch simulation passes without
delays, and with the layout's delays it loses no event beyond the frames
in flight and shows no pulse made by a switch, but it fails the
specification's limit as written: the faster clock of each tree already
runs below half its input period in steady running, by the clock path's
duty-cycle distortion (tap_clk low phase 3.106 ns against 3.2 ns at
slow). A limit of exactly half the input period leaves no room for any
distortion, so we read it as misstated; the item stands in
`signoff/pending` and in the list below.

Figures below come from the release run of commit 0b673e9
([runs/signoff_release_1_1.rst](runs/signoff_release_1_1.rst)): `make
signoff` from a clean checkout and an empty build folder, the sign-off
command and the own checks on one layout, final DEF sha256 63ff21db...
The X window and the whole workload run are the command's power runs of
their own on the same tree, named in that record. Release 1.0.1's figures
come from its release record and from its layout rebuilt from commit
b680d0d (the same DEF, sha256 355448dd...), measured by the same method.
Power, IR drop and grid current are taken over the workload run's
sustained G window (four taps at the line rate of header-only probes,
every lookup matched, rec_ready high).

| Target (specification) | Release 1.1 | Release 1.0.1 | Status |
|---|---|---|---|
| Setup, G, slow corner, OCV 5%, uncertainty 3% | +0.276 ns (typ +0.684, fast +0.932) | +0.264 ns (typ +0.695, fast +0.944) | met |
| Setup, X, slow corner | +0.942 ns (typ +2.288, fast +2.538) | +0.819 ns (typ +2.287, fast +2.534) | met |
| Setup, shift | +17.597 ns slow (typ +18.085, fast +18.330) | +17.234 ns (typ +17.889, fast +18.234) | met |
| Hold, every mode | fast +0.060 ns, typ +0.123, slow +0.180 | fast +0.066 ns, typ +0.134, slow +0.249 | met |
| Skew within 0.6 ns, core_clk, SRAM clock pins included; own check | slow 0.456 ns, fast 0.177 ns (g and x) | slow 0.394 ns, fast 0.202 ns | met |
| Skew within 0.6 ns, tap_clk; own check | slow 0.165 ns, fast 0.067 ns | slow 0.156 ns, fast 0.097 ns | met |
| Insertion within 2.7 ns from the block pin through the mux; own check | core X slow 2.598 ns, G slow 2.032; tap slow 2.111; fast core X 1.114, G 0.887, tap 0.934 | core X slow 2.603 ns, G slow 2.028; tap slow 2.210; fast core X 1.154, G 0.923, tap 0.974 | met |
| Tap input 40% of the tap period, hold 0.5 ns; record 50%; APB 10 ns | sign-off sdc and slack checks pass | the same | met |
| Static IR drop within 3% per rail | 0.138% at 54.27 mW (G); X 0.087%, whole run 0.132% | 0.114% at 63.63 mW (G); X 0.124%, whole run 0.105% | met |
| Grid within the LEF's DC current limits; own check | cell-pin segments 33.2%, Metal1 rails 22.8%, TopVia1 6.1% | 49.7%, 15.3%, 7.1% | met |
| 8 scan chains within 5% of each other | 1,067 flops each, 0.00%; shift passes every chain, also with fast-corner delays | 1,065 to 1,066, 0.09% | met |
| No tap_clk or core_clk phase below half the faster input's period in 16 switches, no event lost beyond frames in flight | without delays: 3.200 ns tap, 4.000 ns core, no event lost; with the layout's delays: no event lost, no phase in a switch shorter than the steady one, but steady low phases of 3.106 ns (tap_clk, X) and 3.902 ns (core_clk, G) at slow | 3.103 and 3.901 ns | met without delays; missed with delays (limit misstated, open) |
| One event per three core cycles (at least 333 per 1000) | 333 in the workload's X window and in both saturation runs; 181 in its G window, the taps' line rate there | the same | met |
| Starting utilization 52%, 1.6:1; die area at most 3,577,814 um2 | 52% at the floorplan, 56.9% routed; 3,577,813 um2 | 57.2% routed | met |
| DRC and LVS with the kit's decks | 0 markers; LVS clean | the same | met |
| Cells (planned about 31,000, ceiling 62,000) | 24,332 synthesized at N_STREAMS = 16 | 25,586 | below plan |

Two figures lose more than 50 ps against release 1.0.1: core skew at slow
(+62 ps; a histogram memory's clock pin, the earliest sink, now comes
earlier on the stronger core trees) and hold at slow (-70 ps; the
statistics unit's read data register, now behind a gate copy, reaches a
memory's write data). The record gives both paths.

### Power (release 1.1 targets)

The sign-off configuration sets the goals of this release (not the
specification's limits): G window at most 57.2 mW and whole workload run
at most 33.4 mW, 10% and 20% below release 1.0.1 by the same method. Every
figure includes the memories' access energy that the timer leaves out,
derived for each window by `make memory-power`
(`scripts/memory_power.py`, output in `signoff/memory_*.toml`); without
that share the G window is 47.02 mW.

| Window | Release 1.1 | Release 1.0.1 | Change | Goal |
|---|---|---|---|---|
| G (sustained, 25.6 us) | 54.27 mW | 63.63 mW | -14.7% | at most 57.2 mW, met in the release run |
| X (77.7 us) | 46.74 mW | 52.31 mW | -10.6% | reported |
| Whole workload run (1,849 us, almost all idle) | 30.43 mW | 41.80 mW | -27.2% | at most 33.4 mW; met, judged in a power run of its own |

In G the registers fell from 23.59 to 12.91 mW and combinational power
from 2.96 to 2.41 mW; the clock group rose from 11.21 to 13.09 mW, since
the 156 gates are copied to 1,003 at the leaves of the tree, each with a
buffer beside it, which is what kept core insertion in X within 2.7 ns.
The memories are unchanged (25.85 mW), since the workload keeps aging on.
The split by unit and memory is in the record.

## Releases

Each release is named by the commit on which its release run ran. The
repository holds no release tags.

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
`build/handoff`: GDS merged with the kit's layouts, abstract LEF, netlists
for simulation and for LVS, SPEF at slow, typical and fast, SDC of g, x and
shift, Liberty of each mode at slow, typical and fast (each written in a
timer session with one corner loaded), and the pin order, with
`manifest.txt` giving each file's size, SHA-256 and commit. `make
check-views` checks them; for release 1.1 they were rebuilt in the release
tree and passed, and `make check-views-case` failed on each of its bad
views as it must. How each view is made and how the chip reads them is in
[doc/integration.rst](doc/integration.rst). No view is committed.

## What is open

- Open: the mode-switch simulation with the layout's delays
  (`check-modeswitch-sdf` in `signoff/pending`). Its short phases are the
  clock paths' steady duty-cycle distortion with references of exactly 50%
  duty, which the specification's limit of exactly half the input period
  leaves no room for. No switch makes a shorter phase and no event is lost
  beyond frames in flight ([runs/checks_modeswitch.rst](runs/checks_modeswitch.rst)).
- Open: one mutant of each of the sign-off command's draws survives: a
  latency of bin 27 sent to bin 31 (the top-level bench would need 13.4 ms
  of tap time to reach it), and the pending bank's `sweep_was_read`
  flag, which the gated read register let survive. The latency unit test
  and the pending bank unit test catch them; the design review gives the
  argument. The bars are met: 29 of 30 and 19 of 20.
- Open candidate for power: operand isolation of the event FIFOs' write
  bus (about 3 mW in G by estimate). Tried on the gated RTL, its layout
  came out of the tree builder with a core insertion of 3.48 ns in X, so
  it is not in release 1.1 ([runs/power_analysis.rst](runs/power_analysis.rst)).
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
- Weaknesses: core insertion in X is 0.102 ns inside its limit and fast
  hold 0.060 ns; the tree builder's result moves with small changes of the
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
make ci          # the landing checks (what .ci/run calls)
make place       # synthesis to detailed placement
make signoff     # every stage to GDS, the sign-off command and the own checks
make handoff     # the hand-off views and their manifest, after make signoff
make check-views # the own check of the hand-off views
make sim         # the top-level testbench, every run
make unit-hist   # histogram unit test at both depths
make unit-latency  # latency unit test
make unit-pending-bank  # pending bank unit test
make memory-power  # memory access counts per power window, signoff/memory_*.toml
make doc         # builds the documents
```

The test command is `make ci`. It runs the sign-off command's lock, design,
bench, coverage and mutant checks, the flow through detailed placement with
its checks of constraints, macros, supplies, floorplan and scan targets,
the equivalence proof of the placed netlist against the RTL, the sign-off
command's early check on the placed layout, the clock-mux, histogram,
latency and pending bank unit tests, and the document build.

`make signoff` rebuilds every stage from synthesis to GDS, runs the
sign-off command on all checks, and then the own checks on the same layout
with the command's parasitics: scan shift through 8 chains without and with
the fast corner's delays, four-state reset, 16 mode switches without and
with the layout's delays, clock skew and insertion per mode and corner, and
grid current density. `SIGNOFF_FLAGS=--record` writes the command's record
to `runs/signoff.csv`. The layout repeats exactly at `THREADS=8`.
While the delayed mode-switch check is open, `make signoff` ends with an
error status after the command's verdict. `make handoff` needs the sign-off
run's extraction of the final layout, so it comes after `make signoff`, and
it stops if that extraction is of another layout.

`make signoff` takes power over the G window. After it, the X window and
the whole workload run are taken on the same layout, each in a folder of
its own:

```
signoff run signoff/dlm.toml --only power,ir -D power_window=x -D power_mode=x --out build/signoff_x
signoff run signoff/dlm.toml --only power,ir -D power_window=whole --out build/signoff_whole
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
