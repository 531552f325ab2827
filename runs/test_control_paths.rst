Test controls across the clocks
===============================

The flow's constraints leave ``scan_en`` and ``scan_mode`` free, so that placement and repair see the shift enables
and the reset bypass. Both controls carry an input delay on ``clk`` and another on ``ring_clk``, and a path from the
delay on one clock to a flop of the other was timed between the two unrelated periods, whose nearest edges lie a few
picoseconds apart. On the placed database of run 12 these paths made up every violation of the flow's constraints,
while the functional mode, with both controls held low, was at -0.362 ns::

    worst slack max -5.078
    tns max -60055.972
    [INFO LPN-0116] The worst path runs from scan_mode to u_traceback.u_dec_ram1.read_data\[62\]$_DFFE_PP0P_/RESET_B, with slack -5.092.

Setup repair before detailed placement works from these constraints, so it spent its passes on the 14,652 ends that
it found missed, nearly all of which no design can meet: the shift enables and the reset bypass of every flop. The
flow's constraints now cut the paths from one clock's delay on a test control to the other clock's flops. Each
control stays timed against the flops of its own clock, which keeps the buffer trees of ``scan_en`` and of the reset
bypass. The sign-off modes hold both controls by case analysis and are unchanged.

=====================================  ======================  ======================
placed run (RTL 6f3ad57)               12                      13, paths cut
=====================================  ======================  ======================
worst setup slack, flow (ns)           -5.078                  +0.221
worst setup slack, functional (ns)     -0.362                  +0.221
total negative slack, functional (ns)  -3.9                    0
add-compare-select path (ns)           +0.048                  +0.531
cells resized / buffers inserted       5,047 / 1,298           3,522 / 1,386
placed cells, area (um2)               75,144, 1,125,775       70,879, 1,059,651
utilisation with the macros            48.7%                   46.5%
global placement overflow              0.099                   0.099
=====================================  ======================  ======================

Both runs place the same netlist in the same outline. Every path now meets at placement, and the worst is a read of
a block buffer (``u_frame_ctl.u_blk_ram0.u_macro/A_DOUT[8]``), whose access takes most of the cycle. The cell area
fell by 6%, because repair no longer upsizes along the shift-enable and reset trees, so utilisation at placement is
now below the 47.5% that the targets check allows. The outline is resized for it in ``utilisation.rst``.

The flow checks of all three modes and the floorplan check pass on run 13. The clock-tree and routing stages read the
same constraints and were not rerun here.
