Routed first pass
=================

The first pass took the placed database of commit d38e0ac (eight lanes, 66,911 synthesised cells, placed as in
run 6 of ``placed_timing.rst``) through the clock tree, the post-tree repair, global and detailed routing, fill, the
GDS and the views, and then through one whole sign-off run. The stages from the clock tree to the GDS run in under
three minutes on eight threads. Detailed routing took 57 s and ended with no violations, and the whole sign-off run
took 84 minutes, 5,032 s of them in DRC with the extra rules.

.. image:: routed.png

Global routing
--------------

On the placement before the channels were opened, global routing overflowed in the channel between the decision
memories::

    [WARNING GRT-1285] 688 nets must cross the edge of the area from (1324.8, 129.6) to (2123.5, 223.2) um,
    but at these settings the router counts 349 tracks across it, so the route can't finish.

Every one of the 688 pin nets of the two memories crossed that edge, because the 50% density limit over the channel
had kept all cells out of it. The tie cells of the memories' constant pins (206 for each decision memory) and most
interface flops of the north memory stood beyond it. With the channels open (run 6 of the placement), the ties and
flops stand beside their pins and the route has no gcell edge short of tracks. 157 tracks on 72 edges run into the
reserve of the layer adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above).

Sign-off
--------

The whole run ended in SIGNOFF FAIL on three checks::

    FAIL  electrical   18 of 19 items passed, 632 s
            fail port_buffers: 50 ports meet logic with no buffer or pad between: fe_sof, fe_tent_first, ...
    FAIL  slack        38 of 39 items passed, 643 s
            fail setup/func/slow_1p08V_125C: -0.78913 ns (at least 0), u_chan_est.error_product[5][2]$_DFF_PP0_/Q
            to u_chan_est.cov[2][29]$_DFFE_PP0P_/D; 101 of 15153 endpoints miss, by 14.21 ns in all
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for mlsd: run once with --record, and commit it

All other checks passed, among them drc (0 markers), lvs, routing (0 router violations), antenna, ir, clocks, equiv,
rtl and gatesim.

The 50 ports had no buffer of their own between the pin and the flops or logic behind it. The post-tree repair now
runs ``buffer_ports`` first, which added 69 input and 39 output buffers, and the electrical check passed on the next
layout.

The worst setup path is a ripple carry of 30 alternating ``nand2`` and ``nand2b`` stages in the estimator's
covariance sum, from ``u_chan_est.error_product[5][2]`` to ``u_chan_est.cov[2][29]`` (9.20 ns of arrival against
8.41 ns required). Next come the trellis rotations, ``u_acs_array.sine[25]`` to ``u_acs_array.rotated_value[208]`` at
-0.514 ns. Post-tree repair did not reach them: the flow constraints of d38e0ac timed ``scan_en`` and ``scan_mode``
against both clocks, so repair saw paths from one clock's input delay to the other clock's flops at -3.8 to -5.7 ns,
took the clock to be out of reach and stopped early. A trial of the same repair with the functional constraints gave
-0.54 ns against -0.95 ns by placement estimate. The flow constraints have cut those paths since (``test_control_paths.rst``).

===========================================  ====================  =============================
figure                                       first pass            ports buffered
                                             (whole run)           (slack and electrical only)
===========================================  ====================  =============================
setup slack, func, slow corner (ns)          -0.789                -0.747
endpoints missing setup                      101                   122
total negative slack (ns)                    -14.21                -16.27
hold slack, fast corner (ns)                 0.009                 0.034
ports without a buffer                       50                    0
===========================================  ====================  =============================

The same stages on the placement of commit 4c14fd1 (flow constraints without the cross-clock test paths, lanes in
regions beside the register file) routed with no violations and met both checks in a run of slack and electrical
alone: setup +0.130 ns at the slow corner and hold +0.035 ns at the fast corner, with 1,112,360 um2 of cells. Its
clock tree of ``clk`` has 1,854 buffers, with a skew of 254 ps by the tree builder's own count. No whole run has been
made on that layout.

Other figures of the first whole run: 78,273 placed cells, 1,159,173 um2 of cells (fill and decap aside), utilisation
49.6% with the memories, 3.55 m of signal wire with 556,711 vias, clock latency 1.70 ns and skew 0.186 ns at the slow
corner, clock slew 54 ps, port skew 0.068 ns, power 53.7 mW on the sustained workload, static drop 0.056%
(0.68 mV), 10 cycles per trellis step. The clock tree of ``clk`` has 1,399 buffers for 7,265 sinks, and that of
``ring_clk`` 18 for 110. The global route stage's own drop estimate, with the default activity and sources,
read 4.77%.

Not checked
-----------

DRC treats the memories as black boxes and did not check density, and the stricter antenna deck was not run. The
views are built but not held to the layout by any check. ``runs/signoff.csv`` has not been recorded.
