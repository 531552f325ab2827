Floorplan and scan check on a broken layout
===========================================

``scripts/check_floorplan.tcl`` holds the placed database to the floorplan and scan targets. On the placed layout
of run 6 (``placed_timing.rst``) it passed, with the core at 2083.2 x 1489.3 um, utilisation 0.488 now and 0.499
planned, seven core chains of 1,036 to 1,039 flops and one ring chain of 110.

To see it fail, a copy of that database had ``u_traceback.u_dec_ram1`` turned from R0 to MX and unfixed. The check
exited with 1::

    check_floorplan: FAIL u_dec_ram1 is MX, not R0
    check_floorplan: FAIL _057299_ stands in the keep-out of u_dec_ram1
    ...
    check_floorplan: FAIL 1591 more cells in keep-outs
    check_floorplan: 12 failures

The flip moved the macro's outline by its own height, onto the interface flops in the channel, which now stand in
its keep-out. Pin sides, chains and supply layers were not broken in this trial.
