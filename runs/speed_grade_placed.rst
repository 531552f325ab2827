Speed grade trial at 6.25 ns
============================

The 160 MHz grade was tried at placement before any change for it was routed. Each trial ran the flow from
synthesis with ``clk`` at 6.25 ns, scan flops, clock gates, the 5% derates and 220 ps of setup uncertainty, at 8
threads on this machine. Placed timing is the slow corner on placement wires with ideal clocks
(``flow/timing_placed.tcl``), and ``path_classes.rpt`` gives the worst path of each class. Routed figures come from
``signoff run signoff/mlsd.toml --only slack,clocks`` on the routed layout. Utilisation is the targets check's
measure (cell and memory area over core area, fill left out), whose window ends at 52.5%.

Runs
----

====  ==================================  ==========================================  ========  ========  ======
run   RTL                                 flow                                        setup     hold      util.
                                                                                      (ns)      (ns)      (%)
====  ==================================  ==========================================  ========  ========  ======
A     release 1.1 (no quality registers)  release 1.1's, clock at 6.25 ns             -0.016    +0.052    52.29
A2    as A                                memory clocks tapped early                  +0.011    +0.041
A3    as A                                and the west inputs' hold moved to a        +0.097    +0.047    52.26
                                          routed repair
B     quality registers folded, DR-28,    as A3, test controls at six cycles in the   +0.055    +0.063    52.88
      traceback gated                     flow constraints
C     as B                                as B, repair's price of speed at 3          +0.101    +0.044    52.96
D     as B                                as B, spare slack given back to area        +0.019    +0.043    52.33
E     as B                                as D, array bits named as sign-off's RTL    +0.084    +0.067    51.92
                                          reader names them
====  ==================================  ==========================================  ========  ========  ======

Run C's price was not kept. A first attempt at run B synthesised without a clock and is not counted: the
constraints read the period from ``design.json``, which the synthesis tool's reader could not open from the
constraints' folder, and that reader turns a failing command into a warning. The synthesis script now reads with
the project's root open and stops when ``clk`` is missing.

Worst placed path by class
--------------------------

===========================================  =========  =========
class                                        run A      run B
===========================================  =========  =========
ACS loop, register-file read to new metric   +0.147     +0.127
memory reads                                 -0.040     +0.035
west inputs                                  +0.490     +0.704
west outputs                                 +0.349     +0.440
east input                                   +0.824     +0.691
east outputs                                 +2.269     +1.758
quality codes                                no class   +1.887
estimator                                    +0.274     +0.141
combiner                                     +0.581     +0.461
correlator                                   +0.151     +0.154
clock-gate enables                           +1.365     +1.895
===========================================  =========  =========

Placed utilisation was 48.91% in run A and 49.74% in run B.

Causes and fixes
----------------

The ACS loop did not need the remedies that were held ready for it. At placement it kept +0.127 ns in run B, and the
worst routed paths of run D lie in the correlator and the west inputs, so the lanes' placement, the
comparison structure and the cells stay as they are.

Memory reads decided run A. Every failing end was a block memory's ``A_DOUT`` to its read register (48 ends, 0.41 ns
in all), with 5.555 ns of derated access and a capture register 0.085 ns behind the memory's clock:

.. code-block:: text

   1.7715 ^ u_frame_ctl.u_blk_ram1.u_macro/A_CLK (RM_IHPSG13_1P_256x48_c2_bm_bist)
   7.3265 ^ u_frame_ctl.u_blk_ram1.u_macro/A_DOUT[36]
   7.4371 ^ u_frame_ctl.u_blk_ram1.read_data[36]$_DFF_PP0_/D
   -0.0162   slack (VIOLATED)

The memory inputs kept 3.49 ns or more of setup at the slow corner and 0.10 ns or more of hold at the fast corner
(``make macro-pins``). Each memory's clock is now tapped on its own branch of the tree, on the net whose arrival
comes closest to 0.3 ns ahead of the mean of its read registers (``flow/cts.tcl``). The branch offers steps of 0.1 to
0.2 ns, so the offsets came out at 0.15 to 0.39 ns. The read data reach their registers at the fast corner 1.9 ns
after the memory's clock, so the offset costs no hold there. This is the clock plan's one designed offset.

With the memories early, run A2 was limited by the west inputs, ``fe_sample[22]`` at +0.011 ns. Its path carried a
0.39 ns delay cell and two buffers that the placed hold repair had added for the 0.15 ns of extra hold that the
first flops behind the inputs were given, and the fast corner still showed +0.152 ns of hold on those inputs. The
west inputs now get only the common hold margin at placement, and a routed stage (``flow/repair_routed.tcl``) pads
every end that the router's extraction leaves below 0.05 ns. In run A3 it found none to pad, and the worst setup
moved to +0.097 ns.

The quality codes of release 1.2 were restructured before the trial (DR-28): release 1.2's sign-off had the NOISE1
code at +0.015 ns at 7.246 ns, and a timing of the synthesis at 6.25 ns with its 1 ns margin read that code at -0.520
ns. The gain magnitudes are formed at ``NORM_COV`` and ``NORM_WEIGHT`` and the four bit lengths in the first
``SHIFT`` cycle, so the code load is a shift by a registered length; the same timing read +1.640 ns after the
change, and run B placed the class at +1.887 ns.

Run B's post-tree repair began at a 2.4 ns miss on ``scan_en``'s net to every scan flop. Sign-off holds both test
controls constant in both modes, but the flow's constraints leave them free so that repair sees the shift paths, and
at 6.25 ns their 2 ns input delay left too little of the cycle. The flow's constraints now give paths from the test
controls six core cycles, the length of a shift cycle. The repair then began at 24 ends and -0.044 ns.

Run B closed timing but filled the core to 52.88%. The post-tree repair resized 9,977 cells for that small miss,
most on paths that met (the router reports as much). A lower price of speed (run C) gave a better slack and no less
area. Giving slack beyond the setup margin back to area and power after the setup repair (run D) resized 5,530
cells, 3,742 of them down, and left the core at 52.33%, inside the window, with +0.019 ns at the correlator's back buffer.

A full sign-off of run D's layout failed three checks: the electrical check, the comparison with the RTL (below) and
the record, which still held release 1.2's figures. In the electrical check one net, 160 um from an ``o21ai_1`` to a
buffer, had been routed over 1.46 mm, and its 0.18 pF gave a slew of 2.67 ns against the 2.51 ns limit at the slow
corner, where sign-off takes the capacitance 12% above the extraction. The routed stage now also repairs slew and
capacitance with 15% of each limit in hand; it sized two cells and added two buffers, and the electrical check passed
with the slack unchanged.

The full sign-off of run D's layout also failed the comparison of the routed netlist with the RTL: none of the 2,156
register bits of two-dimensional arrays found a partner, and the 538 registers that they feed then differed. Release
1.1's RTL passed the same check on the same flow (run A3's layout, 7 of 7), and a layout of the fold alone failed it
as well, so the pairing of synthesis's names by element (``gain[1][0]``) with the reader's names counted over the
whole array (``gain[16]``) had broken down for the folded RTL as a whole. A run with three times the check's patience
built a proof problem of the same size and was stopped. Synthesis now names array bits as the reader does. Run E
passed the check in 330 s (7 of 7), and the new names also gave a smaller netlist, 69,078 cells against 70,445. The
floorplan's lane groups and the scan stitcher's synchroniser pairs, which read those names, were changed to follow
them. Run E placed with every class positive (ACS loop +0.221 ns, memory reads +0.029 ns, correlator +0.162 ns, west
outputs +0.362 ns).

West outputs stayed at +0.24 ns or more after routing in every run, so neither the output flops' sizes nor an
early clock for the ``fe_tent_*`` flops were needed.

Not checked here
----------------

Runs A to D were timed in the functional mode at the slow and fast corners only, with no power, electrical,
DRC or LVS check. The gated trees' leaf buffers are ``sg13g2_buf_16`` in every run, as in release 1.1; giving the
builder ``sg13g2_buf_8`` as root, tree and cluster cell or a looser slew or skew aim did not change that, and the
release keeps them.
