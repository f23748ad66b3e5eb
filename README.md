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
spare cell groups red. Release 1.3.1 keeps every cell in place; its changed
region, with the used spares and new wires, is
[runs/eco_release_1_3_1.png](runs/eco_release_1_3_1.png).

## Status

Release 1.3.1 (commit 8450cd7) is the current release. It adds
DUPLICATE_RECORDS_OFF, bit 16 of BIN_SHIFT, which keeps duplicate matches
out of the record stream, and reads ID as 0x444C_4D03
([doc/interface.rst](doc/interface.rst), section Duplicate records). It is
a **metal-only ECO** on release 1.3's final layout: nine of release 1.3's
spare cells are wired by a scripted layout stage, and no cell is added,
moved, resized or removed, fill included
([doc/eco.rst](doc/eco.rst)). The main branch now folds that change into
the sources for release 1.4, a full-layer revision in work, so release
1.3.1 builds from its own commit.

The release run on a clean clone rebuilt release 1.3 (its final DEF equal
to release 1.3's) and gave `SIGNOFF PASS dlm` for it and `SIGNOFF PASS
dlm_eco` for release 1.3.1, in g, x and shift
([runs/signoff_release_1_3_1.rst](runs/signoff_release_1_3_1.rst)). Own
checks on the ECO's layout pass except the delayed mode switch, scan
coverage of the new register and the endpoint slack comparison (below), so
the design is **not signed off**. Figures are from that run of commit
8450cd7 (equal to those of the first release run, of 0919a15), unless a
row names another.

| Target (specification) | Release 1.3.1 | Release 1.3 | Status |
|---|---|---|---|
| Cells added, moved, resized, removed | 0, 0, 0, 0 | (base) | met |
| Nets with changed wires; mask layers changed | 29; Metal1-5, Via1-4 | (base) | all signal layers |
| Setup G slow / X slow / shift slow | +0.113 / +0.980 / +17.034 ns | the same within 0.4 ps | met |
| Hold, every mode and corner | +0.062 ns at fast | +0.062 ns | met |
| Every slack within 20 ps of release 1.3, but through the change | every scene's worst within 0.4 ps; 17 endpoints beside the change move 21 to 60 ps | - | open |
| Skew within 0.6 ns; core insertion in X at slow at most 2.60 ns | core 0.444, tap 0.259 ns; 2.537 ns, new register 2.448 ns | the same | met |
| Power, G window, at most 54.8 mW | 54.685 mW | 54.682 mW | met |
| Static IR drop within 3%; grid current | 0.121%; worst 33.8% of limit | the same | met |
| Spare cells, a free one of each kind within 170 um | farthest 161.9 um with the used nine out | 161.9 um | met |
| 8 scan chains within 5% | 8 x 1,067; new register off the chains | 8 x 1,067 | open (test gap) |
| 16 mode switches, no phase below half the input period | no event lost; steady low phases 3.108 / 3.900 ns with delays | the same | open |
| Mutants, bars 85% and 70% | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | met |
| Coverage | lines 99.73%, branches 99.33% | the same | met |
| DRC and LVS with the kit's decks | 0 markers, LVS clean | the same | met |
| Landing checks under 20 minutes | 18.2 and 22.9 min, clean clones of 8fadcf9 and d833b73 | 14.9 min | open |

## Releases

Each release is named by the commit on which its release run ran
([doc/releases.rst](doc/releases.rst)).

- 1.3.1, commit 8450cd7: DUPLICATE_RECORDS_OFF, ID 0x444C_4D03, a metal-only ECO on 1.3.
- 1.3, commit 257e9b4: release 1.2 in the RTL, spare cell groups.
- 1.2, commit 5632f74: duplicate matches kept out of the delay figures, an ECO on release 1.1.
- 1.1, commit 0b673e9: clock gating, G power 54.27 mW against 63.63.
- 1.0.1, commit b680d0d: power, IR drop and grid current over the sustained G window.
- 1.0, commit d701bda: the first `SIGNOFF PASS dlm`.

## What is open

- Endpoint slack (`eco-slack` in `signoff/pending`): 17 endpoints outside
  the fan-out of the changed nets lose or gain 21 to 60 ps, through
  coupling to the new wires; the least setup left is 5.29 ns. A spacing
  rule on the new nets made the router move 106 other nets, so it is not in.
- The field register is a spare flop off the scan chains, so a stuck-at
  fault on it escapes the scan test (`eco-check-scan-coverage`).
- The change remakes all nine signal masks: two of the rerouted nets had
  Metal4 and Metal5 wires, and the router also moved one SRAM data net.
- The delayed mode-switch simulation, on both layouts (`check-modeswitch-sdf`):
  the fast clock's steady low phase misses half the input period by the
  clock path's duty-cycle distortion; no switch makes a shorter phase and
  no event is lost.
- The bench does not see the exact core cycle at which the field changes,
  resets or clears with duplicates in flight, or the field in X.
- A spare gate at the full 170 um reach would not fit the slack of 174 of
  11,875 G endpoints (an OAI21), 9 for an inverter.
- Of the bench's two duplicates between updates of one histogram bin, only
  one gap is met by an APB read of that bin.
- One event per three core cycles cannot be offered in G (181.8 per 1000
  at line rate); the X window measures the 333.
- One mutant survives the draw over all modules (latency bin 27 sent to
  31); the latency unit test catches it.
- Landing checks took 22.9 minutes on one clone: the patched bench's
  13 MB C++ file compiles in 15 to 20.
- Operand isolation of the event FIFOs' write bus (about 3 mW in G) is not in.
- Known gaps of the checks and of the power figures are in
  [doc/releases.rst](doc/releases.rst), section Known gaps.

## How to build

```
make -j 4 --output-sync=target ci               # landing checks, as .ci/run calls them
make signoff THREADS=8 SIGNOFF_FLAGS=--record   # release 1.3 and its ECO, both sign-offs, own checks
make handoff check-views                        # hand-off views of release 1.3.1's layout
make eco-sim-frozen eco-sim-locked              # cross runs of the benches, both must fail
```

`make signoff` builds release 1.3 from synthesis in `build/flow`, applies
the ECO stage to its final database in `build/eco/layout`, runs the
command on both layouts side by side (`signoff/dlm.toml` and
`signoff/dlm_eco.toml`), then each layout's own checks and the endpoint
slack comparison. `SIGNOFF_FLAGS=--record` writes the figures to
`runs/signoff.csv`, and the layouts repeat exactly at `THREADS=8`. While
items stand in `signoff/pending`, the target ends with an error status
after the command's verdicts. `make handoff` needs the run's extraction
and writes release 1.3.1's views to `build/eco/handoff`; `make views`
builds release 1.3's in `build/handoff` ([doc/integration.rst](doc/integration.rst)).

Release 1.3 is rebuilt by this commit's `make signoff` (its layout in
`build/flow`, its sign-off in `build/signoff/dlm`), or from its own commit
with `git checkout 257e9b4 && make signoff THREADS=8`. Older releases are
built from their commits the same way: `git checkout 5632f74 && make
signoff THREADS=8` rebuilds release 1.1's layout and applies release 1.2's
ECO. Release runs are made on a clean clone with an empty build folder;
`build/` may be a link to a cache folder outside the checkout.

## Repository

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog RTL of release 1.3, one module per file, top `dlm` |
| eco/ | release 1.3.1: RTL and bench patches, make rules of the ECO |
| tb/ | reference model and self-checking top-level testbench |
| tests/ | unit tests, own-check benches and their bad inputs |
| flow/ | constraints per mode and one Tcl script per layout stage, the ECO stage too |
| tools/ | make include, synthesis script, equivalence job, tool notes |
| scripts/ | own checks: floorplan, scan, reset, mode switch, clock tree, current, views, ECO edits, layers, slack |
| signoff/ | sign-off configuration, the specification's limits, open items |
| doc/ | plan, ports and registers, integration notes, design review, releases |
| runs/ | table of runs and a record of each run that decided something |
