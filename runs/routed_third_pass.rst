Routed third pass
=================

The third pass took commit 7dbe551 from synthesis to GDS and the hand-off views, and then through one whole sign-off
run. It is the first whole run on the frozen outline of a2d62ae (core 2060.64 x 1455.30 um), with 1.0 ns of setup
margin in synthesis and the routed ECO stage for the memory outputs. Synthesis gave 67,414 cells, and 74,928 cells
were placed after the clock tree and repair. The run failed on one hold path at the fast corner, 15 ps short, and on
the record, which failed only because the open items of 7dbe551 still listed it. Every other check and the project's
own sign-off scripts passed on the same layout.

The flow settings changed on the main branch while the run went on (5683e4e raises the hold margin at the memory
inputs from 0.1 to 0.2 ns). Every figure here belongs to the layout of 7dbe551, and the later flow has not been run.

Flow
----

On eight threads the flow ran from synthesis to the views in 4 min 30 s.

========================================  =========
stage                                     wall time
========================================  =========
synthesis                                 31 s
floorplan to detailed placement           38 s
clock tree                                23 s
post-tree repair                          37 s
global route                              7 s
detailed route                            35 s
ECO                                       10 s
fill, final database, GDS                 21 s
views, slow and fast                      25 s
========================================  =========

Global route ended with no gcell edge short of tracks::

    [INFO GRT-9010] 69 gcell edges exceed the adjusted capacity by 86 tracks; all have free tracks.

Detailed routing ended with no violations, and no antenna violations were found. No memory output passed 50 fF by the
guides' estimate, so the ECO stage changed nothing on this layout. Slack by the flow's own reports (nominal extraction
after the ECO stage, guide estimates before it) was:

========================  ===============  ==============  ==============
stage                     setup, slow      hold, slow      hold, fast
========================  ===============  ==============  ==============
after the clock tree      -0.945           -1.827          -0.896
post-tree repair          +0.187           +0.215          +0.041
global route              +0.339           +0.084          -0.007
ECO (routed, extracted)   +0.384           +0.023          -0.006
========================  ===============  ==============  ==============

The clock tree has 1,491 buffers for 7,549 sinks on the two clocks (1,474 for ``clk``, 17 for ``ring_clk``).
Post-tree repair buffered the ports (69 inputs and 39 outputs), inserted 177 buffers for slew and load, removed 351
and inserted 108 buffers for setup, resized 3,430 cells and inserted 625 hold buffers.

Sign-off
--------

The whole run took 38 min on eight jobs, without the kit's extra DRC rules. DRC ended 1,825 s into the run, LVS
2,146 s and the RTL check, the last, 2,288 s. The verdict was::

    FAIL  slack        37 of 39 items passed, 696 s
            fail hold/func/fast_1p32V_m40C: -0.014731 ns (at least 0), u_traceback.u_dec_ram1.address_q[3]$_DFF_PP0_/Q
            to u_traceback.u_dec_ram1.u_macro/A_ADDR[3]; 1 of 15487 endpoints miss, by 0.01473 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.0147 ns (at least 0), u_traceback.u_dec_ram1.address_q[3]$_DFF_PP0_/Q
            to u_traceback.u_dec_ram1.u_macro/A_ADDR[3]; 1 of 15487 endpoints miss, by 0.0147 ns in all
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row mlsd:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mlsd (not signed off): 27 passed; failed: slack, record; not applicable: lock, frozen, rebuilt, levels, faults

Other lines of the report::

    PASS  electrical   19 of 19 items passed, 690 s
    PASS  drc          3 of 3 items passed, 1825 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  ir           2 of 2 items passed, 1877 s
            note: static, with ideal supplies: VDD at the 270 points of power.sources; VSS at the 280 points of power.sources
    PASS  lvs          12 of 12 items passed, 2146 s

The failing path runs from the address flop of the second decision memory through one ``sg13g2_buf_1``
(``rebuffer7847``) into ``A_ADDR[3]``. The memory's clock pin sees the clock 43 ps after the flop and asks 0.317 ns
of hold. By the placement estimate that post-tree repair used, the buffer took 0.291 ns and the path met hold by
0.187 ns. By the routed extraction it takes 0.110 ns, and the path misses by 6 ps with nominal wires and by 15 ps with
sign-off's minimum RC. The 0.1 ns of extra margin at the memory inputs did not cover that loss, which is the cause
that 5683e4e answers with 0.2 ns.

The slow-corner hold of this pin, +0.023 ns by the flow, is also the lowest of any memory input. ``make macro-pins``
timed every memory input on the views' nominal wires:

=================================  ======  ====  ===========  ==========
memory                             corner  pins  setup (ns)   hold (ns)
=================================  ======  ====  ===========  ==========
``u_frame_ctl.u_blk_ram0``         slow      59        5.255       0.355
``u_frame_ctl.u_blk_ram1``         slow      59        5.182       0.390
``u_frame_ctl.u_pilot_ram``        slow      73        5.159       0.297
``u_traceback.u_dec_ram0``         slow      75        5.281       0.374
``u_traceback.u_dec_ram1``         slow      75        5.352       0.023
``u_frame_ctl.u_blk_ram0``         fast      59        6.262       0.141
``u_frame_ctl.u_blk_ram1``         fast      59        6.255       0.139
``u_frame_ctl.u_pilot_ram``        fast      73        6.224       0.104
``u_traceback.u_dec_ram0``         fast      75        6.274       0.145
``u_traceback.u_dec_ram1``         fast      75        6.303      -0.006
=================================  ======  ====  ===========  ==========

The own scripts passed on the same layout:

==========================  ======  ==============================================================
script                      result  figures
==========================  ======  ==============================================================
scan-shift-check            pass    eight chains complete (1,061 to 1,064 flops, and 110 on ring_clk)
reset-x-check               pass    every output known in all samples
targets-check               pass    die 1.4000:1, utilisation 49.89%, eight lanes beside the register file
power-sources-check         pass    feed points equal to those of the final layout
==========================  ======  ==============================================================

The feed points written from this layout are equal to those that 56b4296 gave. The worst setup path at the slow
corner is a read of the second block memory (``u_frame_ctl.u_blk_ram1.u_macro`` to ``read_data[25]``) at +0.335 ns,
and the worst logic path runs from ``u_bmu_corr.reference_im[0][0]`` to ``u_bmu_corr.back_re[154]`` at +0.367 ns.

Against the second pass
-----------------------

=========================================  =====================  ====================
figure                                     second pass, 56b4296   third pass, 7dbe551
=========================================  =====================  ====================
setup slack, func, slow corner (ns)        +0.331                 +0.335
endpoints missing setup                    0                      0
total negative slack, setup (ns)           0                      0
hold slack, slow corner (ns)               +0.123                 +0.065
hold slack, fast corner (ns)               +0.021                 -0.015
endpoints missing hold                     0                      1
global route, edges short of tracks        0                      0
tracks over the adjusted capacity          186 on 97 edges        86 on 69 edges
router violations                          0                      0
DRC markers (main rules)                   0                      0
placed cells                               74,274                 74,928
cell area (um2)                            1,108,297              1,117,650
core (um2)                                 3,092,407              2,998,849
utilisation with the memories (%)          48.1                   49.9
signal wire (m), vias                      3.46, 534,610          3.50, 536,397
power on the sustained workload (mW)       55.3                   54.4
static drop (%)                            0.059                  0.059
clock latency, slow corner (ns)            1.74                   1.85
clock skew (ns)                            0.317                  0.318
clock slew (ps)                            55                     62
port skew (ns)                             0.089                  0.076
flow, synthesis to views                   3 min 10 s             4 min 30 s
whole sign-off run (min)                   39                     38
=========================================  =====================  ====================

The die measures 2100.96 x 1500.66 um. Of the 54.4 mW, the clock takes 12.0 mW and the memories 5.0 mW, and the static
drop is 0.71 mV. The targets check reads the tree of ``clk`` at 1.041 to 1.410 ns of insertion delay with propagated
clocks, a skew of 0.369 ns by its own count.

Not checked
-----------

DRC left out the kit's extra rules and did not check density. The stricter antenna deck was not run, and the
memories stay black boxes in DRC and LVS. The views are built but not held to the layout by any check. The flow of
5683e4e, whose larger memory-input margin is meant to clear the hold miss, was not run. The open items, the
recorded figures, the feed points and the routed picture were left at those of 56b4296, because this layout is not
the one that the current flow builds.
