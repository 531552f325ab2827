First synthesis of the full RTL
===============================

The first synthesis of the whole block at eight lanes (RTL of commit 1e44962, the first with the top level) gave
65,260 cells, of them 7,003 flops, and 890,860 um2 of cell area beside the memories' 378,550 um2. This is twice the
31,000 placed cells of the plan: the estimator, the combiner and the correlator alone hold 36,000 cells, where the
plan counted mostly the register file and the flops. The size limit of the sign-off configuration (62,000 cells, and
1.5 times that for the synthesised netlist) still holds.

=====  ======  =====  ============  =================================
lanes  cells   flops  area (um2)    register file cells / area (um2)
=====  ======  =====  ============  =================================
8      65,260  7,003  1,269,410     4,892 / 79,071
12     80,780  7,265  1,432,146     6,233 / 95,130
16     83,700  7,522  1,468,108     8,150 / 116,132
=====  ======  =====  ============  =================================

Areas include the five memories. Eight lanes is nearest the planned cell count and stays the default.

By unit, at eight lanes (units kept in place for this count, memories apart):

========================  ======  =====  =========
unit                      cells   flops  area (um2)
========================  ======  =====  =========
u_chan_est                15,745  1,279    199,769
u_acs_array (lanes)       17,229    585    188,309
u_combiner                12,149  1,443    169,902
u_bmu_corr                 8,232  1,018    119,358
u_acs_array.u_pm_regfile   4,892    864     79,071
u_axis_out                 2,632    567     45,421
u_traceback                  787    131     12,349
u_frame_ctl                  696    116     10,657
u_acs_array.u_best_state     677     72      9,371
u_cfg_sync                   174    174      8,524
memory wrappers (five)     1,336    634     36,981
u_ring_node                  249     54      4,385
u_fe_port                     62     62      3,037
other                        395      4      3,726
total                     65,255  7,003    890,860
========================  ======  =====  =========

The outline follows from these figures. The scan flops that replace the 7,003 flops add 101,650 um2, and 18% on top
is kept for the clock tree, repair and hold cells, so the placed cells are planned at 1,171,000 um2. With the
memories at 50% utilisation the core is 3.10 mm2, 2083.2 x 1489.3 um at 1.4:1, and the die 2123.5 x 1534.7 um with
20 um margins.

Later synthesis of the RTL with the rotations and correlator products registered (commit 4946746), flattened but for
the register file, gave 66,916 cells, 7,370 flops and 920,485 um2; ``scripts/unit_counts.py`` now credits flattened
logic to the unit whose registers it feeds. The outline was not resized for it.

The outline has since been sized from the routed cell area of a later layout (``utilisation.rst``).
