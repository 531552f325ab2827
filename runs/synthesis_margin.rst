Synthesis margin and kept logic
===============================

Synthesis builds every path to just meet 7.246 ns with 0.22 ns of uncertainty, and placement then adds wire. Runs 16
and 17 give synthesis 1.0 ns more setup uncertainty on ``clk``, in the synthesis script alone; the layout stages and
sign-off read the constraints unchanged. Synthesis estimates that the front end's output ``fe_tent_symbol[0]`` then
misses by 0.08 ns, because its port budget takes most of the cycle, so a larger margin was not tried.

Placement varies by about 0.25 ns from one draw of global placement to the next, so each margin was placed with five
seeds (three for 0.5 ns) on the flow of run 15:

==================================  ==================================  ==================================
margin in synthesis                 worst setup slack (ns), seeds 1-5   add-compare-select path (ns)
==================================  ==================================  ==================================
none (run 15)                       +0.364 +0.464 +0.629 +0.452 +0.365  +0.519 +0.588 +0.736 +0.600 +0.488
0.5 ns                              +0.502 +0.526 +0.454                +0.587 +0.725 +0.606
1.0 ns (run 16)                     +0.462 +0.740 +0.702 +0.353 +0.718  +0.653 +0.852 +0.791 +0.630 +0.883
==================================  ==================================  ==================================

A margin of 1.0 ns raised the mean worst slack from +0.455 to +0.595 ns and the mean add-compare-select slack from
+0.586 to +0.762 ns. Synthesis made 67,419 cells of 932,594 um2 against 66,182 of 920,130 um2 (1.4% more area), and the
placed cells grew by 0.4% (1,069,253 um2 against 1,065,111 on seed 1). The margin is kept. A margin of 0.5 ns gained
nothing that the spread between seeds would not hide. The worst paths of run 16 are reads of a block buffer, whose
5.5 ns access no margin in synthesis shortens.

With its cones rebuilt by setup repair, the placed netlist took the equivalence check 471 s on run 16 and 231 to
520 s on earlier runs with the lanes kept. Setup repair now keeps the logic that synthesis built: it sizes and
buffers, but swaps no pins and rebuilds no cones. The equivalence check of run 17 took 34 s.

=====================================  ======================  ======================
placed run (RTL 6f3ad57)               16, logic rebuilt       17, logic kept
=====================================  ======================  ======================
worst setup slack (ns), seeds 1-3      +0.462 +0.740 +0.702    +0.606 +0.680 +0.632
add-compare-select path (ns)           +0.653 +0.852 +0.791    +0.786 +0.752 +0.720
total negative slack (ns)              0                       0
placed cell area (um2), seed 1         1,069,253               1,074,529
equivalence of the placed netlist      471 s                   34 s
=====================================  ======================  ======================

Setup repair also runs at high effort with speed priced at 20 times the default, settings made while it chased the
test controls' paths (``test_control_paths.rst``). With the logic kept, the default effort and price gave +0.567 and
+0.627 ns on seeds 1 and 2, so the settings still gain about 0.05 ns and stay.

The flow checks, the floorplan and scan checks, the lane targets and the equivalence of the placed netlist pass on
run 17. Timing after the clock tree and routing was not run with the margin.
