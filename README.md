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

RTL freeze is declared at commit 6eae2f6. The frozen netlist sets the
outline at 52% starting utilization and 1.6:1: core 2,364 x 1,478 um, die
2,384.16 x 1,500.66 um (3,577,813 um2); the derivation is in
[doc/plan.rst](doc/plan.rst), section Floorplan. Later RTL changes need a
reason from a report, a review or a failing test.

The design is **not signed off**. The last full run of the sign-off
command on the final layout ended `SIGNOFF FAIL` with 25 checks passed.
Every layout, timing and logic check passed; the bench, coverage, mutant
and gate-level checks failed only because the testbench changed while
that run compiled it, and each passed again when run alone on the
committed bench: bench 18 of 18, coverage, mutants, and gatesim 24 of 24
on the synthesized and final netlists (see
[runs/signoff_fourth.rst](runs/signoff_fourth.rst)).

Figures below come from commit 6eae2f6: the fourth full sign-off run
(`make signoff`, [runs/signoff_fourth.rst](runs/signoff_fourth.rst)) and
the own checks on its layout, unless the row names another run.

| Target (specification) | Measured | Status |
|---|---|---|
| Setup, G, slow corner, OCV 5%, uncertainty 3% | +0.264 ns (fast +0.944 ns) | met |
| Setup, X, slow corner | +0.819 ns | met |
| Hold, slow and fast, every mode | +0.066 ns worst (fast), +0.249 ns slow | met |
| Skew within 0.6 ns, tap and core domains, SRAM clock pins included | core 0.394 ns, tap 0.156 ns (slow); own check | met |
| Insertion within 2.7 ns from the block pin through the mux | 2.603 ns (core, X, slow); own check | met |
| Tap input 40% of the tap period, hold 0.5 ns; record 50%; APB 10 ns | sign-off sdc and slack checks pass | met |
| Static IR drop within 3% per rail | 0.103% (VDD), workload power 40.3 mW | met |
| Grid within the LEF's DC current limits | every judged wire and via within its limit (Metal1 rails 15.3% at worst); 14 segments not judged | open |
| 8 scan chains within 5% of each other | 1,065 to 1,066 flops, 0.09%; scan shift passes every chain | met |
| No tap_clk or core_clk phase below half the faster input's period in 16 switches | 3.200 ns tap, 4.000 ns core; no event lost beyond frames in flight | met |
| One event per three core cycles (at least 333 per 1000) | 333 in both saturation runs | met |
| Starting utilization 52%, 1.6:1 | 52% at the floorplan, 57.2% routed | met |
| DRC and LVS with the kit's decks | 0 markers; LVS clean | met |
| Cells (planned about 31,000, ceiling 62,000) | 25,586 synthesized at N_STREAMS = 16 (23,056 at 8) | below plan |

## What is open

- Closed: the specification, the reference model and the full-size RTL and
  testbench (12 runs, BENCH PASS in Verilator and the four-state
  simulator, coverage and mutants passing), the constraints of g, x and
  shift, the flow from synthesis through clock trees, routing, the ECO
  stage and GDS, hand-off views from `make handoff`, and the landing checks.
- Open: `signoff/pending` lists what is not met. The current density check
  cannot match 14 supply segments on one TopMetal1 strap to a grid wire,
  and the sign-off command's record (`runs/signoff.csv`) has not been
  written, since no run has passed yet.
- Open: a full sign-off run on one unchanged tree. The last full run read
  a half-edited bench; its function checks passed again alone, but not in
  the same run as the layout checks.
- Known weaknesses: insertion of core_clk in X is 0.1 ns inside its limit;
  the netlist simulations (scan shift, mode switch) run without cell
  delays; four mutants survive (a high latency bin beyond the bench's
  longest latency, a reset-release synchronizer stage, a permutation of
  one bank's set index, and the statistics unit's host-read flag), which
  no test answers yet, though the bars of 26 of 30 and 14 of 20 are met.
- The sign-off command is the project's sign-off; no 'tool:' item is
  open.

## Use

```
make ci          # the landing checks (what .ci/run calls)
make place       # synthesis to detailed placement
make signoff     # every stage to GDS, the sign-off command and the own checks
make handoff     # GDS, LEF, Liberty per mode and corner, netlist, SPEF, SDC
make sim         # the top-level testbench, every run
make unit-hist   # histogram unit test at both depths
make doc         # builds the documents
```

The test command is `make ci`. It runs the sign-off command's lock, design,
bench and mutant checks, the flow through detailed placement with its
checks of constraints, macros, supplies, floorplan and scan targets, the
equivalence proof of the placed netlist against the RTL, the sign-off
command's early check on the placed layout, the clock-mux and histogram
unit tests, and the document build.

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
| flow/ | constraints per mode and one Tcl script per layout stage |
| tools/ | tool layer: make include, synthesis script, equivalence job, tool notes |
| scripts/ | own checks: floorplan and scan targets, scan shift, reset, mode switch, clock tree, current density |
| signoff/ | sign-off configuration, the specification's limits and the open items |
| doc/ | plan (specification), ports and registers, integration notes, design review |
| runs/ | table of runs and a record of each run that decided something |
