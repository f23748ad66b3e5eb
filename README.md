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

Release 1.6's placement, commit 1244340: macros grey, standard cells
blue, spare cell groups red.

## Status

Release 1.6 (commit 1244340) mends two faults of the RTL and lays out both
parts again from synthesis. A tap keeps its role through a TAP_ROLE write
that keeps it, and apb_rst_n still turns every tap off. The tap domain
takes its mode from the tap mux, so the time step, the lane framing and the
quiet window change with tap_clk's source. The bench's resets run and the
unit test `make unit-modestep` fail on release 1.5's RTL and pass on this
one ([runs/signoff_release_1_6.rst](runs/signoff_release_1_6.rst)).

The release runs on clean clones gave `SIGNOFF PASS dlm` and
`SIGNOFF PASS dlm8` in g, x and shift. The own checks pass except the
delayed mode switch of each part, which stays listed, so neither part is
**signed off**. Figures are from the release runs of 1244340, and
`make handoff check-views` passes for both parts on those layouts. Later
commits change records and documents only.

| Target for dlm | Release 1.6 | Status |
|---|---|---|
| SIGNOFF PASS dlm, g, x and shift | 28 checks (lock not judged in a clone) | met |
| Cell area at most 880,000 um2; tie cells at most 2,500 | 864,678 um2; 2,272 | met |
| Setup at slow: G at least +0.25, X at least +0.90 ns; hold at least +0.05 ns | +0.742 / +1.145; +0.111 ns | met |
| Core skew within 0.6 ns; tap skew at most release 1.3's plus 50 ps | 0.389; 0.121 ns (1.3: 0.259) | met |
| Core insertion in X at slow at most 2.60 ns | 2.506 ns | met |
| G power at most 54.8 mW; IR drop within 3% | 53.927 mW; 0.211% | met |
| Mutants 29 of 30 and 20 of 20; coverage | 29, 20; 99.73% / 99.33% | met |
| DRC, LVS, no global-route overflow, spares within 170 um | clean; farthest spare 163.5 um | met |
| 16 mode switches, no phase below half the input period | steady low phases 3.106 / 3.902 ns with delays | open |

## dlm8

dlm8 is the same engine at 8 tracked streams (STREAMS reads 8), with two
2P 256x32 histogram memories and an outline of its own, 2,254.56 x
1,417.50 um, set by the 52% rule from its own cells. Its placement is in
[runs/dlm8_trials.rst](runs/dlm8_trials.rst).

| Target for dlm8 | Release 1.6 | Status |
|---|---|---|
| SIGNOFF PASS dlm8, g, x and shift | 28 checks passed | met |
| Starting utilization 52.0 +- 0.5%, 1.6:1, die at most 3,195,840 um2 | 52.11%, 1.602:1, 3,195,839 um2 | met |
| Setup at slow: G +0.25, X +0.90 ns; hold +0.05 ns | +0.553 / +1.206; +0.120 ns | met |
| Skew within 0.6 ns; insertion 2.7 ns, core in X at slow 2.60 ns | 0.391 / 0.087 ns; 2.496 ns | met |
| G power at most 53.9 mW; IR drop within 3% | 52.052 mW; 0.111% | met |
| Tie cells at most 2,500; spares within 170 um | 2,117; farthest 163.9 um | met |
| Flow's worst setup within 0.10 ns of sign-off's | 6 ps (G), 59 ps (X) | met |
| Mutants 29 of 30 and 20 of 20; coverage | 29, 20; 99.73% / 99.33% | met |
| 16 mode switches on the netlist; with delays | pass; as dlm's | open |
| Landing checks under 20 minutes, both parts | 20.6 and 19.9 min on clean clones of a361554 and 7f21f23 (1.5: 17.8 min) | open |

## Releases

Each release is named by the commit on which its release run ran
([doc/releases.rst](doc/releases.rst)).
The ECO scripts and patches of releases 1.2 and 1.3.1 left the tree at
release 1.4, whose layout is built from synthesis; they run at commits
5632f74 and 8450cd7.

- 1.6, commit 1244340: taps keep their role through a TAP_ROLE write, the tap domain's mode follows tap_clk's source; both parts laid out again.
- 1.5, commit d1cdc2a: the derivative dlm8; dlm unchanged.
- 1.4, commit 303f136: full-layer revision, tie cells shared, transitions limited, margins recovered.
- 1.3.1, commit 8450cd7: DUPLICATE_RECORDS_OFF, ID 0x444C_4D03, a metal-only ECO on 1.3.
- 1.3, commit 257e9b4: release 1.2 in the RTL, spare cell groups.
- 1.2, commit 5632f74: duplicate matches kept out of the delay figures, an ECO on release 1.1.
- 1.1, commit 0b673e9: clock gating, G power 54.27 mW against 63.63.
- 1.0.1, commit b680d0d: power, IR drop and grid current over the sustained G window.
- 1.0, commit d701bda: the first `SIGNOFF PASS dlm`.

## What is open

- The landing checks take 19.9 to 20.6 minutes against their 20
  (`signoff/pending`): the testbench's build in the bench and coverage
  checks takes about 18 minutes and is their critical path.
- The delayed mode-switch simulation of each part (`signoff/pending`): the
  fast clock's steady low phase misses half the input period by the clock
  path's duty-cycle distortion; no switch makes a shorter phase and no
  event is lost. We read that limit as misstated.
- The shared tie nets into reset pins and memory inputs are dont_touch,
  and no noise analysis was run on them. The kit's strict antenna deck was
  not run.
- The way choice keeps one copy in the centre (worst enable path +1.71 ns
  on dlm, +1.17 ns on dlm8).
- One event per three core cycles cannot be offered in G (181 per 1000 at
  line rate); the X window measures the 333.
- One mutant survives the draw over all modules on both parts (latency bin
  27 sent to 31); the latency unit test catches it.
- Ports and registers, Throughput, does not count the frame for which a
  loss accumulator at 2,048 holds the arbiter (Plan, Statistics rows).
- Known gaps of the checks and power figures:
  [doc/releases.rst](doc/releases.rst), section Known gaps.

## How to build

```
make -j 4 --output-sync=target ci                         # landing checks, as .ci/run calls them
make signoff THREADS=8 SIGNOFF_FLAGS=--record             # dlm: layout from synthesis, sign-off, own checks
make signoff PART=dlm8 THREADS=8 SIGNOFF_FLAGS=--record   # dlm8, in build/dlm8
make handoff check-views [PART=dlm8]                      # hand-off views and their check
```

`make signoff` builds the part's layout from synthesis, runs the command
(`signoff/dlm.toml` or `signoff/dlm8.toml`), then the own checks, the
floorplan check, the comparison of our extraction with sign-off's and the
way choice report. `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`, and the layout repeats exactly at `THREADS=8`. While
items stand in `signoff/pending`, the target ends with an error status
after the command's verdict. `make handoff` needs the run's extraction
([doc/integration.rst](doc/integration.rst)). Release runs are made on a
clean clone with an empty build folder; `build/` may be a link to a cache
folder outside the checkout.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `dlm` |
| tb/ | reference model and self-checking top-level testbench |
| tests/ | unit tests, own-check benches and their bad inputs |
| flow/ | constraints per mode, one Tcl script per layout stage, the parts' settings |
| tools/ | make include, synthesis script, equivalence job, tool notes |
| scripts/ | own checks: floorplan, scan, reset, mode switch, clock tree, current, spares, ties, pins, views, slack |
| signoff/ | sign-off configurations of both parts, the specification's limits, open items |
| doc/ | plan, ports and registers, integration notes, design review, releases |
| runs/ | table of runs and a record of each run that decided something |
