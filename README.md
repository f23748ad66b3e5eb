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

Release 1.4's placement, commit 303f136: macros grey, standard cells
blue, spare cell groups red.

## Status

Release 1.5 (commit d1cdc2a) adds the 8-stream derivative dlm8 and leaves
dlm as it was: at that commit dlm's synthesized netlist and final DEF are
byte for byte release 1.4's (commit 303f136), with its function and ID
(0x444C_4D03), and its release run repeats release 1.4's figures. Both
parts build from one set of scripts (`make TARGET PART=dlm8`;
[doc/plan.rst](doc/plan.rst), section Derivative at 8 streams).

The release runs on clean clones gave `SIGNOFF PASS dlm` and
`SIGNOFF PASS dlm8` in g, x and shift, and the own checks pass except the
delayed mode switch of each part, which stays listed, so neither part is
**signed off**. Figures are from the release runs of d1cdc2a
([runs/signoff_dlm8.rst](runs/signoff_dlm8.rst)); dlm's equal release
1.4's ([runs/signoff_release_1_4.rst](runs/signoff_release_1_4.rst)).
`make handoff check-views` passes for both parts on those layouts.
Later commits change records and documents only.

| Target for dlm | Release 1.4 and 1.5 | Status |
|---|---|---|
| SIGNOFF PASS dlm, g, x and shift | 29 checks (1.4), 28 (1.5, lock not in a clone) | met |
| Cell area at most 880,000 um2; tie cells at most 2,500 | 865,055 um2; 2,282 | met |
| Setup at slow: G at least +0.25, X at least +0.90 ns; hold at least +0.05 ns | +0.649 / +0.973; +0.116 ns | met |
| Core skew within 0.6 ns; tap skew at most release 1.3's plus 50 ps | 0.467; 0.101 ns (1.3: 0.259) | met |
| Core insertion in X at slow at most 2.60 ns | 2.508 ns | met |
| G power at most 54.8 mW; IR drop within 3% | 53.864 mW; 0.095% | met |
| Mutants 29 of 30 and 20 of 20; coverage | 29, 20; 99.73% / 99.33% | met |
| DRC, LVS, no global-route overflow, spares within 170 um | clean; farthest spare 163.3 um | met |
| 16 mode switches, no phase below half the input period | steady low phases 3.107 / 3.899 ns with delays | open |

The tap skew target of release 1.4 meant no higher than release 1.3's plus
50 ps, so 0.101 ns meets it.

## dlm8

dlm8 is the same engine at 8 tracked streams (STREAMS reads 8), with two
2P 256x32 histogram memories and an outline of its own, 2,254.56 x
1,417.50 um, set by the 52% rule from its own cells. Its placement is in
[runs/dlm8_trials.rst](runs/dlm8_trials.rst); the release run's figures
are in [runs/signoff_dlm8.rst](runs/signoff_dlm8.rst).

| Target for dlm8 | Release 1.5 | Status |
|---|---|---|
| SIGNOFF PASS dlm8, g, x and shift | 28 checks passed | met |
| Starting utilization 52.0 +- 0.5%, 1.6:1, die at most 3,195,840 um2 | 52.08%, 1.602:1, 3,195,839 um2 | met |
| Setup at slow: G +0.25, X +0.90 ns; hold +0.05 ns | +0.590 / +0.948; +0.122 ns | met |
| Skew within 0.6 ns; insertion 2.7 ns, core in X at slow 2.60 ns | 0.439 / 0.098 ns; 2.547 ns | met |
| G power at most 53.9 mW; IR drop within 3% | 52.083 mW; 0.176% | met |
| Tie cells at most 2,500; spares within 170 um | 2,104; farthest 163.0 um | met |
| Flow's worst setup within 0.10 ns of sign-off's | 2 ps (G), 38 ps (X) | met |
| Mutants 29 of 30 and 20 of 20; coverage | 29, 20; 99.73% / 99.33% | met |
| 16 mode switches on the netlist; with delays | pass; as dlm's | open |
| Landing checks under 20 minutes, both parts | 17.8 min on a clean clone of 3d1471f (dlm alone: 14.9 min at the last landing) | met |

## Releases

Each release is named by the commit on which its release run ran
([doc/releases.rst](doc/releases.rst)).

- 1.5, commit d1cdc2a: the derivative dlm8; dlm unchanged.
- 1.4, commit 303f136: full-layer revision, tie cells shared, transitions limited, margins recovered.
- 1.3.1, commit 8450cd7: DUPLICATE_RECORDS_OFF, ID 0x444C_4D03, a metal-only ECO on 1.3.
- 1.3, commit 257e9b4: release 1.2 in the RTL, spare cell groups.
- 1.2, commit 5632f74: duplicate matches kept out of the delay figures, an ECO on release 1.1.
- 1.1, commit 0b673e9: clock gating, G power 54.27 mW against 63.63.
- 1.0.1, commit b680d0d: power, IR drop and grid current over the sustained G window.
- 1.0, commit d701bda: the first `SIGNOFF PASS dlm`.

## What is open

- The delayed mode-switch simulation of each part (`signoff/pending`): the
  fast clock's steady low phase misses half the input period by the clock
  path's duty-cycle distortion; no switch makes a shorter phase and no
  event is lost. We read that limit as misstated.
- The shared tie nets into reset pins and memory inputs are dont_touch,
  and no noise analysis was run on them. The kit's strict antenna deck was
  not run.
- The way choice keeps one copy in the centre (worst enable path +0.86 ns
  on dlm, +1.49 ns on dlm8).
- One event per three core cycles cannot be offered in G (181 per 1000 at
  line rate); the X window measures the 333.
- One mutant survives the draw over all modules on both parts (latency bin
  27 sent to 31); the latency unit test catches it.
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
