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

Release 1.4 (commit 303f136) is the current release: a full-layer
revision of release 1.3.1 with its function and ID (0x444C_4D03). The
field of DUPLICATE_RECORDS_OFF is an ordinary register on the scan chains.
Loads share tie cells by place, data transitions are limited, the flow
extracts and scales its parasitics as sign-off does, and the area and
setup margin that release 1.3 gave away are recovered
([doc/plan.rst](doc/plan.rst), section Revision of release 1.4).

The release run on a clean clone gave `SIGNOFF PASS dlm` in g, x and
shift, and the own checks pass except the delayed mode switch, which stays
listed as in release 1.3, so the design is **not signed off**. Figures are from that release run
([runs/signoff_release_1_4.rst](runs/signoff_release_1_4.rst)) unless a
row names another. `make handoff check-views` passes on that layout with
the model fix of commit 852b3d3 (views only; at 303f136 the X models' table
index did not rise). The other later commits change records and documents only.

| Target | Release 1.4 | Release 1.3.1 | Status |
|---|---|---|---|
| SIGNOFF PASS dlm, g, x and shift | 29 checks passed | PASS | met |
| Tie cells at most 2,500, each load within 45 um | 2,282; farthest load 37.7 um | 11,337 | met |
| Cell area without fill at most 880,000 um2 | 865,055 um2 | 928,294 um2 | met |
| Setup at slow: G at least +0.25, X at least +0.90 ns | +0.649 / +0.973 ns | +0.113 / +0.980 ns | met |
| Hold, every mode and corner, at least +0.05 ns | +0.116 ns at fast | +0.062 ns | met |
| No data pin over the transition limit in g and x | 0 (0.75 ns, 0.64 ns for ref_2g5 and tap_clk in x) | no limit | met |
| Flow's worst setup within 0.10 ns of sign-off's | 54 ps (G), 58 ps (X) apart | 0.33 ns apart | met |
| Core skew within 0.6 ns; tap skew as in 1.3 within 50 ps | 0.467; 0.101 ns | 0.444; 0.259 ns | tap skew 158 ps lower |
| Core insertion in X at slow at most 2.60 ns | 2.508 ns | 2.537 ns | met |
| G power at most 54.8 mW; IR drop within 3% | 53.864 mW; 0.095% | 54.685 mW; 0.121% | met |
| 8 scan chains within 5%, every flop on a chain | 1,067 to 1,068, 8,537 of 8,537 | field register off | met |
| A free spare of each kind within 170 um | farthest 163.3 um | 161.9 um | met |
| Die and pin places as in release 1.3 | unchanged; abstract's pins checked | - | met |
| Mutants 29 of 30 and 20 of 20; coverage | 29 of 30, 20 of 20; lines 99.73%, branches 99.33% | the same | met |
| DRC and LVS with the kit's decks; no global-route overflow | 0 markers, LVS clean, no edge over capacity | the same | met |
| 16 mode switches, no phase below half the input period | no event lost; steady low phases 3.107 / 3.899 ns with delays | the same | open |
| Landing checks under 20 minutes | 17.9 min, clean clone of 303f136 (own checks running beside it part of the time) | 22.9 min | met |

## Releases

Each release is named by the commit on which its release run ran
([doc/releases.rst](doc/releases.rst)).

- 1.4, commit 303f136: full-layer revision, tie cells shared, transitions limited, margins recovered.
- 1.3.1, commit 8450cd7: DUPLICATE_RECORDS_OFF, ID 0x444C_4D03, a metal-only ECO on 1.3.
- 1.3, commit 257e9b4: release 1.2 in the RTL, spare cell groups.
- 1.2, commit 5632f74: duplicate matches kept out of the delay figures, an ECO on release 1.1.
- 1.1, commit 0b673e9: clock gating, G power 54.27 mW against 63.63.
- 1.0.1, commit b680d0d: power, IR drop and grid current over the sustained G window.
- 1.0, commit d701bda: the first `SIGNOFF PASS dlm`.

## What is open

- The delayed mode-switch simulation (`check-modeswitch-sdf` in
  `signoff/pending`): the fast clock's steady low phase misses half the
  input period by the clock path's duty-cycle distortion; no switch makes a
  shorter phase and no event is lost. We read that limit as misstated.
- Tap skew fell to 0.101 ns where the target asked for release 1.3's
  0.259 ns within 50 ps.
- The shared tie nets into reset pins and memory inputs are dont_touch;
  the router's repair flags them for noise and edges, and no noise
  analysis was run on them. The kit's strict antenna deck was not run.
- The way choice keeps one copy in the centre; its worst enable path has
  +0.86 ns, so no copy per channel was built.
- One event per three core cycles cannot be offered in G (181.8 per 1000
  at line rate); the X window measures the 333.
- One mutant survives the draw over all modules (latency bin 27 sent to
  31); the latency unit test catches it.
- Known gaps of the checks and of the power figures are in
  [doc/releases.rst](doc/releases.rst), section Known gaps.

## How to build

```
make -j 4 --output-sync=target ci               # landing checks, as .ci/run calls them
make signoff THREADS=8 SIGNOFF_FLAGS=--record   # layout from synthesis, sign-off, own checks, extraction comparison
make handoff check-views                        # hand-off views of the final layout and their check
```

`make signoff` builds the layout from synthesis in `build/flow`, runs the
command (`signoff/dlm.toml`), then the own checks, the comparison of our
extraction with sign-off's and the way choice report.
`SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv`, and the
layout repeats exactly at `THREADS=8`. While items stand in
`signoff/pending`, the target ends with an error status after the
command's verdict. `make handoff` needs the run's extraction and writes
the views to `build/handoff` ([doc/integration.rst](doc/integration.rst)).

Earlier releases build from their commits: `git checkout 8450cd7 && make
signoff THREADS=8` rebuilds release 1.3 and applies release 1.3.1's ECO.
Release runs are made on a clean clone with an empty build folder;
`build/` may be a link to a cache folder outside the checkout.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file, top `dlm` |
| tb/ | reference model and self-checking top-level testbench |
| tests/ | unit tests, own-check benches and their bad inputs |
| flow/ | constraints per mode and one Tcl script per layout stage, the ECO stage too |
| tools/ | make include, synthesis script, equivalence job, tool notes |
| scripts/ | own checks: floorplan, scan, reset, mode switch, clock tree, current, spares, ties, pins, views, slack |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | plan, ports and registers, integration notes, design review, releases |
| runs/ | table of runs and a record of each run that decided something |
