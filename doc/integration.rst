Integration notes
=================

gorizia-mlsd is one hardened block, ``mlsd``, placed once in the receiver. These notes are for the owner of the
receiver's top level. Ports, registers and protocols are specified in *gorizia-mlsd interface*; the hand-off set is
built by ``make signoff`` and listed at the end. The notes describe the self-test layout of release 1.5, which is
release 1.4 with the memory self-test of *gorizia-mlsd specification*, section Release 1.5, and with the mended pilot
RAM slot rule and block scale (``runs/slot_and_scale.rst``), as main builds it. This layout is signed off on main, but
it is not yet a release. Release 1.5 follows only when its testbench (``tb/release_1_5/``) takes the locked
testbench's place, and until then the released block is release 1.4 (commit c4c8442). The layout figures come from
the sign-off run L1 (``runs/slot_and_scale.rst``, Layout and sign-off), ``make signoff SIGNOFF_FLAGS=--record`` on
commit a2a6776, unless another run is named. The tables taken from L1's reports are generated into ``doc/tables/`` by
``make notes-tables`` (``scripts/notes/``), and where they name the release run they mean L1. ``make signoff`` writes
them again from its own run and fails where one differs from the committed table, as L1 did against the former
layout's tables (run S1 of ``runs/mbist.rst``) before they were written from L1 (commit 1737e13). What changed at
releases 1.0 to 1.4 is in ``doc/releases.rst``.

Changes from release 1.4
------------------------

The self-test layout adds the memory self-test (*gorizia-mlsd interface*, Memory self-test) to release 1.4 (commit
c4c8442) and mends two of release 1.4's rules (below). It keeps release 1.4's outline, pins, pin order, supply straps,
macro places, port budgets and constraints by mode, to which the self-test adds one bound (below), and it is
implemented anew from synthesis. While no test is requested, every port and register of release 1.4 keeps its cycle
behaviour, except where the two mends change it. It is a physical drop-in: ``make footprint-check`` held L1's abstract
to release 1.0's outline, 113 signal pins and supply shapes. It is not a timing drop-in, and every view is issued
anew. The figures are those of L1 and, for release 1.4, of its release run (``runs/release_1_4.rst``); both corners
are the sign-off corners (slow 1.08 V, 125 C; fast 1.32 V, -40 C).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (c4c8442)
     - self-test layout of release 1.5 (L1)
   * - registers at 0x08 to 0x0B
     - unused, read 0
     - MBIST_CONTROL, MBIST_STATUS, MBIST_SIGNATURE0, MBIST_SIGNATURE1
   * - ``clk`` mean insertion delay, slow / fast
     - 1.720 / 0.727 ns
     - 1.810 / 0.756 ns
   * - ``ring_clk`` mean insertion delay, slow / fast
     - 0.831 / 0.359 ns
     - 0.882 / 0.366 ns
   * - ``clk`` reference register of the views' constraints, slow / fast, without derates
     - ``u_frame_ctl.u_blk_ram1.read_data[42]``, 1.669 / 0.671 ns
     - ``u_bmu_corr.x1_im[0]``, 1.763 / 0.701 ns
   * - ``ring_clk`` reference register, slow / fast, without derates
     - ``u_cfg_sync.status_noise1[1]``, 0.822 / 0.347 ns
     - ``u_cfg_sync.hold_scale[1]``, 0.875 / 0.355 ns
   * - ``clk`` skew, port skew (sign-off, slow)
     - 0.276 ns, 0.120 ns
     - 0.267 ns, 0.110 ns
   * - port registers' mean arrival against all registers' mean, slow / fast (``make clock-groups`` on sign-off's
       extraction)
     - -0.013 / -0.034 ns
     - +0.048 / +0.005 ns
   * - clock tree buffers below and above the first-level buffers
     - 1,418: 4 ``sg13g2_buf_16``, 1,028 ``sg13g2_buf_8``, 368 ``sg13g2_buf_4``, 18 ``sg13g2_buf_2``
     - 1,427: 2 ``sg13g2_buf_16``, 1,231 ``sg13g2_buf_8``, 183 ``sg13g2_buf_4`` (10 of them on the memories' clocks),
       11 ``sg13g2_buf_2``
   * - clock gates, scan flops, chains
     - 136, 7,732, chains of 1,082 to 1,084 and 150 flops
     - 138, 7,866, chains of 1,097 to 1,101 and 181 flops
   * - memories' clocks ahead of their read registers, slow / fast
     - 0.270 to 0.378 / 0.117 to 0.173 ns
     - 0.272 to 0.359 / 0.111 to 0.174 ns
   * - worst setup slack, slow corner, at 6.25 ns
     - +0.125 ns
     - +0.072 ns
   * - worst hold slack, fast / slow corner
     - +0.051 / +0.140 ns
     - +0.025 / +0.247 ns
   * - power on the sustained workload, typical corner; in the clock network
     - 44.6 mW; 9.1 mW
     - 45.2 mW; 9.8 mW
   * - standard-cell area, utilisation with the memories
     - 1,154,630 um2, 51.13%
     - 1,174,998 um2, 51.80%
   * - hold cells
     - 1,068
     - 922
   * - static drop
     - 0.059%
     - 0.048%

In L1 the worst setup path at the slow corner enters at the east input ``m_axis_tready``, through the delay cell that
hold repair placed behind it, and ends at the output register's skid entry (``u_axis_out.skid_entry0[6]``). The worst
hold path at the fast corner is a scan path inside the pilot memory's wrapper, from ``write_q`` to the scan input of
``write_data_q[40]`` (``u_frame_ctl.u_pilot_ram``).

The insertion delay of ``clk`` rose by 0.090 ns at the slow corner and by 0.029 ns at the fast corner. That of
``ring_clk`` rose by 0.051 ns at the slow corner and by 0.007 ns at the fast corner. Every port budget counts from the
mean clock arrival at the registers, and the views' constraints name the reference registers above, so a top that
balances its tree against the views' ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs takes the change with
the views. A top balanced by hand to release 1.4's figures must move its ``clk`` balance 0.090 ns later at the slow
corner (0.029 ns at the fast corner) and its ``ring_clk`` balance 0.051 ns later at the slow corner (0.007 ns at the
fast corner). A top that converts the budgets by hand must use the new reference registers' arrivals (Port timing).
The west inputs, for example, may now arrive up to 4.71 + 1.851 = 6.561 ns after the clock edge at the block's ``clk``
pin at the slow corner, against 4.71 + 1.752 = 6.462 ns in release 1.4.

The netlists, the SPEF, the Liberty views and the constraints are issued anew. ``mlsd_func.sdc`` adds one exception,
a maximum delay of one ``clk`` period (6.25 ns) through the ``A_BIST_EN`` pins of the five memories, because the
memories' Liberty has no timing arc at those pins. It is written with ``-through``, and the views check read the
constraints without a warning. The self-test's start and results cross between the clocks through the block's own
synchronisers and status push, which sign-off's crossing list names, so the top still needs no constraint between
``clk`` and ``ring_clk`` beyond declaring them asynchronous.

The registers MBIST_CONTROL, MBIST_STATUS, MBIST_SIGNATURE0 and MBIST_SIGNATURE1 at 0x08 to 0x0B are new. The ring's
master starts a test by a write of MBIST_CONTROL and reads its result from the other three (*gorizia-mlsd interface*,
Memory self-test). While a test waits and runs, the block accepts no ``fe_sof``, so the block of a frame in flight
is detected alone and counted in ALONE.

Two rules of release 1.4 are mended (``runs/slot_and_scale.rst``). The next frame takes the other pilot RAM slot only
after a frame whose slot serves a block, so that a frame cut after its pilot block no longer hands the frame after it
the slot whose tail words a waiting block still reads (*gorizia-mlsd specification*, Memories). The block scale comes
from the larger of the two endpoints' products, with one bit more of headroom (*gorizia-mlsd specification*,
Combiner). With ``scale_adj = 0`` the larger endpoint combines to an amplitude of 127 to 254, where release 1.4 gave
256 to 512, and from ``scale_adj = -1`` the best branch metrics can saturate. The combiner's set-up before each block
takes 39 steps in place of 38, one cycle more.

Port slacks through the hand-off views, the block's budgets included, are the worst of each group in the functional
mode, in ns (``make views-check``):

.. list-table::
   :header-rows: 1

   * - ports
     - release 1.4, setup slow / hold fast
     - self-test layout (L1), setup slow / hold fast
   * - ``fe_*`` inputs
     - +0.152 / +0.055
     - +0.192 / +0.090
   * - ``fe_*`` outputs
     - +0.213 / +0.149
     - +0.233 / +0.099
   * - ``m_axis_tready``
     - +0.248 / +0.319
     - +0.048 / +0.345
   * - ``m_axis_*`` outputs
     - +1.974 / +0.086
     - +1.358 / +0.103
   * - ``ring_in_*``
     - +11.777 / +0.164
     - +11.213 / +0.274
   * - ``ring_out_*``
     - +12.468 / +0.174
     - +12.618 / +0.142

Every port is met through the views in both directions, at both corners and in both modes. The least slack is
``m_axis_tready``'s setup, +0.048 ns, against +0.248 ns in release 1.4.

The pins' antenna figures in the abstract follow the new routing inside the block (Antenna protection).
``make footprint-check`` compares outline, pins and supply shapes and allows those.

Placement
---------

The block is a rectangle of 2100.96 x 1500.66 um, 1.4 times as wide as it is tall. Its core is inset by 20.16 um
from the west and east edges and by 22.68 um from the north and south edges, and no cells stand in that margin. Its
pins lie on the four edges by function, so the block sits with the front end to its west, the frame synchroniser to
its east and the configuration ring along its north edge:

=====  ================================================================================
edge   pins
=====  ================================================================================
west   ``fe_sample``, ``fe_valid``, ``fe_sof``, ``fe_tent_*``, within 250 um of mid-height
east   ``m_axis_*``, within 100 um of mid-height
north  ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``, on the east half
south  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``, between the memory stacks
=====  ================================================================================

The block may be placed in R0, MX, MY or R180 (DEF N, FS, FN and S). These keep its TopMetal1 straps vertical, so
that the chip's horizontal TopMetal2 grid crosses them, and keep each signal pin along its layer's preferred
direction. The orientations turned by 90 degrees are not allowed, because they would lay the straps parallel to
TopMetal2 and turn every pin across its layer. MY swaps the west and east edges and MX the north and south edges, so
the neighbours must then move to the mirrored sides.

The block must be placed on the site and row grid, with its origin at a multiple of 0.48 um in x and of 3.78 um in y.
Its pins lie on the 0.48 um Metal2 and 0.42 um Metal3 tracks counted from its own origin, and its width and height
are whole numbers of those pitches (4377 and 3573), so every pin stays on the top's tracks in each allowed
orientation if the top uses the same track grid from its own origin. A placement halo of 10 um on every side, the
keep-out that the block gives its own memories, leaves the top's router room to reach the pins. This halo has not
yet been tried at a top.

Pins
----

Every signal pin is a stub 0.20 um wide that reaches 0.72 um in from the die edge, on Metal3 on the west and east
edges and on Metal2 on the north and south edges. Positions are pin centres measured from the lower left corner in
R0, y on the west and east edges and x on the north and south edges. The bits of a bus are not in order along the
edge, and the ``fe_tent_*`` pins lie among the ``fe_sample`` bits. Each pin's exact place is in the abstract. The
tables below are generated by ``make pin-table`` (``scripts/pin_table.py``) from a routed DEF. The pins have not
moved since release 1.0, which ``make footprint-check`` holds at every sign-off run, L1 included.

.. include:: pins.rst

Layers and keep-outs
--------------------

Signal pins are on Metal2 and Metal3. Signals route on Metal1 to Metal5 inside the block, and the block's supply pins
are its TopMetal1 straps. The supply grid inside uses Metal1 rails, Metal5 straps and the TopMetal1 straps, and the
memories' own layout uses the layers up to Metal4. The abstract obstructs Metal1 to TopMetal1 over the whole outline,
so the top must not route on those layers over the block. TopMetal2 is left free for the chip's grid, and the chip's
own wires may cross the block only there. The block's GDS has no shape on TopMetal2 (Fill and metal density).

.. include:: tables/routing.rst

Clocks
------

``clk`` (160 MHz since release 1.3) and ``ring_clk`` (35 MHz) are unrelated. The block synchronises everything that
crosses between them, so the top needs no constraint between the two clocks beyond declaring them asynchronous. Each
clock enters on its own pin and is buffered inside the block. Each clock gate drives one fixed first-level buffer
beside it, sized for its bank (``sg13g2_buf_2`` to ``sg13g2_buf_8``). The tree is built in two passes, first below
those buffers and then above the gates, with the trees below the gates held while the trees above are built. Inner
levels are mostly ``sg13g2_buf_8``, with an ``sg13g2_buf_16`` root, and each leaf, eight clock pins at most, is
``sg13g2_buf_2``, ``sg13g2_buf_4`` or ``sg13g2_buf_8`` as its load needs (*gorizia-mlsd specification*, Release 1.4
clock plan). The self-test layout has 1,427 tree buffers, 1,158 of them leaves, and 138 first-level buffers below 138
gates (``make power-breakdown`` on L1's layout).

The tree has one designed offset. Each of the five memories takes its clock, ``A_CLK`` and ``A_BIST_CLK`` together,
from a leaf of its own beside the memory, one ``sg13g2_buf_4`` or two in series (two for every memory in L1's
layout). The leaf is fed from the net of the memory's branch, among those that stay within eight pins, at which
``A_CLK`` arrives closest to 0.3 ns ahead of the mean arrival at the memory's read registers, because a read takes
5.53 ns of the 6.25 ns cycle at the slow corner (*gorizia-mlsd specification*, Release 1.5). On L1's layout and
sign-off's extraction (``make clock-groups``) the memories' clocks arrive 0.272 to 0.359 ns ahead of their read
registers at the slow corner and 0.111 to 0.174 ns ahead at the fast corner. Their reads keep +0.214 ns or more of
setup at the slow corner and their inputs +0.055 ns or more of hold at the fast corner. The memories are internal, so
the offset does not reach the ports.

The insertion delay below is the mean clock arrival at the block's registers, from the clock pin, with extracted
parasitics, as sign-off reports it. The top balances the front end's and the frame synchroniser's registers against
it.

.. include:: tables/insertion.rst

The port registers' mean arrival lay 0.048 ns after the mean of all registers at the slow corner and 0.005 ns after it
at the fast corner (``make clock-groups`` on L1's extraction). The Liberty views give the earliest and the latest
arrival of each clock at the block's sinks as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs, as a function
of the slew at the clock pin, in the form that a top-level tree builder reads.

Resets
------

``rst_n`` and ``ring_rst_n`` may assert at any time and are synchronised inside. Each asserts at once, without a
clock, and releases on the second edge of its own clock, so that clock must run for the release. ``rst_n`` is also
the ARESETn of the AXI4-Stream port: the frame synchroniser's slave port must be reset by the same signal, because a
core reset abandons an open packet and the receiver must drop its partial packet with it. ``ring_rst_n`` should reset
every node of the configuration ring together.

Each reset clears its own domain only, as *gorizia-mlsd interface* (Resets) describes. During a core reset alone the
ring node keeps forwarding and serving, and the register bank keeps its contents. During a ring reset alone the core
keeps running with the settings it holds, but its next settings pull fetches the register bank's reset values, so
the ring's master must write CONTROL and SCALE again after a ring reset.

The two resets need no order between them. The settings of the first frame, however, come from the pull that follows
the core reset, and that pull completes only once the ring is out of reset. At power-up the receiver therefore:

#. asserts both resets and starts both clocks,
#. releases ``ring_rst_n`` and writes CONTROL and SCALE over the ring,
#. releases ``rst_n``,
#. starts the front end's frames. ``fe_sof`` is ignored until the first settings pull has completed, about 60
   ``clk`` cycles after ``rst_n`` rises.

In a two-state simulation, hold ``rst_n`` and ``ring_rst_n`` high for at least two edges of their clocks before they
are first asserted, because flops behind clock gates that are closed in reset take the reset only at a falling edge of
the synchronised reset.

Port timing
-----------

The budgets below are the block's share of each cycle, counted from the mean clock arrival at the block's port
registers. The neighbour gets the rest of the cycle.

.. list-table::
   :header-rows: 1

   * - ports
     - block's budget
     - note
   * - ``fe_*`` inputs
     - 4.71 ns
     - flops at the pins; the front end drives from its interpolator
   * - ``fe_*`` outputs
     - 4.71 ns
     - flops at the pins; the front end's loop closes in the same cycle
   * - ``m_axis_tready``
     - 3.26 ns
     - drives the output register's load enable through one mux level
   * - ``m_axis_*`` outputs
     - 3.26 ns
     - flops at the pins
   * - ``ring_in_*``, ``ring_out_*``
     - 14.3 ns on ``ring_clk``
     - flops at the pins

Every input is characterised with an ``sg13g2_buf_2`` driver and every output with a 20 fF load.

The hand-off constraints resolve the mean arrival to one reference register for each clock. Every port delay of
``mlsd_func.sdc`` and ``mlsd_shift.sdc`` counts from that register's clock pin (``-reference_pin``), which was chosen
as the register nearest the mean arrival at both corners when the constraints were written. Its arrival in L1, read by
the views check on ``mlsd_physical.v`` with the hand-off SPEF, is given without derates and, in parentheses, with the
constraints' early and late derates of 5%:

.. include:: tables/reference_registers.rst

The Liberty views have no such pin. A top that times the ports against the budgets therefore adds the reference
register's arrival to each input budget and subtracts it from each output budget, as the views check does for its
wrapper. Because the views carry the block's derates, the conversion uses the derated arrivals in parentheses: the
late one for input setup and output hold, and the early one for input hold and output setup, as in the example
above. The conversion must use the reference register's arrival and not the mean insertion delay of Clocks, which
sign-off measures in a session of its own.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply pins are vertical TopMetal1 straps
over the height of the core, 4 um wide with a strap of each net every 75.6 um, the two nets alternating 37.8 um
apart (``top_strap_width`` and ``top_strap_pitch`` in ``flow/settings.tcl``, and the supply pins above). The chip's
grid on TopMetal2 must cross them with horizontal straps and connect at every crossing of equal nets.

The block's static drop is computed for a chip grid with a strap of each net every 151.2 um (two TopMetal1 pitches),
the nets half a pitch apart, fed at every such crossing. In the block's coordinates the ``VDD`` straps of that grid
lie at y = 37.8 + 151.2 k um and the ``VSS`` straps at y = 113.4 + 151.2 k um, which gives 270 feed points on
``VDD`` and 280 on ``VSS`` (``signoff/power_sources.toml``, written from the final layout by ``make power-sources``
and held to it by ``make power-sources-check``). A denser chip grid lowers the block's drop. A sparser one raises it
a little: on the placed grid study, feeding the TopMetal1 straps only every 302.4 um in place of every 75.6 um
changed the drop by 0.01 to 0.02 points (``runs/power_grid.rst``).

The block's requirements allow a static drop of 3% on each rail. That limit is shared between the chip's grid down
to the block's pins and the block's own grid, because the two drops add.

.. include:: tables/static_drop.rst

Test
----

Full scan with eight chains, stitched by location after placement. ``scan_in[i]`` and ``scan_out[i]`` are chain ``i``,
and every chain is non-inverting. The lengths come from ``make scan-shift-check`` on the routed netlist of L1, which
also shifted a pattern through every chain:

.. include:: tables/scan_chains.rst

Shift at up to 25 MHz on both clocks with ``scan_en`` and ``scan_mode`` high. The shift constraints leave the tester
10 ns of the 40 ns cycle on each side of every port. ``scan_en`` also enables every clock gate, so that every
chain shifts. ``scan_mode`` bypasses the reset synchronisers, so both resets must be held inactive (high) during
shift. Only functional operation and shift are signed off. A capture cycle (``scan_en`` low, ``scan_mode`` high) is
not timed as a mode of its own.

In functional operation the test pins are held as follows:

=================  =====================================================================
pin                functional use
=================  =====================================================================
``scan_en``        tied low
``scan_mode``      tied low
``scan_in[7:0]``   tied to a constant (low); each feeds only the first flop of its chain
``scan_out[7:0]``  may be left open; each follows the last flop of its chain
=================  =====================================================================

Scan does not reach into the five memories. The block tests them itself on request over the configuration ring, in
functional operation, and reports a fail bit for each memory and a signature of the whole test (*gorizia-mlsd
interface*, Memory self-test, with the tester's procedure). A test draws 52.961 mW over 31.9 us at the typical corner
on L1's layout (``make power-selftest``), more than the sustained workload's 45.18 mW on which the static drop of
Supply is computed.

Antenna protection
------------------

Each of the block's 74 inputs, the clocks and resets included, has an ``sg13g2_antennanp`` diode beside the one gate
that its net reaches inside the block. That gate is the input buffer (on most data inputs resized to a delay cell by
hold repair), the root buffer of the clock tree, or a buffer that repair put in their place. The diodes are placed
before global routing (``flow/global_route.tcl``), and ``make routed-floorplan-check`` found all 74 within 20 um of
their gates on L1's layout. Sign-off's antenna check, which applies the technology LEF's rules, found no net that
breaks them.

The abstract gives each input the diode's diffusion area and the gate's area, each on the layer at which the block's
route joins it to the pin, for example::

    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAGATEAREA 0.109200 LAYER Metal3 ;

The figures follow the block's own wires to its pins, so they change with every routing of the block. Those of L1, by
input:

.. include:: tables/antenna.rst

The top may rely on these diodes at every input. With 2.0154 um2 of diode on the net, the kit's technology LEF allows
a cumulative metal area of about 40,000 times the gate area in place of 200 times (``ANTENNACUMDIFFAREARATIO``), so
the top's antenna check, which reads the abstract, can count the diode on the top's wire to each input. A stricter
form of the kit's antenna deck gives credit only to diodes and not to drivers, and it counts these as well. In L1's
layout every input's diode joins on the same layer as its gate. Where a routing of the block joins the diode on a
higher layer than the gate, the top's wire on the gate's layer is held to 200 times the gate area, of which the
block's own wire already takes the ratio in the last column, so the top must then keep its wire on that layer short.

The outputs carry no diode, and the technology LEF's rules count the driver's diffusion, but the stricter form of the
deck does not. The top must therefore place a diode beside each of its own gates on a net that a block output drives,
and protect its gates on the nets into the block's inputs as on any other net, because the block's diode reaches them
only through the pin. The merged GDS must be checked with the kit's antenna deck, including the stricter form, which
the block's sign-off does not run. On release 1.4's GDS that stricter form found no marker (run I of
``runs/release_1_4.rst``). It has not been run on L1's GDS.

Fill and metal density
----------------------

The block carries no metal fill. Its rows are closed with the kit's filler cells (``sg13g2_fill_1`` to
``sg13g2_fill_8``) and the flow's decoupling cells (``sg13g2_decap_4`` and ``sg13g2_decap_8``), and the GDS is
streamed from the final DEF with the cells' and memories' own layouts and nothing else (``flow/fill.tcl``,
``flow/merge_gds.py``). L1's GDS has no shape on the fill datatype 22 of any layer. The block's sign-off does not
check density, so ``make signoff`` runs the kit's density rules (``run_drc.py --density_only``) on the GDS with the
outline as the only window, for the table below. It reads the block alone against the kit's global densities:

.. include:: tables/density.rst

Every global minimum but GatPoly's is missed (``AFil.g``, ``M1.j`` to ``M5.j``, ``TM1.c``, ``TM2.c``), and the
``M1Fil.h`` to ``M5Fil.h`` markers are the 800 um windows of Metal1 to Metal5 below 25%.

The chip's fill must therefore cover the block's area on every layer that the kit's density rules count, keeping the
kit's spacing to the block's shapes. It must work from the merged GDS, because the abstract obstructs Metal1 to
TopMetal1 over the whole outline and a fill step that reads only the abstract would leave the block empty.

Hand-off set
------------

``make signoff`` writes the hand-off set into ``build/handoff/`` after the sign-off run, from the one layout that the
run signed off (``flow/handoff.py``). The views are written by ``make views``, each Liberty view in a session of its
own mode and corner.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``mlsd.gds``
     - the layout, with the kit's cells and memories merged
   * - ``mlsd.lef``
     - the abstract: outline, pins with their antenna areas, and obstructions
   * - ``mlsd.v``
     - the final netlist, without the filler, decoupling, tap and antenna cells
   * - ``mlsd_physical.v``
     - the final netlist with every cell and its supply connections
   * - ``mlsd_func_slow.lib``, ``mlsd_shift_slow.lib``
     - timing at 1.08 V, 125 C, in the functional and the shift mode
   * - ``mlsd_func_fast.lib``, ``mlsd_shift_fast.lib``
     - timing at 1.32 V, -40 C, in the functional and the shift mode
   * - ``mlsd_typ.spef``
     - parasitics of the final layout, one extraction with the kit's nominal rules
   * - ``mlsd_slow.spef``, ``mlsd_fast.spef``
     - the same extraction with its capacitance times 1.12 and 0.88, as sign-off forms the maximum and minimum RC of
       this kit, and its resistance unchanged
   * - ``mlsd_func.sdc``, ``mlsd_shift.sdc``
     - the constraints of each mode, standing alone, with each port delay counted from a reference register
   * - ``manifest.toml``
     - each file's size and SHA-256, the commit, whether the checkout was clean, and the sign-off verdict

The SPEF files name the input diodes, which ``mlsd.v`` leaves out, so they must be read with ``mlsd_physical.v``.
Each Liberty view is written from constraints without the driving cells, so that the top does not count the input
driver twice.

The Liberty views carry the block's own derates of 0.95 early and 1.05 late on cells and wires, so the top must apply
no derate to the block's model. A top that derates its own cells and wires sets the block's instance to 1.0, here
with ``u_mlsd`` standing for the top's instance name::

    set_timing_derate -early -cell_delay 1.0 [get_cells u_mlsd]
    set_timing_derate -late -cell_delay 1.0 [get_cells u_mlsd]
    set_timing_derate -early -cell_check 1.0 [get_cells u_mlsd]
    set_timing_derate -late -cell_check 1.0 [get_cells u_mlsd]

The top's own drivers and its wires to the block's pins stay derated as the rest of the top. The derates are set in
the session that writes each view. The timer folds them into the models' setup, hold, minimum pulse width and minimum
period checks, but it writes the clock-to-output arcs without them. ``flow/views.tcl`` therefore scales the arcs'
delay tables after writing, the late tables by 1.05 and the early tables (those with an ``sdf_cond``) by 0.95, which
is a generated change to the written file. Scaling a whole arc is exact because cells and wires share one factor on
each side, and the script stops if they differ or if a derate names objects. Output slews and the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs are left as timed, because a derate does not scale slews and
the top's tree builder balances against the insertion delay without derates.

The manifest sets ``handed_off = true`` only if the run's verdict is SIGNOFF PASS, no check was left out, and the run
judged this very GDS (its SHA-256 in the run's report). Otherwise it names the reason under ``refused`` and
``make signoff`` fails. The manifest of L1 gives commit a2a6776, ``tree = "2 paths changed or untracked"``, SIGNOFF PASS
with 30 checks passed and none failed (frozen, rebuilt, levels and record not applicable), and
``handed_off = true``, and the SHA-256 sum of its GDS begins with 362ee274. The manifest does not name the paths. One
of them is ``runs/signoff.csv``, which L1's own record (``SIGNOFF_FLAGS=--record``) had rewritten before the manifest
was written and which was committed only afterwards (commit 1737e13), so L1's tree was not clean.

Run L2, ``make signoff`` from a clean checkout of commit 1737e13 with an empty build folder, gave the same GDS
(362ee274) and DEF and a manifest with commit 1737e13, ``tree = "clean"``, SIGNOFF PASS with 31 checks passed (the
record's 16 figures equal to L1's) and ``handed_off = true`` (``runs/slot_and_scale.rst``).

``make views-check``, one of the project's own sign-off scripts (``scripts/views/``), holds the set to the final
layout and to the block's own timing. The figures below are from L1:

.. include:: tables/views_check.rst

The wrapper is a top that times the block from ``mlsd.lef`` and the Liberty view alone, with the budgets converted as
in Port timing. It derates its input drivers as the block's constraints do and sets the block's instance to 1.0, as
above. The block's own slacks come from the hand-off constraints with their derates on ``mlsd_physical.v`` and the
SPEF. The models store each arc as a table of 9 slews by up to 6 loads, and the wrapper reads between the sample
points, so its slacks differ a little from the block's. The tolerance of 10 ps is a fifth of the 50 ps hold
uncertainty.

The block's own output slacks include a credit that no top gets. The block's timer removes the derates' pessimism on
the clock path that the launching register shares with the reference register, but the reference register stands for
the neighbour's register, which the top clocks from its own tree. The views do not carry that credit, and the check
compares the wrapper with the block's derated slacks without it. Input slacks get no such credit in the block. Against
the block's derated figures with the credit, the wrapper reads output slacks lower by at most the following in the
functional mode:

.. include:: tables/views_credit.rst

Output slacks read through the views therefore err on the safe side of the block's sign-off by up to these amounts, and
input slacks agree with it. Sign-off met every port budget with the derates, so a top that meets the budgets through the
views needs no margin beyond them.
