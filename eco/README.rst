ECO on a routed database
========================

An ECO changes a signed-off layout without building it again. The change is an RTL patch. Make applies it to a copy
of ``rtl/``, ``model/`` and ``design.json`` in ``build/eco/src``, synthesises the copy whole with the flow's script and
constraints, and edits the start, the routed database of the release being changed, into the ECO layout in
``build/eco``. Every cell of the start keeps its place and its size. New cells go into free sites beside their
estimated places, fill cells give way and are placed again at the end, and only the nets that the edits touch are
routed again. The flow's RTL, scripts and sign-off configuration stay as they are, so that make still builds the start
in ``build/flow``.

Without a patch, which is the default, no target runs an ECO. ``make signoff`` then signs off the flow's layout alone,
and ``make ci`` runs no ECO step.

Running an ECO
--------------

An ECO consists of a patch, ``eco/NAME.patch``, which ``patch -p1`` applies from the project's root to ``rtl/``,
``model/`` and ``design.json``, and of a settings file beside it, ``eco/NAME.mk``, which make includes when the patch
is given. Any setting can also be given on make's command line.

======================  ==============================================================  ============================
variable                meaning                                                         default
======================  ==============================================================  ============================
``ECO_PATCH``           the patch                                                       none, so no ECO
``ECO_SETTINGS``        the settings file                                               the patch's name with
                                                                                        ``.mk``
``ECO_START``           the start's routed database, with its DEF and netlist beside    ``build/flow/final/mlsd.odb``
                        it as ``mlsd.def`` and ``mlsd.v``
``ECO_START_SUMS``      SHA-256 sums of the start's DEF and netlist as released         none, required
``ECO_CONFIG``          the ECO's sign-off configuration                                none, required for
                                                                                        ``make signoff`` and CI
``ECO_SIGNOFF_INPUTS``  make targets that the configuration reads besides the layout    none
                        and its views, such as expected values of a new bench
``ECO_BUILD``           the ECO's build folder                                          ``build/eco``
======================  ==============================================================  ============================

The sums are written once, when the start is released, by ``make eco-start-sums ECO_START_SUMS=FILE`` on a clean
build of the release commit, and committed with the ECO. The patch stage checks them before it reads the start and
stops on a difference, so an ECO can only edit the database that was signed off.

The ECO's configuration includes the locked limits, names ``build/eco/design.json`` as its design (the copy's design
file with its paths, written by make) and ``build/eco`` for its netlist, DEF and GDS, and holds a ``[frozen]`` table
against the start's DEF that keeps the pins, their order, the outline and the placement. The cells that the patch
sweeps are listed in ``build/eco/patch/patch.rpt`` and go into that table's exceptions.

A complete ECO is then::

    make route
    make eco-route eco-views ECO_PATCH=eco/NAME.patch
    make eco-clock-groups ECO_PATCH=eco/NAME.patch
    make signoff ECO_PATCH=eco/NAME.patch

With a patch, ``make signoff`` signs off the start by ``signoff/mlsd.toml`` and the ECO layout by ``ECO_CONFIG``, and
takes the hand-off set and the project's own sign-off scripts from the ECO layout, with the patched RTL for the reset
check. ``make ci`` adds the bench of ``ECO_CONFIG`` on the patched copy.

Stages
------

Each stage reads the result of the one before and runs again only when the content of its inputs changes.

==========  ======================================  ===================================================================
stage       script                                  what it does
==========  ======================================  ===================================================================
source      ``eco.mk``, ``patched_design.py``       the patched copy and its design file
synthesis   the flow's synthesis script             the patched copy, whole
arrivals    ``gate_arrivals.tcl``                   clock arrival at the start's gates and at their banks, slow
                                                    corner, on the router's extraction
patch       ``patch_netlist.py``, ``netlist.py``    the start's sums checked, then the edits (below)
netlist     ``netlist.tcl``                         the edits applied, new cells placed with every cell of the start
                                                    fixed, slew, load and setup of the new logic repaired on
                                                    global-route estimates
route       ``route.tcl``                           detailed routing of the nets without wires
repair      ``repair.tcl``                          setup of the new logic and hold of every path on the router's
                                                    extraction, the new cells placed and routed
final       ``final.tcl``                           fill, database, DEF and netlists, then the GDS and the views as
                                                    the flow makes them
==========  ======================================  ===================================================================

The router's own commands of these stages stand in ``tools/eco_hook.tcl``.

The patch script simulates the patched synthesis and the start's routed netlist on 12,288 random patterns, with
registers, memories and ports of one name taking the same values in both. An endpoint has changed when its patterns
differ or when its cone reads a new register, because a read that one register address selects shows in about one
pattern in 4,000. The cones of the changed endpoints and the inputs of the new registers and gates are copied from the
patched synthesis down to nets whose patterns the routed netlist already has, each taken at its nearest copy with
room. Cells left without a load are swept. The script handles new registers, new clock gates and changed logic. It
stops on a removed register, a new memory, a changed output port or a changed clock.

New registers become scan flops under their patched names, with their brackets escaped as the start's are, so that
the netlist and the extracted parasitics name them alike. A register behind a new clock gate is clocked by that gate.
Any other joins the nearest leaf of its clock with room within 120 um, or a new leaf buffer under the nearest parent
with room. Leaves of the register file and the lanes take no new flop. Each new flop goes into the shortest scan chain
of its own clock with a flop within 1200 um, between two neighbours, and its scan enable comes from the ``scan_en``
buffer tree rather than from the port's own net.

Clock gates
~~~~~~~~~~~

A new clock gate is placed at the centre of its bank and drives one first-level buffer sized for the bank
(``sg13g2_buf_2`` up to 16 flops, ``sg13g2_buf_4`` up to 40, else ``sg13g2_buf_8``) and a leaf buffer for each eight
flops, as the flow's gates do. Its clock comes from a net that already feeds a gate of the same clock and has room for
one more load. Of those within 600 um of the bank, the gate takes the tap whose arrival, plus the median insertion
below the start's gates of the same first buffer, lands nearest the mean arrival of the clock's gated registers. The
patch report gives each gate's tap, its distance, the expected arrival of its bank and that mean.

``make eco-clock-groups`` reports the clock arrival by sink group on the start and on the ECO layout at both corners,
and the arrival of every new bank at the slow corner.

Margins
-------

The repair stage keeps 0.5 ns of setup on the new logic and 0.05 ns of hold on every path, and pads only the ends that
miss it. On release 1.2's first complete layout, sign-off read the new logic 0.39 ns below the router's extraction
(-0.155 against +0.232 ns), because sign-off reads maximum RC with the 5% derates. Sign-off read hold about 0.02 ns
below the routed estimate in release 1.1 (+0.057 against +0.074 ns). Hold is repaired on every path because new sinks
on a leaf delay the flops already there.

Release 1.2
-----------

Release 1.2 (commit 9b8c7e7) added the antenna quality registers to release 1.1 as an ECO, which is recorded in
``runs/release_1_2.rst``. Its patch, settings and configuration are part of that commit, and release 1.2 is built from
it. The present scripts, given that commit's ``eco/quality.patch``, its start sums ``runs/release_1_1_start.sha256``
and its configuration, rebuild release 1.2's layout with one difference, the clock gates' taps (below).

Two lessons of that ECO apply to every later one.

Setup repair
~~~~~~~~~~~~

The release record ascribed most of the 2,065 repair buffers of release 1.2 to the netlist stage's setup repair on
global-route estimates, which read the new logic at -3.4 ns where the router's extraction read about +0.2 ns after
detailed routing, and concluded that setup should be repaired on the routed layout only. A trial on release 1.2's
patch with the netlist stage repairing slew and load alone, and the repair stage run twice, did not bear this out
(both runs with the gates tapped by arrival):

=================================================  ==========================  ==========================
figure, on the router's extraction                 setup repaired at netlist   setup repaired on the
                                                   stage and on the routed     routed layout only, in two
                                                   layout                      passes
=================================================  ==========================  ==========================
new logic before the repair stage                  +0.170 ns                   -3.586 ns
buffers of the setup repairs                       1,346                       1,486 (1,161 and 325)
worst setup after the repair stage                 +0.179 ns                   -0.027 ns
=================================================  ==========================  ==========================

The global-route estimates were close to the routed wires, and the routed-only repair stopped short on the gain
magnitudes' inputs, whose paths run through cells of the start that the repair may not touch. The netlist stage
therefore keeps its setup repair. Most of release 1.2's repair buffers served that repair, and most of the new logic's
delay was real.

Gate taps
~~~~~~~~~

A gate tapped by distance alone can take an early leaf. Release 1.2 tapped its capture registers' gate on
``clknet_leaf_8_clk``, the nearest net with room, and that bank of 40 flops arrived at 1.622 to 1.646 ns at the slow
corner, up to 0.066 ns before release 1.1's gated group (1.688 to 1.873 ns), which widened the ``clk`` skew from 0.206
to 0.296 ns. The gate's tap is therefore chosen by the arrival of the bank it gives. On release 1.2's patch:

=========================  ==============================  ==============================
bank, slow corner          tapped by distance (1.2)        tapped by arrival
=========================  ==============================  ==============================
capture registers, 40      ``clknet_leaf_8_clk``,          ``clknet_leaf_30_clk``,
                           1.622-1.646 ns                  1.851-1.874 ns
holding copies, 40         ``clknet_leaf_25_clk``,         ``clknet_leaf_26_clk``,
                           1.694-1.704 ns                  1.769-1.780 ns
gain magnitudes, 32        ``clknet_leaf_15_clk``,         ``clknet_leaf_30_clk``,
                           1.751-1.768 ns                  1.787-1.808 ns
status copies, 40          ``clknet_0_ring_clk``,          ``clknet_0_ring_clk``,
(``ring_clk``)             0.774-0.787 ns                  0.778-0.790 ns
gated group of the layout  1.622-1.908 ns                  1.718-1.898 ns
=========================  ==============================  ==============================

Every new bank now lies within the gated group of its layout. The expected arrival was 1.776 ns for both banks on
``clknet_leaf_30_clk``, where the capture registers arrived 0.09 ns later, because the two new gates and their wires
load that leaf. Sign-off's slack and clock checks of the ECO configuration (``--only slack,clocks``) passed on this
layout:

=================================================  ==========================  ==========================
figure                                             tapped by distance (1.2)    tapped by arrival
=================================================  ==========================  ==========================
``clk`` skew                                       0.296 ns                    0.206 ns
``clk`` port skew                                  0.075 ns                    0.088 ns
setup slack, slow corner                           +0.015 ns                   +0.013 ns
hold slack, fast corner                            +0.053 ns                   +0.051 ns
worst setup on the router's extraction             +0.220 ns                   +0.179 ns
=================================================  ==========================  ==========================

The skew is back at release 1.1's 0.206 ns. The worst setup path is still the NOISE1 code from ``u_chan_est.cov[1]``
into ``quality_noise1[0]``. Its capture clock now comes 0.21 ns later, but the data path that the repairs left is
longer by about as much, so the slack did not grow.
