Placed timing
=============

Setup is timed after detailed placement at the slow corner (1.08 V, 125 C) with the functional constraints: 5% early
and late derates on cells and nets, 220 ps setup uncertainty on ``clk``, wires estimated from placement and ideal
clocks. Every flop is a scan flop and the clock gates are in place. The target at this stage is a worst setup
slack of -0.36 ns or better.

.. image:: placed.png

Runs
----

======  ===========  ===============================================  =========  =========
run     RTL          change                                           WNS (ns)   TNS (ns)
======  ===========  ===============================================  =========  =========
1       1e44962      buffering only, no setup repair                  -2.894     -1345.9
2       1e44962      setup repair at normal effort                    -3.005     -936.9
3       1e44962      setup repair at high effort                      -1.54      not taken
4       4946746      rotations and correlator products registered     -1.085     -273.6
5       4946746      tall register-file region, speed priced at 20    -0.540     -20.1
6       4946746      channels between facing memories left open       -0.450     -21.8
7       6e1aaca      read rows registered in the rotation cycle       -0.761     -75.2
8       857af44      rotations in 19 bits, covariance pairs           -0.407     -13.6
                     registered before the wide sums
9       c121bc7      correlator rows shifted into the back buffer,    -0.199     -2.5
                     one sample copy a column
10      c121bc7      upper memories on the row above an 80 um         -0.294     -1.9
                     channel
======  ===========  ===============================================  =========  =========

Runs 1 to 3 read the kit's own views and kept every unit as a module. From run 4 on, the flow reads the flow
platform's views, as sign-off does, and flattens all but the register file.

Runs 1 to 3 were limited by the branch metrics: the read index selected each predecessor's phase, the phase chose a
rotation, and the rotated and saturated metric was registered, all in one cycle of about 40 gates. Repair at normal
effort strung chains of single-drive buffers on the index fan-out (``rebuffer16351`` to ``rebuffer16353``, each 0.37
ns) and stopped. The RTL then formed the rotation factors in the issue cycle and the rotations in a cycle of their
own, and registered each correlator phase's sample and references before the products (run 4).

In run 4 the add-compare-select path from the register file's read registers to a lane's metric was -0.87 ns,
because the read registers sat deep in a square region and drove 0.15 pF of wire to the lanes. A region twice as
tall as wide lets the lanes line both long sides, and setup repair with ``set_opt_config -area_per_period 20`` went
further than the default price, for 3% more cell area (run 5). The channels between facing memories had a 50%
density limit, which global placement kept empty, so the interface flops of the south memories stood beyond the north
ones; run 6 leaves them open.

In run 7 the correlator's sample and reference registers each fed all four rows of products through a chain of six
buffers, 1.75 ns before the first gate of the product, and the worst slack was -0.761 ns. Copies of registers read by
more than 16 cells were asked of synthesis, but it made none and the netlist did not change. The gain of run 8 comes
from the RTL alone: the trellis array forms its rotations in 19 bits and the estimator registers its covariance
product pairs before the wide sums.

Run 9 meets the target. Trials on its netlist found nothing better in the flow: a price of 40 on speed left the
correlator at -0.53 ns, and inclusive regions that held each memory's interface flops in its channel pulled the
flops away from the logic that feeds them and left ``frame_ctl`` at -3.7 ns.

Worst paths of run 9
--------------------

==============================================  ==============================================  =========
start                                           end                                             slack (ns)
==============================================  ==============================================  =========
``u_frame_ctl.u_blk_ram0.u_macro/A_DOUT[20]``   ``u_frame_ctl.u_blk_ram0.read_data[20]``        -0.199
``u_frame_ctl.u_blk_ram0.u_macro/A_DOUT[19]``   ``u_frame_ctl.u_blk_ram0.read_data[19]``        -0.181
``u_combiner.stream_y[1][2]``                   ``u_combiner.stream_p[1][23]``                  -0.137
``u_bmu_corr.reference_im[3][0]``               ``u_bmu_corr.back_im[191]``                     -0.133
``u_frame_ctl.u_blk_ram1.u_macro/A_DOUT[19]``   ``u_frame_ctl.u_blk_ram1.read_data[19]``        -0.127
``u_acs_array.cosine[1]``                       ``u_acs_array.rotated_value[12]``               -0.122
==============================================  ==============================================  =========

The worst path is a block-buffer read: the access takes 5.53 ns, and ``A_DOUT[20]`` then drives 0.13 pF of wire
through a single buffer to its capture flop, whose enable logic lies away from the macro. The register file's worst
read path, from ``u_acs_array.u_pm_regfile.read_data[48]`` to ``g_group[1].g_lane[3].u_lane.metric[4]``, the
one-cycle add-compare-select, is at -0.020 ns. The register file holds 4,571 cells and 864 flops in 88,481 um2, in a
region of 276.5 x 555.7 um.

Figures of run 9: 66,713 synthesised cells with 7,544 flops, 75,562 placed cells, 1,146,031 um2 of cells,
utilisation 49.1% with the memories (plan 50%, with 1,171,000 um2 planned for the cells after the tree and repair),
global placement overflow 0.099.

Run 10 is the flow as committed. The upper memory of each stack had been snapped down to the row grid, which left a
channel of 77.8 um; it now stands on the first row above 80 um, which gives 81.6 um. The worst path moved to the
trellis rotations, ``u_acs_array.sine[25]`` to ``u_acs_array.rotated_value[194]`` at -0.294 ns, with four endpoints
below zero beyond -0.12 ns. The add-compare-select path is at -0.033 ns. Figures of run 10: 74,496 placed cells,
1,122,023 um2 of cells, utilisation 48.4%, global placement overflow 0.099. The picture above is of run 10.

Not checked
-----------

Hold is not timed here, because the clocks are ideal until the tree is built. Every memory output missed its Liberty
capacitance limit of 6.4e-14 pF, which no wire meets; the constraints now hold those pins to 64 fF. The flow, the
floorplan and scan checks, the early sign-off run (sdc, constrained, exceptions) and the equivalence of the placed
netlist with the RTL passed on runs 6, 8, 9 and 10.
