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
(``make doc/layout.png``).

## Status

RTL freeze is declared at commit 6eae2f6. The frozen netlist set the
outline at 52% starting utilization and 1.6:1: core 2,364 x 1,478 um, die
2,384.16 x 1,500.66 um (3,577,813 um2, within the die-area goal of
3,577,814 um2); the derivation is in [doc/plan.rst](doc/plan.rst), section
Floorplan. No RTL has changed since.

The sign-off command **passes**: the release run of commit b680d0d
(release 1.0.1), `make signoff` from a clean checkout and an empty build
folder, gave `SIGNOFF PASS dlm` with g, x and shift on one layout. The design counts as signed
off only when the own checks pass on that layout as well, and one of them
does not, so sign-off is **not complete**. The mode-switch simulation passes
without delays, and with the layout's delays it loses no event beyond the
frames in flight and shows no pulse made by a switch, but it fails the
specification's limit as written: the faster clock of each tree already
runs below half its input period in steady running, by the clock path's
duty-cycle distortion (tap_clk low phase 3.103 ns against 3.2 ns at slow).
A limit of exactly half the input period leaves no room for any distortion,
so we read it as misstated; the item stands in `signoff/pending` and in
the list below.

Figures below come from the release run of commit b680d0d
([runs/signoff_release_1_0_1.rst](runs/signoff_release_1_0_1.rst)): `make
signoff` from a clean checkout and an empty build folder, the sign-off
command and the own checks on one layout, final DEF sha256 355448dd...
Power, IR drop and grid current are taken over the workload run's
sustained G window (four taps at the line rate of header-only probes,
every lookup matched, rec_ready high).

| Target (specification) | Measured | Status |
|---|---|---|
| Setup, G, slow corner, OCV 5%, uncertainty 3% | +0.264 ns (fast +0.944 ns) | met |
| Setup, X, slow corner | +0.819 ns (fast +2.534 ns) | met |
| Hold, slow and fast, every mode | +0.066 ns worst (fast), +0.249 ns slow | met |
| Skew within 0.6 ns, tap and core domains, SRAM clock pins included | core 0.394 ns, tap 0.156 ns (slow); own check | met |
| Insertion within 2.7 ns from the block pin through the mux | 2.603 ns (core, X, slow); own check | met |
| Tap input 40% of the tap period, hold 0.5 ns; record 50%; APB 10 ns | sign-off sdc and slack checks pass | met |
| Static IR drop within 3% per rail | 0.114% (VDD) at 67.5 mW, G sustained window (X window: 0.124% at 57.0 mW) | met |
| Grid within the LEF's DC current limits | every supply segment judged at the G window's currents; Metal1 rails 15.3%, segments into cell pins 49.7% at the narrowest pin width; own check | met |
| 8 scan chains within 5% of each other | 1,065 to 1,066 flops, 0.09%; shift passes every chain, also with fast-corner delays | met |
| No tap_clk or core_clk phase below half the faster input's period in 16 switches, no event lost beyond frames in flight | without delays: 3.200 ns tap, 4.000 ns core, no event lost; with the layout's delays: no event lost, no phase in a switch shorter than the steady one, but steady low phases of 3.103 ns (tap_clk, X) and 3.901 ns (core_clk, G) at slow | met without delays; missed with delays (limit misstated, open) |
| One event per three core cycles (at least 333 per 1000) | 333 in the workload's X window (every lookup matched) and in both saturation runs; 181 in its G window, the taps' line rate there | met |
| Starting utilization 52%, 1.6:1; die area at most 3,577,814 um2 | 52% at the floorplan, 57.2% routed; 3,577,813 um2 | met |
| DRC and LVS with the kit's decks | 0 markers; LVS clean | met |
| Cells (planned about 31,000, ceiling 62,000) | 25,586 synthesized at N_STREAMS = 16 (23,056 at 8) | below plan |

## Releases

Each release is named by the commit on which its release run ran. The
repository holds no release tags.

- Release 1.0.1, commit b680d0d, on which its release run ran; later
  commits add only the run records and this README. The same layout as
  release 1.0 (final DEF sha256 355448ddd9b9...). Changed: the workload run now holds a
  sustained G window and an X window at one event per three core cycles,
  every lookup matched, and power, IR drop and grid current are taken over
  the G window, with the memories' access energy that the timer leaves out
  added per macro. Power is 67.5 mW in G (40.3 mW in release 1.0, which
  averaged a run that was 97% drain), IR drop 0.114% (was 0.103%), and the
  worst supply segment stays at 49.7% of its limit. `make check-views`
  also compares the LVS netlist with the final DEF. Sign-off `SIGNOFF PASS
  dlm` ([runs/signoff_release_1_0_1.rst](runs/signoff_release_1_0_1.rst)).
- Release 1.0, commit d701bda. `SIGNOFF PASS dlm`, 29 checks passed, g, x
  and shift on one layout; final DEF sha256 355448ddd9b9..., the same from
  an empty and a long-lived build folder
  ([runs/signoff_release.rst](runs/signoff_release.rst)).

Views: `make signoff` and then `make handoff` rebuild them into
`build/handoff`: GDS merged with the kit's layouts, abstract LEF, netlists
for simulation and for LVS, SPEF at slow, typical and fast, SDC of g, x and
shift, Liberty of each mode at slow, typical and fast, and the pin order,
with `manifest.txt` giving each file's size, SHA-256 and commit. `make
check-views` checks them. How each view is made and how the chip reads
them is in [doc/integration.rst](doc/integration.rst). No view is
committed. Open at release: the list below.

## What is open

- Open: the mode-switch simulation with the layout's delays
  (`check-modeswitch-sdf` in `signoff/pending`). Its short phases are the
  clock paths' steady duty-cycle distortion with references of exactly 50%
  duty, which the specification's limit of exactly half the input period
  leaves no room for. No switch makes a shorter phase and no event is lost
  beyond frames in flight ([runs/checks_modeswitch.rst](runs/checks_modeswitch.rst)).
- Open: one mutant of the sign-off command's draw survives (a latency of
  bin 27 sent to bin 31), since the top-level bench would need 13.4 ms of
  tap time to reach it. The latency unit test catches it; the design review
  table gives the argument. The bars are met: 29 of 30 and 20 of 20.
- Closed in release 1.0.1: power, IR drop and grid current at the
  sustained workload rather than over a run that was mostly drain; the
  LVS netlist's instances and connections against the final DEF.
- Not possible as asked: one event per three core cycles in G. The
  shortest frame a tap accepts takes 22 byte times, so four taps offer at
  most 4000 / 22 = 181.8 events per 1000 core cycles in G. The workload's
  G window runs at that line rate (181 measured, no event dropped), and its
  X window, where the taps are fast enough, measures the 333.
- Closed since the fourth run: the current density check's unmatched
  TopMetal1 segments (strap pieces that meet end to end are now joined, and
  segments into cell pins are judged too); the sign-off record; a full run
  on one unchanged tree; three of the four surviving mutants; the final
  layout now follows from committed files alone; delayed mode-switch and
  scan-shift simulations; the hand-off views with their own check; the
  forwarded clock in the X timing models.
- Weaknesses: core insertion in X is 0.097 ns inside its limit and fast
  hold 0.066 ns; the delayed simulations check the memories' clock to
  output but not their input setup and hold; the delayed mode-switch bench
  sets the clock mux state through a net inside the kit's cell model; the
  Liberty models leave out exceptions that end at a port; the typical-corner
  models are not checked by the project, and the LVS netlist is compared
  with the final DEF by name but not run through LVS against the GDS.
- Weakness of the power figure: the timer weighs a memory's access energy
  by the product of its enables' probabilities, which counts about a
  tenth of the histogram accesses. The missing energy is added per memory
  type in `signoff/dlm.toml` from the G window's access counts at the
  busiest instance (11.1 mW in all). The memories then draw 29.7 mW in
  G, against 25.1 to 28.2 mW estimated from their access counts and the
  kit's read and write energies. X uses the same additions. Glitch power is left out,
  since the activity comes from a simulation without cell delays.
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
