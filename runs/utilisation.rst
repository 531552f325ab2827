Utilisation at 50% after routing
================================

The core was sized from the first full synthesis: 890,860 um2 of cells, 101,650 um2 more for the scan flops, and 18%
on top for the clock tree, repair and hold cells, 1,171,000 um2 in all. Placement now needs much less: with the test
controls' paths cut, repair no longer grows the reset and shift-enable trees, and the placed cells of run 17 take
1,074,529 um2, 47.0% of the core with the memories. The routed layout of 56b4296 (the lane floorplan, 1,065,111 um2
placed) ended at 48.1%, below the 50% that the requirements ask of the routed design.

Its stages give the growth from placement to the routed layout, fill and decap aside:

=====================================  ============  ==========
stage of the routed layout of 56b4296  cell area     growth
=====================================  ============  ==========
detailed placement                     1,065,111     
clock tree                             1,096,413     +2.9%
post-tree repair (hold delay cells)    1,108,269     +1.1%
routed, antenna diodes                 1,108,280     +4.1% in all
=====================================  ============  ==========

The planned cell area, which sizes the core, is now the routed cell area: run 17's placement times 1.04, or
1,118,000 um2. With the memories at 50% this gives a core of 2060.64 x 1455.30 um (3.00 mm2, was 3.09) and a die of
2100.96 x 1500.66 um at 1.4000:1.

The flow as committed was then taken through the clock tree, repair, routing and fill in a build folder of its own,
with the stages from the clock tree on as they stand in the repository:

=====================================  ======================  ======================
figure                                 placed run 18           routed from run 18
=====================================  ======================  ======================
core (um)                              2060.64 x 1455.30       2060.64 x 1455.30
cell area (um2)                        1,074,738               1,117,650
utilisation with the memories          48.46%                  49.89%
worst setup slack, slow corner (ns)    +0.477                  +0.339 (global route)
worst hold slack, fast corner (ns)                             -0.007 (global route)
add-compare-select path (ns)           +0.685
router violations                                              0
=====================================  ======================  ======================

The targets check passes on the routed database: utilisation 49.89%, the die at 1.4000:1, the register file in one
part with all eight lanes against it, and its worst read path at +5.548 ns with propagated clocks. The flow, floorplan
and equivalence checks pass on the placement of run 18.

Routed timing was read from the global-route stage's own report, with estimated wires; the routed layout was not
extracted or timed by sign-off here. The hold miss of 7 ps at the fast corner and a clock skew of 0.369 ns on ``clk``
(the targets check's count) are for the routing stages to settle. The growth factor comes from one routed layout and
will move with the clock tree and hold repair.
