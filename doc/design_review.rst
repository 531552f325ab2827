Design review
=============

The plan was reviewed before design work from the requirements and the plan alone, and a second set of cases was
raised later from the same two documents. Each row gives the failing case, its severity, the fix now in
*gorizia-mlsd specification* or *gorizia-mlsd interface*, and the test or run that covers it. Bench runs are named by their
``+case`` plusarg (``tb/mlsd_tb.sv``, vectors in ``tests/cases/``); model checks are in ``tests/model/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The pilot reference restarts at phase 0, so frame ``k+1``'s gains carry block ``k``'s data phase. A block
       that adds half a turn gives ``w(k+1) = -w(k)``, and the interpolated weight passes through zero mid-block.
     - serious
     - ``w(k+1)`` is turned by the multiple of 1/16 turn found from the gains before interpolating; only pilot words
       4 to 47 enter the estimate.
     - bench ``nominal_static``, ``nominal_turning``; model check of decoded symbols on both channels
   * - DR-2
     - A registered ``m_axis_tready`` loses or repeats a byte when tready goes 1, 0, 1.
     - serious
     - tready drives the output register's load enable and a two-entry skid buffer through one mux level; the
       outputs stay flops at the pins.
     - bench ``tready_random``
   * - DR-3
     - At the fastest word rate a block buffer was needed again before it had been read, with a 240-cycle
       sequential estimate.
     - serious
     - pass 2 reads one pilot word a cycle with parallel products and ends within 120 cycles; writes take the
       buffer's port first.
     - bench ``workload`` (one word every five cycles), bit-exact against the model
   * - DR-4
     - A toggle handshake lost or repeated a transfer when one side alone was reset.
     - serious
     - four-phase handshakes, each reset forcing only its own side low; the core pulls after its own reset and at
       every accepted ``fe_sof``.
     - bench ``core_reset`` (odd number of writes), ``ring_reset`` (even number); unit test of ``cfg_sync``
   * - DR-5
     - A setting applied at the next ``fe_sof`` split a block between two frames' settings.
     - serious
     - settings are captured per frame and travel with it.
     - bench ``settings_every_frame``
   * - DR-6
     - A missing ``fe_sof`` held a block without limit, then interpolated it across unrelated frames.
     - serious
     - a block whose next ``fe_sof`` does not come within 64 cycles is detected alone and counted; an early or
       extra ``fe_sof`` abandons the frame and is counted. A stream that stops in the middle of a frame, which the
       first fix still held for ever, now abandons that frame after 64 cycles without a word.
     - bench ``frame_errors``
   * - DR-7
     - A core reset in mid-packet joined the first bytes of one block to the next block.
     - serious
     - ``rst_n`` is the east port's ARESETn, shared with the receiver; a reset abandons the open packet.
     - bench ``core_reset`` (reset with tvalid high and tready low)
   * - DR-8
     - The cell-area estimate could not hold the plan's own flops and multiplexers.
     - serious
     - area re-estimated at 0.61 mm2; the outline is fixed from the measured area.
     - first synthesis by unit and lane count, ``runs/first_synthesis.rst``
   * - DR-9
     - Every SRAM input needs about 1 ns of hold at the slow corner, against a 0.35 ns clock-to-output.
     - serious
     - every macro input is launched from a flop beside the macro, and hold repair adds delay.
     - ``make macro-pins``: hold on every memory input at both corners, ``runs/macro_pins.rst``
   * - DR-10
     - The flush decoded the last 64 symbols in reverse into a 16-entry buffer.
     - minor
     - one long trace saves the states at the 16-step boundaries, then three 16-step traces decode in order.
     - every bench run compares every block's last symbols with the model
   * - DR-11
     - ``LANES`` values other than 8, 12 and 16 leave lanes idle.
     - minor
     - ``LANES`` is checked at elaboration.
     - ``tests/bench/lanes_check.sh`` (``LANES = 10`` must fail to elaborate in the simulator and in synthesis)
   * - DR-12
     - Register-file entries, read selects and row clock gates exceed the fanout limit of 8.
     - minor
     - entry outputs, selects and gated clocks are buffered by the flow, and counted in the area.
     - sign-off's electrical check; ``make targets-check`` (the register file's worst read path);
       ``runs/routed_first_pass.rst``
   * - DR-13
     - A two-level compare tree in the ACS does not fit the cycle.
     - minor
     - six pairwise modulo comparisons in parallel.
     - placed and routed slow-corner timing of the ACS path, ``runs/placed_timing.rst``,
       ``runs/lane_regions.rst``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - The last data symbol of a block is decided only from the weak start of its 3RC pulse, because the next pilot
       block's first words were never used for detection.
     - serious
     - two tail steps on the next frame's pilot words 0 to 3, with the known pilot symbols forced at the end.
     - model check of the last symbol's error rate with and without tail steps; every bench run
   * - R2-2
     - With the output FIFO full, dropping single bytes or stalling the traceback cuts or merges packets.
     - serious
     - a block is admitted whole only when 32 FIFO entries are free, else dropped whole and counted.
     - bench ``backpressure``
   * - R2-3
     - The front end cannot tell which samples a tentative decision belongs to.
     - minor
     - ``fe_tent_first`` and ``fe_tent_frame`` outputs; pulse ``n`` belongs to data symbol ``n`` of that frame.
     - every bench run checks frame, first and the 128 pulses per block
   * - R2-4
     - Aligning ``w(k+1)`` by ``arg(w(k)^H w(k+1))`` picks a wrong phase when the noise covariance changes between
       pilots.
     - serious
     - the rotation is taken from ``h(k)^H h(k+1)``, which does not depend on the covariance.
     - bench ``interferer``; model check that the rotation is 0 there
   * - R2-5
     - A ring reset during a settings pull can load default or mixed settings into the core.
     - serious
     - the ring side copies the settings into holding flops without reset before it acknowledges, and the core
       reads only those; the status push does the same on the core side.
     - unit test of ``cfg_sync``; bench ``ring_reset``

Changes after review
--------------------

Later changes to the architecture were checked against the requirements and the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - case
     - severity
     - change
     - covered by
   * - C-1
     - The plan's 64-to-1 read ports hold 48 inputs a port that the entry map can never select, because the map keeps
       every state in the bank of its last symbol.
     - minor
     - read port ``u`` of a group is a 16-to-1 multiplexer over bank ``u``; the full 6-bit address stays, and an
       assertion checks its bank bits. Each lane still has one read and one write port.
     - trellis unit test (all lane counts); every bench run
   * - C-2
     - Generic rotations in every lane made the array about 32,700 cells at 8 lanes.
     - minor
     - butterflies ``q`` and ``q + 8`` run together and share one rotation, whose result they use with opposite
       signs.
     - trellis unit test; every bench run

Release 1.1 review
------------------

The power recovery of release 1.1 (*gorizia-mlsd specification*, section Power) was reviewed in the same way, for
faults between register clock gating, the rebuilt tree and the rest of the block, in operation, at mode changes and
against the budgets. The gated-bank benches are in ``tests/gating/``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-14
     - The top converts its port budgets and balances its tree with release 1.0's mean ``clk`` insertion (1.732 ns
       slow, 0.739 ns fast) and reference-register arrival (1.689 ns, 0.684 ns). New gate stages and a new tree move
       these by 0.1 ns or more, which the west port's 2.54 ns at the front end cannot absorb unseen.
     - serious
     - release 1.1 is a physical drop-in only. Its Liberty, constraints and clock figures are issued anew, and the
       integration notes list each moved figure against release 1.0.
     - ``make views-check`` on the release 1.1 hand-off set; ``make footprint-check``; insertion and
       reference-register arrivals of both releases at both corners in ``runs/release_1_1.rst``
   * - DR-15
     - The ungated banks first listed hold 3,070 flops and 16.0 mW. A gated flop still takes 1.2 to 2.3 uW and several
       of those banks load in most cycles, so gating them saves about 7 to 10 mW, which misses a 20% target.
     - serious
     - load rates and a budget for each bank come before any RTL change. The scope includes the lanes' and register
       file's ungated flops and the tree's buffer sizes, traded only with a record. The limit is 50.2 mW (15% below)
       and the aim 47.3 mW.
     - load rates and budget in ``runs/power_recovery.rst``; ``make power-breakdown``; the sign-off power check in
       ``runs/release_1_1.rst``
   * - DR-16
     - ``sg13g2_slgcp_1`` cannot drive eight clock pins and a short wire within the clock slew limit, so the tree
       builder adds a buffer below it and may upsize it to ``buf_16``, as at the register file's entry 61, which set
       release 1.0's skew.
     - serious
     - banks of 16 to 64 flops, each gate driving one first-level buffer sized for its bank and never upsized, counted
       in the budget. The hold margin is derived again from a gated trial run.
     - sign-off's electrical and clocks checks; slew and arrival by sink group of the gated tree in
       ``runs/release_1_1.rst``
   * - DR-17
     - ``best_state``'s registers load every cycle or on every win, so a gate enabled once a step would corrupt
       ``dec_best``.
     - serious
     - ``best_state`` stays ungated.
     - every bench run compares every block's symbols and tentative decisions with the model; load rate in
       ``runs/power_recovery.rst``
   * - DR-18
     - A memory wrapper's read register loads two cycles after the access, so a gate shared with the access would
       miss the read data.
     - serious
     - the read register gets a gate enabled by its own load condition, or stays ungated.
     - gated-bank benches in ``tests/gating/``, each read checked against the written word; every bench run
       bit-exact against the model
   * - DR-19
     - The testbench and its cases are locked, so tests for new enables and answers to new mutant survivors have
       nowhere to go.
     - minor
     - they are extra benches in new files, counted by the sign-off run's coverage and mutant checks.
     - ``tests/gating/``; sign-off's lock, coverage and mutants checks
   * - DR-20
     - ``cfg_sync``'s held settings are ``ring_clk`` flops, so a gate on ``clk`` in front of them would make a new
       crossing.
     - serious
     - they are gated on ``ring_clk`` or left ungated.
     - sign-off's crossings check; bench ``ring_reset``; unit test of ``cfg_sync``
   * - DR-21
     - A gate in front of memory-input flops adds clock delay, which costs hold cells at the macro inputs.
     - minor
     - memory-input flops are gated only where the record shows that the saving exceeds the cost of the extra hold
       cells.
     - ``make macro-pins``; hold-buffer count and budget in ``runs/power_recovery.rst``
   * - DR-22
     - The sign-off power check sets no window, so reset, the first block's fill and the drain flatter a gated design.
     - minor
     - a steady-state window of the workload, the same for both releases, is recorded beside the sign-off figure.
     - ``make power-window`` with ``signoff/mlsd_window.toml``; ``runs/power_window.rst``

Release 1.2 review
------------------

The plan of release 1.2, the antenna quality registers as an ECO of release 1.1, was reviewed where the new
registers, the status push, the ECO procedure and the released layout meet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-23
     - Changing the RTL in place and rebuilding release 1.1 from its commit needs that commit's history, and gives
       no checksum to compare the rebuilt start with; a frozen design's RTL and scripts must also stay as they are.
     - serious
     - release 1.1's RTL, scripts and configuration stay in the tree and make rebuilds its database; the change is
       ``eco/quality.patch``, applied to a copy in ``build/eco/src``; the ECO has its own configuration
       ``signoff/mlsd_eco.toml`` with the locked limits and a ``[frozen]`` table; the start's DEF and netlist
       sums in ``runs/release_1_1_start.sha256`` are checked before any edit.
     - a clean ``make signoff``, which builds and signs off release 1.1 and then the ECO (``runs/release_1_2.rst``)
   * - DR-24
     - A new clock gate tapped at a leaf at about 1.7 ns would put its bank near 2.2 ns, outside every clock group.
     - serious
     - the four new banks of 32 and 40 flops stand behind gates of their own, each tapped on the nearest net with
       room that feeds a gate of release 1.1 of its clock, with one first-level buffer sized for its bank and a leaf
       buffer for each eight flops; the eleven other new flops join a leaf of the free-running clock with room, or
       a new leaf buffer under the nearest parent of that clock's leaves with room.
     - the clock-group report on the ECO layout against release 1.1's (``runs/release_1_2.rst``); sign-off's
       clocks, slack and power checks. Open: the capture registers' bank arrives up to 0.066 ns before release
       1.1's gated group at the slow corner, so it misses this aim by that much; the status copies arrive up to
       0.001 ns early and the eleven other new ``clk`` flops up to 0.018 ns after their groups, the holding copies
       and gain magnitudes within theirs, and sign-off's checks pass. The ECO scripts now choose a new gate's tap by
       the arrival of the bank that it gives (``eco/README.rst``).
   * - DR-25
     - "Nearest chain" would stitch a ``ring_clk`` status copy into a ``clk`` chain, which misses hold in shift by
       about 0.4 ns at the fast corner, and 40 flops into one chain unbalance it.
     - serious
     - ``ring_clk`` flops go into chain 7 only and ``clk`` flops into the shortest of chains 0 to 6 with a flop
       within 1200 um, each between two neighbours.
     - ``make scan-shift-check`` on the ECO layout; sign-off's slack check in the shift mode
   * - DR-26
     - New sinks on an existing leaf delay the flops already there, so hold repair on the patch's paths alone
       would leave misses on untouched paths at release 1.1's +0.056 ns.
     - serious
     - hold is repaired on every path of the ECO layout, on its extracted wires, with 0.05 ns kept.
     - sign-off's slack check, hold at both corners in both modes
   * - DR-27
     - After a core reset the core pushes zeros and the first frame is number 0, so a reader straddling the first
       push sees QFRAME = 0 twice and takes a zero SIGNAL0 for a failed antenna.
     - serious
     - QFRAME bit 7 is set once an estimate has completed since the reset, bits 6:0 hold the frame number modulo
       128.
     - ``tests/quality/quality_tb.sv``, runs ``core_reset`` and ``first_push``

Release 1.3 review
------------------

The plan of release 1.3, a 160 MHz speed grade at the released footprint, was reviewed where the faster clock, the
footprint, the folded logic of release 1.2 and the budgets meet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-28
     - Release 1.2's worst setup path, from ``u_chan_est.cov`` into the NOISE1 code, signed off at +0.015 ns at
       7.246 ns, so it misses by 0.98 ns at 6.25 ns and by 0.56 ns at 6.667 ns. The critical paths first counted
       for the grade were release 1.1's, which lack this logic.
     - serious
     - the bit lengths of ``R00``, ``R11`` and the gain magnitudes are registered while ``w = adj(R) g`` is formed,
       and the codes still load one cycle after the estimate completes.
     - the trial placement at 6.25 ns (``runs/speed_grade_placed.rst``): the quality codes' class placed at +1.887
       ns; the quality bench unchanged (``tests/quality/``, nine runs pass on the RTL). Closed by release 1.3's
       run (``runs/release_1_3.rst``).
   * - DR-29
     - With the west flops at the pins and clocked at the mean, release 1.0 had ``fe_sample`` at +0.929 ns and
       ``fe_tent_symbol[1]`` at +0.896 ns at 7.246 ns, paths of 1.39 and 1.42 ns against the 1.32 ns that 6.25 ns
       leaves after the 4.71 ns budget and the uncertainty. The inputs had already lost 0.45 ns to extra hold delay
       at the first flops behind them.
     - serious
     - input hold is repaired on the routed extraction to what the fast corner needs; the output flops and buffers
       are sized for the 20 fF load, and if the outputs still miss, the ``fe_tent_*`` flops get an early clock as a
       designed offset of the clock plan, with its output-hold cost.
     - the port slacks through the hand-off views at both corners, ``make views-check`` (integration notes,
       Changes from release 1.2): the west inputs keep +0.085 ns of setup at the slow corner and +0.108 ns of hold
       at the fast corner, the outputs +0.304 and +0.146 ns, so no early clock was needed. Closed by release 1.3's
       run.
   * - DR-30
     - The targets check holds utilisation to 50 +- 2.5% of the fixed core, and release 1.2 stands at 52.39%. The
       folded logic and every sizing, buffering, offset and hold cell of the grade must fit in about 47,000 um2
       over release 1.1, about 4% of its cell area.
     - serious
     - the limit is the check's window, at most 52.5%, measured at the trial synthesis and placement before
       routing; a miss counts against an attempt under the fallback rule.
     - ``make targets-check`` on the trial placement and on the release layout. The first routed trial of the
       folded RTL reached 52.88%; slack beyond the margin given back to area and the new array names brought the
       release layout to 51.91% (``runs/speed_grade_placed.rst``). Closed by release 1.3's run.
   * - DR-31
     - At ten cycles a step and one word in five cycles, release 1.2 already carries 13.8 Msymbol/s, so a
       13.3 Msymbol/s link gave no reason for 160 MHz, and a miss at the 150 MHz floor had no outcome.
     - minor
     - the grade's purpose is the ceiling, 16 Msymbol/s at 160 MHz and 15 Msymbol/s at 150 MHz; if 150 MHz misses,
       there is no new grade and release 1.2 stays the hand-off.
     - the sustained workload's step cycles at the release period (``FIGURE step_cycles`` of bench ``workload``):
       10 at 6.25 ns, as sign-off's goal check reads it. Closed by release 1.3's run.
   * - DR-32
     - The steady-state power window is set in nanoseconds. Cycles 4,608 to 13,728 at 7.246 ns would at 6.25 ns
       start inside frame 2 and end in the drain, and the bench's set-up waits on ``ring_clk``, so even the cycles
       move.
     - minor
     - the window is derived again at 6.25 ns from the bench's printed cycles over the same frames, and both
       releases are recorded over those frames.
     - the power-window check at 6.25 ns, ``make power-window`` (``runs/power_window.rst``): frames 2 to 8 are
       cycles 4,785 to 13,905 at 6.25 ns, where release 1.3 draws 63.379 mW against release 1.2's 54.59 mW at
       7.246 ns, 0.1% more energy over the same frames. Closed.

Release 1.4 review
------------------

The plan of release 1.4, clock-tree power and area recovery at the 160 MHz grade, was reviewed where the new trees
meet the ports, the memories' designed offset, routing, hold and the budgets. Three target figures were corrected by
the same review: the cell-area goal is at most 1,165,000 um2 (51.47% of the core with the memories), since no run
supported a lower one; the clock-power target is 10% (at most 10.9 mW, total at most 46.5 mW) with its aim set from
the baseline breakdown, since a 15% target had no budget behind it; and the port skew is held to the clocks check's
bar, not to release 1.3's own figure.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-33
     - Holding the port registers' absolute arrival to release 1.3's: every port budget counts from the mean clock
       arrival at the registers (``at_mean_arrival``), so launch and capture move with the tree. A tree whose mean
       rises 0.10 ns with the port group held in place leaves that group about 0.18 ns before the mean, the west
       inputs about 0.015 ns short and the port skew over the bar.
     - serious
     - the port group's arrival is held against the mean, nearer it than release 1.3's, within the clocks check's
       port-skew bar, with every port at least 0 in both directions at both corners through the views; no second
       designed offset.
     - sign-off's clocks check (port skew), ``make clock-groups CLOCK_SPEF_DIR=...`` (the port group against the
       registers' mean) and the wrapper's port slacks of ``make views-check`` at both corners
       (``runs/clock_tree_recovery.rst``, ``runs/release_1_4.rst``): the port group 0.013 ns before the mean at the
       slow corner (release 1.3: 0.041 ns), port skew 0.120 ns, every port at least +0.055 ns through the views; the
       views check now fails a port below 0. Closed by release 1.4's run.
   * - DR-34
     - A floor of 0.25 ns on the memories' offset lets a block memory's read fail: read setup follows the offset one
       for one, and routing moves the taps from their placement-time arrival, so no placement-time figure can hold
       the floor.
     - serious
     - each memory's tap is accepted by its own read setup at the slow corner and input hold at the fast corner on
       sign-off's extraction, around the 0.3 ns aim.
     - ``make clock-groups CLOCK_SPEF_DIR=build/signoff/mlsd/parasitics``: each memory's offset, worst read setup
       and worst input hold from ``flow/report_clock_groups.tcl``, whose read setups equal those of a session with
       sign-off's own libraries and constraints on release 1.3. It replaces release 1.3's table from a timing
       outside the scripts, whose block-memory read setups (+0.166 and +0.209 ns) were withdrawn for +0.258 and
       +0.254 ns (``runs/release_1_3.rst``). Release 1.4: 0.270 to 0.378 ns ahead, reads +0.225 ns or more, inputs
       +0.165 ns or more of hold (``runs/release_1_4.rst``). Closed by release 1.4's run.
   * - DR-35
     - Trees judged before routing pick small leaves that routing spoils: release 1.0's smaller-leaf trees routed to
       0.286 and 0.309 ns of spread against 0.250 ns, and on release 1.1's gated design ``buf_4`` added 137 hold
       cells. With release 1.3's 0.255 ns, 0.05 ns more exceeds the 0.30 ns goal, and hold cells count against the
       area goal.
     - serious
     - every candidate tree is judged on a routed layout (clock groups; sign-off's slack, clocks, electrical and
       power checks; routed hold cells and cell area), and the smallest leaf cell is set from that evidence.
     - the routed trial table of ``runs/clock_tree_recovery.rst``: three trees on release 1.3's placement; the leaves
       from ``buf_2``, ``buf_4`` and ``buf_8`` met every target, the leaves from ``buf_4`` and ``buf_8`` missed four
       (skew 0.336 ns, west-input setup -0.068 ns, the block memories' clock slew, cell area). Release 1.4's tree is
       the one with ``buf_2``, ``buf_4`` and ``buf_8`` leaves; its routed skew is 0.276 ns and it holds 1,068 hold
       cells in 1,154,630 um2. Closed by release 1.4's run.

Release 1.5 review
------------------

The plan of release 1.5, a memory built-in self-test, was reviewed where the self-test meets the function, the ring
and its crossing, the resets, the macros' rules, the bench and its mutant draw, and the budgets. The test time
(5,120 operation cycles, 32 us), the utilisation arithmetic and the Liberty facts (``A_DOUT`` timed from ``A_CLK``
only, no ``A_BIST_CLK`` power while the BIST enables are low) were recomputed and stand. The runs below were made
on the first implementation, with its five engines (``runs/mbist.rst``, ``runs/mbist_faults.rst``). Where the revised
self-test changes a row, the row says so, and the revision's own review follows.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-36
     - Every wrapper loads ``read_data`` through ``u_read_gate``, enabled by the functional read alone, which the
       datasheet's rule holds low during a test. In a test from idle after reset ``read_data`` keeps its reset 0, so
       "up r0 w1" passes without reading, "up r1 w0" expects ones and sees 0, all five good memories fail, and a
       cell stuck at 1 is never seen.
     - serious
     - the read gate also opens for a BIST read, enabled by the engine's flop ``bist_capture``; ``read_valid``
       stays functional. In the revision the enable is the compare station's flop ``capture``, its own memory's
       read one cycle late (DR-42).
     - the ``self_test`` run of release 1.5's testbench (``tb/release_1_5/``): seven tests from an idle core, 0x02
       and 0xD11E without a compare check; the memory fault bench ``tests/mbist/`` (stuck-at 1 and a bit that cannot
       rise in each memory flag exactly that memory, ``runs/mbist_faults.rst``); the gated-bank bench's
       ``memory_read`` run, whose fault follows the gate's new enable. On the revised RTL (commit 3692347) the
       ``self_test`` run gives 0x02 and 0x5475 without a compare check, and the fault bench passes 79 of 79 cases, 75
       faults among them (``tests/mbist/README.rst``)
   * - DR-37
     - One launch flop for each BIST pin, as the functional inputs have, is 341 flops (21,655 um2), and the 288
       bits' compare adds about 4,200 um2: about 37,800 um2 placed, 1,192,400 um2 of cells (52.39%) against a goal
       of 1,180,000 and 3,400 um2 from the 52.5% window, while the tree alone moved cell area by 23,663 um2 between
       releases 1.3 and 1.4.
     - serious
     - the engines' own state flops drive the pins from beside the macro and ``A_BIST_DIN`` fans out from two
       flops; a budget of 32,000 um2 counted item by item, signatures included; the goal becomes at most
       1,190,000 um2 (52.30%). The revision drives the pins from one sequencer's flops over buffered nets (DR-43),
       with a budget of 21,000 um2 and the same goal (DR-46).
     - not met by the first implementation: synthesis gives the self-test's logic 35,625 um2 before the scan flops,
       and the routed trials about 40,000 um2 of its own cells; three layout attempts missed the 52.5% window
       (53.43%, 53.13%, 52.81%, ``runs/mbist.rst``). The revision's trial R2 takes 20,463 um2 for the self-test and
       1,171,389 um2 of cells in all (51.68%), and its sign-off run S1 the same (``runs/mbist.rst``, Revision)
   * - DR-38
     - With fault-free memory models every read matches, so a mutant that counts a down element up, holds the solid
       background or sticks one compare lane at "equal" still ends with done, no fail and the same 5,120 cycles. No
       proof removes it, the set-aside rule does not cover it, and the fault bench does not count at a release. A
       tester could not see such a controller fault either.
     - serious
     - a 16-bit signature in each engine over every operation (element, address, write, background, data bits) and
       every bit's compare result, folded across the five into MBIST_SIGNATURE, readable over the ring, with its
       fault-free and compare-check values from the model. In the revision one signature register takes the
       operation word and one mismatch bit per memory, so there are no compare lanes and the signature no longer
       shows each bit's compare (DR-44).
     - the signature checks of the two self-test runs (every compare-check setting against the model); the model's
       checks in ``tests/model/``; the mutant draw at the first landing, judged without extra benches: 25 of 30 over
       all modules (bar 26) and 18 of 20 in control, no survivor in the engines (``runs/mutation_survivors.rst``).
       On the revised RTL (commit 3692347) the ``self_test`` run gives the model's seven values; the draw, judged
       with release 1.5's testbench as the only bench, catches 26 of 30 over all modules and 18 of 20 in control
       with the pull races of d8863e3 (``runs/mutation_survivors.rst``, Release 1.5 revised draw)
   * - DR-39
     - Each reset clears only its own side of a handshake, so the ring side holds a start request up until it sees
       the acknowledge. A core reset while the request waits for an idle core makes the test run again after the
       reset and closes the input for 32 us. The asynchronous reset also clears ``A_BIST_EN`` in a cycle in which
       ``A_BIST_MEN`` was high, which the wrapper's assertion would flag in the core-reset run.
     - minor
     - the core answers a start once, when it sees it, and holds it until the test can run; a core reset ends a
       waiting or running test, and a request seen within the 31-cycle settling time after a core reset is
       answered and not run. The reset's break of the datasheet rule is accepted and written down, and the
       assertion holds outside reset. In the revision it also holds only from the first reset on, because a
       simulation may start in any state before it.
     - the ``self_test_traffic`` run: a core reset and a ring reset each while a test waits and while one runs,
       and a start written before a core reset in ``self_test``, with the assertion ``bist_enable_idle`` active in
       every run. Both runs pass on the revised RTL (commit 3692347) with the assertion compiled in
   * - DR-40
     - MBIST_CONTROL, the ring side of the status and signature and the handshake's ring side run on ``ring_clk``.
       On a ``clk`` chain they fail the floorplan and scan check, and in shift a ring flop (0.359 ns insertion, fast
       corner) feeding a ``clk`` flop (0.727 ns) misses hold by about 0.32 ns.
     - minor
     - the new ``ring_clk`` flops go on chain 7, and the new ``clk`` flops on chains 0 to 6.
     - on trial T4's routed netlist (``runs/mbist.rst``): the scan-shift simulation chained 8,010 of 8,010 flops,
       chain 7 holding the 181 ``ring_clk`` flops, and the routed floorplan and scan check passed. In the revision the
       ring side is unchanged and the sequencer's and stations' flops go on chains 0 to 6; in sign-off run S1 the
       scan-shift simulation chained 7,859 of 7,859 flops (chains 0 to 6 of 1,096 to 1,099 ``clk`` flops, chain 7
       of 181 ``ring_clk`` flops) and the routed floorplan and scan check passed
   * - DR-41
     - ``A_BIST_EN`` has no timing arc in the Liberty of any of the three macros at either corner, so its path is
       never timed, while the datasheet's idle cycle assumes it settles within one. The new handshake's synchroniser
       inputs and held bits, left out of the crossing lists, would be timed as synchronous ``clk`` to ``ring_clk``
       paths and fail.
     - minor
     - a maximum delay of one ``clk`` period on every path to ``A_BIST_EN``, with its reason, reported with the
       memory pins; the handshake's synchronisers, held bits and the wider push join the crossing lists. The bound
       is now given through the pins, not to them, and its one driver is ``u_mbist_ctl.bist_enable``: given to the
       pins it made them endpoints, and the timer warned that all other paths through them were cut.
     - sign-off's crossings check on trial T4 (10 of 10 items) and its slack check, which met the ``A_BIST_EN``
       bounds on T4 and T5; the memory-pin report on the views of main's layout (run signoff-15), which met every
       ``A_BIST_EN`` bound by 3.243 ns or more. The same bounds give a warning when the views read the hand-off
       constraints, which fails the views check (``runs/mbist.rst``). With the bound through the pins the views
       read the hand-off constraints without a warning and the views check passed in sign-off run S1, and the
       memory-pin report met every ``A_BIST_EN`` bound by 1.680 ns or more

Release 1.5 revision review
---------------------------

The revised self-test (*gorizia-mlsd specification*, section Release 1.5: one March sequencer, a compare station
beside each memory, one signature register and the memories' clock leaves) was reviewed in the same way, where a test
from idle meets the pilot memory inside the shared sequence, the resets and the crossing, and the budgets against the
first implementation's measured figures. Recomputed and sound: the pilot memory's address windows give it a whole
March C- in the right order on both backgrounds; the datasheet's idle cycles around ``A_BIST_EN`` hold for all five
memories without a register stage; the interface's 5,128 and 5,129 cycles stand; the BIST pins' setup (negative in
the Liberty) and hold (0.6 to 0.75 ns of path after the memories' lead) are met.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-42
     - The plan gave every station one compare strobe from the sequencer. The pilot memory reads in only 320 of each
       background's 1,280 read cycles, and in the other 960 its capture register holds its last real read. On the
       checkerboard its last read of element 1 is at address 63 (even bits 1, odd 0), and at address 64 the
       expected word is even 0, odd 1, so every bit differs. A good chip reads MBIST_STATUS 0x12 for 0x02, and the
       signature table cannot be computed.
     - serious
     - each station's read-gate enable (``capture``) and compare strobe (``strobe``) are its own memory's reads one
       and two cycles late.
     - the ``self_test`` run of release 1.5's testbench on the revised RTL (commit 3692347): 0x02 with 0x5475
       without a compare check, and 0x12 with the model's 0xE8BE with the check on the pilot memory alone. The
       station's unit testbench counts 640 compares for the pilot memory and 2,560 for each 256-word memory in each of
       seven whole tests, with the model's signature
   * - DR-43
     - A register stage "where the distance needs it" was allowed. With the stage on the south-east stack only, its
       reads land a cycle late against strobes timed from the sequencer, so each station compares the previous read
       (address 254's word for 255's) and a good chip fails. Staging the strobes too moves done to 5,129 cycles, and
       leaving ``A_BIST_EN`` unstaged puts the last read in the cycle before it falls, against the datasheet rule.
     - minor
     - one cycle from the sequencer's flops to every macro, over buffered nets with no stage. A stage, if ever
       needed, stands in front of all five memories with the enables, and the sequencer starts a cycle earlier.
     - the ``self_test`` run with the wrappers' assertion ``bist_enable_idle`` compiled in, on commit 3692347: in
       each of its seven tests MBIST_STATUS turned to done between ``ring_clk`` edges 1,123 and 1,127 after the
       write, within the interface's bound. The memory-pin report of trial R2's views, which sign-off run S1
       signed off: every test input met setup by 1.774 ns and hold by 0.299 ns (slow) and 0.063 ns (fast), with no
       hold cell, and every ``A_BIST_EN`` bound by 1.680 ns (``runs/mbist.rst``, Revision)
   * - DR-44
     - With the expected word inverted every bit differs, so one working bit raises a station's mismatch bit. A
       station that leaves out bit 10 of ``u_dec_ram1`` passes the test without check (0x02), with every check
       (0x7E and the table's signature) and every bench, and a part with that bit stuck passes the tester. The first
       implementation's compare lanes would have changed the signature.
     - minor
     - the claim that the compare check shows every bit's compare is withdrawn, and the interface says that it
       shows each memory's fail path. Each bit position's compare is verified in the RTL by the station's unit
       testbench (every bit flipped, both backgrounds, check on and off), which the odd-bit fault patch, moved onto
       a station, must fail; the fault bench adds stuck-at faults at bit positions spread over both halves of the
       word.
     - the station's unit testbench ``tests/unit/mbist_compare_tb.sv`` (every bit of both widths flipped on four
       expected values, check off and on); the odd-bit patch on a station fails it (121 errors) and the fault bench
       (14 cases, 10 of them the spread stuck-at cases at bits 47 and 63); the fault bench's 40 spread stuck-at
       cases each flag exactly their memory and change the signature (``tests/mbist/README.rst``)
   * - DR-45
     - Read as held bits in ``clk`` flops, the fail flags and signature clear at once on a core reset, while the
       ring side's done stays high until the first push after it (35 ``clk`` cycles after ``rst_n`` rises, then 3
       or 4 ``ring_clk`` cycles). A read then returns 0x02 with a zero signature after a failing test, and a ring
       edge can sample a changing held bit.
     - minor
     - the results stay in the status push of the first implementation, which is built, listed in the crossings and
       verified; the held-bit read, which would save about 2,700 um2, is not taken.
     - the ``self_test`` run of release 1.5's testbench: after the test with every check (0x7E, 0x4D3C) a core
       reset, with MBIST_STATUS, both signature bytes and MBIST_CONTROL read before, during and right after it
       (0x7E, 0x3C, 0x4D, 0x3E) and after the first push (0x00, 0x00, 0x00, 0x3E); scratch RTL that reads the
       results as held bits fails it (``tb/release_1_5/cases_README.rst``)
   * - DR-46
     - The plan added its budget to release 1.4's area and kept 15,000 um2 for the layout's spread. The first
       implementation's T4 drove ten clock pins from one net (limit eight), and T5 kept every tap within eight but
       tapped ``u_dec_ram1`` 0.51 ns ahead of its readers and kept 20,414 um2 more of setup repair. With its
       self-test cells (about 39,700 um2) replaced by the 21,000 um2 budget, T5 gives about 1,205,600 um2 (52.82%),
       over the goal and the window, and T4 about 1,186,500 um2, 3,500 um2 under the goal.
     - serious
     - each memory's ``A_CLK`` and ``A_BIST_CLK`` on a leaf buffer of their own beside the memory, whose input is
       kept on the net of the memory's branch, within the eight-pin limit, at which ``A_CLK`` arrives closest to
       0.3 ns before the memory's read registers; the headroom stated from the measured figures; the status path
       decided (DR-45); the first trial judged at placement against the goal and the floorplan check's 1,136,000 um2
       before it is routed.
     - trial R1's placement (1,121,854 um2 against the floorplan check's 1,136,000 um2) and routed trials R1 and R2
       (``runs/mbist.rst``, Revision): R1's nearest tap within the limit left ``u_blk_ram1`` 0.476 ns ahead and cost
       17,672 um2 more of setup repair than R2, whose leaves of one or two buffers keep every memory 0.25 to 0.36 ns
       ahead; cell classes against release 1.4 by ``scripts/self_test_area.py``; ``make clock-fanout-check`` (in
       ``make signoff``): 1,231 nets reach clock pins with at most eight pins, and each memory's two clock pins
       sit on a leaf of their own

The same review corrected three figures of the plan before they reached the specification: 1,174,630 um2 is 51.79% of
the core with the memories, not 52.0%; the pilot memory has one access for every four of a 256-word memory, not the
reverse; the macros' BIST hold is about 0.9 ns at the sign-off clock slew, not 0.85 ns.
