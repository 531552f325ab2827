Antenna diodes at the inputs
============================

A chip-level wire that ends on one of the block's inputs charges the gate behind it while the chip's metal is etched.
The block's own checks see only the block's short wire, so an antenna fault there would show first in the chip's
GDS. The global-route stage (``flow/global_route.tcl``) now places one ``sg13g2_antennanp`` beside the first gate of
each input, before global routing, then connects its supplies and legalises the rows. Each diode is kept from later
repair by ``set_dont_touch``.

The floorplan check holds them on the routed layout: ``make routed-floorplan-check`` (run by ``make signoff``) fails
unless every input has exactly one diode within 20 um of its first gate, and a placed database must have none yet.
``make routed-floorplan-check-fault`` removes one diode and moves another to the corner of the core, and the check
fails on both::

    check_floorplan: FAIL input clk has 0 diodes
    check_floorplan: FAIL diode of input fe_sample[0] lies 616.1 um from input10879
    routed-floorplan-check failed on the diodes, as it must

Effect
------

The abstract now tells the chip's antenna check what stands behind each input. On the fourth pass the LEF gave each
input only its gate area; with the diode it also gives the diffusion area, for example on ``fe_sample[0]``::

    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;

The 74 diodes take 403 um2 (5.44 um2 each) and add 1.1 fF to each input net, against the 4 to 35 fF that the nets
already carry. Detailed routing, DRC and LVS stayed clean with them, and the antenna check of sign-off passed.

The slacks of the input paths changed between the fourth pass and the closing run (efbefd5) as follows, by the
block's own timing of the hand-off SPEF and constraints with 5% derates (``make views-check``, functional mode, the
70 data and test inputs):

=====================  ================================  ================================
worst input path       fourth pass, 5683e4e              closing run, efbefd5
=====================  ================================  ================================
setup, slow corner     +1.382 ns (``fe_sample[45]``)     +0.929 ns (``fe_sample[39]``)
hold, fast corner      +0.045 ns (``fe_sample[43]``)     +0.117 ns (``scan_in[4]``)
=====================  ================================  ================================

Most of both changes comes from the larger hold margin at the first flops behind the inputs (``hold_margin.rst``),
whose delay cells trade setup slack that the inputs have to spare for hold. The diode's 1.1 fF is below what these
figures can separate; no run with the new margins and without the diodes was made.
