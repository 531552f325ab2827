Clock tree of clk
=================

On the fourth pass (5683e4e) sign-off measured 0.314 ns of skew at the ``clk`` registers, against the flow's own aim
of 0.15 ns, and post-tree repair put in 888 hold buffers. The skew had been 0.186 ns on the first pass, before the
register file and the lanes were given regions of their own.

Arrival by sink group
---------------------

``make clock-groups`` reports the clock arrival at every sink of ``clk``, one corner a session, after the tree (on
placement wires) and on the routed layout (on its own extraction). Sinks are grouped as the memories' clock pins, the
clock gates' inputs, the registers behind a gate, and the ungated registers of the register file, of the ACS lanes,
of the ports and the rest. On the fourth pass's routed layout:

=========  ======  ==================  ==================  =========
group      sinks   slow, ns            fast, ns            depth
=========  ======  ==================  ==================  =========
memories   5       1.706 to 1.796      0.736 to 0.774      9
gates      80      0.871 to 1.411      0.387 to 0.607      4 to 7
gated      3,919   1.752 to 2.018      0.755 to 0.864      8 to 10
regfile    96      1.769 to 1.877      0.760 to 0.789      9
lanes      292     1.765 to 1.913      0.760 to 0.811      9 to 10
ports      93      1.766 to 1.908      0.764 to 0.802      9 to 10
rest       3,034   1.719 to 1.880      0.740 to 0.811      9 to 10
=========  ======  ==================  ==================  =========

The ungated registers spread over 0.194 ns at the slow corner, the gated ones over 0.266 ns, and the latest and the
earliest gated registers both sit in the register file, whose 64 entries have a clock gate each for their 12 flops.
Two entries show the cause. Entry 61's gate drives one ``sg13g2_buf_16``, whose input slows the gate's output to
0.308 ns, and takes 0.764 ns from the gate's input to its flops. Entry 62's gate drives three ``sg13g2_buf_2`` and
takes 0.441 ns. The tree above put the two gates 58 ps apart, where 323 ps were needed: it built each gate's subtree
and balanced the gate against it in one pass, from an estimate of the weak gate's delay and of the small buffers
behind it.

Trials at the tree
------------------

Each trial built the tree on the fourth pass's placed database and measured the ``clk`` registers at the slow corner
on placement wires, before repair. The tree builder's own skew limit did not bind in any of them: it reported the
0.26 ns trees as within ``-max_skew 0.15`` and within ``0.05`` alike, and its trial of skew on purpose found nothing to
gain (CTS-0911), so no part of the skew is useful skew that setup relies on.

===============================================  =============  ============  ================
tree                                             spread, ns     tree cells    setup before repair
===============================================  =============  ============  ================
one pass, buffers 2, 4, 8, 16 (fourth pass)      0.277          1,491         -0.945
one pass, buffer 8                               0.264          1,293         -0.630
two passes, buffers 2, 4, 8, 16                  0.228          1,447         -0.932
two passes, buffers 2, 4, 8                      0.212          1,681         -0.802
two passes, buffers 4, 8                         0.179          1,592         -0.866
two passes, buffer 8                             0.169          1,364         -0.799
two passes, buffer 8, skew limit 0.10            0.206          1,333         -0.863
===============================================  =============  ============  ================

Building the trees below the 80 gates first, and the trees of ``clk`` and ``ring_clk`` above them in a second pass,
lets the top tree balance against the subtrees' real delays. Leaving the small buffers out of the list takes the
largest load-dependent errors away; the builder then sizes its ``sg13g2_buf_8`` up to ``buf_16`` by load alone. The
change is in ``flow/cts.tcl`` and ``flow/backend_settings.tcl``. A pass of the router's tree repair on the two-pass tree changed nothing, and tighter sink clusters (40 um) or tighter skew limits
made it worse.

Routing adds skew that the builder does not foresee, and it added the least to the tree of large buffers. Each
variant below was taken through the whole flow (the hold margins of ``hold_margin.rst`` in all three) and through
sign-off's slack and power checks; the routed spread is that of ``make clock-groups`` at the slow corner.

===============================================  ============  ============  ==========  ==========  ==========
two-pass tree                                    after tree    routed        setup, ns   hold, ns    power, mW
===============================================  ============  ============  ==========  ==========  ==========
buffers 2, 4, 8, 16                              0.229         0.286         +0.391      +0.052      56.4
buffers 4, 8                                     0.179         0.309         +0.284      +0.059      56.8
buffer 8 (kept)                                  0.169         0.250         +0.361      +0.060      59.1
===============================================  ============  ============  ==========  ==========  ==========

The tree of ``sg13g2_buf_8`` and ``buf_16`` is the only one that keeps most of its gain through routing, and it costs
2.7 mW more than the two-pass tree with all four sizes, all of it in the clock network (16.6 mW against 13.9 mW).
It was kept because the skew is the figure this work set out to close; the other two remain a choice for a
lower-power variant. A trial routed with the non-default rule on every level of the tree (``-apply_ndr full``) came
out at 0.240 ns against 0.231 ns without it, on an earlier hold margin, and was not kept.

Closing figures
---------------

The closing run is the whole sign-off run of commit efbefd5 (``closing_run.rst``); ``make clock-groups`` ran on the
same layout.

=========  ======  ==================  ==================
group      sinks   slow, ns            fast, ns
=========  ======  ==================  ==================
memories   5       1.622 to 1.700      0.696 to 0.736
gates      80      0.609 to 1.233      0.267 to 0.531
gated      3,919   1.660 to 1.872      0.719 to 0.797
regfile    96      1.692 to 1.763      0.722 to 0.755
lanes      292     1.665 to 1.764      0.714 to 0.756
ports      93      1.661 to 1.754      0.714 to 0.745
rest       3,034   1.629 to 1.805      0.699 to 0.777
=========  ======  ==================  ==================

========================================================  ========================  ========================
figure                                                    fourth pass, 5683e4e      closing run, efbefd5
========================================================  ========================  ========================
skew at the ``clk`` registers, sign-off                   0.314 ns                  0.270 ns
spread after the tree, slow / fast (placement wires)      0.277 / 0.131 ns          0.169 / 0.119 ns
spread routed, slow / fast (``make clock-groups``)        0.312 / 0.128 ns          0.250 / 0.101 ns
mean insertion delay, slow / fast, sign-off               1.862 / 0.773 ns          1.732 / 0.739 ns
tree buffers                                              1,491 (buf_2 105, buf_4   1,364 (buf_8 653,
                                                          888, buf_8 398,           buf_16 711)
                                                          buf_16 100)
hold buffers of post-tree repair                          888                       1,055
setup, slow corner / hold, fast corner, sign-off          +0.335 / +0.026 ns        +0.361 / +0.060 ns
power on the workload / of the clock network              54.4 / 12.0 mW            59.1 / 16.6 mW
========================================================  ========================  ========================

The hold buffers and part of the hold slack follow the new hold margins (``hold_margin.rst``), not the tree.

Open
----

The routed skew, 0.250 ns by the flow's own extraction and 0.270 ns by sign-off, is still above the flow's aim of
0.15 ns. The latest registers are in the register file's gated entries and in the memory read registers of
``u_frame_ctl``, and the earliest are the memories' clock pins; routing adds 60 to 80 ps to the tree's own spread.
