Outline at 1.4:1
================

The floorplan sized the core at 1.4:1 and added margins of 20.16 um on the west and east and 22.68 um on the south
and north, the first multiples of the site width and the row height above 20 um. The die, which is the rectangle
that the requirements hold to 1.4:1, came out at 2123.52 x 1534.68 um, 1.3837:1, and the targets check failed::

    targets: aspect_ratio  FAIL  die 2123.52 x 1534.68 um, 1.3837:1, height +17.88 um from width / 1.4 (half a row 1.89 um), core 1.3988:1

The floorplan now solves the die height H from the core area that the cells and macros need at 50%,
(1.4 H - 2 x0) (H - 2 y0) = area, with x0 and y0 the margins, snaps the core height to whole rows and sets the die
width to 1.4 H on the site grid. The core keeps the same margins and is 1.4157:1. The floorplan check now holds the
die, not the core, to the ratio within half a row, and the margins to at least 20 um. It failed on the placed
database of the old outline (``FAIL die is 2123.52 x 1534.68 um, not 1.40:1``) and passes on the new one.

=====================================  ======================  ======================
placed run (RTL 6f3ad57)               11, old outline         12, die at 1.4:1
=====================================  ======================  ======================
die (um)                               2123.52 x 1534.68       2132.64 x 1523.34
die ratio                              1.3837                  1.4000
core (um)                              2083.20 x 1489.32       2092.32 x 1477.98
core area (mm2)                        3.103                   3.092
worst setup slack (ns)                 -0.381                  -0.362
total negative slack (ns)              -12.7                   -3.9
add-compare-select path (ns)           -0.161                  +0.048
placed cells, area (um2)               73,837, 1,106,017       75,144, 1,125,775
utilisation with the macros            47.9%                   48.7%
global placement overflow              0.099                   0.099
=====================================  ======================  ======================

Both runs start from the same synthesised netlist, and the flow gives the same layout when it is run again, so the
differences in slack come from the moved outline alone: the register-file region, the pins and the upper memories
all shift by a few microns, and placement and repair then find other solutions. The worst path is an estimator
covariance sum in both runs (``u_chan_est.pair_sum[2][0]`` to ``u_chan_est.cov[2][29]``). The register-file targets
(the lanes against the region) still fail, all eight lanes lying east of the region.
