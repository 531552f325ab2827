Power grid with Metal5 straps
=============================

The plan's grid has Metal1 rails, Metal5 horizontal straps across the whole core that also cross the memories' Metal4
supply pins, and TopMetal1 vertical straps, which are the block's supply pins. The floorplan had Metal5 straps only
over the memories, and the rails joined the TopMetal1 straps (4 um at 75.6 um) by via stacks. Metal5 straps now run
across the core as well, one of each net in every TopMetal1 pitch, and join the TopMetal1 straps where they cross.
The memories keep their own closer straps (2 um at 30 um), which cross every one of their Metal4 supply pins.

The router's grid builder stopped on the first try, with 2 um straps placed at an offset of 10 um::

    [WARNING PDN-0178] Remaining channel (20.1600, 631.0400) - (2112.4800, 646.6000) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

A Metal5 strap that lies over a rail of the other net blocks that rail's via stacks to TopMetal1. Each strap is now
centred on a row, between two rails, and the straps of the two nets lie half a pitch (ten rows) apart. Centred so,
straps up to 2.6 um wide pass, and 3 um fails.

The static drop was computed on placed databases of run 14's netlist, with a clock tree built in the analysis
session, every net toggling once in ten cycles at the typical corner (86 mW, against 54 mW that sign-off measured on
the workload of an earlier routed run), and the supply fed at points on the TopMetal1 straps every 75.6 um, where a
chip grid on TopMetal2 at the stock pitch would cross them. Feeding only every 302.4 um changed the drop by 0.01 to
0.02 points. The worst drop lies in the Metal1 rails and their via stacks beside dense clock buffers, so the Metal5
straps leave it unchanged on the same placement. They cost Metal5 tracks in global routing, and the overflow stayed
within the spread between placements.

==========================================  ============  ============  ============  ============
grid (Metal5 straps across the core)        none          1 um, 75.6    1 um, 37.8    1.5 um, 75.6
==========================================  ============  ============  ============  ============
drop VDD / VSS on its own placement (%)     0.54/0.62     0.45/0.55     0.36/0.69     0.37/0.60
drop on the placement of 1 um at 75.6 (%)   0.45/0.55     0.45/0.55
Metal5 resources in global routing          821,379       791,370       760,842       772,020
Metal5 usage                                14.3%         14.1%         13.8%         14.3%
global routing overflow (tracks)            25            28            8             31
worst setup slack at placement (ns)         +0.334        +0.364        +0.420        -0.110
add-compare-select path (ns)                +0.530        +0.519        +0.483        +0.501
==========================================  ============  ============  ============  ============

The first column is placed run 14 and the second placed run 15, the flow as committed. The requirement allows 3% of
drop on each rail, shared with the chip grid, and the block's grid takes under 0.6% at 1.6 times the measured power.
The miss of the 1.5 um trial is ``step_tail`` to the best-state comparison of group 1, a path that moves with the
placement (+0.031 to +0.35 ns in the lane trials) and not with the grid. The flow, floorplan and supply checks pass on
run 15, and every Metal4 supply pin of the five memories lies under a Metal5 strap of its net.

The drop was not computed on a routed database, and the chip grid's real pitch and feed points are not known here.
Sign-off computes the drop with the block fed along all of its TopMetal1 pins, which gives less.
