Routed fourth pass: sign-off pass
=================================

The fourth pass took commit 5683e4e from synthesis to GDS and the hand-off views in a clean clone, and then through
one whole sign-off run with ``--record``. Its RTL is the frozen RTL of 6f3ad57 and its outline the frozen outline of
a2d62ae. The only change from the third pass (``routed_third_pass.rst``, 7dbe551) that reaches the layout is the
extra hold margin at the memory inputs during post-tree repair, 0.2 ns in place of 0.1 ns, because the third pass's
sign-off found ``u_traceback.u_dec_ram1.address_q[3]`` to ``A_ADDR[3]`` 15 ps short at the fast corner.

.. image:: routed.png

Flow
----

The flow ran from synthesis to the views in 2 min 20 s on eight threads. Global route left no edge short of tracks,
detailed routing and the ECO stage ended with no violations, and the ECO stage found no memory output over 50 fF.
The flow's own reports after the ECO stage (nominal extraction) give setup +0.403 ns at the slow corner and hold
+0.175 ns at the slow and +0.019 ns at the fast corner.

``make macro-pins`` on this layout (nominal extraction, derates and uncertainty of the functional constraints):

=================================  ==============  ==============  ==============
memory                             setup, slow     hold, slow      hold, fast
=================================  ==============  ==============  ==============
``u_frame_ctl.u_blk_ram0``         5.261           0.473           0.223
``u_frame_ctl.u_blk_ram1``         5.123           0.574           0.257
``u_frame_ctl.u_pilot_ram``        4.993           0.540           0.215
``u_traceback.u_dec_ram0``         5.264           0.574           0.246
``u_traceback.u_dec_ram1``         5.162           0.494           0.202
=================================  ==============  ==============  ==============

Sign-off
--------

The whole run took 28 minutes on eight jobs, without the kit's extra DRC rules. Its verdict::

    PASS  slack        39 of 39 items passed, 297 s
    PASS  clocks       16 of 16 items passed, 568 s
    PASS  drc          3 of 3 items passed, 1324 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed, 1314 s
    PASS  ir           2 of 2 items passed, 1435 s
            note: static, with ideal supplies: VDD at the 270 points of power.sources; VSS at the 280 points of power.sources
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mlsd: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check was not applicable in this run because the run wrote ``runs/signoff.csv``; later runs compare their
figures with it.

========================================  ==================  ==================  ==================
figure                                    second pass         third pass          fourth pass
                                          56b4296             7dbe551             5683e4e
========================================  ==================  ==================  ==================
verdict                                   FAIL (record row)   FAIL (hold)         PASS
setup slack, func, slow corner (ns)       +0.331              +0.335              +0.335
hold slack, fast corner (ns)              +0.021              -0.015              +0.026
hold slack, slow corner (ns)              +0.123              +0.065              +0.196
die (um)                                  2132.64 x 1523.34   2100.96 x 1500.66   2100.96 x 1500.66
placed cells                              74,274              74,928              75,192
cell area (um2)                           1,108,297           1,117,650           1,120,855
utilisation with the memories             48.08%              49.89%              50.00%
static drop per rail                      0.059%              0.059%              0.060% (0.72 mV)
power on the workload (mW)                55.3                54.4                54.4
clock latency, slow corner (ns)                               1.85                1.86
clock skew (ns)                           0.317               0.318               0.314
router violations, DRC markers            0, 0                0, 0                0, 0
========================================  ==================  ==================  ==================

Other figures of the fourth pass: 67,414 synthesised cells, 7,544 registers, 3.51 m of signal wire on Metal1 to
Metal5 and none above, 537,433 vias, clock slew 66 ps at the typical corner, port skew 0.084 ns, 99.08% of lines and
97.68% of branches covered, 27 of 30 and 18 of 20 mutants caught.

The project's own scripts passed on the same layout: ``scan-shift-check`` (chains of 1,061 to 1,064 ``clk`` flops
and 110 ``ring_clk`` flops, 7,544 of 7,544 scan flops chained, 80 clock gates), ``reset-x-check``,
``targets-check`` (die 1.4000:1, utilisation 50.00%, ``clk`` insertion 1.041 to 1.410 ns with 0.369 ns of skew by its
own nominal extraction, ``ring_clk`` 0.398 to 0.400 ns, register file 4,474 cells and 88,095 um2 in one region of
276 x 552 um with four lanes against each side, worst read path 0.898 ns with +5.548 ns of slack) and
``power-sources-check``.

Not checked
-----------

The kit's extra DRC rules (run and passed on the first pass only), metal density, the stricter antenna deck of
``signoff help closing``, the inside of the memories, and whether the hand-off views agree with the layout. The worst hold
slack at the fast corner is thin (+26 ps), from the core reset synchroniser (``u_rst_sync_core.stage2``) to a
register-file entry.

Corrections
-----------

Two statements above were wrong, as later runs found. The thin hold slack (+26 ps) was not on the core reset
synchroniser's path, whose removal slack is +0.460 ns, but on ``scan_in[2]`` to its first flop (``hold_margin.rst``).
And the clock and read-path figures of ``targets-check`` were timed without the routed wires, because the check's
extraction never reached the timer; by this layout's SPEF the ``clk`` registers arrive from 1.706 to 2.018 ns
(0.312 ns apart) at the slow corner (``clock_tree.rst``).
