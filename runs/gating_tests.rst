Tests of the gated register banks
=================================

Release 1.1 puts the register banks chosen in ``runs/power_recovery.rst`` behind clock gates, each opened by its
bank's own load condition. A gate that closes one cycle too early leaves its bank holding an old value, and the
locked testbench was written before the gates. ``tests/gating/gating_tb.sv`` is a second testbench of the same top,
listed as an extra bench in ``signoff/mlsd.toml``, with one run for each kind of gated bank. ``tests/gating/README.rst``
describes its checks and cases.

Every run compares every byte on the AXI4-Stream port, every tentative pulse and every ring access with the
reference model, and reads the five counters over the ring between the case's own accesses. The cases come from
``tests/gating/gen_gating_cases.py``, which sets each antenna's gain anew at every frame start, so that the estimates
of neighbouring pilot blocks, and with them the weights, differ from block to block. On the gated RTL (commit
515153d) the seven runs pass in 3.3 s together.

Tests and faults
----------------

Each kind has a patch under ``tests/faults/`` that closes one of its gates one load too early, and a fault entry
whose command is that kind's test. A patch changes only the gate's enable, so the bank's flops keep their own load
condition and miss the clock edge. The sign-off bench check runs only the locked bench, and the coverage check, which
also runs the extra benches, reports any failing run under one item, so each entry runs ``tests/gating/run.sh`` with
its test and looks for its ``BENCH FAIL`` line.

================  ========================================  ========================================  =================================================
test              banks and what a missed load changes      fault                                     first line that showed it
================  ========================================  ========================================  =================================================
``queue``         output FIFO rows, skid entries and the    the combiner's sample queue rows miss     ``block 0 (frame 0) byte 31 is db, expected ab``
                  combiner's queues: stream bytes under     the four tail words
                  random tready and FIFO drops
``weights``       the combiner's weights and set-up:        the slope gate closes before the last     ``tentative pulse 1 of block 0: first 0 frame 0
                  pulses and bytes of every block           rotated slope                             symbol 3 phase 0, expected 0 0 1 0``
``pipeline``      per-symbol and per-step registers:        the ACS array's output step fields miss   ``tentative pulse 0 of block 0: first 0 frame 0
                  pulses, bytes, ``fe_tent_frame`` after a  step 0                                    symbol 0 phase 12, expected 1 0 2 4``
                  core reset
``memory_read``   read registers of the three memories:     the pilot memory's read register opens    ``tentative pulse 0 of block 0: first 1 frame 0
                  pulses and bytes with buffers and slots   on the macro's enable, a cycle early      symbol 1 phase 4, expected 1 0 0 4``
                  reused
``memory_input``  block and pilot memory input registers:   the block memories' input registers load  ``tentative pulse 1 of block 0: first 0 frame 0
                  pulses and bytes at the least spacing     only in the first cycle of a run          symbol 3 phase 0, expected 0 0 0 4``
``status``        counts, held and status copies, register  cfg_sync's count gate leaves out FIFO     ``FIFO_DROPS reads 0, expected 2``
                  bank: every counter and SCRATCH read      drops
``frontend``      frame_ctl's word assembly: pulses and     the write data misses a frame's last      ``tentative pulse 127 of block 0: first 0 frame 0
                  bytes with full-scale words               word                                      symbol 0 phase 6, expected 0 0 0 14``
================  ========================================  ========================================  =================================================

``signoff run signoff/mlsd.toml --only faults -j 4`` on the tree committed as 02096dc planted each patch in a copy of
the project::

    PASS  faults       7 of 7 items passed, 269 s

Each command passed on the clean copy and, with its patch, exited with 1 and printed its ``BENCH FAIL`` line after
the error above. The patches were first tried with ``tests/gating/run.sh`` on patched copies. The ``queue`` fault
fails all seven runs there, and the others were tried on their own run only.

Traceback step registers
------------------------

Release 1.3 puts the traceback's ``op_step`` behind gate ``u_op_step_gate``, and ``start_step`` with ``start_state``
behind ``u_start_gate``, each enabled by exactly its registers' load conditions (``runs/power_recovery.rst``, section
Traceback step registers after the bench change). ``tests/unit/back_run.sh traceback`` passes at seeds 1 to 5, 24
blocks and 3,072 symbols each, and a copy of its bench that printed ``op_step``, ``start_step``, ``start_state``,
``out_valid``, ``out_symbol`` and ``tb_idle`` at every falling edge gave the same lines on the gated RTL as on the
ungated one at all five seeds (26,965 to 27,322 cycles).

``tests/faults/traceback_gate.patch`` leaves the start of each 16-step flush trace out of ``u_op_step_gate``'s enable,
so the three traces after the first read on from the step where the trace before stopped. Its fault entry runs the
unit bench, which stops at the first wrong symbol::

    %Error: back_traceback_tb.sv:49: Assertion failed in back_traceback_tb: block 0 symbol 83: got 3, expected 1

The gating testbench's ``pipeline`` run fails on it too (``block 0 (frame 0) byte 20 is b0, expected 33``). Two more
trial enables, ``u_start_gate`` without ``dec_last`` or without the pass steps, failed the unit bench at block 0
symbol 98 and symbol 1.

Single missed load of the step weight
-------------------------------------

The combiner's step weight (``weight``, four 12-bit parts) loads from ``weight_next`` once a step. A single missed
load leaves one step combined with the weight of the step before, which the runs above see only where it changes a
port. ``tests/unit/est_step_weight_run.sh`` runs the combiner unit testbench (``tests/unit/est_combiner_tb.sv``) on
six interpolated blocks written by ``tests/unit/est_step_weight_cases.py``. Their endpoints differ by 400 or more in
one part, so the weight changes in every step, and the words of each step are drawn until the weight before it
would move a combined sample of the step by 2 LSB or more (median 8 LSB at seed 1). Before the first step of a block
that weight is the last one of the block before, or zero after the reset. The expected samples come from the
reference model's combining and are checked against the specification's formulas (``tests/unit/est_golden.py``).
The bench compares every sample and field at the unit's ``sym`` port, so a missed load in any step fails it. Blocks
detected alone or without interpolation hold one weight through the block, so a missed load there changes nothing.
The run takes 0.03 s after a build of about 9 s, and an RTL folder can be given as its argument.

``tests/faults/combiner_weight_missed.patch`` makes the weight skip its load in step 77 of the first block after a
reset, once:

================================  ==========================  ===================================================
RTL                               verdict                     first error
================================  ==========================  ===================================================
release RTL                       ``STEP WEIGHT PASS``        none, ``PASS combiner: 6 cases``
``combiner_weight_missed.patch``  ``STEP WEIGHT FAIL``, 1     ``case 0 step 77: x f14 d3f de8 1be, expected f20
                                  error                       d3a ddf 1c7``
``gate_weights.patch``            ``STEP WEIGHT FAIL``, 780   ``case 0 step 0: x f92 2bc b1d 235, expected f70 27e
                                  errors                      b24 1fc``
================================  ==========================  ===================================================

Sign-off's fault check on a copy of ``signoff/mlsd.toml`` whose only fault entries were these two patches, each
with the run as its command and ``STEP WEIGHT FAIL`` as its text, gave ``PASS  faults  2 of 2 items passed, 31 s``.
Release 1.2 kept a second copy of the patch for its patched design copy under ``build/eco/src/rtl``. Release 1.3
folds that design into ``rtl/``, so the copy is gone and ``signoff/mlsd.toml`` plants the one patch above.

To see which loads each run catches, a trial copy of the combiner skipped the load chosen by number, and every run
was repeated once for each load that it makes. Steps in alone blocks and blocks without interpolation count among
the loads of the older runs.

===========================================================  ======  ==============
run                                                          loads   loads caught
===========================================================  ======  ==============
cases of ``est_step_weight_cases.py``, seeds 1, 2 and 3      780     780 each
combiner unit bench, random cases of ``est_golden.py``       3,110   550 (17.7%)
combiner unit bench, ``nominal_turning`` model case          780     577 (74.0%)
combiner unit bench, ``settings_every_frame`` model case     910     364 (40.0%)
combiner unit bench, ``frame_errors`` model case             772     151 (19.6%)
gating testbench, ``weights``                                1,038   138 (13.3%)
===========================================================  ======  ==============

At step 77 the patch also happens to fail the unit bench's ``settings_every_frame`` case and the gating
testbench's ``queue`` run, as the figures above allow. The same trial on ``weight_next``, the stage before,
was caught in 780 of its 786 loads. The six others are the loads after each block's last step, which no step uses.

Mutants
-------

``signoff run signoff/mlsd.toml --only mutants -j 8`` on commit 515153d:

==================  ==========  =======  ========  ===========  ==========  =======
draw                caught      limit    proved    set aside    survived    bench
                                         equal                              alone
==================  ==========  =======  ========  ===========  ==========  =======
all modules         27 of 30    26       2         1            3           26
control logic       17 of 20    14       0         1            3           17
==================  ==========  =======  ========  ===========  ==========  =======

The check took 338 s on eight threads. The gating testbench's ``pipeline`` run catches mutant 23 (the ACS array's
``out_fields`` never reset), which the locked bench misses. The six survivors, mutants 1, 13, 22, 94, 95 and 105, are
answered in ``runs/mutation_survivors.rst``: five are the survivors of the earlier draws, whose registers the gates
left alone, and mutant 95 became unobservable when frame_ctl's write address began to hold between frame words. Side
by side with the unmutated RTL, with 141 extra core resets, none of them changed any output in any cycle.

A draw on commit 6565b61, before the memory and frame_ctl gates, caught only 25 of 30: the ACS array's
``step_fields`` and ``out_fields`` losing their resets survived it. The core reset in the ``pipeline`` case and the
check that ``fe_tent_frame`` reads 0 after it were added for ``out_fields``, and the final draw proves the other
equivalent.

Coverage over the seventeen runs on 515153d is 99.3% of lines (1808 of 1820) and 96.4% of branches (668 of 693), and
the locked bench alone gives 99.1% and 96.1%. The twelve branch arms added since release 1.0 that stay uncovered
are the hold arms of gated registers (``else if (step_load)`` and the like), reached only while ``scan_en`` opens
the gates, which no run does in functional operation.

Weaknesses
----------

A single missed load of the combiner's step weight changes the two combined samples of one step by a few LSB, and
the detector absorbs most such changes. Emulated in the reference model on the ``weights`` case, one step weight
left stale in one step changed the ports in 151 of 1,030 cases (mean largest change of a sample 0.8 LSB). Pilot
blocks alternately weak and strong, which make the step weights change fastest, raised the change of a sample to 7.5
LSB but the share seen only to 16 to 21% (132 cases each at noise of 10, 60, 150 and 300 LSB). A gate that closes early misses the same load in every
block, which the runs see, but a single lost step weight is not assured to show at the ports. The step weight run
above catches it at the combiner's boundary in every step. Being a unit run, it counts for neither the coverage nor
the mutant check.

Counter reads between checkpoints hold DROPPED, ALONE and LONG only to never stepping back, and FIFO_DROPS to 0
before backpressure, because the testbench cannot time those events. A held copy that misses one push is caught only
where the stale value outlives the 400-cycle window, which holds for BLOCKS and at the ``R`` checkpoints of the
``status`` case.
