Routed second pass
==================

The second pass took commit 56b4296 from synthesis to GDS and the hand-off views, and then through one whole
sign-off run. It is the first whole run on the die at 1.4:1, with the lane regions on both sides of the register file
and the Metal5 straps across the core. Synthesis gave 66,177 cells, and 74,274 cells were placed after the clock tree
and repair. Every check of the run passed except the record, which failed only because the open items still listed
it. The project's own sign-off scripts passed on the same layout.

.. image:: routed.png

Flow
----

On eight threads the flow ran from synthesis to the views in 3 min 10 s, and the ECO stage added 10 s.

========================================  =========
stage                                     wall time
========================================  =========
synthesis                                 35 s
floorplan to detailed placement           40 s
clock tree                                35 s
post-tree repair                          17 s
global route                              6 s
detailed route                            25 s
ECO                                       10 s
fill, final database, GDS                 20 s
views, slow and fast                      15 s
========================================  =========

Global route ended with no gcell edge short of tracks. 186 tracks on 97 edges run into the reserve of the layer
adjustments (157 on 72 in the first pass), and the tightest area, at (1252.8, 316.8) um, is filled to 102% of what
detailed routing can use::

    [INFO GRT-9010] 97 gcell edges exceed the adjusted capacity by 186 tracks; all have free tracks.

Detailed routing ended with no violations, and no antenna violations were found. Slack by the flow's own reports
(nominal extraction after the ECO stage, guide estimates before it) was:

========================  ===============  ==============  ==============
stage                     setup, slow      hold, slow      hold, fast
========================  ===============  ==============  ==============
after the clock tree      -0.973           -1.761          -0.869
post-tree repair          +0.279           +0.140          +0.033
global route              +0.259           +0.094          +0.005
ECO (routed, extracted)   +0.358           +0.132          +0.029
========================  ===============  ==============  ==============

The clock tree has 1,664 buffers for 7,549 sinks on the two clocks. Post-tree repair buffered the ports (68 inputs
and 39 outputs), inserted 157 buffers for slew and load, removed 338 and inserted 355 buffers for setup, resized
3,887 cells and inserted 696 hold buffers.

ECO on the memory outputs
-------------------------

The first whole run on this layout was stopped after its electrical check failed on one memory output::

    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_frame_ctl.u_blk_ram1.u_macro/A_DOUT[36]
    84.18 fF (at most 64); listed pins need set_max_capacitance on the design

The memories' Liberty limit on ``A_DOUT`` lies far below any wire, so the flow's repair sees every output as over
its limit and mends none of them. ``A_DOUT[36]`` of the second block memory drives one ``nand2`` 134 um away through
70 fF of wire by the nominal extraction, and ``A_DOUT[37]`` drives its neighbour alike. The new ECO stage (``flow/eco.tcl``) runs on the routed database before fill. It
buffers every memory output whose load by the routing guides' estimate passes 50 fF, with the placed cells locked so
that only the new buffers move, and routes the touched nets again. On this layout it buffered those two outputs
(94 and 90 fF by estimate), which now drive 7.5 and 7.8 fF. One buffer stands 46 um from its pin, since no site was
free nearer. The router then reported no violations. The stage reads the guides' estimate because an extraction
before the database is written would drop the router's patches.

Sign-off
--------

The whole run took 39 min 17 s on eight jobs, without the kit's extra DRC rules. DRC ended 1,835 s into the run,
LVS 2,191 s and the RTL check, the last, 2,341 s. The verdict was::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row mlsd:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL mlsd (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Other lines of the report::

    PASS  electrical   19 of 19 items passed, 389 s
    PASS  slack        39 of 39 items passed, 401 s
    PASS  drc          3 of 3 items passed, 1835 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  ir           2 of 2 items passed, 2111 s
            note: static, with ideal supplies: VDD at the 270 points of power.sources; VSS at the 280 points of power.sources
    PASS  lvs          12 of 12 items passed, 2191 s

The row has been removed from ``signoff/pending``, which now lists nothing, and ``runs/signoff.csv`` holds this
run's figures. A later run of slack, electrical and record alone on the same layout passed all three, the record
with 4 of 4 items. The own scripts passed on the layout after the ECO:

==========================  ======  ==============================================================
script                      result  figures
==========================  ======  ==============================================================
scan-shift-check            pass    eight chains complete (1,061 to 1,064 flops, and 110 on ring_clk)
reset-x-check               pass    every output known in all samples
targets-check               pass    die 1.4000:1, utilisation 48.08%, eight lanes beside the register file
power-sources-check         pass    feed points equal to those of the final layout
==========================  ======  ==============================================================

The worst setup paths at the slow corner are the trellis rotation
(``u_acs_array.phase[30]`` to ``u_acs_array.rotated_value[103]``) and the correlator's back buffer
(``u_bmu_corr.reference_im[2][1]`` to ``u_bmu_corr.back_re[179]``), both at +0.331 ns. The worst hold is at the fast
corner, from the input port ``fe_sample[9]`` to ``u_fe_port.word_data[9]`` at +0.021 ns.

Against the first pass
----------------------

=========================================  ====================  ====================
figure                                     first pass, d38e0ac   second pass, 56b4296
=========================================  ====================  ====================
setup slack, func, slow corner (ns)        -0.789                +0.331
endpoints missing setup                    101                   0
total negative slack (ns)                  -14.21                0
hold slack, slow corner (ns)                                     +0.123
hold slack, fast corner (ns)               +0.009                +0.021
global route, edges short of tracks        0                     0
router violations                          0                     0
DRC markers                                0 (extra rules too)   0 (main rules)
placed cells                               78,273                74,274
cell area (um2)                            1,159,173             1,108,297
utilisation with the memories (%)          49.6                  48.1
signal wire (m), vias                      3.55, 556,711         3.46, 534,610
power on the sustained workload (mW)       53.7                  55.3
static drop (%)                            0.056 (every strap)   0.059 (chip grid)
clock latency, slow corner (ns)            1.70                  1.74
clock skew (ns)                            0.186                 0.317
clock slew (ps)                            54                    55
port skew (ns)                             0.068                 0.089
whole sign-off run (min)                   84                    39
=========================================  ====================  ====================

The die measures 2132.64 x 1523.34 um with a core of 3,092,407 um2. The static drop of 0.70 mV is now computed with
the feed points at the crossings of the assumed TopMetal2 chip grid, where the first pass fed every top strap. Of the
55.3 mW, the clock takes 13.1 mW and the memories 5.0 mW. The clock skew grew by 131 ps, which the clocks check
still passes. Its cause was not looked into.

Not checked
-----------

DRC left out the kit's extra rules, which passed on the first pass, and did not check density. The stricter antenna
deck was not run, and the memories stay black boxes in DRC and LVS. The views are built but not held to the layout
by any check. The figures belong to the layout of 56b4296. A later floorplan or synthesis change moves them, so
``runs/signoff.csv`` and ``signoff/power_sources.toml`` must then be written again from its layout.
