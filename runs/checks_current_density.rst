Grid current density
====================

``make check-current-density`` reads the segment currents that the
sign-off ir check writes for each supply net (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``, in amperes) and holds them to DCCURRENTDENSITY of
the technology LEF: 1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5,
15 mA/um on TopMetal1, 0.4 mA per cut on Via1 to Via4 and 1.4 mA per cut on
TopVia1. The width of each wire segment is that of the grid shape under it
in the layout's special wiring, or of the memory supply pin under it, and
the cut count of each via that of the via array placed there. Pieces of a
strap that meet end to end are joined into one wire first. Segments inside
a cell's own supply pin, or from a rail into one, are judged at the width
of the narrowest Metal1 supply pin shape of the kit's cells (0.16 um),
which is conservative. A segment with no grid shape under it fails the
check.

Results
-------

The sign-off run on the routed layout after the repair stage wrote both
files, and the check reads them against the layout that the same run
exported (``layout/final.def``) in about 7 s::

  VDD: 299633 segments from VDD.current.csv, 25190 of them in or into a cell's own supply pin, which is not the grid's
  VSS: 298883 segments from VSS.current.csv, 25936 of them in or into a cell's own supply pin, which is not the grid's
  CURRENT PASS  every wire and via of the grid within the technology LEF's DCCURRENTDENSITY

=========  ============  ===========  ===========
Layer      Limit         VDD          VSS
=========  ============  ===========  ===========
Metal1     1 mA/um       13.0%        16.4%
Via1..4    0.4 mA/cut    2.5%         2.3%
TopVia1    1.4 mA/cut    2.8%         1.9%
Metal5     2 mA/um       2.1%         1.3%
Metal4     2 mA/um       1.0%         0.7%
TopMetal1  15 mA/um      0.0%         0.0%
=========  ============  ===========  ===========

The worst segments are Metal1 rails next to a via stack (0.072 mA on a
0.44 um rail). TopMetal1 carries almost nothing because the sign-off run
feeds each net over its TopMetal1 pins, so the current enters the grid
where it is drawn.

Before the layout named its trunk buffers apart from their nets, the
sign-off run stopped before power on the placed layout::

  ERROR: Cannot add cell `\core_branch_pending_east' because a signal with the same name was already created

and the check failed on the missing file. To learn the file's format we
then ran the power grid analysis with its current output ourselves, with
the timer's default activity, and the script judged all 237,084 VDD
segments of the placed layout.

Bad case
--------

``make check-current-density-case`` reads a small grid of its own
(``tests/cases/current_density_over``) with 0.6 mA on a 0.44 um Metal1 rail
and 2.5 mA through a five-cut Via1::

  Metal1         1 mA/um       136.4%  0.600 mA over 0.44 um at (20.00, 10.00)  OVER
  Via1         0.4 mA/cut      125.0%  2.500 mA over 5 cuts at (50.00, 10.00)  OVER
  CURRENT FAIL  2 layers over DCCURRENTDENSITY or segments not judged

Unmatched strap segments
------------------------

On the layout of the fourth sign-off run the check failed::

  14 segments with no wire or via of the grid under them, first TopMetal1 (1631.8400, 1280.6700) to TopMetal1 (1631.8400, 1288.9800)
  CURRENT FAIL  1 layers over DCCURRENTDENSITY or segments not judged

The VSS strap on TopMetal1 at x = 1631.84 um over the histogram row is
written in the DEF as 15 pieces that meet end to end (1265.67 to
1283.28 um, 1283.28 to 1298.40 um and so on). The check looked for a
single shape holding both ends of a segment, so a segment across a joint
found none. The grid was right and the matching was wrong. The script now
joins pieces of equal extent across a strap that touch along it, keeping
the narrower width. In the same change, the 26,774 VDD and 27,570 VSS
segments that lead into a cell's own supply pin, which were counted but
not judged, are judged at the narrowest cell pin width.

On the same files (the fourth sign-off run's ``ir`` folder and layout)::

  Metal1 pins     1 mA/um        49.7%  0.079 mA over 0.16 um at (61.03, 748.44)
  Metal1          1 mA/um        15.3%  0.067 mA over 0.44 um at (52.62, 748.44)
  CURRENT PASS  every supply segment within the technology LEF's DCCURRENTDENSITY

The bad case still fails with both of its faults. A via is matched to the
array placed within 6 um of its node.
