Integration notes
=================

gorizia-mlsd is one hardened block, ``mlsd``, placed once in the receiver. These notes are for the owner of the
receiver's top level. Ports, registers and protocols are specified in *gorizia-mlsd interface*; the hand-off views are built by
``make views`` and listed at the end.

Placement and pins
------------------

The block is a rectangle about 1.4 times as wide as it is tall. Its pins lie on the four edges by function, so the
block sits with the front end to its west, the frame synchroniser to its east and the configuration ring along its
north edge:

=====  ================================================================================
edge   pins
=====  ================================================================================
west   ``fe_sample``, ``fe_valid``, ``fe_sof``, ``fe_tent_*``, at mid-height
east   ``m_axis_*``, at mid-height
north  ``ring_clk``, ``ring_rst_n``, ``ring_in_*``, ``ring_out_*``
south  ``clk``, ``rst_n``, ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
=====  ================================================================================

Signal pins are on Metal2 and Metal3. Signals route on Metal2 to Metal5 inside the block, and the block's supply pins
are its TopMetal1 straps. TopMetal2 is left free for the chip's grid.

Clocks and resets
-----------------

``clk`` (138 MHz) and ``ring_clk`` (35 MHz) are unrelated. The block synchronises everything that crosses between
them, so the top needs no constraint between the two clocks beyond declaring them asynchronous. Each clock enters on
its own pin and is buffered inside the block. The clock tree's insertion delay is reported by ``make targets-check``
and is part of the Liberty views, so the top can balance the front end's and the frame synchroniser's registers
against it.

``rst_n`` and ``ring_rst_n`` may assert at any time and are synchronised inside. ``rst_n`` is also the ARESETn of the
AXI4-Stream port: the frame synchroniser's slave port must be reset by the same signal, because a core reset abandons
an open packet and the receiver must drop its partial packet with it. ``ring_rst_n`` should reset every node of the
configuration ring together.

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

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its supply pins are vertical TopMetal1 straps,
4 um wide at a pitch of 75.6 um, alternating between the nets. The chip's grid on TopMetal2 must cross them with
horizontal straps and connect at every crossing of equal nets. The block's static drop is computed for a chip grid
with a strap of each net every 151.2 um (two TopMetal1 pitches), the nets half a pitch apart, fed at every such
crossing (``signoff/power_sources.toml``, written from the final layout by ``make power-sources``). A denser chip grid
lowers the block's drop. The requirement's 3% per rail is shared between the chip's grid down to the block's pins and
the block's own grid, because the two drops add. The share that the block uses is given in the README's table of
results; the chip's grid may use the rest.

Test
----

Full scan with eight chains. ``scan_in[i]`` and ``scan_out[i]`` are chain ``i``; chains 0 to 6 are on ``clk`` and
chain 7 on ``ring_clk``. Shift at up to 25 MHz with ``scan_en`` and ``scan_mode`` high. ``scan_mode`` bypasses the
reset synchronisers, so both resets must be held inactive during shift. The chain lengths are recorded in ``runs/``.
In functional operation ``scan_en`` and ``scan_mode`` must be tied low.

Hand-off views
--------------

``make views`` writes, under ``build/flow/views/``:

====================  ==============================================================================
view                  content
====================  ==============================================================================
``mlsd.gds``          the layout, with the kit's cells and memories merged
``mlsd.lef``          the abstract: outline, pins and obstructions
``mlsd_slow.lib``     timing at 1.08 V, 125 C, each corner written in a session of its own
``mlsd_fast.lib``     timing at 1.32 V, -40 C
``mlsd.v``            the final netlist
``mlsd_*.spef``       parasitics of the final layout
``mlsd_*.sdc``        the constraints by mode
====================  ==============================================================================

The timing views are written from constraints without the driving cells, so that the top does not count the input
driver twice.
