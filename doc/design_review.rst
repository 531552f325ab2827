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
