gorizia-mlsd specification
==========================

gorizia-mlsd detects quaternary multi-h CPM with a 3RC pulse, received on two antennas. Modulation indices 4/16 and
5/16 alternate from symbol to symbol. A frame is a 24-symbol pilot block followed by 128 data symbols, sampled twice a
symbol. The block estimates each antenna's gain and the 2x2 noise covariance from the pilot block, combines the two
antennas with weights interpolated between the estimates of the pilot blocks on either side of a data block, and
detects the combined samples with a reduced 64-state trellis. Decoded symbols leave as bytes on an AXI4-Stream port.
Tentative decisions go back to the front end for its decision-directed carrier loop.

The block is one flat level, ``mlsd``, with top module ``mlsd`` and the parameter ``LANES``. Ports, registers and the
configuration ring are specified in *gorizia-mlsd interface*. This document specifies the arithmetic exactly, because the
reference model (``model/``) and the RTL must agree bit for bit, and then the units, memories, clocking, floorplan and
test structures.

Notation
--------

All arithmetic is on integers. ``x >> s`` is an arithmetic shift right, which rounds towards minus infinity.
``sat_N(x)`` clamps ``x`` to the range of an ``N``-bit two's-complement number. ``round_N(x, t)`` divides by ``2^t``
and rounds to nearest with ties away from zero, then saturates to ``N`` bits::

    round_N(x, 0) = sat_N(x)
    round_N(x, t) = sat_N( sign(x) * ((|x| + 2^(t-1)) >> t) )       for t > 0

``bitlen(x)`` of a non-negative ``x`` is the number of bits needed to write it (``bitlen(0) = 0``,
``bitlen(2^15) = 16``). Complex values are pairs ``(re, im)`` and every operation on them is written out below. A
conjugate product ``a * conj(b)`` is ``(a.re*b.re + a.im*b.im, a.im*b.re - a.re*b.im)``.

Constants come from ``model/constants.py``, which also generates ``rtl/mlsd_pkg.sv``. Reference samples are rounded
to nearest with ties away from zero.

Frame and rates
---------------

A word is one sample instant of both antennas, carried by ``fe_sample`` as antenna 0 I (bits 11:0), antenna 0 Q,
antenna 1 I and antenna 1 Q (bits 47:36), each a 12-bit two's-complement number. Word ``m`` of a frame lies in
symbol ``m >> 1`` at offset ``(m & 1) * T/2``. Words 0 to 47 form the pilot block and words 48 to 303 the data
block, so data symbol ``n`` (0 to 127) is frame symbol ``24 + n`` and uses words ``48 + 2n`` and ``49 + 2n``.

The core clock is six times the 23 Msample/s word rate, so words nominally arrive every six cycles. The front end may
deliver a word at most once in five cycles. A frame therefore lasts at least 1520 cycles and nominally 1824.

With ``LANES`` lanes in groups of four, a trellis step takes ``64 / LANES + 2`` cycles: 10 at 8 lanes, 8 at 12 lanes
rounded up to whole butterflies (``ceil(16 / (LANES/4)) + 2``), 6 at 16 lanes. ``LANES`` must be 8, 12 or 16, and
elaboration fails for any other value. A block is 128 data steps plus the two tail steps described under Trellis, so
detection takes 1300 cycles at 8 lanes. At the fastest word rate the budget of one frame is:

=================================================  ========
item                                               cycles
=================================================  ========
frame at one word in five cycles                   1520
estimate after the last pilot word, at most        120
combiner start-up (estimates, alignment, scale)    about 64
detection of one block (130 steps of 10 cycles)    1300
last step to last decoded symbol (flush)           about 140
=================================================  ========

Detection of block ``k`` starts once the estimate of frame ``k+1`` is done, at most 120 cycles after the pilot block
of frame ``k+1`` ends. Its first step follows the combiner's start-up, and its last data word is read about 1460
cycles after that pilot block. The data block of frame ``k+2`` begins 1520 cycles after it, so the buffer of block
``k`` has been read before frame ``k+2`` writes it. The flush ends about 1620 cycles after the pilot block, before the
next detection can start at 1640. From one block's start to the next, the detector is busy for about 1500 of the
frame's 1520 cycles.

Signal model
------------

Symbols are written in the tilted form ``u`` in 0 to 3; the transmitted level is ``a = 2u - 3``. Frame symbol ``i``
(the pilot block's first symbol is ``i = 0``) has modulation index ``h_i = k_i / 16`` with::

    k_i = 4   if (i + h_first) is even
    k_i = 5   otherwise

where ``h_first`` is a setting of the frame (*gorizia-mlsd interface*, register CONTROL). The 3RC phase pulse is::

    q(t) = t / 6 - sin(2 pi t / 3) / (4 pi)    for 0 <= t <= 3 (t in symbol periods), 0 before, 1/2 after

The samples arrive in the tilted-phase frame, so that the phase of the noiseless signal at time ``t`` is, in
sixteenths of a turn::

    psi(t) = sum_i 2 k_i u_i q(t - i)

The front end removes the data-independent part of the physical phase before the block. A symbol's contribution is
complete three symbols after it starts.

The pilot block is the fixed sequence ``PILOT`` of ``model/constants.py``::

    1 3 0 2 2 0 3 1 0 1 3 3 2 1 0 0 3 2 1 2 0 3 1 2

Channel estimation
------------------

Only pilot words 4 to 47 enter the estimate, because words 0 to 3 still carry the tails of the previous frame's last
two data symbols. For these words the previous frame adds only a constant phase, which the gains absorb, so the
pilot reference is taken from phase state 0::

    z[m] = round(127 * exp(j 2 pi psi_P(m/2) / 16))      m = 4..47

where ``psi_P`` is ``psi`` of the pilot symbols alone. There are two tables, one for each value of ``h_first``.
``E`` is the sum of ``z.re^2 + z.im^2`` over the 44 words, and ``c = round(2^34 / E)`` (24216 for ``h_first = 0``,
24218 for ``h_first = 1``).

Pass 1 runs while the pilot words arrive. For each antenna ``a`` it accumulates exactly::

    G_a = sum_{m=4..47} r_a[m] * conj(z[m])
    h_a = sat_16( G_a * c >> 24 )              each part separately

so that ``h_a`` is the antenna's gain in units of the sample LSB, times 1024.

Pass 2 reads the 44 words again from the pilot RAM, one word a cycle, and forms the residuals and the covariance::

    p_a[m] = ( (h_a.re*z.re - h_a.im*z.im) >> 10 , (h_a.re*z.im + h_a.im*z.re) >> 10 )
    e_a[m] = sat_12( r_a[m] - p_a[m] )         each part separately
    R00 = 64 + sum (e_0.re^2 + e_0.im^2)
    R11 = 64 + sum (e_1.re^2 + e_1.im^2)
    R01 = sum e_0 * conj(e_1)

The constant 64 loads the diagonal by about one LSB squared per word, so that a noise-free pilot still gives a
usable covariance. The covariance is normalised by one power of two::

    sR  = max(0, bitlen(max(R00, R11)) - 15)
    S00 = R00 >> sR      S11 = R11 >> sR      S01 = R01 >> sR (each part)

The weights are the adjugate of the covariance times the gains. The determinant is left out, since it scales every
metric of a block alike::

    v_0 = S11 * h_0 - S01 * h_1
    v_1 = S00 * h_1 - conj(S01) * h_0

Written out, ``S01 * h_1 = (S01.re*h_1.re - S01.im*h_1.im, S01.re*h_1.im + S01.im*h_1.re)`` and
``conj(S01) * h_0 = (S01.re*h_0.re + S01.im*h_0.im, S01.re*h_0.im - S01.im*h_0.re)``. The weights are then normalised
to 11 bits with their own exponent::

    M  = largest magnitude of the four parts of v_0 and v_1
    sw = max(0, bitlen(M) - 10)
    w_a = v_a >> sw                 each part, so |w_a parts| <= 1024

The estimate of a frame is ``(h_0, h_1, w_0, w_1, sw)``. It must be complete within 120 cycles of the last pilot word.

*Antenna quality.* From release 1.2, when an estimate completes the estimator also captures the frame's antenna
quality, which registers QFRAME to NOISE1 show (*gorizia-mlsd interface*, section Registers). The gain magnitude of
antenna ``a`` is taken from the saturated gains, with the smaller part halved and rounded down::

    |h_a| = max(|h_a.re|, |h_a.im|) + (min(|h_a.re|, |h_a.im|) >> 1)
    SIGNALa = code(|h_a|)
    NOISEa  = code(R_aa)

``R_aa`` is ``R00`` or ``R11`` above, with its diagonal loading of 64 and before the normalisation by ``sR``.
``code`` is the log code given with the registers. QFRAME holds 1 in bit 7 and the frame number of the estimated pilot
block, modulo 128, in bits 6:0.

Combiner
--------

Block ``k`` lies between the pilot blocks of frames ``k`` and ``k+1``. Its weights are those two estimates,
written ``(hA, wA, sA)`` and ``(hB, wB, sB)``.

*Alignment.* Frame ``k+1``'s pilot reference starts again from phase state 0, so its gains carry the phase that block
``k``'s data added, a multiple of 1/16 turn. The rotation is found from the gains, which do not depend on the noise
covariance::

    g   = sum_a conj(hA_a) * hB_a       = sum_a (hA.re*hB.re + hA.im*hB.im , hA.re*hB.im - hA.im*hB.re)
    g'  = g >> 12                        each part
    j*  = the j in 0..15 with the largest  g'.re * C16[j] + g'.im * S16[j],  ties to the lowest j
    wB' = ( (wB.re*C16[j*] + wB.im*S16[j*]) >> 6 , (wB.im*C16[j*] - wB.re*S16[j*]) >> 6 )

``C16[j]`` and ``S16[j]`` are ``round(64 cos(2 pi j/16))`` and ``round(64 sin(2 pi j/16))``. The choice is right
while the channel turns by less than 1/32 turn between two pilot blocks.

*Common exponent.* ``s = max(sA, sB)``, or ``s = sA`` for a block detected alone (no next pilot block). The first
endpoint is ``A = wA >> min(s - sA, 15)`` and the second is ``B = wB' >> min(s - sB, 15)``, each part. If the block is
detected alone, or interpolation is off (register CONTROL), ``B = A``. ``D = B - A``.

*Interpolation.* The weight of data symbol ``n``, for ``n`` = 0 to 129, is::

    f_n = ((n + 12) * 431) >> 6
    w_n = A + ((D * f_n) >> 10)        each part

The fraction ``f_n / 1024`` approximates ``(n + 12) / 152``, the distance from the middle of one pilot block to the
middle of the next.

*Scale.* One power of two serves the whole block, and it is taken from the endpoint that combines to the larger
signal, so that no weight of the block drives the branch metrics into saturation::

    dA = sum_a (A_a.re * hA_a.re + A_a.im * hA_a.im)
    dB = (sum_a (wB_a.re * hB_a.re + wB_a.im * hB_a.im)) >> min(s - sB, 15)
    d  = max(dA, dB), or d = dA where B = A (a block detected alone, or interpolation off)
    t  = clamp(bitlen(max(d, 0)) - 11 + scale_adj, 0, 15)

``dB`` is the second endpoint's counterpart of ``dA``: it is taken from frame ``k+1``'s own weights and gains, before
the alignment, because the rotation by ``j*`` turns the weights and the channel that they meet alike. The adjugate
weights carry each pilot block's determinant, so ``B`` is often 1.3 to 2 times ``A`` in a channel that does not
change. ``scale_adj`` is a signed setting of the frame (register SCALE). The combined signal of weight ``w`` has the
amplitude ``d_w * 127 / 1024 / 2^t``, where ``d_w`` is the weight's product with the channel, so with ``scale_adj =
0`` the larger endpoint combines to an amplitude from 127 to 254 and the smaller one to no more. The best
correlation ``C'`` is about half the amplitude, at most 127, which leaves a factor of two below the branch metrics'
9-bit limit for noise and for a change of the channel within the block. Between the endpoints the weights move in a
straight line, so in a channel that holds still the amplitude lies between the endpoints' amplitudes. Each
``scale_adj`` step of -1 doubles the amplitude, so from ``scale_adj = -1`` the best branch metrics can saturate.

*Combining.* Word ``m`` of the block (``m`` = 0 to 255, data words 48 to 303 of the frame; ``m`` = 256 to 259 are
the next frame's pilot words 0 to 3) belongs to symbol ``n = m >> 1``::

    y.re = sum_a (w_n,a.re * r_a.re + w_n,a.im * r_a.im)
    y.im = sum_a (w_n,a.re * r_a.im - w_n,a.im * r_a.re)
    x    = ( round_12(y.re, t), round_12(y.im, t) )

Correlator and branch metrics
-----------------------------

Step ``n`` of a block uses the combined samples ``x0 = x[2n]`` and ``x1 = x[2n+1]``. Its table parity is
``P = (n + h_first) mod 2``, so that ``k_n = 4 + P`` and ``k_(n-1) = 5 - P``. The reference waveforms are, for
sample ``s`` in {0, 1} at ``tau = s/2``, predecessor symbol ``a`` and current symbol ``b``::

    phi = 2 k_(n-1) a q(tau + 1) + 2 k_n b q(tau) + 1.5 k_n (2 q(tau + 2) - 1)      (sixteenths)
    ref[P][s][a][b] = round(127 * exp(j 2 pi phi / 16))

The last term is the mean of the symbol two back, whose remaining tail the reduced trellis does not track.
``ref[P][0][a][b]`` does not depend on ``b``, because ``q(0) = 0``. The 16 correlations of a step are::

    C[a][b]  = x0 * conj(ref[P][0][a][b]) + x1 * conj(ref[P][1][a][b])
    C'[a][b] = C[a][b] >> 9            each part; |C'| parts stay within 12 bits

The branch metric from predecessor ``(p, a)`` to successor ``(q, b)`` rotates the correlation by the predecessor's
phase and saturates::

    bm = sat_9( (C'.re * C16[p] + C'.im * S16[p]) >> 6 )

Trellis
-------

*States.* A state is ``(p, u)``: the phase ``p`` in sixteenths, 0 to 15, and the last symbol ``u``. It is numbered
``4p + u``. Step ``n`` of a block detects frame symbol ``i = 24 + n``, and ``k_n`` stands for ``k_(24+n)``, which is
``4 + P``. Before the step the state is ``(sum_{i' <= i-2} k_i' u_i' mod 16, u_(i-1))``, so the symbol two back
counts in full. Step ``n`` with symbol ``b`` leads from ``(p, u)`` to ``(p + k_(n-1) u mod 16, b)``.

*Butterflies.* Butterfly ``q`` (0 to 15) reads the four predecessors ``(q - k_(n-1) u mod 16, u)``, ``u`` = 0 to 3,
and writes the four successors ``(q, b)``, ``b`` = 0 to 3. A group of four lanes computes one butterfly a cycle, lane
``b`` of the group producing successor ``(q, b)``.

*Add-compare-select.* For successor ``(q, b)`` and each ``u``::

    s_u = (pm(q - k_(n-1) u, u) + bm_u) mod 4096            bm_u sign-extended

Path metrics are 12-bit and wrap. ``diff(x)`` is ``x mod 4096`` read as a 12-bit signed number. ``s_i`` beats
``s_j`` for ``i < j`` when ``diff(s_i - s_j) >= 0``, so a tie goes to the lower predecessor symbol. The six
comparisons run in parallel. The survivor ``u*`` is the lowest ``u`` that wins all three of its comparisons, or 3 if none does; the comparisons
are always consistent while the spread is below 2048. The new metric is ``s_u*`` and the decision is ``u*``.

*Spread.* Branch metrics lie in -256 to 255, and any state reaches any other in three steps, so the spread of the
path metrics stays below 3 x 511 = 1533, within the 2047 that modulo comparison allows.

*Start.* At a block's start the state before data symbol 0 is known from the pilot block: ``START_STATE`` (42 for
``h_first = 0``, 34 for ``h_first = 1``). It starts at 0, and every other state at -512 (3584).

*Tail steps.* A block that has a next pilot block runs two more steps, 128 and 129, on that block's words 0 to 3,
which carry the last data symbols' tails. Their symbols are the known pilot symbols ``PILOT[0] = 1`` and
``PILOT[1] = 3``. Step 128 runs as any other. Step 129 forces the decision of every successor to ``u* = PILOT[0]``, and its new
metric is ``s_u*`` of that predecessor. The final best state is sought only among the states with ``u = PILOT[1]``. A block detected alone has no tail
steps and ends after step 127 with an unrestricted best state.

*Path-metric register file.* The 64 metrics are held in flops, in the entries of ``pm_regfile``. Each butterfly
writes its new metrics into the four entries that it read, so the map from state to entry moves. The map is kept as
four offsets ``o(u)``, one for each last symbol::

    entry(p, u)  = 4 * ((p - o(u)) mod 16) + u
    o(u) = 0 at the block's start;  after step n:  o(b) = o(b) + k_(n-1) b mod 16

so successor ``(q, b)`` takes the entry of predecessor ``(q - k_(n-1) b, b)``. A group's read port ``u`` reads
predecessor ``u`` and its write port ``b`` writes successor ``(q, b)``. Each port's address is a full entry number,
0 to 63. Entries ``4i + u`` form bank ``u``, and since the map never moves a state to another bank, read port ``u``
and write port ``u`` of every group only ever address bank ``u``. Each read port is therefore a 16-to-1 multiplexer
of 12 bits, and assertions check the bank bits of every address and that no two write ports hit one entry in a
cycle.

At a block's start no initial values are written. During step 0 the read ports return 0 for ``START_STATE`` and
3584 for every other state, which the first step's writes then replace.

*Shared rotations.* Phase ``p + 8`` rotates a correlation
to the negative of phase ``p``. The array issues butterflies ``q`` and ``q + 8`` in the same cycle, in two groups, and
one rotation of each ``C'[u][b]`` serves both, so the rotations sit in ``acs_array`` and the lanes hold only the
branch-metric registers and the add-compare-select. At 12 lanes the third group runs butterflies 6, 7, 14 and 15
without a partner. Because the issue order does not follow state numbers, ``best_state`` breaks ties by state number.

*Pipeline.* A step is taken in cycle ``T`` and issues butterfly ``i`` (0 to ``ISSUES - 1``, where ``ISSUES`` is
``ceil(16 / (LANES/4))``) in cycle ``T + i``:

==============  ==============================================================================================
cycle           work
==============  ==============================================================================================
``T + i``       predecessor phases registered, one copy for each rotation
``T + i + 1``   rotation factors looked up and the rotated sums registered (19 bits); read rows registered
``T + i + 2``   16-to-1 read ports into the read registers; saturation and the ``q + 8`` sign give the
                branch-metric registers
``T + i + 3``   add-compare-select, one cycle, into the new-metric and decision registers
``T + i + 4``   write into the register file
==============  ==============================================================================================

The next step is taken at ``T + ISSUES + 2``, so a step takes 10, 8 or 6 cycles, and its first read comes one cycle
after the last write of the step before. A new metric reaches its first read three cycles after it was registered.

*Correlator pipeline.* A transfer accepted in cycle ``A`` registers each phase's sample and references in the cycle
before its products, forms the heads at ``A + 1`` and the rows at ``A + 2`` to ``A + 5``, and the rows shift into the
back buffer, which is full at the end of ``A + 5``. Each product column has its own copy of the sample, to keep the
sample's fan-out short.

*Tentative decisions.* The best state's phase is a good
tentative phase, but its last symbol is decided from samples where that symbol's pulse has barely begun
(``q(0) = 0``, ``q(1/2) = 0.014``), so the tentative symbol is mostly a guess; it is given for completeness. At high
signal-to-noise ratio the model's tentative phases are right in 123 to 128 of 128 steps and its tentative symbols in
about a third.

*Best state.* Over each step's 64 new metrics, the best state is the one whose metric beats every other by
``diff(m_i - m_j) > 0``, with ties to the lower state number. It is found as a running maximum while the lanes
produce the metrics. Its phase and symbol are the tentative decision of the step.

Traceback
---------

The decision vector of a step holds two bits for each state, ``u*`` of state ``s`` in bits ``2s+1:2s``. Bits 63:0
(states 0 to 31) go to ``u_dec_ram0`` and bits 127:64 to ``u_dec_ram1``, at the address of the step number ``n``
(0 to 129). Going back from the state ``(q, b)`` after step ``j`` with decision ``d``, the state before step ``j``
is ``(q - k_(j-1) d mod 16, d)``, and the symbol of step ``j`` is ``b``.

The traceback is one-pointer, with K = 4 blocks of 16 steps and a depth of 48, as in *Design and Implementation of a
Space-Time Trellis Decoder* (section 3.3.2, One-Pointer Trace-Back). After steps 63, 79, 95 and 111 have been
written, a pass starts at that step's best state, traces back 48 steps and decodes the next 16, which yields symbols
0-15, 16-31, 32-47 and 48-63 in reverse order. Each pass reads 64 decision vectors during the next 16 steps, four
reads a step.

The flush starts once the last step is written and the last regular pass is done. One trace from the final best
state reads steps 129 down to 64 (127 down to 64 for a block detected alone), saves the states after steps 127, 111
and 95, and decodes symbols 79 down to 64 on its way. Three 16-step traces then decode 95-80, 111-96 and 127-112 from
the saved states: 114 reads in all (112 alone). A 16-entry buffer reverses each group of 16, so symbols leave in
order 0 to 127.

Output stream
-------------

Four symbols make a byte, the first in bits 1:0, so byte ``j`` is ``{u_(4j+3), u_(4j+2), u_(4j+1), u_(4j)}``. A
block gives 32 bytes, and ``m_axis_tlast`` marks the 32nd. The 64-byte FIFO admits a block whole or not at all: when
the block's first symbol arrives and fewer than 32 entries are free, the whole block is dropped and counted
(register FIFO_DROPS). Backpressure on ``m_axis_tready`` never stalls detection.

Frames, settings and errors
---------------------------

The frame rules, settings and counters are given in *gorizia-mlsd interface*. In short: an accepted ``fe_sof`` starts a
frame; the settings held by the core at that moment travel with the frame and apply to its pilot estimate and its
data block; the block is detected once the next frame's estimate is ready; a frame whose next ``fe_sof`` does not come
in time has its block detected alone; an early or extra ``fe_sof`` abandons the frame being received.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - function
   * - ``fe_port``
     - input flops at the west pins; output flops of the tentative decisions
   * - ``frame_ctl``
     - word counting from ``fe_sof``, frame rules, steering to the pilot RAM and the block buffers, port arbitration of those RAMs, start of estimation and detection, frame counters
   * - ``chan_est``
     - pass 1 on arriving pilot words, pass 2 from the pilot RAM, covariance, adjugate, estimate write, capture of
       the antenna quality
   * - ``combiner``
     - reads the two estimates, aligns and interpolates the weights, reads the block buffer and the tail words, combines and rounds
   * - ``bmu_corr``
     - 16 correlations per step, double-buffered
   * - ``acs_array``
     - step control, entry map, shared rotations, ``LANES`` instances of ``acs_lane``, ``pm_regfile`` and
       ``best_state``
   * - ``acs_lane``
     - branch-metric registers and the add-compare-select of one successor
   * - ``pm_regfile``
     - 64 x 12-bit flops in four banks, ``LANES`` read ports of 16 to 1 and ``LANES`` write ports
   * - ``best_state``
     - running modulo maximum of a step's metrics and the tentative decision
   * - ``traceback``
     - decision writes, passes and flush, symbol reversal
   * - ``axis_out``
     - byte packing, 64-byte FIFO with block admission, AXI4-Stream master with skid buffer
   * - ``ring_node``
     - configuration ring protocol and register bank on ``ring_clk``
   * - ``cfg_sync``
     - settings pull, and status push of the counters and the antenna quality, between the clocks by four-phase
       handshakes
   * - ``mbist_ctl``, ``mbist_compare``
     - memory self-test from release 1.5: control and the March sequencer in the core, and one compare station
       beside each memory wrapper
   * - wrappers
     - ``sram_256x48``, ``sram_64x64``, ``sram_256x64``, ``clock_gate``, ``sync_2ff``, ``reset_sync``: the only modules that name kit cells

The unit boundaries are specified in `Unit interfaces`_ below.

Memories
--------

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - words x bits
     - use
   * - ``u_blk_ram0``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 256 x 48
     - data block buffer, ping-pong
   * - ``u_blk_ram1``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 256 x 48
     - data block buffer, ping-pong
   * - ``u_pilot_ram``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 64 x 64
     - pilot words, tail words and estimates
   * - ``u_dec_ram0``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64
     - decisions of states 0 to 31
   * - ``u_dec_ram1``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 256 x 64
     - decisions of states 32 to 63

Every wrapper registers the macro's inputs in flops beside it and captures ``A_DOUT`` in flops beside it, because
the read access is 5.3 ns at the slow corner and the inputs need up to 1.13 ns of hold there. A request presented in
cycle ``t`` is registered at the end of ``t``, the macro is clocked at the end of ``t+1``, and its read data is
registered at the end of ``t+2`` and usable in cycle ``t+3``. A write and a read in one cycle cannot occur, since each
macro has one port and one owner that arbitrates it. ``A_BM`` is tied high and ``A_DLY`` high. Up to release 1.4 the
BIST pins are tied low; from release 1.5 the self-test's sequencer drives them (`Release 1.5`_).

The block buffers alternate between kept frames: a frame whose block is dropped leaves the next frame in the same
buffer. A write of an arriving word always takes the port. The pilot RAM holds:

============================  ======================================================================
address                       content
============================  ======================================================================
4 to 47                       pilot words 4 to 47 of the frame being received
48 + 8s + i, i = 0..3         pilot words 0 to 3 of the last frame of slot ``s`` (tail words)
52 + 8s                       ``h_0.re, h_0.im, h_1.re, h_1.im``, 16 bits each from bit 0
53 + 8s                       ``w_0.re, w_0.im, w_1.re, w_1.im``, 12 bits each from bit 0, ``sw`` in 52:48
============================  ======================================================================

A frame never takes a slot whose tail words or estimate a block that waits or is being detected still needs. A
frame's slot serves a block if its data block is complete, since its own block is then detected with it as the first
endpoint, or if a block waited for its pilot block when its pilot word 47 came, since that block is then detected with
it as the second endpoint. The next accepted frame takes the other slot after a frame whose slot serves a block, and
the same slot after any other frame: one whose pilot block was lost (``fe_sof`` with word 1 to 47, or words stopping
before word 47), or one abandoned after its pilot block while no block waited for it. A block's second endpoint is
therefore always in the slot other than its first, and the slots of a waiting block are taken again only after the
block has read them:

- its first endpoint's slot at the earliest by the frame after the second endpoint, which starts at the earliest
  with the second endpoint's word 48. That frame writes its tail words at once, which no block reads, since a block reads only its second endpoint's tail words, and
  its estimate more than 270 cycles later, after 47 words five cycles apart and pass 2. The block has then read both
  estimates, since it starts at most about 125 cycles after the second endpoint's pilot block (see `Frame and
  rates`_);
- its second endpoint's slot at the earliest 1520 cycles after the second endpoint's pilot block, since the frame
  before the one that takes it serves a block itself and so has a complete data block or follows a complete frame.
  The block has then read the tail words at step 128, about 1480 cycles after that pilot block.

Assertions in ``frame_ctl`` check that no tail word or estimate is written into a slot that a block still needs: the
second endpoint's tail words from its pilot word 47 until the combiner has finished the block, and each endpoint's
estimate, once written, until the combiner has read it.

The block buffer toggles at an accepted ``fe_sof`` unless the previous frame was dropped. The upper 16 bits of pilot
and tail words are written as zero. The combiner reads both estimates when a block starts and the tail words when it
reaches step 128.

A ``fe_sof`` on word 48 starts the next frame while the estimate of the previous one is still running: its pilot
words 4 and up arrive from about 25 cycles after ``est_start``. ``chan_est`` therefore takes new pilot words for
pass 1 while pass 2 of the previous frame runs, and pass 2 reads each address before the next frame's word of that
address can overwrite it.

Floorplan
---------

*Outline.* The block is a rectangle 1.4 times as wide as it is tall, at 50% utilisation, counted as the area of the
standard cells and the memories over the core. The outline was fixed at RTL freeze from measured areas:

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
     - source
   * - standard cells after synthesis (eight lanes, with the synthesis margin)
     - 932,594
     - 67,419 cells, ``runs/synthesis_margin.rst``
   * - standard cells after placement (scan flops, repair)
     - 1,074,500
     - placed run 17
   * - standard cells after routing (clock tree 2.9%, hold delay 1.1%), planned
     - 1,118,000
     - ``runs/utilisation.rst``
   * - five memories
     - 378,550
     - the kit's LEF
   * - core at 50%
     - 2,993,100
     -

The die height ``H`` solves ``(1.4 H - 2 x0) (H - 2 y0) = 2,993,100 um2`` with margins ``x0 = 20.16`` um and
``y0 = 22.68`` um (the first multiples of the site width and row height above 20 um), on the site and row grid. The
die is 2100.96 x 1500.66 um (1.4000:1) and the core 2060.64 x 1455.30 um (3.00 mm2).

*Memories.* Data flows from west to east. ``u_blk_ram0`` lies in the south-west corner on the core's edge (MX, pins
up) and ``u_blk_ram1`` above it (R0, pins down), so that their pins face each other across an 80 um channel that holds
their interface flops; ``u_dec_ram0`` and ``u_dec_ram1`` are stacked the same way in the south-east corner, and
placement draws the traceback to them. ``u_pilot_ram`` lies on the north-west corner (R0, pins down). Every memory has
a 10 um keep-out. The south gap between the two stacks carries ``clk``, the resets and the scan pins.

*Register file and lanes.* ``pm_regfile`` is one rectangular region, 276 x 552 um, twice as tall as it is wide and
filled to 60%, near the centre of the core. Group 0's four lanes lie in a region against its west side and group 1's
in a region against its east side (98 and 94 um wide), each with its group's best-state registers, so that every read
port and write port runs across one side of the region. The correlator, the rotations and the rest of the array are
left to placement, which puts them around the regions.

*Pins.* The ``fe_*`` pins lie on the west edge within 250 um of mid-height, the ``m_axis_*`` pins on the east edge
within 100 um of mid-height, the ring pins on the east half of the north edge over ``ring_node`` and ``cfg_sync``,
and ``clk``, the resets and the scan pins on the south edge between the memory stacks. Pins are on Metal2 and Metal3.

*Power grid.* Metal1 rails (0.44 um) under every row join the TopMetal1 straps (4 um wide, 75.6 um pitch, the nets
alternating), which are the block's supply pins, by via stacks. Metal5 straps (1 um) run across the core, one of each
net in every TopMetal1 pitch, centred on a row so that they leave the rails' via stacks free. Over each memory, Metal5
straps of 2 um at a 30 um pitch cross every Metal4 supply pin of the memory. Signals route on Metal2 to Metal5;
TopMetal2 is left to the chip's grid.

*Clock tree.* Both clocks enter on their pins (``clk`` in the south gap, ``ring_clk`` on the north edge). The tree is
built after placement with leaves of at most eight sinks, the kit's fanout limit, and a skew bound of 0.15 ns. Clock
gates with a test enable sit on the register file's rows, the lanes, the correlator and the estimator, and the tree
buffers below each gate within the same fanout limit. Release 1.0 hangs the memories on the register tree. Release
1.1 adds gates and fixed first-level buffers on the banks chosen under `Power`_, release 1.3 taps each memory's clock
ahead of its read registers (`Clock plan`_), and release 1.4 sizes the leaves by their load (`Release 1.4 clock
plan`_).

RTL freeze
----------

The RTL was frozen at commit 6f3ad57, the last commit that changed ``rtl/``, with the outline above. After the freeze
an RTL change needs a reason from a sign-off report, a review finding or a failing test, and coverage is part of
continuous integration.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - domain
   * - ``clk``
     - ``clk``
     - 7.246 ns (138 MHz), 6.25 ns (160 MHz) in release 1.3
     - everything but the ring node
   * - ``ring_clk``
     - ``ring_clk``
     - 28.571 ns (35 MHz), asynchronous
     - ``ring_node`` and the ring side of ``cfg_sync``

In scan shift both clocks run at 25 MHz. ``rst_n`` and ``ring_rst_n`` assert asynchronously and release through a
``reset_sync`` in their own domain, which ``scan_mode`` bypasses. Clock gates (``clock_gate``, with a test enable
tied to ``scan_en``) sit on the register file's rows, the lanes, the correlator and the estimator, and in release
1.1 on the banks chosen under `Power`_.

Test structures
---------------

Full scan with eight chains, stitched by location after placement. Chains 0 to 6 hold the ``clk`` flops in about
equal lengths and chain 7 holds the ``ring_clk`` flops. No chain ends on a synchroniser's first stage. ``scan_in``
and ``scan_out`` are declared in the RTL, with ``scan_out`` tied low there.

Power
-----

Release 1.0 (commit 02d6d4e) draws 59.1 mW in the sign-off power check, at the typical corner, on the ``workload``
bench run and the final netlist with its extracted parasitics. Its per-instance report divides this as follows:

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - power (mW)
   * - scan flops
     - 7,544
     - 27.3
   * - clock tree buffers (``buf_8``, ``buf_16``)
     - 1,364
     - 16.3
   * - logic
     -
     - 10.0
   * - memories
     - 5
     - 5.0
   * - clock gates and hold cells
     -
     - 0.5

A flop on an ungated clock takes about 5 uW, and one behind a gate 1.2 to 2.3 uW. The kit's fanout limit of 8 also
holds on clock nets, so about 1,080 buffers are the least that can reach 7,544 sinks. The lanes, the register file,
the correlator and the estimator are gated already. The ungated banks are:

.. list-table::
   :header-rows: 1

   * - unit
     - flops
     - power (mW)
   * - ``combiner``
     - 1,443
     - 7.6
   * - memory wrappers, interface registers
     - about 770
     - 4.2
   * - ``axis_out``
     - 567
     - 2.8
   * - ``cfg_sync``
     - 156
     - 0.7
   * - ``best_state``
     - 72
     -
   * - ``fe_port``
     - 62
     -
   * - lanes and register file, outside their gates
     - about 390
     -

Release 1.1 recovers clock power at the same footprint and function. Its outline, pins, supply straps, macro places,
``LANES`` = 8, clocks, modes, uncertainties, derates and function are those of release 1.0, and its LEF outline, pins
and supply shapes must equal release 1.0's (``make footprint-check``). The clock tree changes, so its Liberty,
constraints, insertion delays and reference-register arrivals are issued anew, and the integration notes list each of
them against release 1.0.

*Target.* The targets are measured on the same workload and corner as release 1.0, with every sign-off check passing:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 limit
     - aim
   * - sign-off power check, whole workload
     - 59.1 mW
     - at most 50.2 mW (15% below)
     - 47.3 mW (20% below)
   * - sign-off power check, steady-state window
     - ``runs/power_window.rst``
     - at least 15% below release 1.0
     - 20% below

The steady-state window leaves out reset, the first block's fill and the drain after the last input, which would
otherwise favour a gated design. It is set in ``signoff/mlsd_window.toml`` and is the same for both releases.

*Budget.* Before any RTL change, the load rate of every bank of eight or more flops is measured on the workload, and
the saving of each candidate bank is estimated from it: its flops' clock pins, its gate and first-level buffer, and
the branch of the tree below the gate that stops. The target is checked against this budget before a gate is added.
``make power-breakdown`` divides the sign-off power check's per-instance report by unit and by part, and
``runs/power_recovery.rst`` keeps the load rates, the budget and the breakdown before and after.

*Gating rules.* A bank whose load condition is false in most cycles is given a ``clock_gate``, with ``scan_en`` on its
test enable, and the gate is enabled by that bank's own load condition. A register that loads on another condition
gets a gate of its own or stays ungated. A wrapper's read register, for example, loads two cycles after the access and
cannot share the access's gate. The enable comes from flops or a short decode of flops, so that it settles before the
gate's latch closes at the slow corner, and placed timing reports the gating checks. Banks that load in most cycles
stay ungated:

- ``best_state``'s stages, which load every cycle or on every win, so that a gate per step would corrupt
  ``dec_best``;
- ``fe_port``;
- the combiner's stream registers, which load in five cycles of ten.

Registers on ``ring_clk``, such as ``cfg_sync``'s held settings, are gated on ``ring_clk`` or left ungated.

*Bank size.* A gate serves a bank of 16 to 64 flops. ``sg13g2_slgcp_1`` is the kit's only gate with a test enable, and
it cannot drive eight clock pins and their wire within the clock slew limit. Each gate therefore drives one
first-level buffer sized for its bank, which is fixed in the tree and never upsized to ``buf_16``. Gates and these
buffers are counted in the budget.

*Operands.* Where the budget shows products that toggle while they are unused, the multiplier operands are registers
that hold their value until the product is needed.

*Clock tree.* The tree is still built below the gates first and above them second. Its buffer sizes are chosen from a
record of clock power, skew, setup, hold and hold-buffer count on the gated netlist, with release 1.0's tree (0.270 ns
sign-off skew, 16.6 mW, 1,055 hold buffers) as the reference. Skew is traded against power only with that record. The
constraints' uncertainties and derates and the repair's hold margins are kept, and the hold margin is derived again
from a gated trial run. Memory-input flops are gated only where the record shows that the hold cells which the gate's
added clock delay costs at the macro inputs are fewer than the saving.

*Scan.* In shift, ``scan_en`` opens every gate through its test enable, so every chain shifts through its full traced
length as in release 1.0.

*Tests.* The testbench and its cases are locked and unchanged. Tests of the new enables are extra benches in new files
under ``tests/gating/``, which the sign-off run counts for coverage and mutants, and new survivors of the mutant draw
are answered there.

Release 1.2
-----------

Release 1.2 adds the antenna quality registers QFRAME, SIGNAL0, SIGNAL1, NOISE0 and NOISE1 and changes nothing else
that the ports show. It is an engineering change of release 1.1's layout. In its commit (9b8c7e7) ``rtl/`` and
``model/`` keep release 1.1, and ``eco/quality.patch`` holds the change, which the build applies to a copy of the
tree. The patch adds four clock gates and no clock. It keeps the name of every existing register, and the logic of
all but two.

.. list-table::
   :header-rows: 1

   * - registers
     - unit
     - flops
     - clock and load
     - reset
   * - ``frame_number_high``
     - ``frame_ctl``
     - 3
     - ``clk``, an accepted frame after frame number 15
     - ``rst_n``, to 7
   * - ``estimate_frame``
     - ``chan_est``
     - 7
     - ``clk``, ``est_start`` in idle
     - ``rst_n``
   * - ``magnitude0``, ``magnitude1``
     - ``chan_est``
     - 32
     - ``clk`` through gate ``u_magnitude_gate``, ``est_done``
     - ``rst_n``
   * - ``quality_load``
     - ``chan_est``
     - 1
     - ``clk``, every cycle (``est_done`` delayed by one)
     - ``rst_n``
   * - ``quality_frame``, ``quality_signal0``, ``quality_signal1``, ``quality_noise0``, ``quality_noise1``
     - ``chan_est``
     - 40
     - ``clk`` through gate ``u_quality_gate``, ``quality_load``
     - ``rst_n``
   * - ``hold_quality_frame``, ``hold_signal0``, ``hold_signal1``, ``hold_noise0``, ``hold_noise1``
     - ``cfg_sync``
     - 40
     - ``clk`` through gate ``u_quality_hold_gate``, ``push_copy``
     - none, as the other holding flops
   * - ``status_quality_frame``, ``status_signal0``, ``status_signal1``, ``status_noise0``, ``status_noise1``
     - ``cfg_sync``
     - 40
     - ``ring_clk`` through gate ``u_quality_status_gate``, the status registers' capture condition
     - ``ring_rst_n``

The four banks of 32 or 40 flops each stand behind a clock gate of their own, enabled by the bank's load condition,
with ``test_enable`` opening it in shift as every gate does. The other eleven new flops hold by their load enables on
the free-running ``clk``. On the free-running clocks the four banks and their clock buffers took 1.1 mW more by the
sign-off power check. The gain magnitudes are registered as
the estimate completes and the codes one cycle later, because a magnitude and its code together take more than one
period at the slow corner. The gains and ``R_aa`` hold until the next estimate starts, so the second step reads the
same estimate. From release 1.3 the magnitudes and bit lengths are formed earlier, while the weights are, so that the
load one cycle after ``est_done`` only shifts each value by its registered length. ``u_magnitude_gate`` loads the
larger part of each gain at ``NORM_COV``, with ``real_larger`` (2 flops), and adds half the smaller one at
``NORM_WEIGHT``. ``u_length_gate`` loads ``signal_length0``, ``signal_length1``, ``noise_length0`` and
``noise_length1`` (20 flops) in the first ``SHIFT`` cycle. The capture registers load at most once a frame, and the
holding and status copies once a push. Of the existing registers, ``push_dirty`` is also set by ``quality_load``, so
that a completed estimate is pushed as a counter change is, and ``ring_out_data`` reads the five new addresses.
``frame_number`` keeps its four bits, and ``frame_number_high`` extends it to the seven of QFRAME.

Release 1.3
-----------

Release 1.3 is a speed grade of release 1.2. Its core clock is 6.25 ns (160 MHz) in the functional mode, and its
function, ports, registers and cycle behaviour are those of release 1.2. At ten cycles a trellis step and one word in
five cycles at most, the block then detects up to 160 / 10 = 16 Msymbol/s, against 13.8 Msymbol/s at 138 MHz, and
this higher ceiling is the purpose of the grade. The cycle figures of `Frame and rates`_ are unchanged. At the
nominal six cycles a word the front end delivers 26.7 Msample/s.

Release 1.3 is implemented anew from synthesis and is not an engineering change. The quality registers of release
1.2 are part of ``rtl/`` and ``model/``, and no patch is applied. Releases 1.0, 1.1 and 1.2 are built from their own
commits (02d6d4e, 4c87997 and 9b8c7e7). Release 1.3 keeps release 1.0's outline, pins, pin order and supply straps
and is a physical drop-in for release 1.2, which ``make footprint-check`` holds. Its timing views are issued anew.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - ``clk`` period in ``func``
     - 7.246 ns (138 MHz)
     - 6.25 ns (160 MHz)
   * - ``clk`` uncertainty, setup / hold
     - 220 / 50 ps
     - 220 / 50 ps
   * - derates on cells and wires, early / late
     - 0.95 / 1.05
     - 0.95 / 1.05
   * - ``ring_clk`` period and setup uncertainty
     - 28.571 ns, 0.85 ns
     - 28.571 ns, 0.85 ns
   * - period of both clocks in ``shift``
     - 40 ns
     - 40 ns
   * - port budgets, ``fe_*``, ``m_axis_*``, ring
     - 4.71 ns, 3.26 ns, 14.3 ns
     - 4.71 ns, 3.26 ns, 14.3 ns
   * - ``clk`` time left to the block at the west edge, each direction
     - 2.54 ns (2.32 ns after uncertainty)
     - 1.54 ns (1.32 ns after uncertainty)
   * - ``LANES``, cycles a trellis step on the sustained workload
     - 8, at most 10
     - 8, at most 10
   * - throughput ceiling
     - 13.8 Msymbol/s
     - 16 Msymbol/s
   * - power on the sustained workload, typical corner
     - at most 42.5 mW
     - at most 51.0 mW
   * - utilisation in release 1.0's outline
     - 50 +- 2.5%
     - 50 +- 2.5%, which leaves at most 52.5%

Every other target is that of release 1.2. Hold must be met at both corners, and the targets for skew, static drop
(3% per rail), DRC and LVS without waiver, the kit's extra rules, full scan and clock gating, and the register-file
region and its read path are unchanged.

The locked limits keep the 138 MHz period and still bind, and the 6.25 ns period is a goal of release 1.3's own
sign-off configuration. Every other bound in the limits and in the constraints is in nanoseconds, so a layout that
passes at 6.25 ns also passes the 138 MHz limits. Each ``clk`` setup check, the ports' included, gains
7.246 - 6.25 = 0.996 ns at 138 MHz, and the hold, ``ring_clk`` and shift checks are the same at both periods.

The port budgets stay as they are in nanoseconds. At the west edge the front end takes 4.71 ns of the cycle, which
leaves the block 6.25 - 4.71 = 1.54 ns in each direction, and 1.54 - 0.22 = 1.32 ns after the setup uncertainty.
Because 4.71 ns is more than 65% of 6.25 ns (4.06 ns), a front end that keeps its share of the faster cycle still
fits the budget. The west flops already stand at their pins and are clocked at the mean insertion delay. In release
1.0 their paths took 1.39 ns (``fe_sample``) and 1.42 ns (``fe_tent_symbol[1]``), more than 1.32 ns, and about 0.45
ns of the input paths was hold delay at the first flops behind the pins. Hold there is repaired on the routed
extraction to what sign-off needs at the fast corner and no more, because every delay added there comes out of the
1.32 ns. The ``fe_tent_*`` output flops and their output buffers are sized for the 20 fF load by the flow's repair. Had
the outputs still missed, the ``fe_tent_*`` flops could have been clocked early as a designed offset (`Clock plan`_),
at the cost of output hold at the fast corner; release 1.3's outputs keep +0.30 ns of setup through the views, so
they are not.

The power limit follows from release 1.2, which draws 41.86 mW in the sign-off power check. At the same energy per
cycle, 160 MHz gives 41.86 x 160 / 138 = 48.5 mW, and the limit adds 5% to this, 50.96 mW rounded to 51.0 mW. The
energy per word therefore grows by at most 5%.

The targets check holds the area of the standard cells and the memories to 50 +- 2.5% of the 3.00 mm2 core.
Release 1.1 stands at 50.93% and release 1.2 at 52.39%. The quality logic and every sizing, buffering, offset and
hold cell of the grade must fit in the 52.5 - 50.93 = 1.57% of the core above release 1.1, about 47,000 um2.

``LANES`` stays 8, the add-compare-select takes one cycle, and a new metric reaches its first use within three
cycles, because these are architectural. Every port and register keeps its cycle behaviour, which the locked
testbench and the quality bench check.

*Quality codes.* The worst setup path of release 1.2 runs from ``u_chan_est.cov`` into the NOISE1 code and signed
off at +0.015 ns at 7.246 ns, which would be -0.98 ns at 6.25 ns. ``R00`` and ``R11`` are complete before the weights
``w = adj(R) g`` are formed, so in release 1.3 the bit lengths of ``R00``, ``R11`` and the gain magnitudes are
registered during those cycles. The capture registers still load one cycle after ``est_done``, as `Unit interfaces`_
states.

*RTL changes.* An RTL change for the grade needs a reason from the placed timing report at 6.25 ns. It must keep the
model bit-exact and the cycle behaviour of every port and register, and pass the locked testbench, the gated-bank
bench, the quality bench, the faults and the mutant draw.

Clock plan
~~~~~~~~~~

The grade keeps the clocks of `Clocks and resets`_ with the uncertainties above, and the tree is built as in release
1.1, below the gates first and above them second. Insertion delay and skew are those of the routed tree, as sign-off
and ``make clock-groups`` measure them, and are issued with the timing views. The sink groups are those of
``make clock-groups`` (``runs/clock_tree.rst``). Useful skew is allowed only as a designed offset of a sink group,
listed in this section with the offset, its reason and its hold cost at the fast corner. No other sink group may
leave the tree's balance. The grade has one designed offset.

.. list-table::
   :header-rows: 1

   * - sink group
     - offset
     - reason
     - hold cost at the fast corner
   * - the five memories' ``A_CLK``
     - each memory's clock is tapped on its own branch of the tree, on the net whose arrival comes closest to 0.3 ns
       ahead of the mean arrival of its read registers (``memory_clock_offset``); the branch offers steps of 0.1 to
       0.2 ns
     - a read takes 5.53 ns of the cycle at the slow corner, derated, which left the read registers' setup and the
       wire tens of picoseconds short with the clock at the registers' mean
     - none on the read paths, whose data reach the registers 1.6 ns or more after the memory's clock; the memory
       inputs gain hold by the same offset and keep over 3.5 ns of setup

The offsets that the routed layout gives, and the hold and setup slack of each memory's paths, are recorded with the
release (``runs/release_1_3.rst``).

Steady-state power window
~~~~~~~~~~~~~~~~~~~~~~~~~

The steady-state window runs from the cycle in which the testbench drives frame 2's ``fe_sof`` to the cycle in which
it drives frame 8's, and ``signoff/mlsd_window.toml`` gives it in nanoseconds for 7.246 ns a cycle
(``runs/power_window.rst``). At 6.25 ns those times would start inside frame 2 and end in the drain. The testbench's
set-up before the first word also waits on ``ring_clk``, so even the cycle numbers move with the period. The window
of release 1.3 is therefore derived again from the cycles that the testbench prints at 6.25 ns, over the same frames
2 to 8, and release 1.2 and release 1.3 are both recorded over those frames.

Fallback
~~~~~~~~

A trial synthesis and placement at 6.25 ns, with the quality logic in the RTL, is measured against the timing and
the utilisation window before any routing. If three well-founded attempts, each fixing a distinct cause found in the
paths, miss 160 MHz within the utilisation window, the grade is set at the shortest period that closes with every
other target met. A miss of the utilisation window at the trial placement counts as a miss of that attempt. The
period must not be longer than 6.667 ns (150 MHz), whose ceiling of 15 Msymbol/s is still above release 1.2's 13.8.
160 MHz then stays open with its best figure and the paths that limit it. If 150 MHz misses too, there is no new
grade, and release 1.2 remains the hand-off.

Release 1.4
-----------

Release 1.4 recovers clock power and cell area at the 160 MHz grade. Its RTL, synthesis netlist, constraints, port
budgets, outline, pins, pin order, supply straps and macro places are those of release 1.3 (commit 7e01015), and so
are the function and every cycle of it. The RTL is frozen; a change to it needs a failing test. What changes is the
clock trees and what follows from them: legalisation, hold repair, routing and the timing views. Release 1.4 is a
physical drop-in for release 1.3 with new timing views, which ``make footprint-check`` holds, and release 1.3 stays
buildable from its commit.

In release 1.3 the clock network draws 12.12 mW of the block's 47.73 mW. Its trees hold 1,339 buffers below and above
the 136 gates' first-level buffers, 1,053 of them ``sg13g2_buf_16`` (45.4 um2, 17 fF input). The leaves drive up to
eight clock pins of about 3 fF each, and by the kit's typical tables a ``sg13g2_buf_8`` drives 187 fF with a 0.105 ns
edge, so a leaf's load is within the 150 ps typical clock-pin limit for a ``sg13g2_buf_4`` or a ``sg13g2_buf_8``.
The large leaves cost their own internal power, the load on every level above them, and 22 to 31 um2 a cell. They
were the tree builder's stock choice, not a designed clock structure.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (its release run)
     - release 1.4
   * - clock network power, sustained workload, typical corner, 6.25 ns
     - 12.12 mW
     - at most 10.9 mW (10% less), by ``make power-breakdown`` from the sign-off power check; the aim is set from the
       baseline breakdown's leaf level
   * - power on the sustained workload (goal ``power_mw``)
     - 47.73 mW
     - at most 46.5 mW; the steady-state window measured over the same frames as release 1.3
   * - standard-cell area (goal ``cell_area_um2``)
     - 1,178,293 um2, utilisation 51.91% with the memories
     - at most 1,165,000 um2 (51.47% with the memories), hold cells and any added leaf buffers included
   * - clock-pin slew
     - within the 150 ps typical limit
     - the same
   * - ``clk`` skew at sign-off
     - 0.255 ns
     - at most 0.30 ns, with setup at 6.25 ns and hold at both corners and in both modes met
   * - port clock
     - port registers before the mean arrival
     - the port registers nearer the mean, within the clocks check's port-skew bar; every port at least 0 in both
       directions at both corners through the timing views
   * - memories' designed offset
     - 0.3 ns aim
     - each tap accepted by its own read setup at the slow corner and input hold at the fast corner on sign-off's
       extraction, around the 0.3 ns aim
   * - synthesised netlist
     - ``build/flow/synth/mlsd.v`` of commit 7e01015
     - the same file, compared by its checksum
   * - everything else
     - release 1.3's targets
     - unchanged: 6.25 ns and the 138 MHz limits, ``ring_clk`` and shift, static drop, DRC and LVS, the kit's extra
       rules, scan, gating, the register-file region and its read path

The locked limits stay as they are and still bind. The goals ``period_ns``, ``power_mw`` and ``cell_area_um2`` are in
``signoff/mlsd.toml``.

Baseline and aim. ``make power-breakdown`` on release 1.3's layout, with the clock network's table of
``scripts/power/clock_tree.tcl``, puts 7.23 mW of the network's 12.12 mW in its 1,124 leaves (59.6%), 4.09 mW in 230
inner buffers, 0.38 mW in the 136 first-level buffers and 0.43 mW in the gates. 943 of the leaves are ``buf_16`` at a
mean load of 34 fF. The aim is the leaf level: leaves sized for their loads halve the leaves' own power and cut the
input load on the level above them, which the 1.22 mW of the target needs (`runs/clock_tree_recovery.rst`).

Release 1.4 clock plan
~~~~~~~~~~~~~~~~~~~~~~

The trees are built as in release 1.3, below the clock gates first and above them second, with the gates' fixed
first-level buffers, as in the clock plan of release 1.3. Two things change:

- *The trees below the gates are held while the trees above them are built.* The builder's second pass resized every
  cell of the trees below the gates, which the first pass had sized by load as ``buf_8``, to ``buf_16``: all of release
  1.3's ``buf_16`` but four came from this. Held, they keep their sizes, and the trees above are balanced against
  them as they are.
- *Each leaf is chosen from its load.* Sinks are clustered by position, eight at most a leaf, in both passes, and the
  builder picks each leaf buffer from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and ``sg13g2_buf_8`` by its load and wire.
  The ungated ``clk`` trees and ``ring_clk`` are built the same way. Inner levels stay ``sg13g2_buf_8`` and the root
  ``sg13g2_buf_16``. The smallest leaf cell is set from routed trials, not from the slew tables alone (DR-35).

The port group is held against the mean clock arrival of the registers, from which every port budget counts, not
as an absolute arrival (DR-33); it is no designed offset. The memories keep the one designed offset of release 1.3:
each memory's tap is chosen again after the tree by arrival around the 0.3 ns aim, and is accepted by its own read
setup at the slow corner and its input hold at the fast corner on sign-off's extraction, which ``make clock-groups
CLOCK_SPEF_DIR=build/signoff/mlsd/parasitics`` reports (DR-34).

Every candidate tree is judged on a routed layout: the clock groups, sign-off's slack, clocks, electrical and power
checks, routed hold cells and cell area.

Fallback
~~~~~~~~

If three well-founded attempts, each at a distinct cause found in the tree's reports, miss the clock-power target
with every other target met, the best tree that meets every other target and saves at least 5% of the clock
network's power is released, and the goals that it misses stay in ``signoff/pending`` with their best figures and
what limits them. If no tree saves 5%, there is no release 1.4: the work is kept with its records, and release 1.3
stays the hand-off.

Release 1.5
-----------

Release 1.5 adds a memory built-in self-test of the five macros, started and read over the configuration ring. It is
implemented anew from synthesis at the 160 MHz grade from release 1.4 (commit c4c8442), whose outline, pins, pin
order, supply straps, macro places, port budgets, constraints by mode and clock plan it keeps. While no test is
requested, every port and register of release 1.4 keeps its cycle behaviour. Release 1.5 is a physical drop-in for
release 1.4 with new timing views and four new registers (*gorizia-mlsd interface*, section Memory self-test), which
``make footprint-check`` holds, and release 1.4 stays buildable from its commit.

The five macros hold 378,550 um2, a quarter of the block's cell and macro area, and no test reaches their arrays.
Scan covers only the flops around them, and the function writes every word before it reads it, so a stuck or coupled
bit shows only as wrong symbols. The self-test gives a pass or fail for each macro within 33 us, with no frames
running, and a signature that shows that the test ran in full.

The self-test described here is the second implementation. The first gave each memory an engine of its own, with its
own sequencer and signature, although four of the engines drove the same operations in the same cycles and the fifth
a subset of them. It met timing at 160 MHz and the power goal, but its self-test took about 40,000 um2 of cells after
routing against 32,000 um2 planned, and its best layout reached 52.81% against the 52.5% window
(``runs/mbist.rst``). One sequencer now drives all five memories, and a small compare station beside each memory
checks its reads. The registers, the cycles of a test at the ports, the handshake and the reset cases are those of the
first implementation.

Self-test units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - module
     - instances
     - function
   * - ``mbist_ctl``
     - ``u_mbist_ctl``
     - in the core: takes a start from ``cfg_sync``, holds off new frames, waits for an idle core, runs the March
       sequencer that drives the BIST port of all five memories, delays the expected data for the compare stations,
       compresses the test into the signature, collects the fail flags and restarts the frame state
   * - ``mbist_compare``
     - ``u_frame_ctl.u_blk_compare0``, ``u_frame_ctl.u_blk_compare1``, ``u_frame_ctl.u_pilot_compare``,
       ``u_traceback.u_dec_compare0``, ``u_traceback.u_dec_compare1``
     - one beside each memory wrapper, with the word width as parameter ``BITS``: opens the wrapper's read gate for
       the memory's own BIST reads, compares each captured word with the expected word, gives one mismatch bit per
       read and holds the memory's fail flag
   * - ``cfg_sync``
     - ``u_cfg_sync``
     - the start's own four-phase handshake into ``clk``, and the results in a wider status push
   * - ``ring_node``
     - ``u_ring_node``
     - registers MBIST_CONTROL, MBIST_STATUS and the two bytes of MBIST_SIGNATURE

The memories are numbered in the order of the register bits:

=====  ================  ==============
index  memory            words x bits
=====  ================  ==============
0      ``u_blk_ram0``    256 x 48
1      ``u_blk_ram1``    256 x 48
2      ``u_pilot_ram``   64 x 64
3      ``u_dec_ram0``    256 x 64
4      ``u_dec_ram1``    256 x 64
=====  ================  ==============

Access through the BIST port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sequencer's flops in ``mbist_ctl`` drive the BIST pins of all five macros over buffered nets, with no logic
between them:

==========================  ==========================================================================
sequencer flop              macro pins
==========================  ==========================================================================
``bist_enable``             ``A_BIST_EN`` of all five memories
``bist_memory_enable``      ``A_BIST_MEN`` of the four 256-word memories
``pilot_memory_enable``     ``A_BIST_MEN`` of ``u_pilot_ram``
``bist_write``              ``A_BIST_WEN``, and ``A_BIST_REN`` inverted in each wrapper
``bist_address[7:0]``       ``A_BIST_ADDR``; ``u_pilot_ram`` takes bits 5:0
``bist_data_even``          the even bits of ``A_BIST_DIN``
``bist_data_odd``           the odd bits of ``A_BIST_DIN``
==========================  ==========================================================================

A background word has only two values, so ``A_BIST_DIN`` fans out from two flops. ``A_BIST_BM`` is tied high, as
``A_BM`` is. ``A_BIST_CLK`` is connected to the net of ``A_CLK``, because the kit's Liberty times ``A_DOUT`` from
``A_CLK`` only, so a BIST read is timed only when both pins share one arrival. The Liberty gives ``A_BIST_CLK`` no
internal power while the BIST enables are low. The functional inputs, their flops, their clock gate and their hold
repair are unchanged.

Each path from a sequencer flop to a macro pin takes one cycle, with no register stage on the way, so every macro
samples an operation at the end of the cycle in which the sequencer drives it (DR-43). The kit's Liberty gives the BIST
address pins a negative setup, and the longest buffered net, about 3 mm, costs about 1.5 ns at the slow corner. The
macros' hold of up to 0.9 ns at the slow corner, less the memories' clock lead of 0.27 to 0.38 ns, is met by the wire
and, where it is not, by hold repair on the test inputs only. A register stage in front of some memories alone would
move their reads a cycle against their compares. If a stage is ever needed, it stands in front of all five memories with
the enables, and the sequencer starts a cycle earlier, so that the macros see the same cycles.

The read data returns through the wrapper's existing capture flops (``read_data``). Their clock gate ``u_read_gate``
opens for a functional read as before and also for a BIST read, enabled by the compare station's flop ``capture``,
which is the memory's own BIST read (its ``A_BIST_MEN`` high with ``bist_write`` low) one cycle late (DR-36, DR-42).
``read_valid`` stays functional and does not rise for a BIST read.

The test's cycles ``k`` are counted from the cycle in which the sequencer's start ``test_start`` is high. ``N`` is the
number of operations of the sequence, 5,120.

==============  =====================================================================================
cycle ``k``     sequencer
==============  =====================================================================================
0               ``test_start`` high; the sequencer loads its state and the signature its seed at the end of
                the cycle, and the stations clear their fail flags
1               ``A_BIST_EN`` high on all five memories, ``A_BIST_MEN`` low
2 to N + 1      operation ``k - 2``, one in each cycle
N + 2           ``A_BIST_MEN`` low, ``A_BIST_EN`` still high; the last read is captured
N + 3           ``A_BIST_EN`` low; the last read is compared, and the fail flags and the signature are final
N + 4           the sequence's done (``sequence_done``) high, until the next start or a core reset
==============  =====================================================================================

A read driven in cycle ``c`` is sampled by the macro at the end of ``c``, captured into ``read_data`` at the end of
``c + 1`` and compared in cycle ``c + 2``, whose end updates the fail flag and the signature. A write is sampled at
the end of its cycle and has ``A_BIST_REN`` low.

The macros' datasheet forbids any operation in the cycle before and the cycle after ``A_BIST_EN`` changes. In the
cycle before ``A_BIST_EN`` rises and in cycle 1 the sequencer keeps both ``A_BIST_MEN`` nets low and the core keeps
``A_MEN`` low, because the core is idle from before the start; cycles ``N + 2`` and ``N + 3`` do the same when it
falls. Each wrapper holds this rule in the assertion ``bist_enable_idle``: at every ``clk`` edge at which
``A_BIST_EN`` differs from its value at the edge before, ``A_MEN`` and ``A_BIST_MEN`` are low now and were low at the
edge before. The assertion is off while ``test_enable`` is high, while the wrapper's reset is asserted, and until that
reset has been asserted once, because a simulation may start in any state before the first reset. The assertions
``read_latency`` of ``traceback`` and ``block_overrun`` of ``frame_ctl`` are likewise off while their reset is asserted
and until it has been asserted once. The
asynchronous core reset can clear ``A_BIST_EN`` in a cycle in which ``A_BIST_MEN`` is high, which breaks the rule;
this is accepted, because a core reset discards the memories' contents anyway (DR-39). In scan shift the BIST enables
may toggle, as the functional enables already do, which only changes the memories' contents.

March sequence
~~~~~~~~~~~~~~

The sequencer runs March C- twice over 256 addresses, first on the solid background and then on the checkerboard:

=======  =========  ========================================
element  direction  operations at each address
=======  =========  ========================================
0        up         write 0
1        up         read 0, write 1
2        up         read 1, write 0
3        down       read 0, write 1
4        down       read 1, write 0
5        up         read 0
=======  =========  ========================================

Up runs from address 0 to 255 and down the reverse way. With background ``B`` (0 solid, 1 checkerboard), the value
``v`` of an element is written to and expected from bit ``i`` of the word at address ``a`` as
``v XOR (B AND ((a XOR i) AND 1))``. In a checkerboard the bits therefore alternate along the word and between
neighbouring addresses, and the two data flops hold ``v XOR (B AND a[0])`` for the even bits and
``v XOR (B AND NOT a[0])`` for the odd bits. For a read, the data flops hold the expected word. The operations follow
each other in consecutive cycles, a read and the write after it at one address included, and the checkerboard
follows the solid background without a gap. ``A_BIST_EN`` stays high between the backgrounds.

The four 256-word memories take every operation. ``u_pilot_ram`` takes address bits 5:0, and its ``A_BIST_MEN`` is
high only at the sequence's addresses 0 to 63 in an up element and 255 to 192 in a down element. It therefore sees a
whole March C- on its 64 words in the right order, in the same cycles as the others: 1,280 operations, 640 of them
reads, one access for every four of a 256-word memory. Its ``A_BIST_EN`` is high for the whole test, as the others'
are. Address bit 0 is the same in both numberings, so its checkerboard is the one of the rule above.

Each station compares the reads of its own memory. Its flop ``capture`` is the memory's read one cycle late and opens
the wrapper's read gate, and its flop ``strobe`` is the read two cycles late, so a memory that is idle in some cycles
of the sequence never compares a capture that it did not read (DR-42). A station compares 2,560 reads of a 256-word
memory and 640 of ``u_pilot_ram``. The expected word's two data bits come from ``mbist_ctl``, which delays the read's
``bist_data_even`` and ``bist_data_odd`` by two cycles (``expected_even``, ``expected_odd``). When the compare check
of the memory is set (register MBIST_CONTROL), both are inverted, so that every bit of every read of a good memory
differs.

An expected word has one value on its even bits and one on its odd bits, so each half of the captured word reduces to
an AND and an OR of its bits: a half that should hold ones matches when its AND is 1, and one that should hold zeros
when its OR is 0. The station's ``mismatch`` is high when its strobe is high and either half differs, and low
outside the strobe, so that the net to the signature register stays still during the function. A mismatch sets the
station's fail flag, which holds until the next ``test_start`` or a core reset.

Signature
~~~~~~~~~

One 16-bit multiple-input signature register ``S`` in ``mbist_ctl`` compresses the whole test (DR-38). It is loaded
with 0xFFFF at the end of cycle 0. At the end of each cycle in which the sequencer drives an operation or a station's
compare falls, it takes the word ``X`` of that cycle::

    S' = ((S << 1) AND 0xFFFF) XOR (0x1021 if bit 15 of S is set, else 0) XOR X

that is, the polynomial x^16 + x^12 + x^5 + 1. ``X`` is ``D XOR (m << 11)``. ``D`` describes the operation driven in
the cycle and is 0 when none is driven:

========  ===============================================================
bits      ``D``
========  ===============================================================
7:0       address of the sequence
8         1 for a write, 0 for a read
9         background ``B``
12:10     element, 0 to 5
13        data bit of the even bits (for a read, the expected value)
14        data bit of the odd bits
15        0
========  ===============================================================

``m[n]`` is the mismatch bit of memory ``n``'s station in the cycle, so that memory's failing reads enter at bit ``11 +
n``. The register takes 5,120 operation words and two compare-only words, in cycles ``N + 2`` and ``N + 3``. A sequencer
that skips, repeats or reorders an operation, counts an element the wrong way or holds one background changes the words
``D`` that the register takes, and any failing read of any memory changes ``m``. MBIST_SIGNATURE is ``S`` itself, as it
stands at the end of the test. The fault-free value and the value for each compare-check setting are listed in
*gorizia-mlsd interface*, section Memory self-test, computed by ``model/mbist_model.py``, which also takes a memory
model with a fault.

Since a station reduces each read to one mismatch bit, the compare check shows that each memory's fail path works
(its station, its mismatch bit into the signature and its fail flag) but not that every bit of the word is compared
(DR-44). Each bit position's compare is verified by the station's unit testbench (`Self-test verification`_). The
stations' gates lie between scan flops like the rest of the logic. The project generates no test patterns, so no
production coverage of them is claimed.

Control and the core during a test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``mbist_ctl`` has three states: idle, waiting and running. When ``cfg_sync`` takes a start in cycle ``t``
(``mbist_take``), ``mbist_ctl`` registers the five compare-check bits and enters the waiting state at the end of
``t``. Cycle ``t`` starts at the second rising ``clk`` edge after the ``ring_clk`` edge that registers the start in
``ring_node``, or at the third when the first sample of ``u_sync_mbist_request`` is metastable. From cycle ``t + 1``
its hold output keeps ``frame_ctl`` from accepting any ``fe_sof``, and the status shows busy with done, fail and
signature cleared. ``frame_ctl`` then handles a word with ``fe_sof`` as one without it. The frame in flight takes such
a word as its next word while it has received fewer than 304, and otherwise the word is discarded. With no accepted
``fe_sof`` the frame's block is detected alone when the 64-cycle window after its word 303 ends, as when the next
pilot block is missing.

The core is idle when all of these hold in one cycle:

- ``frame_ctl`` receives no frame and waits for no late ``fe_sof``, holds no block waiting for detection, and has no
  pilot word, estimate start, memory write or detection start in flight;
- ``chan_est``, the combiner, the correlator and the array, and the traceback are idle (``est_idle``, ``cmb_idle``,
  ``acs_idle``, ``tb_idle``);
- ``axis_out`` has no symbol arriving, its FIFO, skid buffer and output register are empty, so no AXI4-Stream packet
  is open (``out_idle``).

No memory is then accessed, and with ``fe_sof`` held off none will be. ``mbist_ctl`` registers the idle condition in
each waiting cycle, and the first registered high raises ``test_start`` at the next edge. With an idle core
``test_start`` is therefore high in cycle ``t + 3``, which is cycle 0 of the sequencer. While running, ``mbist_ctl``
waits for the sequence's done; at the end of the cycle in which it is high (``k`` = 5,124) the status shows done, with
the fail flags and the signature, and busy falls. In the next cycle (``k`` = 5,125) ``mbist_ctl`` restarts the frame
attributes and releases the hold, so an ``fe_sof`` is accepted again from ``k`` = 5,126.

The memories then hold test patterns, so ``frame_restart`` returns ``frame_ctl``'s frame attributes to their values
after a core reset: frame number, its upper bits for QFRAME, slot, buffer and the per-frame settings. The next
accepted frame is frame 0 in slot 0 and buffer 0, and its number shows at the ports in ``fe_tent_frame`` and QFRAME.
The receiving state is already idle at the restart, because the sequencer starts only after ``frame_idle`` and no
``fe_sof`` is accepted during the hold, so restarting it as well changes nothing. The settings in ``cfg_sync`` are
kept, so that frame is accepted at once, and the counters and quality registers keep their values.

The sequencer's flops drive the five memories across the die, and ``test_start``, the compare-check bits
(``engine_check``, constant from one take to the next) and the expected data bits go to the stations. Each station's
mismatch bit returns to the signature register in the cycle of its compare, and its fail flag to ``mbist_ctl``. Done,
the fail flags and the signature are registered at the core end in ``cfg_sync``'s holding flops of the status push.

=======================================================================  ===============
interval                                                                  ``clk`` cycles
=======================================================================  ===============
operations of the sequence                                                5,120
sequencer start (``k`` = 0) to the sequence's done                        5,124
sequencer start to the status showing done                                5,125
take (``t``) to the sequencer start, with an idle core                    3
take to the first cycle in which ``frame_ctl`` accepts an ``fe_sof``      5,129 (32.06 us)
=======================================================================  ===============

These are ``frame_ctl``'s cycles. Its ``fe_sof`` comes from ``fe_port``'s pin flop, which samples the pin at the edge
that starts the cycle, so the first ``fe_sof`` accepted again is the one sampled at the pins at the 5,131st rising
``clk`` edge after the ``ring_clk`` edge that registers the start (2 + 5,129). *gorizia-mlsd interface*, section
Memory self-test, gives this and the status load at the ports.

The start handshake
~~~~~~~~~~~~~~~~~~~

The ring side raises ``mbist_request`` at the ``ring_clk`` edge at which a start is written, and ``mbist_check`` in
``ring_node`` holds the compare-check bits. The core sees the request through ``u_sync_mbist_request`` and answers it
once: it takes the start if no test is waiting or running and its 31-cycle settling time after a core reset has
passed, and otherwise answers without a test. Either way it marks the status for a push and raises
``mbist_acknowledge`` once a push copied after the answer has been acknowledged by the ring side. The ring side's
status registers therefore show the answer before its synchroniser ``u_sync_mbist_acknowledge`` shows the acknowledge.
The ring side then lowers the request and the core lowers the acknowledge, as in the other handshakes. Each reset
clears only its own side. A request that was raised before a core reset reaches the core within its settling time, so
it is answered and not run (DR-39). The results return by the status push, which carries busy, done, the five fail
flags and the signature with the counters. They are not read from the core as held bits, because a core reset would
clear them while the ring side still shows done (DR-45).

``ring_node`` refuses a write to MBIST_CONTROL while ``mbist_busy_ring`` is high, that is while the ring side shows
the request, its synchronised acknowledge or the pushed busy, which is what MBIST_STATUS bit 0 reads. The rule takes
the ring side's view. A ring reset clears all three while a test may still wait or run, so until a push shows busy
again a write is taken and changes ``mbist_check``. The test in flight is not affected, because ``mbist_ctl``
registered its check bits in ``engine_check`` at the take, and a start in that write reaches the core while it is
busy and is answered without a test. A ring reset between the core's first sample of the request and the end of the
take cycle clears the bits before the take registers them, so that test runs without compare check
(*gorizia-mlsd interface*, section Self-test resets and collisions).

Clocks, scan and constraints
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The self-test adds no clock. ``mbist_ctl``, the compare stations and the core side of the handshake are on ``clk``,
and ``ring_node``'s MBIST_CONTROL bits, ``mbist_request``, the acknowledge synchroniser and the ring side's status
copies are on ``ring_clk``. The new ``clk`` flops are scan flops on chains 0 to 6, which stay about equal in length,
and the new ``ring_clk`` flops go on chain 7 (DR-40).

Each memory's ``A_CLK`` and ``A_BIST_CLK`` hang on a leaf buffer of their own beside the memory, so that no clock net
drives more than eight pins (DR-46). After the tree is built, the leaf's input is tried on each net of the memory's
branch, among those that stay within the eight-pin limit, and kept on the one at which ``A_CLK`` arrives closest to
0.3 ns before the mean arrival of the memory's read registers (``flow/cts.tcl``). Each tap is accepted by the
memory's own read setup at the slow corner and its input hold at the fast corner on sign-off's extraction, as in
release 1.4 (DR-34).

``func`` at 6.25 ns times the test's paths: sequencer flop to macro pin over the buffered nets, macro to capture flop
(the read timed from ``A_CLK``), capture flop to the station's compare, fail flag and mismatch bit, mismatch bit to
the signature register, and the results into the holding flops. The constraints add two things (DR-41):

- a maximum delay of one ``clk`` period on every path through a macro's ``A_BIST_EN``, reported with the memory pins.
  The kit's Liberty has no timing arc on ``A_BIST_EN`` at either corner, so the path is otherwise untimed, while the
  datasheet's idle cycle assumes that the pin settles within a cycle. The bound is given with ``-through`` the pins
  (``flow/sdc/memory_test.sdc``): given with ``-to``, it made the pins endpoints, and the timer warned that other
  paths through them were cut, which failed the views check. Its driver is ``u_mbist_ctl.bist_enable``;
- the start handshake in the crossing lists: the synchroniser inputs ``u_cfg_sync.mbist_request`` and
  ``u_cfg_sync.mbist_acknowledge``, the held bits ``u_ring_node.mbist_check``, which the core samples while the
  synchronised request shows them stable (into ``u_mbist_ctl.engine_check``), and the holding flops
  ``u_cfg_sync.hold_mbist_state`` and ``u_cfg_sync.hold_mbist_signature``, which the ring side copies into
  ``status_mbist_busy``, ``status_mbist_done``, ``status_mbist_fail`` and ``status_mbist_signature`` by the status
  push.

The memory-pin report covers every BIST input of every macro, ``A_BIST_EN`` included.

Self-test area
~~~~~~~~~~~~~~

Release 1.4 signed off at 1,154,630 um2 of standard cells. The self-test's budget after routing is 21,000 um2, counted
item by item at 63.5 um2 for each scan flop. The synthesized column is the flow's synthesis of the self-test RTL
(``build/flow/synth/units.rpt``), before the scan flops replace the 49 um2 flops and before the tree and hold repair,
counted against release 1.4's synthesis by the same flow (957,673 um2). The report counts each cell with the register
that it feeds, and the AND and OR of the stations feed both the fail flags and the signature, so they are counted in
the first row. The layout adds the fourth item and the scan flops; the figures after routing are in
``runs/mbist.rst``.

.. list-table::
   :header-rows: 1

   * - item
     - content
     - budget (um2)
     - synthesized (um2)
   * - sequencer, signature and control in ``mbist_ctl``
     - 53 flops (control 11, sequencer 20, expected data and compare delay 6, signature 16), their next-state and
       feedback logic, and the clock gates ``u_ctl_gate`` and ``u_signature_gate``
     - 6,000
     - 7,596
   * - five compare stations
     - three flops each (``capture``, ``strobe``, fail flag), and the AND and the OR of each half word over the 288
       read bits of the five memories
     - 4,000
     - 826
   * - registers, handshake and status push
     - the handshake (8 flops), 46 holding and status flops, MBIST_CONTROL (5 flops), the register reads and the idle
       condition
     - 6,000
     - 4,195
   * - distribution and clock
     - buffers of the sequencer's nets to the memories and stations, the memories' clock leaves, the clock gates'
       leaves and hold cells on the test inputs
     - 5,000
     - 0
   * - total
     -
     - 21,000
     - 12,617

With the self-test the whole design synthesized to 973,053 um2 (commit 3692347), 15,380 um2 more than release 1.4.
The other 2,763 um2 lay in units whose RTL did not change, because synthesis optimises the netlist as a whole. The
mends of the slot rule and the block scale bring it to 975,306 um2.

At placement the budget is 18,000 um2: the first three items and 2,000 um2 of distribution buffers, since the clock
leaves and hold cells come with the tree. The floorplan check adds it to release 1.0's plan of 1,118,000 um2 of placed
cells, 1,136,000 um2 in all.

The goal ``cell_area_um2`` is at most 1,190,000 um2, 52.31% of the 2,998,849 um2 core with the memories' 378,550 um2,
and utilisation must stay inside the 52.5% window, which 1,195,846 um2 of cells reaches. Release 1.4's 1,154,630 um2
plus the budget is 1,175,630 um2 (51.83%). The first implementation's layouts leave less headroom than that suggests.
With its self-test cells (about 39,700 um2) replaced by the budget, its trial T4 would come to about 1,186,500 um2
and T5 to about 1,205,600 um2 (``runs/mbist.rst``). T4 broke the eight-pin limit on one clock net, and T5's misplaced
memory tap kept 20,414 um2 more of setup repair than release 1.4; the memories' clock leaves above remove T5's cause.
The first trial of this implementation is therefore judged at placement, against the floorplan check and the goal,
before it is routed.

Self-test power
~~~~~~~~~~~~~~~

``mbist_ctl`` clocks its control, sequencer and delay flops through ``u_ctl_gate``, enabled from the take until the
restart, and its signature register through ``u_signature_gate``, enabled at the start and in the cycles with an
operation or a compare. Both gates also open while their reset is asserted, so that the flops take their reset values
even when the reset was low from the start of a simulation. Each gate's ``test_enable`` is ``scan_en``, as for every
gate in the block. The stations' three flops each are on ``clk`` without a gate: outside a test their inputs stay
constant, so they do not toggle. Outside a test the sequencer's nets to the memories hold still, the wrappers' read
gates stay closed for BIST reads because the stations' ``capture`` flops are low, and the mismatch nets are low. The 23
new holding and status bits of the push join ``cfg_sync``'s push gates, which load once a push. The workload's power
goal therefore stays at most 46.5 mW. The power drawn during a test is measured from the test's run, for the tester's
supply.

Self-test verification
~~~~~~~~~~~~~~~~~~~~~~

The self-test's runs are part of release 1.5's testbench, written from this section and the interface by someone
other than the author of the RTL: a test from idle after reset with its signature, a start requested in mid-traffic,
each reset alone during a test, the compare check on each memory and on all five, a core reset after a failing test
with MBIST_STATUS and both signature bytes read across it, and a frame in the first cycle after a test ends. Until the
locked testbench follows it, release 1.5's testbench stands in ``tb/release_1_5/`` beside the locked one and runs as
an extra bench, because the sign-off command refuses an open row for the lock (``tb/release_1_5/README.rst``).

The station's unit testbench ``tests/unit/mbist_compare_tb.sv`` verifies the compare of each bit position, which the
compare check cannot show (DR-44). It flips every bit of the captured word in turn on both backgrounds, with the
compare check off and on, and counts the compares of each station in a test, 640 for ``u_pilot_ram`` and 2,560 for
each 256-word memory (DR-42). The fault patch that leaves the odd bits out of the compare, applied to a station, must
fail it.

A bench of its own under ``tests/mbist/`` puts faults into the macros' simulation models (stuck-at 0 and 1, a
transition fault, a coupling between two words, two addresses decoded as one) in each memory in turn, and the test
must flag exactly that memory. It adds stuck-at faults at bit positions spread over both halves of the word of each
memory, and must fail with the odd-bit fault patch on a station.

The mutant draw is judged with release 1.5's testbench as the only bench, as at a release, where extra benches do not
count; mutants in the self-test's logic must be caught by that testbench, not by the station's unit testbench or the
fault bench.

Fallback
~~~~~~~~

If three well-founded attempts, each at a distinct cause in the reports, miss 160 MHz or the utilisation window with
the self-test in, there is no release 1.5. The work is kept with its records, release 1.4 stays the hand-off, and the
README says so.

The first implementation's three attempts, each at a cause found in the reports of the one before, missed the window
of 52.5%: 53.43%, 53.13% and 52.81% (``runs/mbist.rst``). The last met every timing check at 160 MHz and the power
goal (45.72 mW), with 1,205,206 um2 of cells against the goal of 1,190,000 um2. The design above is a revision of its
microarchitecture, not a fourth layout attempt, and it follows the same rule with three attempts of its own. If they
miss, the self-test leaves main's build, which returns to release 1.4's RTL, constraints and flow so that
``make signoff`` on main passes again, and the self-test stays in the history at a named commit with its records.

The revision did not miss. Its first attempt (R1) placed inside the floorplan check's plan and, routed, met the cell
area goal with 1,189,784 um2, but missed the recovery of the core reset after the routed repair and the skew goal,
and one memory's tap stood 0.476 ns ahead of its readers. Its second (R2), with the reset trees held in the routed
repair and the memories' leaves of one or two buffers, met every goal: 1,171,389 um2 (51.68%), 45.56 mW, setup
+0.042 ns, hold +0.051 ns, skew 0.299 ns (``runs/mbist.rst``, Revision). Main's ``make signoff`` builds that layout.

Unit interfaces
---------------

All unit signals are on ``clk`` unless stated. A pulse is high for one cycle. Widths are in bits.

*fe_port to frame_ctl.* ``word_valid`` (pulse), ``word_sof``, ``word_data[47:0]``: the pin flops, one cycle after
the pins.

*frame_ctl to chan_est.* ``pilot_valid`` (pulse), ``pilot_index[5:0]`` (4 to 47), ``pilot_data[47:0]``,
``pilot_h_first``, ``pilot_slot``: each accepted pilot word 4 to 47, for pass 1. ``est_start`` (pulse) after word
47, with the same ``pilot_h_first`` and ``pilot_slot`` held. ``pilot_frame[6:0]``: the number of the frame being
received, modulo 128, which chan_est takes with ``est_start``. chan_est answers ``est_done`` (pulse) after writing the
estimate words, and ``est_idle``.

*Pilot RAM port, arbitrated in frame_ctl.* Requesters ``est`` (chan_est) and ``cmb`` (combiner), each with
``*_pram_req``, ``*_pram_write``, ``*_pram_addr[5:0]``, ``*_pram_wdata[63:0]``, and a ``*_pram_grant`` that frame_ctl
raises in the same cycle when it takes the request. Priority: arriving words, then chan_est, then combiner. Read data
``pram_rdata[63:0]`` with ``pram_rvalid`` (pulse) three cycles after the grant, shared by both requesters.

*Block buffer read port, arbitrated in frame_ctl.* ``cmb_bram_req``, ``cmb_bram_sel`` (buffer 0 or 1),
``cmb_bram_addr[7:0]``, ``cmb_bram_grant``; ``bram_rdata[47:0]`` and ``bram_rvalid`` three cycles after the grant.

*frame_ctl to combiner.* ``det_start`` (pulse) with ``det_buffer``, ``det_slot_a`` (slot of frame ``k``),
``det_slot_b`` (slot of frame ``k+1``), ``det_alone``, ``det_h_first``, ``det_interp_off``, ``det_scale_adj[3:0]``,
``det_tent_enable``, ``det_frame[3:0]``. frame_ctl starts a block only while ``cmb_idle``, ``acs_idle`` and
``tb_idle`` are all high.

*combiner to bmu_corr.* One transfer a step: ``sym_valid``, ``sym_ready``, ``sym_x0_re``, ``sym_x0_im``,
``sym_x1_re``, ``sym_x1_im`` (12 each), ``sym_step[7:0]``, ``sym_first``, ``sym_last``, ``sym_parity`` (``P``), and
the block fields ``sym_h_first``, ``sym_alone``, ``sym_tent_enable``, ``sym_frame[3:0]``, which travel with every
transfer.

*bmu_corr to acs_array.* ``corr_valid``, ``corr_take`` (pulse; the array has taken the step and the buffer is free),
``corr_re[a][b]``, ``corr_im[a][b]`` (12 each, the ``C'`` of the step), and the step fields of the transfer that
formed them.

*acs_array to traceback.* ``dec_valid`` (pulse, once a step), ``dec_vector[127:0]``, ``dec_step[7:0]``,
``dec_best[5:0]`` (restricted at step 129), ``dec_first``, ``dec_last``, ``dec_h_first``, ``dec_alone``. No
backpressure.

*acs_array to fe_port.* ``tent_valid`` (pulse, data steps 0 to 127 only, and only with ``tent_enable``),
``tent_symbol[1:0]``, ``tent_phase[3:0]``, ``tent_first``, ``tent_frame[3:0]``.

*traceback to axis_out.* ``out_valid`` (pulse), ``out_symbol[1:0]``, ``out_first``, ``out_last``. No backpressure.

*Counters to cfg_sync.* Pulses ``count_dropped``, ``count_alone``, ``count_long`` (frame_ctl), ``count_block``,
``count_fifo_drop`` (axis_out).

*chan_est to cfg_sync.* ``quality_load`` (pulse, ``est_done`` delayed by one cycle), and the capture registers
``quality_frame``, ``quality_signal0``, ``quality_signal1``, ``quality_noise0`` and ``quality_noise1`` (8 each), which
load at the end of the cycle in which ``quality_load`` is high and are cleared by the core reset.

*cfg_sync to frame_ctl.* ``cfg_pull`` (pulse from frame_ctl at every accepted ``fe_sof``), ``cfg_ready`` (the first
pull after reset has completed), ``cfg_control[7:0]`` and ``cfg_scale[7:0]``: the settings held by the core, updated
when a pull completes.

*ring_node and cfg_sync, on ring_clk.* ``bank_control[7:0]``, ``bank_scale[7:0]`` from the bank;
``status_blocks``, ``status_dropped``, ``status_alone``, ``status_long``, ``status_fifo_drops``,
``status_quality_frame``, ``status_signal0``, ``status_signal1``, ``status_noise0``, ``status_noise1`` (8 each) to it.

From release 1.5 the self-test adds these unit signals. The vectors of five bits follow the memory index of
`Release 1.5`_.

*Core idle to mbist_ctl.* ``frame_idle`` (frame_ctl), ``est_idle``, ``cmb_idle``, ``acs_idle``, ``tb_idle`` and
``out_idle`` (axis_out), combined in ``mlsd`` into ``core_idle``.

*mbist_ctl to frame_ctl.* ``mbist_hold``: no ``fe_sof`` is accepted while it is high. ``frame_restart`` (pulse): the
frame attributes return to their reset values at the end of the cycle.

*mbist_ctl to the wrappers.* ``bist_enable``, ``bist_memory_enable`` (the four 256-word memories),
``pilot_memory_enable`` (``u_pilot_ram``), ``bist_write``, ``bist_address[7:0]`` (bits 5:0 to ``u_pilot_ram``),
``bist_data_even`` and ``bist_data_odd``, from the sequencer's flops.

*mbist_ctl and the compare stations.* ``test_start`` (pulse), ``engine_check[4:0]`` (one bit to each station),
``expected_even`` and ``expected_odd`` to them, and the same enables and ``bist_write`` as their wrappers;
``mismatch[4:0]`` (each low outside its station's strobe) and ``memory_fail[4:0]`` from them.

*Compare station and wrapper.* ``capture`` from the station's flop to the wrapper's ``bist_capture``, which opens
the read gate; ``read_data`` back.

*cfg_sync and mbist_ctl.* ``mbist_take`` (pulse) to mbist_ctl; ``mbist_busy``, ``mbist_done``, ``mbist_fail[4:0]``,
``mbist_signature[15:0]`` and ``mbist_update`` (pulse, a push is due) to cfg_sync. ``mbist_check[4:0]`` comes
straight from ``ring_node``'s held bits.

*ring_node and cfg_sync, on ring_clk.* ``mbist_start`` (pulse, a served start) to cfg_sync; ``mbist_request``,
``mbist_busy_ring`` (the request, its acknowledge or the pushed busy), ``status_mbist_done``,
``status_mbist_fail[4:0]`` and ``status_mbist_signature[15:0]`` to ring_node.
