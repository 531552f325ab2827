run,record,rtl,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2
placed-1,placed_timing.rst,1e44962,detailed placement,-2.894,-1345.9,,,,
placed-2,placed_timing.rst,1e44962,detailed placement,-3.005,-936.9,,,,
placed-3,placed_timing.rst,1e44962,detailed placement,-1.54,,,,,
placed-4,placed_timing.rst,4946746,detailed placement,-1.085,-273.6,,0.099,,
placed-5,placed_timing.rst,4946746,detailed placement,-0.540,-20.1,,0.099,,1135441
placed-6,placed_timing.rst,4946746,detailed placement,-0.450,-21.8,,0.099,,1137043
placed-7,placed_timing.rst,6e1aaca,detailed placement,-0.761,-75.2,,0.099,,
placed-8,placed_timing.rst,857af44,detailed placement,-0.407,-13.6,,0.099,,1118862
placed-9,placed_timing.rst,c121bc7,detailed placement,-0.199,-2.5,,0.099,,1146031
placed-10,placed_timing.rst,c121bc7,detailed placement,-0.294,-1.9,,0.099,,1122023
placed-11,outline.rst,6f3ad57,detailed placement,-0.381,-12.7,,0.099,,1106017
placed-12,outline.rst,6f3ad57,detailed placement,-0.362,-3.9,,0.099,,1125775
placed-13,test_control_paths.rst,6f3ad57,detailed placement,0.221,0.0,,0.099,,1059651
placed-14,lane_regions.rst,6f3ad57,detailed placement,0.334,0.0,,0.096,,1066163
route-1,routed_first_pass.rst,d38e0ac,sign-off (whole run),-0.789,-14.21,0.009,0,0,1159173
route-2,routed_first_pass.rst,d38e0ac,sign-off (slack and electrical),-0.747,-16.27,0.034,0,,1158179
placed-15,power_grid.rst,6f3ad57,detailed placement,0.364,0.0,,0.096,,1065111
route-3,routed_first_pass.rst,4c14fd1,sign-off (slack and electrical),0.130,0.0,0.035,0,,1112360
placed-16,synthesis_margin.rst,6f3ad57,detailed placement,0.462,0.0,,0.099,,1069253
placed-17,synthesis_margin.rst,6f3ad57,detailed placement,0.606,0.0,,0.099,,1074529
placed-18,utilisation.rst,6f3ad57,detailed placement,0.477,0.0,,0.096,,1074738
routed-18,utilisation.rst,6f3ad57,global route (detailed routing for violations),0.339,0.0,-0.007,0,0,1117650
route-4,routed_second_pass.rst,56b4296,sign-off (whole run),0.331,0.0,0.021,0,0,1108297
route-5,routed_third_pass.rst,7dbe551,sign-off (whole run),0.335,0.0,-0.015,0,0,1117650
route-6,routed_fourth_pass.rst,5683e4e,sign-off (whole run),0.335,0.0,0.026,0,0,1120855
route-6r,closing_run.rst,5683e4e,sign-off (--release),0.335,0.0,0.026,0,0,1120855
route-7,hold_margin.rst,aba6d81,sign-off (whole run),0.336,0.0,0.022,0,0,1139363
clock-1,clock_tree.rst,460b6b3 (tree buffers 2 to 16),sign-off (slack and power),0.391,0.0,0.052,0,,
clock-2,clock_tree.rst,460b6b3 (tree buffers 4 and 8),sign-off (slack and power),0.284,0.0,0.059,0,,
route-8,closing_run.rst,efbefd5,sign-off (whole run),0.361,0.0,0.060,0,0,1140316
route-9,release_1_0.rst,02d6d4e,sign-off (whole run and --release),0.361,0.0,0.060,0,0,1140316
gate-1,power_recovery.rst,f3bd44d (trial; tree from buf_8),routed ECO,0.730,0.0,0.068,0,,
gate-2,power_recovery.rst,f3bd44d (trial; tree from buf_4 and buf_8),routed ECO,0.422,0.0,0.071,0,,
gate-3,power_recovery.rst,f3bd44d with c3e607d's tree (trial),sign-off (slack electrical clocks),0.665,0.0,0.057,0,,
route-10,release_1_1.rst,9198aa1,sign-off (whole run; footprint-check failed),0.665,0.0,0.057,0,0,1168867
route-11,release_1_1.rst,515153d,sign-off (whole run with --record),0.695,0.0,0.056,0,0,1148669
route-12,release_1_1.rst,4c87997,sign-off (whole run and --release),0.695,0.0,0.056,0,0,1148669
eco-1,release_1_2.rst,a146209 (ungated),sign-off (ECO; slack -0.155 ns; parasitics and power failed on unescaped names; stopped),-0.155,-0.303,,0,,
eco-2,release_1_2.rst,a0dee64 (ungated),sign-off (ECO parasitics power: 42.96 mW against the 42.5 mW goal),,,,0,,
eco-3,release_1_2.rst,3daffed (ungated),sign-off (ECO slack),0.165,0.0,0.050,0,,
eco-4,release_1_2.rst,4fbec82 (gated),sign-off (ECO slack power: 41.86 mW),0.015,0.0,0.053,0,,
drc-1,release_1_2.rst,515153d (release 1.1),sign-off (drc with the kit's extra rules; 93 min),,,,,0,
route-13,release_1_2.rst,b5462a8,make signoff (release 1.1 PASS; ECO failed frozen on two stale exceptions; stopped),0.015,0.0,0.053,0,,1192656
drc-2,release_1_2.rst,b5462a8 (release 1.2),sign-off (drc with the kit's extra rules; 87 min),,,,,0,
route-14,release_1_2.rst,50fb5b7 on route-13's build,sign-off (ECO whole run with --record; SIGNOFF PASS),0.015,0.0,0.053,0,0,1192656
route-15,release_1_2.rst,9b8c7e7,make signoff from a clean checkout (release 1.1 and ECO SIGNOFF PASS; hand-off and own scripts pass),0.015,0.0,0.053,0,0,1192656
route-16,release_1_2.rst,9b8c7e7 on route-15's build,sign-off (ECO --release; SIGNOFF PASS),0.015,0.0,0.053,0,0,1192656
drc-3,release_1_2.rst,9b8c7e7 (release 1.2),stricter antenna deck of the sign-off notes (KLayout; 25 min; no marker),,,,,0,
drc-4,release_1_2.rst,9b8c7e7 (release 1.2),the kit's density rules (11 min; no fill; minimum densities missed),,,,,70,
drc-5,release_1_2.rst,9b8c7e7 (release 1.2),sign-off (drc with the kit's extra rules; run alone; 862 rules; 42 min),,,,,0,
grade-A,speed_grade_placed.rst,431df6c with clk at 6.25 ns,routed (sign-off slack and clocks only),-0.016,,0.052,0,,
grade-A2,speed_grade_placed.rst,as grade-A with memory clocks tapped early,routed (sign-off slack and clocks only),0.011,,0.041,0,,
grade-A3,speed_grade_placed.rst,10e1aa4 on release 1.1's RTL,routed (sign-off slack and clocks only),0.097,,0.047,0,,1188719
grade-B,speed_grade_placed.rst,05edd02 (folded RTL),routed (sign-off slack and clocks only),0.055,,0.063,0,,1207251
grade-C,speed_grade_placed.rst,05edd02 with repair price 3 (not kept),routed (sign-off slack and clocks only),0.101,,0.044,0,,
grade-D,speed_grade_placed.rst,233d7b5,routed (sign-off slack and clocks only),0.019,,0.043,0,,1190622
grade-E,speed_grade_placed.rst,d511530,routed (sign-off slack clocks electrical rtl crossings equiv),0.084,,0.067,0,,1178293
route-17,release_1_3.rst,d511530,sign-off (whole run with --record; SIGNOFF PASS),0.084,0.0,0.067,0,0,1178293
route-18,release_1_3.rst,7e01015,make signoff from a clean checkout (SIGNOFF PASS; hand-off and own scripts pass),0.084,0.0,0.067,0,0,1178293
timing-1,release_1_3.rst,d511530 layout (GDS equal to route-18s),sign-off slack with clk at 7.246 ns (scratch configuration),1.080,,0.067,,,
power-1,power_window.rst,d511530 layout,sign-off power over frames 2 to 8 at 6.25 ns (63.379 mW),,,,,,
route-19,release_1_3.rst,7e01015 on route-18's build,sign-off (--release; SIGNOFF PASS),0.084,0.0,0.067,0,0,1178293
drc-6,release_1_3.rst,d511530 layout (GDS equal to route-18s),sign-off (drc with the kit's extra rules; 862 rules; 35 min beside other runs),,,,,0,
drc-7,release_1_3.rst,7e01015 (release 1.3),the kit's density rules (8 min; no fill; minimum densities missed),,,,,71,
drc-8,release_1_3.rst,7e01015 (release 1.3),stricter antenna deck of the sign-off notes (KLayout; 15 min; no marker),,,,,0,
drc-9,release_1_3.rst,7e01015 (release 1.3),sign-off (drc with the kit's extra rules; run alone; 862 rules; 32 min),,,,,0,
route-20,release_1_3.rst,7e01015,second clean build (make route; GDS and DEF equal route-18's),,,,,,
power-2,clock_tree_recovery.rst,7e01015 (release 1.3; route-18's layout and sign-off run),power breakdown by clock-tree level (clock network 12.118 mW) and power budget,,,,,,
tree-1,clock_tree_recovery.rst,43aa44c with the gated trees held and buf_8 leaves,routed (sign-off slack clocks electrical power; clock 9.926 mW),0.090,0.0,0.062,0,,1153066
tree-2,clock_tree_recovery.rst,43aa44c with the gated trees held and leaves of buf_2 buf_4 buf_8 (kept),routed (sign-off slack clocks electrical power; clock 9.063 mW),0.125,0.0,0.051,0,,1154630
tree-3,clock_tree_recovery.rst,43aa44c with the gated trees held and leaves of buf_4 buf_8,routed (sign-off slack clocks electrical power; clock 9.311 mW; slack and electrical fail),-0.068,-0.235,0.072,0,,1167650
route-21,release_1_4.rst,4447d55 (tree-2's build),make signoff with --record (SIGNOFF PASS; own scripts pass),0.125,0.0,0.051,0,0,1154630
route-22,release_1_4.rst,c4c8442,make signoff from a clean checkout (SIGNOFF PASS; hand-off and own scripts pass),0.125,0.0,0.051,0,0,1154630
timing-2,release_1_4.rst,4447d55 layout (GDS equal to route-22's),sign-off slack with clk at 7.246 ns (scratch configuration),1.121,,0.051,,,
power-3,release_1_4.rst,4447d55 layout (GDS equal to route-22's),sign-off power over frames 2 to 8 at 6.25 ns (59.409 mW),,,,,,
route-23,release_1_4.rst,c4c8442 on route-22's build,sign-off (--release; SIGNOFF PASS),0.125,0.0,0.051,0,0,1154630
drc-10,release_1_4.rst,c4c8442 (release 1.4),sign-off (drc with the kit's extra rules; run alone; 862 rules; 40 min),,,,,0,
drc-11,release_1_4.rst,c4c8442 (release 1.4),stricter antenna deck of the sign-off notes (KLayout; 17 min; no marker),,,,,0,
route-24,release_1_4.rst,c4c8442,second clean build (make route at 4 threads; GDS and DEF equal route-22's),,,,,,
drc-12,release_1_4.rst,c4c8442 (release 1.4),the kit's density rules (6 min; no fill; minimum densities missed),,,,,72,
notes-1,release_1_4.rst,c4c8442 (release 1.4),notes tables on release 1.3's reports: 8 of 9 differ; the fault fails on the chain table,,,,,,
signoff-m,release_1_4.rst,b1d226f (release 1.4 notes),documents-only make signoff from an empty build (33 min; SIGNOFF PASS 31; notes tables equal; GDS equal run C's),0.125,,0.051,,0,1154630
route-25,mbist.rst,d433c92 (self-test),trial T1: engines in strips along the pin edges (partial sign-off; 53.43%),-0.239,,0.024,,,1223610
route-26,mbist.rst,d433c92 (self-test),trial T2: capture flops at the pin edges and engines set back in the channel (partial sign-off; 53.25%),-1.136,,-0.023,,,1218214
route-27,mbist.rst,d433c92 (self-test),trial T3: engines beside the ends of the pin edges (partial sign-off; 53.13%),-0.474,,0.042,,,1214857
route-28,mbist.rst,d433c92 (self-test),trial T4: ring group along the north edge and gated subtrees one by one (partial sign-off; 52.81%; one tap net of 10 pins),0.134,,0.033,,,1205206
route-29,mbist.rst,d433c92 (self-test),trial T5: taps within eight pins (partial sign-off; 53.45%),-0.356,,0.034,,,1224243
power-4,mbist.rst,d433c92 (self-test),sign-off power over the first test of the self_test run on T4 (54.10 mW),,,,,,
mutants-15a,mutation_survivors.rst,d433c92 (self-test),mutant draw without extra benches (23 of 30 and 18 of 20),,,,,,
mutants-15b,mutation_survivors.rst,d433c92 (self-test),mutant draw without extra benches after the bench's answers (25 of 30 and 18 of 20),,,,,,
faults-15,mbist_faults.rst,d433c92 (self-test),memory fault bench (39 of 39 cases in 32 s),,,,,,
ci-15,mbist.rst,53528ac (self-test),make ci on a clean clone: every step passed but the floorplan check (placement 1147860 um2 over the planned 1118000 um2),,,,,,1147860
randstart-15,mbist.rst,53528ac (self-test),release 1.5 testbench from a random start state (24 of 24 runs pass with assertions compiled out; with them in an assertion stops it at 3 ns as in release 1.4),,,,,,
unit-15,mbist.rst,f3bb5fb (self-test),unit testbenches of ring_node cfg_sync and frame_ctl repaired; all six unit scripts pass (99 s) and join make ci,,,,,,
signoff-15,mbist.rst,a3a015a (self-test),make signoff on a clean clone: SIGNOFF FAIL (record); open slack recovery goals mutants; drc lvs gatesim equiv pass; 45.77 mW,-0.356,-3.827,0.034,,0,1224243
r15-r1,mbist.rst,3692347 (revised self-test),trial R1: placement 1121854 um2 against the plan of 1136000; routed with one-buffer memory leaves; sign-off slack (recovery into the register file) and clocks; skew 0.305 ns; 45.70 mW,-0.662,,0.074,0,,1189784
r15-r1b,mbist.rst,3692347 (revised self-test),trial R1b: reset trees held in the routed repair (f5f2836); recovery met; skew 0.305 ns; 45.70 mW,0.070,0,0.074,0,,1189022
r15-r2,mbist.rst,3692347 (revised self-test),trial R2: memory leaves of one or two buffers (6885937); skew 0.299 ns; 45.56 mW; every goal met,0.042,0,0.051,0,,1171389
selftest-power-r2,mbist.rst,ac891e5 (revised self-test),make power-selftest on R2's layout: 52.437 mW over the first test (1674 nJ in 31.9 us),,,,,,
mutants-r15,mbist.rst,76967c8 (revised self-test),mutant check with the release 1.5 testbench alone: 26 of 30 over all modules and 17 of 20 in control; make ci-signoff with every bench the same,,,,,,
mutants-15c,mutation_survivors.rst,76967c8 (revised self-test),mutant draw without extra benches (26 of 30 and 17 of 20),,,,,,
mutants-15d,mutation_survivors.rst,76967c8 (revised self-test),mutant draw without extra benches with the settings pull races of d8863e3 (26 of 30 and 18 of 20),,,,,,
randstart-r15,mbist.rst,8ec025e (revised self-test),both testbenches from a random start state with assertions compiled in: 66 of 66 runs pass (seeds 1 to 3),,,,,,
signoff-s1,mbist.rst,0e158ee (revised self-test),make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS 30 passed (record written); own scripts pass but the notes tables (renewed after),0.042,0,0.051,0,0,1171389
signoff-s2,mbist.rst,ea29f69 (revised self-test),make signoff on a clean clone with an empty build folder: SIGNOFF PASS 31 passed; record 16 of 16; handed off from a clean tree; every own script passes; 34 min 40 s,0.042,0,0.051,0,0,1171389
tent-latency,interface_notes.rst,1040b6d (slot and scale mends),tentative decisions after their symbol in nominal_static: 1740-1994 / 1484-1992 / 1228-1990 cycles at 8 / 12 / 16 lanes,,,,,,
tests-slot-scale,slot_and_scale_tests.rst,7070648 (slot and scale mends),tail_slots and scale_steps against the symbols sent: every block as sent; on 295384a 2 and 5 blocks wrong,,,,,,
unit-slot-scale,unit_slot_scale.rst,9690a43 (slot and scale mends),unit and model tests: combiner scale 12 of 12 and frame_ctl slots pass; on 295384a 9 of 12 and 26 frames in the wrong slot,,,,,,
static-channel,slot_and_scale.rst,a2a6776 (slot and scale mends),model on a static channel: 5 of 4800 blocks with errors against 11 on 295384a's model,,,,,,
route-l1,slot_and_scale.rst,a2a6776 (slot and scale mends),new layout from synthesis: flow's timing after its routed ECO stage,0.117,0,0.040,0,0,1174998
signoff-l1,slot_and_scale.rst,a2a6776 (slot and scale mends),make signoff SIGNOFF_FLAGS=--record: SIGNOFF PASS 30 passed (record written); own scripts pass but the notes tables (renewed after),0.072,0,0.025,0,0,1174998
signoff-l2,slot_and_scale.rst,1737e13 (slot and scale mends),make signoff on a clean clone with an empty build folder: SIGNOFF PASS 31 passed; record 16 of 16; handed off from a clean tree; every own script passes; 32 min 17 s,0.072,0,0.025,0,0,1174998
