Floorplan outline from the first synthesis of the full RTL
==========================================================

The outline was first the plan's estimate of 2,490 x 1,560 um. Once every
unit was in place we synthesized the full RTL at N_STREAMS = 16 and set the
core from the measured area, at the plan's 52% and 1.6:1.

- Synthesis gave 25,529 cells, 8,523 of them registers. N_STREAMS is at
  its top value of 16, which is the nearest to the plan's 31,000 cells.
- After the scan flop swap the cells take 0.708 mm2 and the macros
  1.094 mm2.
- Core minus keep-out is (0.708 + 1.094) / 0.52 = 3.466 mm2. The keep-out
  takes 200 x 138.7 um of the core (its lowest 11.3 um lies in the die
  margin), so the core is 3.493 mm2.
- At 1.6:1 that is 2,364 x 1,478 um (391 rows of 3.78 um).

==================  ===========  ===========
Item                Estimate     Measured
==================  ===========  ===========
Core                2490 x 1560  2364 x 1478
Cells, with scan    0.91 mm2     0.708 mm2
Utilization placed  48.0%        53.6%
==================  ===========  ===========

The placed utilization includes the repair buffers and is within the
check's 52% +- 3 points. The tie cells that each constant load later got
(``congestion_placement.rst``) raised it to 54.9%, near the upper end. The macro rows still fit: the pending pairs with
the keep-out need 1,849 um of width, and the central band between the
pending pairs and the statistics row is about 500 um tall.

The RTL of several units was still changing during these runs, so the
outline must be measured again at RTL freeze.
