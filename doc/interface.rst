gorizia-mlsd interface
======================

This document specifies what is seen at the block's ports and in its registers, fully enough to verify the block
from. The arithmetic behind the outputs is in *gorizia-mlsd specification*.

Ports
-----

=======  ===================  ====  =====  =========  ============================================================
edge     port                 dir   width  clock      use
=======  ===================  ====  =====  =========  ============================================================
west     ``fe_sample``        in    48     clk        antenna 0 I, antenna 0 Q, antenna 1 I, antenna 1 Q from bit 0
west     ``fe_valid``         in    1      clk        qualifies ``fe_sample``
west     ``fe_sof``           in    1      clk        with ``fe_valid``, marks word 0 of a frame
west     ``fe_tent_valid``    out   1      clk        one pulse per data step of a detected block
west     ``fe_tent_symbol``   out   2      clk        tentative symbol ``u`` of the step's best state
west     ``fe_tent_phase``    out   4      clk        phase ``p`` of the step's best state
west     ``fe_tent_first``    out   1      clk        the pulse belongs to data symbol 0 of its frame
west     ``fe_tent_frame``    out   4      clk        frame number of the block
east     ``m_axis_tdata``     out   8      clk        four decoded symbols
east     ``m_axis_tvalid``    out   1      clk
east     ``m_axis_tlast``     out   1      clk        on the 32nd byte of a block
east     ``m_axis_tready``    in    1      clk
north    ``ring_clk``         in    1                 35 MHz
north    ``ring_rst_n``       in    1      async      ring reset, active low
north    ``ring_in_data``     in    8      ring_clk
north    ``ring_in_frame``    in    1      ring_clk   marks byte 0 of a ring frame
north    ``ring_out_data``    out   8      ring_clk
north    ``ring_out_frame``   out   1      ring_clk
south    ``clk``              in    1                 160 MHz from release 1.3 (138 MHz in releases 1.0 to 1.2)
south    ``rst_n``            in    1      async      core reset, active low; also the east port's ARESETn
south    ``scan_en``          in    1                 scan shift enable
south    ``scan_mode``        in    1                 scan mode: bypasses the reset synchronisers
south    ``scan_in``          in    8                 scan chain inputs
south    ``scan_out``         out   8                 scan chain outputs
=======  ===================  ====  =====  =========  ============================================================

Every input of the west and east ports goes straight into a flop at the pin, except ``m_axis_tready``, and every
output of both ports comes straight from a flop. ``scan_en`` and ``scan_mode`` must be low in functional operation.

Front-end port
--------------

A word is taken in every cycle in which ``fe_valid`` is high. Words must be at least five cycles apart. A word with
``fe_sof`` high starts a frame if it is accepted (see `Frames`_). ``fe_sof`` without ``fe_valid`` is ignored.

Each detected block produces 128 tentative decisions, one for each data symbol, in symbol order. Pulse ``n`` of a
block belongs to data symbol ``n`` of frame ``fe_tent_frame``, and ``fe_tent_first`` marks ``n = 0``. The frame
number counts accepted frames modulo 16, from 0 for the first frame after a core reset. A block is detected after the
next frame's pilot block has been estimated, so at the nominal rate the decision on data symbol ``n`` of frame ``f``
comes between 1700 and 2000 cycles after that symbol's last word at 8 lanes, between 1450 and 2000 at 12 lanes and
between 1200 and 2000 at 16 lanes. Detection of block ``f`` starts about 120 cycles after the pilot block of frame
``f+1`` ends, and a step takes 10, 8 or 6 cycles, less than the 12 cycles of a symbol. No pulses are given while
``tent_enable`` (register CONTROL) was low when the frame started, nor for the tail steps.

AXI4-Stream port
----------------

The port is an AXI4-Stream master with ``rst_n`` as ARESETn. A byte transfers in each cycle in which
``m_axis_tvalid`` and ``m_axis_tready`` are both high. Byte ``j`` of a block holds symbols ``4j`` to ``4j+3``, the
first in bits 1:0. Every block gives exactly 32 bytes, the last with ``m_axis_tlast``. Blocks leave in frame order.
Once ``m_axis_tvalid`` is high it stays high, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the byte
transfers. ``m_axis_tready`` may change in any cycle.

Bytes wait in a 64-byte FIFO. A block is admitted whole when its first symbol is decoded and at least 32 entries are
free, and is otherwise dropped whole and counted in FIFO_DROPS. The output register and the two-entry skid buffer after
the FIFO hold up to three more bytes, which do not count as entries. A receiver that holds ``m_axis_tready`` low therefore
loses whole blocks, never parts of one, and never gets a packet longer or shorter than 32 bytes.

Frames
------

A frame is 304 words: 48 pilot words, then 256 data words. The core counts words from the accepted ``fe_sof``.

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - ``fe_sof`` with the first word after reset
     - accepted once the first settings pull after reset has completed; ignored before that
   * - ``fe_sof`` with word 304 (the expected one)
     - accepted; frame ``f`` is complete
   * - ``fe_sof`` up to 64 cycles after word 303
     - accepted; frame ``f`` is complete; if words without ``fe_sof`` came in between, they are discarded and the frame is counted in LONG
   * - no ``fe_sof`` within 64 cycles after word 303
     - block ``f`` is detected alone, with frame ``f``'s weights only, and counted in ALONE; later words are discarded until an ``fe_sof``
   * - no word for 64 cycles after words 0 to 302
     - frame ``f`` is abandoned and counted in DROPPED, as if a ``fe_sof`` had come; if fewer than 48 of its words came, block ``f-1``, if waiting, is detected alone and counted in ALONE; later words are discarded until an ``fe_sof``
   * - ``fe_sof`` with word 1 to 47 of frame ``f``
     - frame ``f`` is abandoned and counted in DROPPED; its pilot block is lost, so block ``f-1``, if waiting, is detected alone and counted in ALONE; the new frame starts
   * - ``fe_sof`` with word 48 to 303 of frame ``f``
     - frame ``f``'s pilot block is kept and block ``f-1`` detected normally; frame ``f``'s block is abandoned and counted in DROPPED; the new frame starts
   * - ``fe_sof`` while a self-test waits or runs (from release 1.5)
     - ignored; the word is handled as a word without ``fe_sof``. While frame ``f`` has received fewer than 304 words it is frame ``f``'s next word, sample included. Otherwise it is discarded and does not restart the 64 cycles after word 303. With no accepted ``fe_sof``, block ``f`` is detected alone (section `Memory self-test`_)

The 64 cycles count from the frame's last word, so a word or ``fe_sof`` 64 cycles after it still belongs to the
frame and one 65 cycles after it does not. Once word 303 has come, only the rule for the late ``fe_sof`` applies, and
words without ``fe_sof`` in its window do not restart the count. A stream that stops in the middle of a frame
therefore has that frame counted in DROPPED, and a block waiting for it is never held.

The first word after word 303 is the expected one even if it arrives late, so a ``fe_sof`` on it within the 64
cycles is on time. A block detected alone has no tail steps and no interpolation. The settings travel with their frame: frame ``f``'s
pilot block is estimated with the ``h_first`` that the core held when frame ``f`` was accepted, and block ``f`` is
combined and detected with that frame's ``interp_off``, ``scale_adj`` and ``tent_enable``.

Configuration ring
------------------

The ring is a daisy chain of nodes on ``ring_clk``. Each node forwards every byte from ``ring_in_*`` to
``ring_out_*`` exactly two ``ring_clk`` cycles later. A ring frame is three bytes, the first marked by
``ring_in_frame``:

=====  ===========  ==================================================================================
byte   bits         content
=====  ===========  ==================================================================================
0      7:6          command: 0 idle, 1 write, 2 read, 3 served
0      5:0          hop count: the number of nodes to pass before the addressed one
1      7:0          register address
2      7:0          write data, or the read data once served
=====  ===========  ==================================================================================

A node that receives a write or read with hop count 0 serves it: it writes the register, or replaces byte 2 with the
register's value, and forwards byte 0 with command 3 and hop count 0. A node that receives a write or read with a
non-zero hop count forwards it with the hop count one lower. Idle and served frames, and bytes outside frames, pass
unchanged. A write takes effect at the ``ring_clk`` edge at which the node sends its byte 2 on at ``ring_out_data``,
one edge after the edge that samples byte 2 at ``ring_in_data``, and the register holds the new value from that edge.
A frame strobe always starts a new frame. A frame cut short right after byte 0 is forwarded as it came,
because the node sees the strobe on the pin before it sends byte 0 on. A frame cut after byte 1 has already left with
byte 0 changed; nothing is written for it and byte 2 is not replaced. A write to a read-only or unused address is
served and ignored, and a read of an unused address returns 0.

While ``ring_rst_n`` is low, and until the third ``ring_clk`` edge after it rises, ``ring_out_data`` and
``ring_out_frame`` are low and nothing is forwarded or served. Bytes sampled at the first two edges after the release
are dropped.

Registers
---------

=======  ================  ====  =======  =================================================================
address  name              type  reset    fields
=======  ================  ====  =======  =================================================================
0x00     ID                RO    0x4D     block identity
0x01     CONTROL           RW    0x01     bit 0 ``tent_enable``, bit 1 ``interp_off``, bit 2 ``h_first``;
                                          bits 7:3 read as written and have no effect
0x02     SCALE             RW    0x00     bits 3:0 ``scale_adj``, signed, -8 to 7; bits 7:4 read as written
0x03     SCRATCH           RW    0x00     no effect
0x08     MBIST_CONTROL     RW    0x00     bit 0 ``start``; bits 5:1 ``check``, one for each memory; bits 7:6
                                          read 0 (section `Memory self-test`_)
0x09     MBIST_STATUS      RO    0x00     bit 0 ``busy``, bit 1 ``done``, bits 6:2 ``fail``, one for each
                                          memory; bit 7 reads 0
0x0A     MBIST_SIGNATURE0  RO    0x00     bits 7:0 of MBIST_SIGNATURE
0x0B     MBIST_SIGNATURE1  RO    0x00     bits 15:8 of MBIST_SIGNATURE
0x10     BLOCKS            RO    0x00     blocks sent on the AXI4-Stream port, modulo 256
0x11     DROPPED           RO    0x00     frames abandoned by an early or extra ``fe_sof``, or because their
                                          words stopped for 64 cycles, modulo 256
0x12     ALONE             RO    0x00     blocks detected without the next pilot block, modulo 256
0x13     LONG              RO    0x00     frames whose next ``fe_sof`` came late but in time, modulo 256
0x14     FIFO_DROPS        RO    0x00     blocks dropped at the output for lack of room, modulo 256
0x18     QFRAME            RO    0x00     bit 7 ``valid``, set once an estimate has completed since the core
                                          reset; bits 6:0 the frame number, modulo 128, of the pilot block
                                          that SIGNAL0 to NOISE1 describe
0x19     SIGNAL0           RO    0x00     log code of antenna 0's gain magnitude ``|h_0|``
0x1A     SIGNAL1           RO    0x00     log code of antenna 1's gain magnitude ``|h_1|``
0x1B     NOISE0            RO    0x00     log code of ``R00``, antenna 0's residual power
0x1C     NOISE1            RO    0x00     log code of ``R11``, antenna 1's residual power
=======  ================  ====  =======  =================================================================

Registers 0x18 to 0x1C exist from release 1.2 and registers 0x08 to 0x0B from release 1.5. Every other address,
0x04, 0x15, 0x20 and 0x81 among them, is unused.

*Settings.* CONTROL and SCALE are the settings. The core pulls them from the register bank once after each core
reset and at every accepted ``fe_sof``. The settings that a frame uses are those the core held when the frame was
accepted, so a pull at the ``fe_sof`` of frame ``f`` serves frame ``f+1``. A write that is served at least 16
``ring_clk`` cycles before an accepted ``fe_sof`` is taken by that fe_sof's pull and applies from the next frame on.
A write served within 16 ``ring_clk`` cycles of the pull may apply one frame later. The pull copies the registers
into ring-side holding flops one ``ring_clk`` cycle before it acknowledges, and the core reads only those flops, so a
write or a ring reset during a pull never gives the core a mixture of old and new bits. A copy taken at the edge at
which a write takes effect holds the value from before the write.

*Counters.* The counters count in the core. BLOCKS changes in the core at the ``clk`` edge that follows the edge at
which a block's last byte transfers.

*Antenna quality.* QFRAME, SIGNAL0, SIGNAL1, NOISE0 and NOISE1 describe the last pilot block whose estimate has
completed. The core loads all five together one ``clk`` cycle after the cycle in which an estimate completes, which
is at most 121 ``clk`` cycles after pilot word 47 of the frame was taken. Every frame whose 48 pilot words arrive is estimated,
including a frame whose data block is later abandoned. The frame number in bits 6:0 of QFRAME counts accepted frames
as ``fe_tent_frame`` does, modulo 128 instead of 16, so its low four bits equal ``fe_tent_frame`` of the same frame.
A frame whose pilot block is lost is not estimated and leaves the five registers as they were, so the next QFRAME
skips its number.

The gain magnitude and the residual powers are those of the estimate, as defined in *gorizia-mlsd specification*,
section Channel estimation. The log code of an unsigned number ``X`` is::

    L = bitlen(X)
    code(X) = 0                                          X = 0
    code(X) = 8 L + ((X << (4 - L)) & 7)                 1 <= L <= 3
    code(X) = 8 L + ((X >> (L - 4)) & 7)                 L >= 4

so bits 7:3 hold ``bitlen(X)`` and bits 2:0 the three bits below the leading one, truncated, with zeros below a short
``X``. For example ``code(1) = 0x08``, ``code(3) = 0x14``, ``code(64) = 0x38`` and ``code(1000) = 0x57``. A step
of the code is a factor of about 2^(1/8), 0.75 dB of amplitude for SIGNAL and 0.38 dB of power for NOISE.
``|h_a|`` is below 2^16, so SIGNAL is at most 0x87, and ``R_aa`` lies between 64 and 2^29, so NOISE lies between 0x38
(a noise-free pilot block) and 0xEF once an estimate has completed.

A reader that reads QFRAME, then the other four, then QFRAME again, and sees the same value with bit 7 set both
times, has read the four from one estimate, unless a core reset came between its reads. After a core reset QFRAME
reads 0 until the first estimate after the reset has been pushed.

*Status push.* The core pushes a snapshot of the five counters and the five quality registers to the ring side by a
four-phase handshake. It copies the snapshot into holding flops, raises its request, and the ring side copies the
holding flops into the status registers at the first ``ring_clk`` edge at which its synchroniser shows the request,
and acknowledges. The core lowers its request once it has seen the acknowledge, the ring side then lowers the
acknowledge, and the next copy may be taken once the core has seen it low. A push starts after each change of a
counter, after each completed estimate and once after a core reset, as soon as the previous push has completed. From
release 1.5 the snapshot also holds the self-test's ``busy``, ``done``, fail bits and signature, and a push also
starts when the core answers a start and when a test ends.
Changes that come while a push is in flight travel together in the next push. Every read returns one snapshot's
value.

The time from the ``clk`` edge at which a counter or the quality registers change to the ``ring_clk`` edge at which
the status registers hold the new value is bounded by the steps of the handshake. Each synchroniser has two stages,
so a level change is seen at most two destination edges after the first destination edge that samples it, plus one
edge if that first sample is metastable and resolves to the old value:

==========================================================  ==================  =======================
step                                                         at most            without metastability
==========================================================  ==================  =======================
change to copy into the holding flops                        1 ``clk``          1 ``clk``
copy to request                                              1 ``clk``          1 ``clk``
request to status registers loaded and acknowledge raised    4 ``ring_clk``     3 ``ring_clk``
acknowledge raised to request lowered                        4 ``clk``          3 ``clk``
request lowered to acknowledge lowered                       4 ``ring_clk``     3 ``ring_clk``
acknowledge lowered to the next copy                         4 ``clk``          3 ``clk``
==========================================================  ==================  =======================

With no push in flight the new value is loaded at most 2 ``clk`` + 4 ``ring_clk`` cycles (126.8 ns at 160 MHz)
after the change. A change that comes in the cycle in which another push copies its snapshot waits for that push to
complete and then for its own, at most 10 ``clk`` + 12 ``ring_clk`` cycles (405.4 ns). This is the longest wait, and it is the
same whether the push in flight carries a counter change or a completed estimate. In a simulation, where a
synchroniser is never metastable, the bounds are 2 ``clk`` + 3 ``ring_clk`` and 8 ``clk`` + 9 ``ring_clk`` cycles. A
read returns the new value if its data byte leaves the node at a ``ring_clk`` edge after the load. After a ring reset
the counters and the quality registers read 0 until a push reaches the ring side: a push in flight completes after
the ring leaves reset, and otherwise the next push follows the next counter change or completed estimate.

Memory self-test
----------------

From release 1.5 the block tests its five memories on request from the ring. A test writes and reads every word of
every memory with the March C- sequence on a solid and on a checkerboard background, and reports a fail bit for each
memory and a 16-bit signature of the whole test. The sequence, the signature and the memory numbering are specified
in *gorizia-mlsd specification*, section Release 1.5. The memories are numbered 0 ``u_blk_ram0``, 1 ``u_blk_ram1``,
2 ``u_pilot_ram``, 3 ``u_dec_ram0`` and 4 ``u_dec_ram1``.

Release 1.5 has not been released. This section describes the revised self-test, whose layout is signed off on main
and whose registers, cycles and reset cases are those of the first implementation (*gorizia-mlsd specification*,
Release 1.5). Release 1.5 follows when its testbench is locked. Until then the released block is release 1.4, in
which the self-test registers are unused addresses and read 0.

Self-test registers
~~~~~~~~~~~~~~~~~~~

=================  ====  ==============  ========================================================================
register           bits  name            meaning
=================  ====  ==============  ========================================================================
MBIST_CONTROL      0     ``start``       write 1 to request a test; reads 1 from the write until the core has
                                         answered the request, then 0
MBIST_CONTROL      5:1   ``check``       bit ``1 + n`` inverts the expected data of memory ``n``, so that every
                                         read of that memory fails; taken with the start
MBIST_CONTROL      7:6                   read 0, writes have no effect
MBIST_STATUS       0     ``busy``        a start is in flight, or a test waits or runs
MBIST_STATUS       1     ``done``        the last test taken has completed; cleared when a test is taken and by
                                         the core reset
MBIST_STATUS       6:2   ``fail``        bit ``2 + n`` is set when a read of memory ``n`` differed in the last
                                         completed test
MBIST_STATUS       7                     reads 0
MBIST_SIGNATURE0   7:0                   bits 7:0 of the last completed test's signature
MBIST_SIGNATURE1   7:0                   bits 15:8 of the signature
=================  ====  ==============  ========================================================================

A write to MBIST_CONTROL while MBIST_STATUS shows ``busy`` is ignored whole, start and check bits alike. The node
decides this from the ``busy`` that MBIST_STATUS reads on the ring side at the write, so after a ring reset during a
test a write is taken until a push shows ``busy`` again (see `Self-test resets and collisions`_). A write with
``start`` at 0 only sets the check bits. While a test waits or runs, MBIST_STATUS reads ``busy`` with ``done``,
``fail`` and the signature at 0. MBIST_STATUS and the signature reach the ring side by the status push (section
Registers), so they change together, in one snapshot.

Test sequence
~~~~~~~~~~~~~

A test is timed from the write edge, the ``ring_clk`` edge at which the write of MBIST_CONTROL with ``start`` set
takes effect (section `Configuration ring`_). Rising ``clk`` edges are numbered from the first one after the write
edge, which is ``clk`` edge 1, and ``ring_clk`` edge ``n`` comes ``n`` ``ring_clk`` cycles after the write edge.

The core sees the start through a synchroniser, answers the request and takes the test in the ``clk`` cycle from
edge 2 to edge 3, or from edge 3 to edge 4 when the synchroniser's first sample is metastable. An ``fe_sof`` sampled
at the pins up to the edge that starts that cycle is accepted as usual. From the edge that ends it on, no ``fe_sof``
is accepted until the test has ended, so the frame in flight keeps its remaining words and its block is detected alone, as when the next pilot
block is missing, and counted in ALONE. The test then waits until the core is idle: no frame is being received or
waits for a late ``fe_sof``, no block waits for detection or is being detected, the output FIFO is empty and no
AXI4-Stream packet is open. No transfer on any port is cut. With a frame just started and a receiver that takes every
byte, the wait lasts up to about 3,600 cycles, and a receiver that holds ``m_axis_tready`` low holds the test.

The test itself takes 5,126 ``clk`` cycles, during which the west and east ports are idle, ``fe_valid`` is ignored
outside a frame, and the counters do not change. At its end MBIST_STATUS shows ``done`` with the fail bits and the
signature, and the frame numbering restarts as after a core reset, with the settings kept: the next accepted frame is
frame 0 (``fe_tent_frame``, and QFRAME's frame number), and the counters and the quality registers keep their values.
With an idle core at the write and no status push in flight, the end is seen at the ports as follows:

.. list-table::
   :header-rows: 1

   * - event, counted from the write edge
     - in a simulation
     - with metastable synchroniser samples
   * - first ``clk`` edge at which an ``fe_sof`` at the pins is accepted again
     - edge 5,131 (32.07 us at 160 MHz)
     - edge 5,131 or 5,132
   * - ``ring_clk`` edge at which MBIST_STATUS loads ``done``
     - at most 5,133 ``clk`` + 3 ``ring_clk`` cycles (32.17 us) after the write edge, which is ``ring_clk`` edge
       1,125 at 160 MHz and 35 MHz
     - at most 5,134 ``clk`` + 4 ``ring_clk`` cycles (32.20 us), ``ring_clk`` edge 1,125 to 1,127

A read returns the new status if its data byte leaves the node at a ``ring_clk`` edge after the status load. At
160 MHz and 35 MHz a read of MBIST_STATUS whose data byte leaves at ``ring_clk`` edge 1,125 or earlier therefore shows
``busy``, and one that leaves at edge 1,126 or later shows ``done`` (edge 1,128 or later with metastable samples). A
status push in flight at the start or at the end adds at most 8 ``clk`` + 9 ``ring_clk`` cycles to the status load,
and a wait for an idle core adds its own length to both events. MBIST_CONTROL bit 0 reads 1 until the core's answer,
which follows one status push after the core has seen the request (about 12 ``clk`` + 8 ``ring_clk`` cycles, 0.3 us,
with no push in flight).

Signatures
~~~~~~~~~~

With good memories the test ends with these values. Each compare-check setting makes every read of its memories fail,
so each setting shows that the memory's fail path works: its compare station, its mismatch bit into the signature
and its fail flag. A station reduces each read to one mismatch bit, so the setting does not show the compare of each
bit, which the station's unit testbench verifies in the RTL (*gorizia-mlsd specification*, Release 1.5).

===========================  ==================  ================  ===================
compare check                MBIST_CONTROL       MBIST_STATUS      MBIST_SIGNATURE
                             written             after the test
===========================  ==================  ================  ===================
none                         0x01                0x02              0x5475
memory 0 ``u_blk_ram0``      0x03                0x06              0xC2DF
memory 1 ``u_blk_ram1``      0x05                0x0A              0x6900
memory 2 ``u_pilot_ram``     0x09                0x12              0xE8BE
memory 3 ``u_dec_ram0``      0x11                0x22              0xA1A1
memory 4 ``u_dec_ram1``      0x21                0x42              0xAFFC
all five                     0x3F                0x7E              0x4D3C
===========================  ==================  ================  ===================

The values come from ``model/mbist_model.py`` (``python3 model/mbist_model.py --check N`` gives any other setting,
with the bits 5:1 of MBIST_CONTROL shifted down as ``N``). A faulty memory sets its fail bit and, in general, changes
the signature as well.

Tester procedure
~~~~~~~~~~~~~~~~

1. Stop the frames, or accept that the frame in flight is detected alone and later ``fe_sof`` are ignored until
   the test ends. Read MBIST_STATUS and wait while ``busy`` is set.
2. Write 0x01 to MBIST_CONTROL.
3. After 33 us, read MBIST_STATUS until ``busy`` is 0 and ``done`` is 1.
4. Read MBIST_SIGNATURE0 and MBIST_SIGNATURE1.
5. Write 0x3F to MBIST_CONTROL and repeat steps 3 and 4.

The memories pass when the first test gives MBIST_STATUS 0x02 and MBIST_SIGNATURE 0x5475, and the second 0x7E and
0x4D3C. A fail bit in the first test names a failing memory. A signature that differs while the fail bits are
clear, or a second test that does not fail every memory, means that the self-test itself did not run as specified.
``done`` at 0 with ``busy`` at 0 after a start means that the request was answered without a test (see below), and
the test is repeated from step 1.

Self-test resets and collisions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - core reset while a test waits or runs
     - the test ends at once and the core is reset as in section Resets. The reset clears ``A_BIST_EN`` at once,
       possibly while ``A_BIST_MEN`` is high, which the memories' datasheet forbids; this is accepted, because the
       reset discards the memories' contents anyway. MBIST_STATUS reads the last push until the core's first push
       after the reset (35 ``clk`` cycles after ``rst_n`` rises), then 0x00, and the signature 0. MBIST_CONTROL is
       on the ring side and keeps its check bits, with bit 0 at 0 (a start written as 0x21 reads 0x20)
   * - core reset while a start is in flight (written, not yet answered)
     - the request reaches the core within its 31-cycle settling time after the reset and is answered without a
       test; MBIST_CONTROL keeps its check bits and bit 0 falls once the request is answered (a start written as 0x0B
       reads 0x0A), and MBIST_STATUS reads 0x00 after the core's first push. A start written within that settling
       time is answered without a test as well
   * - ring reset while a test waits or runs
     - MBIST_CONTROL returns to 0x00, and MBIST_STATUS and the signature read 0 until a push reaches the ring side.
       The test runs on, and the push at its end shows ``done``, the fail bits and the signature. A push in flight
       at the reset completes after it and may show ``busy``
   * - ring reset while a start is in flight
     - the ring side drops the request and clears the check bits at once. With ``clk`` edges numbered from the write
       edge as in `Test sequence`_, a ring reset before edge 1 runs no test, and MBIST_STATUS reads 0x00. A reset
       after edge 1 and before edge 3, when the core has sampled the request but not yet taken the check bits, runs
       a test without compare check (0x02 and 0x5475 with good memories). A reset after edge 3 runs the test with the
       check bits written. These edges hold without metastable samples. Otherwise each may come one edge later, and
       a reset close to the take can leave the test with any mix of the written check bits and 0. The fail bits of a
       test on good memories show which bits it took
   * - start written while MBIST_STATUS shows ``busy``
     - the write is ignored
   * - start that reaches the core while a test waits or runs (possible only after a ring reset)
     - answered without a test. MBIST_CONTROL reads the value written until the answer and then its check bits (a
       start written as 0x3F reads 0x3F, then 0x3E), and once the answer's push shows ``busy`` a further write is
       ignored. MBIST_STATUS shows ``busy`` until the running test ends, then its ``done``, fail bits and signature,
       which follow the check bits taken at that test's own start, not those that MBIST_CONTROL reads
   * - ``fe_sof`` while a test waits or runs
     - ignored, as in section Frames
   * - ring read of MBIST_STATUS or the signature and a status push
     - the read returns the old or the new snapshot, never a mix; a signature read in two bytes is consistent once
       ``done`` is set, because nothing changes it until the next take

Resets
------

*Core reset alone* (``rst_n`` low while ``ring_rst_n`` stays high). The frame state, buffer pointers, estimates,
trellis, traceback, FIFO and counters are cleared. ``m_axis_tvalid`` and ``fe_tent_valid`` are low from the cycle after
``rst_n`` falls until new output is ready. An open AXI4-Stream packet is abandoned; the receiver shares ARESETn and is
reset with it. ``fe_valid`` is ignored during the reset, and ``fe_sof`` is ignored after it until the first settings
pull has completed, about 60 cycles after ``rst_n`` rises. The pull waits 31 cycles after the reset before it starts,
so that a request still in the ring side's synchroniser from before the reset has been seen and answered. The ring
node keeps forwarding and serving, and the register bank keeps its contents. The counters and the quality registers
are cleared in the core, and the ring side reads the values of the last push until the core pushes zeros after its
reset. A status push in flight when ``rst_n`` falls may complete or be lost. That push waits 31 cycles after the reset, as the pull does, and its request rises 35
``clk`` cycles after ``rst_n`` rises (36 if the reset synchroniser's first sample is metastable), so QFRAME reads 0
from at most 36 ``clk`` + 4 ``ring_clk`` cycles after ``rst_n`` rises until an estimate sets bit 7 again. An estimate
that has not completed when ``rst_n`` falls is lost.

*Ring reset alone* (``ring_rst_n`` low while ``rst_n`` stays high). The register bank returns to its reset values, the
status registers read 0 and the ring outputs are held idle. The core keeps its settings and keeps running. Its next pull
after the ring leaves reset fetches the reset values, unless they have been written again. A pull in flight when the
ring reset asserts ends in one of two ways. If the core has already seen the acknowledge, it takes the holding flops,
which the reset does not clear, so it gets the settings from before the reset. Otherwise the pull completes after the
ring leaves reset, with the register bank's values at that time.

*Both resets.* Each domain behaves as above, and the core's first pull completes after the ring leaves reset.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - ring write and settings pull on one register
     - the pull returns the holding flops, copied one ``ring_clk`` cycle before the acknowledge; the write applies to the next pull
   * - ring read of a counter and a status push
     - the read returns the old or the new snapshot, never a mix
   * - ring read of a quality register and a status push
     - the read returns the old or the new snapshot, never a mix; QFRAME read before and after the other four shows whether they came from one estimate
   * - estimate completes while a push is in flight
     - the quality registers travel in the next push, with every counter change since the copy
   * - estimate completes and a counter changes in one cycle
     - both travel in the same push
   * - ring read of a quality register and a core reset
     - the read returns the last push until the core's first push after the reset, then 0
   * - ring read of a quality register and a ring reset
     - nothing is served during the reset; after it the read returns 0 until a push reaches the ring side
   * - estimate running and a core reset
     - the estimate is lost and the quality registers are cleared in the core
   * - lost pilot block (``fe_sof`` with word 1 to 47, or the words stopping before word 47)
     - the quality registers keep the last estimate, and the lost frame's number is skipped
   * - arriving word and a read of the same block buffer
     - the write takes the port; the read waits a cycle
   * - arriving word and a read of the pilot RAM
     - the write takes the port; chan_est goes before the combiner
   * - FIFO with fewer than 32 free entries at a block start
     - the whole block is dropped and counted
   * - ``m_axis_tready`` falls while a byte is offered
     - the byte stays offered and unchanged
   * - ``fe_sof`` and a pending settings pull
     - the frame takes the settings held before the pull
