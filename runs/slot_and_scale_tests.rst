Tests of the slot rule and the block scale
==========================================

Two defects of 295384a were mended in ``rtl/frame_ctl.sv``, ``rtl/combiner.sv`` and the reference model. The first was
in the pilot RAM's slot rule. A frame cut after its pilot block keeps that block (*gorizia-mlsd interface*, Frames),
and the next frame took the other slot whether or not a block had waited for it. After two such frames in a row, or
one with a lost pilot block between them, the frame after the second took the slot of the first, whose pilot words 0
to 3 a waiting block still had to read for its tail steps 128 and 129. The block then ran its tail steps on the wrong
words and could miss its last symbols. The slot now toggles only after a frame whose slot serves a block
(*gorizia-mlsd specification*, Memories). The second defect was in the block scale, which came from the first
endpoint's product ``dA`` alone. Where the weights grew across a block, after a pilot block with more noise or a
larger gain, the combined signal drove the best branch metrics into saturation. The scale now comes from the larger
of ``dA`` and ``dB`` with one bit of headroom (*gorizia-mlsd specification*, Combiner, Scale).

The reference model of 295384a keeps no slot contents, so it could not show the first defect, and it gave the second
one's errors as its own expected output. The release 1.5 testbench therefore now also compares the decoded symbols
with the symbols sent.

Cases and check
---------------

``python3 model/gen_cases.py tail_slots scale_steps`` writes both cases. The generator fails unless the model decodes
every block of them as sent. The files of the other ten cases are unchanged (``git status`` after
``python3 model/gen_cases.py`` shows only the two new folders).

===============  ========================================================================  ======================
case             stimulus                                                                  checks
===============  ========================================================================  ======================
``tail_slots``   one word every five cycles, noise 10 LSB, seed 14; frames 2 and 3 end     slot rule, both paths
                 after their pilot blocks, and frames 6 and 8 do, with frame 7 cut by a
                 ``fe_sof`` at word 20, which loses its pilot block; blocks 1 and 5 are
                 detected with frames 2 and 6 while frames 4 and 9 start
``scale_steps``  one word every six cycles, ``CONTROL`` 0x01, ``SCALE`` 0x00, seed 26;     block scale
                 frames 0 to 7 with gains 600 and 450 LSB and noise 3 LSB, but 4.5 LSB
                 on antenna 1 in odd frames; frames 8 to 12 with gains 500 and 380 LSB,
                 noise 4 LSB, and both gains 3 dB up from data word 128 of frame 10
===============  ========================================================================  ======================

With ``+truth`` the testbench compares every block that comes out with its line of ``truth.txt`` and requires every
block of ``expected_axis.txt`` to have a line and to come out (``tb/release_1_5/cases_README.rst``). It was seen to
fail on bad inputs: ``settings_every_frame`` with ``+truth`` fails on the block with ``scale_adj`` -2 (38 of 128
symbols wrong, as the model gives), ``backpressure`` with ``+truth`` fails on the dropped block, and a copy of
``tail_slots`` fails without ``truth.txt`` and without frame 5's line. With the model of 295384a put in place of the
current one, the generator refuses ``scale_steps`` and lists blocks 0, 2, 4, 6 and 10.

The seeds were chosen in the model before any RTL run. For ``tail_slots``, seeds 11 to 16 were tried with the tail
words of blocks 1 and 5 replaced by those of frames 4 and 9. Seed 14 changes symbols in both blocks, and the former
scale decodes all of its blocks, so that the case isolates the slot rule. For ``scale_steps``, seeds 12 to 41 were
decoded by the model of 295384a. Every seed gave errors in one to five blocks, always a block from a calm frame to a
noisy one or the block with the gain step, and seed 26 gives errors in all five of them. The current model decodes
every block of all 30 seeds.

Results
-------

The mended RTL is this tree. The unmended RTL is ``rtl/`` of a checkout of 295384a, built with the same testbench
and cases::

    tests/bench/release_run.sh
    RTL_DIR=CHECKOUT/rtl BENCH_OUT=build/bench/old_rtl tests/bench/release_run.sh \
      "+case=tail_slots +truth" "+case=scale_steps +truth"

On the mended RTL all fourteen runs pass, and every block of the two cases has 0 of 128 symbols wrong::

    case=tail_slots,truth              0.32 s  BENCH PASS
    case=scale_steps,truth             0.57 s  BENCH PASS

On the unmended RTL both runs fail. In ``tail_slots`` only blocks 1 and 5 differ from the truth and from the expected
bytes, in their last byte, while the tentative pulses differ in every block because the scale differs::

    ERROR at 41521.875 ns (cycle 6643): block 1 (frame 1) differs from truth.txt in 4 symbols, from symbol 124 to 127
    ERROR at 63521.875 ns (cycle 10163): block 3 (frame 5) differs from truth.txt in 2 symbols, from symbol 125 to 126

``scale_steps`` stops at the error limit in block 5. To see each defect alone, the expected files of both cases were
written by the model of 295384a into a scratch folder beside copies of ``stimulus.txt`` and ``truth.txt``, and the
runs were repeated on it::

    RTL_DIR=CHECKOUT/rtl BENCH_OUT=build/bench/old_rtl tests/bench/release_run.sh \
      "+case=tail_slots +truth +cases=SCRATCH" "+case=scale_steps +truth +cases=SCRATCH"

The unmended RTL then equals that model in every tentative pulse and in every block of ``scale_steps``, so only the
truth check fails there. In ``tail_slots`` blocks 1 and 5 differ from that model as well, since it keeps no slot
contents.

===========  =====  ====================  =======  ======  =======  ======================
case         block  frame, channel        t now    t then  mended   unmended
===========  =====  ====================  =======  ======  =======  ======================
tail_slots   0      0                     12       11      0        0
tail_slots   1      1, waits for frame 2  12       11      0        4 (symbols 124 to 127)
tail_slots   2      4                     12       11      0        0
tail_slots   3      5, waits for frame 6  12       11      0        2 (symbols 125, 126)
tail_slots   4      9                     12       11      0        0
tail_slots   5      10                    12       11      0        0
scale_steps  0      0, calm to noisy      12       10      0        14
scale_steps  1      1, noisy to calm      12       11      0        0
scale_steps  2      2, calm to noisy      11       9       0        13
scale_steps  3      3, noisy to calm      11       10      0        0
scale_steps  4      4, calm to noisy      11       9       0        17
scale_steps  5      5, noisy to calm      11       10      0        0
scale_steps  6      6, calm to noisy      12       10      0        41
scale_steps  7      7, noisy to 4 LSB     12       11      0        0
scale_steps  8      8, static             11       10      0        0
scale_steps  9      9, static             11       10      0        0
scale_steps  10     10, gain step         13       10      0        26
scale_steps  11     11, static            13       12      0        0
scale_steps  12     12, static            13       12      0        0
===========  =====  ====================  =======  ======  =======  ======================

The last two columns are wrong symbols of 128 against ``truth.txt`` on the mended and the unmended RTL. The block
shift ``t`` is the model's, with the current rule and with the former one. It is one step lower with the former rule
in the blocks that decode either way, and two or three steps lower in the blocks that fail.

Faults and assertions
---------------------

``tests/faults/slot_after_unserved.patch`` restores the former slot toggle, and
``tests/faults/scale_first_endpoint.patch`` the scale from ``dA`` alone with the former headroom. A scratch
configuration holding only these two ``[[fault]]`` entries of ``signoff/mlsd.toml`` ran ``signoff run ... --only
faults -j 4``::

    PASS  faults       2 of 2 items passed, 40 s
            pass scale_first_endpoint: the command exited with 1 and printed 'block 0 (frame 0) differs from truth.txt in 14 symbols'
            pass slot_after_unserved: the command exited with 1 and printed 'block 1 (frame 1) differs from truth.txt in 4 symbols, from symbol 124 to 127'

The simulator compiles assertions in unless told otherwise, so the plain build carries the RTL's assertions as the
build with ``--assert`` (``BENCH_ASSERT=1``) does. None fired in the fourteen runs on the mended RTL in either build,
nor in the two runs on the unmended RTL, which lacks the slot assertions. With the slot fault planted,
``slot_tail_overwrite`` in ``frame_ctl`` fires at 32,922 ns, before block 1's bytes come out. The fault's command
therefore runs with ``+verilator+noassert``, so that it shows the testbench's own check.

Not run
-------

Coverage, mutants and the rest of the sign-off command were not run with the two new runs, nor were the other eleven
faults. The design's own testbench may have twelve runs at most, and release 1.5's testbench now has fourteen, so when
it takes the locked testbench's place two runs must stay in an extra bench.
