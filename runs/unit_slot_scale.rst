Unit tests of the slot rule and the block scale
================================================

Two rules were mended in ``frame_ctl``, ``combiner``, the reference model and *gorizia-mlsd specification*. The
pilot RAM slot (section Memories) now changes after a frame only if that frame's slot serves a block. The block scale
(section Combiner, Scale) now comes from the larger of ``dA`` and ``dB``, with ``bitlen - 11``. The unit tests kept
their own golden models of both rules. On the mended tree (c1344fe) ``make ci-unit`` stopped in its first unit, because
``est_golden.py`` refused the model's new ``t``. Run alone, the frame_ctl test failed on the pilot slot of frame 14,
which follows a frame cut at word 303 with no block waiting, and then on the RTL's ``slot_estimate_overwrite``
assertion. That assertion fired because the bench's estimator wrote into the slot that the old rule expected.

Tests added
-----------

``tests/unit/est_golden.py`` and ``est_step_weight_cases.py`` compute ``t`` by the Scale rule. ``est_run.sh`` runs
twelve directed combiner cases (``est_combiner_scale.hex``), which cover ``dB`` larger and smaller than ``dA``, ``dB``
larger after its shift, ``dB`` negative, both products negative, interpolation off, a block detected alone,
``s - sB = 18``, and ``scale_adj`` at -8 and 7 with and without the clamp. They also include the static channel pair
whose ``dA`` alone gave ``t = 10``. By hand, ``dA = 3,670,821`` (22 bits) and ``dB = 5,996,094`` (23 bits), so
``t = 12``, and the reference model gives ``j* = 4``, ``s = 13``, ``t = 12``. The generator checks each case against the
model's combiner and refuses a case whose samples would not change for another ``t``. The testbench also compares the
combiner's block scale with the expected ``t`` at the first step.

The frame_ctl case model takes the new rule, and the testbench now checks every word that frame_ctl writes into the
pilot RAM at its address. Word 0 of every accepted frame therefore shows that frame's slot. The bench also checks the
slot of every estimate write and ``det_slot_a``/``det_slot_b`` of every block. Its estimator and combiner stand-ins take
their slots from frame_ctl. The combiner stand-in reads the tail words 1,340 cycles after ``det_start``, at step 128,
and stays busy until it has read them. Five sequences follow core resets and cover every row of *gorizia-mlsd
interface*, section Frames:

- frames 0 and 1 complete, 2 and 3 cut at word 48, then 4 and 5 complete;
- a lost pilot block, then a cut at word 48;
- a missing ``fe_sof``, then a stop after word 47 with no block waiting;
- a late ``fe_sof``, then a cut at word 48 with a block waiting;
- a cut at word 100, then stops after word 302 without and with a block waiting.

``tests/model/test_model.py`` checks the slots of six such sequences through the model's ``Core``. It also checks the
static pair's scale, with interpolation off (``t = 11``), alone (``t = 12``) and at ``scale_adj`` -8 and 7 (4 and 15).

Results
-------

Each new test ran on the unmended RTL and model of commit 295384a, built in a scratch folder, and on the mended ones of
commits 13d8655 (combiner), bfa74ef (frame_ctl) and 8db60e4 (model). The last row compares the unit tests before and
after this change, both on the mended tree.

================================  =========================================  =========================================
test                              unmended                                   mended
================================  =========================================  =========================================
combiner, 12 scale cases          FAIL, cases 0, 1, 2, 3, 5, 6, 7, 8 and 10  PASS
combiner, 24 random cases         FAIL, 1,037 errors                         PASS
step weight, 6 blocks             STEP WEIGHT FAIL, 786 errors               PASS
frame_ctl, seed 1                 FAIL, 1,334 errors, 26 frames in the       PASS, 4,133 words at their address, 116
                                  wrong slot                                 tail words read at step 128
frame_ctl, seeds 2 to 8           FAIL (seeds 2 and 3 run)                   PASS
``test_model.py``, 11 new checks  FAIL, 9 of 11 (model of 295384a)           PASS, 89 of 89 checks in all
``make ci-unit``                  stopped in ``est`` with the old goldens    PASS, all seven units, 26 s
================================  =========================================  =========================================

The three scale cases that pass on the unmended combiner are the ones where both rules give the same ``t``. The
unmended combiner printed the old rule's ``t`` in every failing case, for example::

    ERROR: case 0: block scale t = 10, expected 12
    ERROR: case 7: block scale t = 0, expected 4
    ERROR: case 10: block scale t = 12, expected 14

The unmended frame_ctl fails four of the five sequences. The sequence with late ``fe_sof`` and a waiting block gives
the same slots under both rules. The first sequence also shows the defect itself. Frame 4 takes frame 2's slot and
writes its first words there, and block 1 then reads them as its tail words (run with ``+errors_shown=100000``)::

    cycle 43133: frame 4 takes slot 0, expected 1
    cycle 43133: frame 4 word 0 written at pilot RAM address 48, expected 56 (slot 1)
    cycle 44299: block 19 (frame 1) tail word 0: pilot RAM read 0000b7ab65d78414, expected 0000dfdce022a4de

The mended frame_ctl's two slot assertions held in all eight seeds.

Findings and limits
-------------------

The added core resets exposed a fault of the bench itself. A pilot RAM write taken in the cycle before a core reset
was counted as done, but the reset clears the wrapper's input flops before the macro is clocked. Seed 7 failed on a
later background read of that address. Such a word now counts as unknown, and seeds 1 to 8 pass.

The combiner's block scale is read through the hierarchical name ``u_dut.scale_shift``. The samples alone also show
every scale case, since the generator refuses a case that they would not show. The 1,340-cycle tail read stands in
for the real combiner, whose first step came at most 65 cycles after ``det_start`` in its own unit test. The seeds of
``est_run.sh`` were left at 1. The fault ``combiner_weight_missed`` was applied to a scratch copy with the mended
combiner. It still fails the step weight test, and its first line (``case 0 step 77``) is unchanged. The full-chip
bench and the sign-off checks were not run here.
