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

Release 1.3's placement, commit 257e9b4: macros grey, standard cells blue,
spare cell groups red.

## Status

Release 1.3 (commit 257e9b4) is the current release. It folds release 1.2,
which was an ECO on release 1.1's routed database, into the RTL, so one
flow builds the whole design from synthesis, and it adds 99 groups of
spare cells for later changes in the metal layers alone
([doc/plan.rst](doc/plan.rst), section Spare cells). The function is
release 1.2's (ID 0x444C_4D02), and every RTL file is byte-identical to
release 1.2's patched copy.

The release run on a clean clone gave `SIGNOFF PASS dlm` in g, x and
shift on one layout (29 checks, the lock on release 1.2's bench included;
[runs/signoff_release_1_3.rst](runs/signoff_release_1_3.rst)). X and
whole-run power come from power runs of their own on the same tree. Every
own check passed except the mode-switch simulation with the layout's
delays, so the design is **not signed off**; we read that limit as
misstated. A trial change on a copy of the final layout put a spare
inverter pair and a spare flop on existing nets in metal alone, and the
command's frozen check found the base layers unchanged
([runs/spare_plan.rst](runs/spare_plan.rst)). Figures below are from that
release run; release 1.2's are from its own release run of commit 5632f74.

| Target (specification) | Release 1.3 | Release 1.2 | Status |
|---|---|---|---|
| Setup, G, slow, OCV 5%, uncertainty 3% | +0.113 ns (fast +0.909) | +0.276 ns (fast +0.932) | met, loss explained |
| Setup, X, slow | +0.980 ns | +0.942 ns | met |
| Setup, shift, slow | +17.034 ns | +17.597 ns | met |
| Hold, every mode, slow and fast | +0.062 ns at fast | +0.060 ns at fast | met |
| Skew within 0.6 ns, core_clk and tap_clk | core 0.444, tap 0.259 ns at slow | core 0.456, tap 0.165 ns | met |
| Insertion within 2.7 ns; core in X at slow at most 2.60 ns | core X 2.537, G 1.993, tap 2.118 ns | core X 2.598 ns | met |
| Port budgets: taps 40% of the tap period, records 50%, APB 10 ns | pass, port skew 0.196 ns | pass, port skew 0.235 ns | met |
| Power, G window, goal at most 54.8 mW | 54.68 mW | 54.27 mW | met |
| Power, X window / whole run (goal at most 33.4 mW) | 47.32 / 30.77 mW | 46.74 / 30.43 mW | met |
| Static IR drop within 3% per rail | G 0.121%, X 0.121%, whole 0.097% | G 0.138% | met |
| Grid within the LEF's DC current limits | worst segment at 33.8% of its limit | 33.2% | met |
| Die area at most 3,577,814 um2 (52%, 1.6:1) | 3,577,813 um2, 57.89% routed | 56.94% routed | met |
| Cells (planned about 31,000, ceiling 62,000) | 24,296 synthesized | 24,332 and 36 of the ECO | below plan |
| Spare cells, 1% to 5% of the design's cells, a free one of each kind within 170 um | 1,881 in 99 groups, 4.35%, farthest 161.9 um | none | met |
| 8 scan chains within 5% | 1,067 flops each | 1,067 flops each | met |
| One event per three core cycles | 333 per 1000 in X, 181 in G (line rate) | the same | met in X |
| 16 mode switches, no phase below half the input period | no event lost; steady low phases 3.108 ns (tap, X), 3.900 ns (core, G) with delays | 3.106, 3.902 ns | open |
| Mutants, bars 85% and 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | met |
| Coverage, the command's bars | lines 99.73%, branches 99.33% | the same | met |
| DRC and LVS with the kit's decks | 0 markers, LVS clean | the same | met |
| Landing checks under 20 minutes | 14.9 min, clean clone of 0279b02 | 23.5 min | met |

## Releases

Each release is named by the commit on which its release run ran. The
details and older figures are in [doc/releases.rst](doc/releases.rst).

- 1.3, commit 257e9b4: release 1.2 in the RTL, spare cell groups.
- 1.2, commit 5632f74: duplicate matches kept out of the delay figures, an ECO on release 1.1.
- 1.1, commit 0b673e9: clock gating, G power 54.27 mW against 63.63.
- 1.0.1, commit b680d0d: power, IR drop and grid current over the sustained G window.
- 1.0, commit d701bda: the first `SIGNOFF PASS dlm`.

## What is open

- The mode-switch simulation with the layout's delays
  (`check-modeswitch-sdf` in `signoff/pending`). The fast clock's steady
  low phase already misses half the input period by the clock path's
  duty-cycle distortion. No switch makes a shorter phase and no event is
  lost beyond frames in flight.
- One event per three core cycles cannot be offered in G. Four taps of the
  shortest frame give at most 181.8 events per 1000 core cycles, and the X
  window measures the 333.
- G setup lost 163 ps against release 1.2 on a memory enable path of the
  pending controller, whose shared logic now spans both bank channels; it
  meets with 0.113 ns. The flow's own extraction reads such slow-slew
  paths up to 0.55 ns better than sign-off, so the last repair aims at
  0.6 ns.
- A spare gate at the full reach of 170 um does not fit the slack of 174
  of 11,875 G endpoints for the slowest kind (an OAI21), 9 for an inverter
  or buffer; a used spare flop is not on a scan chain.
- The trial change was timed in G at slow alone.
- One mutant survives the draw over all modules (latency bin 27 sent to
  31). The latency unit test catches it.
- Of the bench's two duplicates between updates of one histogram bin, only
  one gap is met by an APB read of that bin, and only by the clocks' phases.
- Operand isolation of the event FIFOs' write bus (about 3 mW in G by
  estimate) is not in.
- Known gaps of the checks and of the power figures are listed in
  [doc/releases.rst](doc/releases.rst), section Known gaps.

## How to build

```
make -j 4 --output-sync=target ci               # landing checks, as .ci/run calls them
make signoff THREADS=8 SIGNOFF_FLAGS=--record   # synthesis to GDS, the command, own checks
make handoff check-views                        # hand-off views of the final layout
make spare-trial spare-trial-frozen             # metal-only trial change on a copy, frozen check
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
