Grid current density
====================

``make check-current-density`` reads the segment currents that the
sign-off ir check writes for each supply net (``ir/VDD.current.csv`` and
``ir/VSS.current.csv``, in amperes) and holds them to DCCURRENTDENSITY of
the technology LEF: 1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5,
15 mA/um on TopMetal1, 0.4 mA per cut on Via1 to Via4 and 1.4 mA per cut on
TopVia1. The width of each wire segment is that of the grid shape under it
in the layout's special wiring, or of the memory supply pin under it, and
the cut count of each via that of the via array placed there. Segments
inside a cell's own supply pin, or from a rail into one, are counted but
not judged, since they are not the grid's. A segment with no grid shape
under it fails the check.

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

Not covered
-----------

About 25,000 segments of each net lie in or lead into a cell's own supply
pin and are not judged, because they are part of the cell, not of the
grid. A via is matched to the array placed within 6 um of its node.
