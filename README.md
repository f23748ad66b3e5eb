# dlm: one-way delay and loss measurement engine

`dlm` is the measurement engine of a four-port 1G/2.5G network test probe
(Bauska-DLM) on IHP SG13G2. The four receive taps and the clock references
enter on the west edge, APB3 and the 64-bit valid/ready record stream leave
on the east edge, and scan is on the north edge. Each tap stamps probe
frames, and the engine pairs every egress frame with its ingress copy in a
four-way hashed pending table. Each pair gives a latency, a jitter value,
two histogram counts, per-stream statistics and a record for the host.
Eight SRAMs hold the pending banks (four 512x64), the histograms (two
512x32) and the statistics (two 256x32). One layout serves G mode (tap and
core at 125 MHz), X mode (tap at 156.25 MHz, core at 78.125 MHz) and scan
shift.

The project needs the machine's sign-off command `signoff`. The synthesis,
layout, simulation and equivalence tools, with their versions and the steps
they run, are listed in [tools/README.rst](tools/README.rst), and everything
that names them stays in [tools/](tools/). OpenROAD, KLayout, Yosys,
Verilator and Python 3 with docutils do the rest.

![Placement of dlm](doc/layout.png)

Release 1.3's placement, commit RELEASE_COMMIT: macros grey, spare cell groups red.

## Status

Release 1.3 is in progress. It folds release 1.2, which was an ECO on
release 1.1's routed database, into the RTL, so one flow builds the whole
design from synthesis, and it adds groups of spare cells for changes in the
metal layers alone ([doc/plan.rst](doc/plan.rst), section Spare cells). The
function is release 1.2's (ID 0x444C_4D02). Its figures will come from the
release run of commit RELEASE_COMMIT and are TBD until then.

Release 1.2 passed the sign-off command in g, x and shift on one layout
(`SIGNOFF PASS dlm_eco`, 30 checks, in the release run of commit 5632f74,
[runs/eco_release_1_2.rst](runs/eco_release_1_2.rst)). Its X and whole-run
power come from power runs of their own on the same tree. Every own check
passed except the mode-switch simulation with the layout's delays, so the
design is **not signed off**. We read that limit as misstated. Every other
target of the table is met in release 1.2, and the landing checks are still
over their time (see What is open).

| Target (specification) | Release 1.3 | Release 1.2 | Status |
|---|---|---|---|
| Setup, G, slow, OCV 5%, uncertainty 3% | TBD | +0.276 ns (fast +0.932) | met |
| Setup, X, slow | TBD | +0.942 ns | met |
| Setup, shift, slow | TBD | +17.597 ns | met |
| Hold, every mode, slow and fast | TBD | +0.060 ns at fast | met |
| Skew within 0.6 ns, core_clk and tap_clk | TBD | core 0.456, tap 0.165 ns at slow | met |
| Insertion within 2.7 ns through the mux; goal for core in X at slow at most 2.60 ns | TBD | core X 2.598, G 2.032, tap 2.111 ns at slow | met |
| Port budgets: taps 40% of the tap period, records 50%, APB 10 ns | TBD | pass, port skew 0.235 ns | met |
| Power, G window, goal at most 54.8 mW | TBD | 54.27 mW | met |
| Power, X window / whole run (goal at most 33.4 mW) | TBD | 46.74 / 30.43 mW | met |
| Static IR drop within 3% per rail | TBD | G 0.138%, X 0.087%, whole 0.132% | met |
| Grid within the LEF's DC current limits | TBD | worst segment at 33.2% of its limit | met |
| Die area at most 3,577,814 um2 (52%, 1.6:1) | TBD | 3,577,813 um2, 56.94% routed | met |
| Cells (planned about 31,000, ceiling 62,000) | TBD | 24,332 of release 1.1 and 36 of the ECO | below plan |
| Spare cells (plan), 1% to 5% of the design's cells, a free one of each kind within 170 um of every cell | TBD | none | new |
| 8 scan chains within 5% | TBD | 1,067 flops each | met |
| One event per three core cycles | TBD | 333 per 1000 in X, 181 in G (line rate) | met in X |
| 16 mode switches, no phase below half the input period | TBD | no event lost; steady low phases 3.106 ns (tap, X), 3.902 ns (core, G) with delays | open |
| Mutants, bars 85% and 70% | TBD | 29 of 30, 20 of 20 | met |
| Coverage, the command's bars | TBD | passed (release 1.1: lines 99.73%, branches 99.33%) | met |
| DRC and LVS with the kit's decks | TBD | 0 markers, LVS clean | met |
| Landing checks under 20 minutes | TBD | 23.5 min | open |

## Releases

Each release is named by the commit on which its release run ran. The
details and older figures are in [doc/releases.rst](doc/releases.rst).

- 1.3, commit RELEASE_COMMIT: release 1.2 in the RTL, spare cell groups.
- 1.2, commit 5632f74: duplicate matches kept out of the delay figures, an ECO on release 1.1.
- 1.1, commit 0b673e9: clock gating, G power 54.27 mW against 63.63.
- 1.0.1, commit b680d0d: power, IR drop and grid current over the sustained G window.
- 1.0, commit d701bda: the first `SIGNOFF PASS dlm`.

## What is open

To be confirmed by the release run of release 1.3:

- The mode-switch simulation with the layout's delays
  (`check-modeswitch-sdf` in `signoff/pending`). The fast clock's steady
  low phase already misses half the input period by the clock path's
  duty-cycle distortion. No switch makes a shorter phase and no event is
  lost beyond frames in flight.
- One event per three core cycles cannot be offered in G. Four taps of the
  shortest frame give at most 181.8 events per 1000 core cycles, and the X
  window measures the 333.
- The landing checks took 23.5 minutes (`.ci/run` on a clean clone of
  commit 5699c84), against the 20 that are aimed at. The command's function
  checks set the time.
- One mutant survives the draw over all modules (latency bin 27 sent to
  31). The latency unit test catches it.
- Of the bench's two duplicates between updates of one histogram bin, only
  one gap is met by an APB read of that bin, and only by the clocks' phases.
- Operand isolation of the event FIFOs' write bus (about 3 mW in G by
  estimate) is not in, since its layout missed the core insertion.
- Core insertion in X and fast hold have thin margins, and the tree moves
  with small placement changes, so both must be measured again with the spares.
- Known gaps of the checks and of the power figures are listed in
  [doc/releases.rst](doc/releases.rst), section Known gaps.

## How to build

```
make -j 4 --output-sync=target ci               # landing checks, as .ci/run calls them
make signoff THREADS=8 SIGNOFF_FLAGS=--record   # synthesis to GDS, the command, own checks
make handoff check-views                        # hand-off views of the final layout
```

`make signoff` runs the command on the final layout and then the own
checks with its parasitics. `SIGNOFF_FLAGS=--record` writes the command's
figures to `runs/signoff.csv`, and the layout repeats exactly at
`THREADS=8`. While the delayed mode-switch check is open, the target ends
with an error status after the command's verdict. `make handoff` needs that
run's extraction, so it comes after `make signoff`, and writes the views
to `build/handoff`. The views are described
in [doc/integration.rst](doc/integration.rst).

An older release is built from its own commit with that commit's `make
signoff`. `git checkout 0b673e9 && make signoff THREADS=8` builds release
1.1, and `git checkout 5632f74 && make signoff THREADS=8` rebuilds release
1.1's layout and applies the ECO of release 1.2, as that commit's README
says. Release runs are made on a clean clone with an empty build folder.
Note that `build/` may be a link to a cache folder outside the checkout.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `dlm` |
| tb/ | reference model and self-checking top-level testbench |
| tests/ | unit tests, own-check benches and their bad inputs |
| flow/ | constraints per mode and one Tcl script per layout stage |
| tools/ | make include, synthesis script, equivalence job, tool notes |
| scripts/ | own checks: floorplan, scan, reset, mode switch, clock tree, current, views |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | plan, ports and registers, integration notes, design review, releases |
| runs/ | table of runs and a record of each run that decided something |
