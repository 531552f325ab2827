Slot rule and block scale
=========================

Two defects of commit 295384a delivered wrong symbols at legal input with nothing counted. Both were in the RTL and
in the specification and reference model that it follows, and both were mended in one change, followed by a new
layout run and sign-off.

Causes and mends
----------------

*Tail words overwritten.* ``frame_ctl`` toggled the pilot RAM slot at every accepted ``fe_sof`` except after a frame
whose pilot block was lost. A frame cut after its pilot block (``fe_sof`` on word 48 to 303) while no block waited
for it still handed the other slot to the next frame. After two such cuts in a row, or a lost pilot block and then a
cut, the frame after them took the slot of the frame whose pilot words 0 to 3 a waiting block reads at step 128, about
265 cycles after that pilot block, while the block read them about 1,460 cycles after it. The slot now toggles only
after a frame whose slot serves a block: a complete frame, or one whose pilot block a waiting block was detected
with (*gorizia-mlsd specification*, Memories, which bounds when a waiting block's slots can be taken again). Two
assertions in ``frame_ctl`` check that no tail word or estimate is written into a slot that a block still needs;
only they read the flops behind them, so synthesis removes those flops.

*Branch metrics saturated.* The block scale came from the first endpoint's product ``dA`` alone, while the weights
move from ``A`` to ``B`` across the block, and the adjugate weights carry each pilot block's determinant, so ``B`` is
often 1.3 to 2 times ``A`` in an unchanged channel. The range stated for ``scale_adj = 0`` (amplitude 256 to 512)
left no headroom either: the best correlation ``C'`` reaches the 9-bit limit at an amplitude of about 510. The scale
now comes from the larger of ``dA`` and ``dB``, the second endpoint's product taken from its own weights and gains,
with one bit more of headroom (``t = bitlen(max(dA, dB)) - 11 + scale_adj``), so the larger endpoint combines to an
amplitude of 127 to 254 and ``C'`` stays below about 128 (*gorizia-mlsd specification*, Combiner, Scale). In the
combiner ``dB`` takes the set-up multipliers for four more steps after the angle search, so the set-up runs 39 steps
in place of 38 and the start-up grows by one cycle.

Tests
-----

Each defect has a test in the project's own testbench that fails on 295384a and passes after the mend
(``slot_and_scale_tests.rst``): ``tail_slots`` (blocks 1 and 5 miss symbols 124 to 127 and 125 to 126 before, none
after) and ``scale_steps`` with a noise step every frame and a 3 dB gain step (blocks 0, 2, 4, 6 and 10 miss 14, 13,
17, 41 and 26 symbols before, none after), both checked against the symbols sent. The faults ``slot_after_unserved``
and ``scale_first_endpoint`` of the sign-off configuration put each defect back and must be caught. The unit and
model tests are in ``unit_slot_scale.rst``: the combiner's twelve directed scale cases fail nine of twelve before,
and the ``frame_ctl`` testbench finds 26 frames in the wrong slot before.

The expected outputs of every bench case, of the gating bench and of the self-test cases were written again from the
mended model. Their stimulus, truth and status files are unchanged. The locked ``tests/cases/README.rst`` still gives
the former error counts of three cases. With the mended model ``settings_every_frame`` has 38 errors in its block with
``scale_adj = -2`` and none in the one with -1 (21 and 9 before), three of the four blocks of ``frame_errors`` that
are detected alone miss their last symbol (two before), and ``interferer`` has none (8 before). The project's own
copy, ``tb/release_1_5/cases_README.rst``, gives the new counts.

Static channel
--------------

``python3 model/static_channel.py`` decodes 400 frames for each of the seeds 201 to 212 on a static channel (gains
600 and 450 LSB, 4 LSB of noise per part) with the reference model alone, and lists each block with errors.
``--model`` runs the model of another checkout.

=======================  ======  =======================================================================
model                    blocks  blocks with errors (seed/block: wrong symbols)
=======================  ======  =======================================================================
295384a                  4,800   11: 202/272: 13, 202/326: 16, 206/59: 11, 207/205: 24, 207/212: 2,
                                 207/275: 7, 207/384: 13, 208/93: 11, 211/32: 7, 211/257: 2, 212/208: 18
mended                   4,800   5: 206/59: 11, 207/212: 2, 207/275: 7, 207/384: 13, 211/257: 2
=======================  ======  =======================================================================

The mend removes the six blocks that failed by saturation and adds none. The five blocks left fail alike under both
scales, and they do not come from the scale. With no noise at all (``--sigma 0``) the three blocks of seed 207 still
fail in the same symbols, and for blocks 206/59 and 207/384 the model, with ``t`` forced from 10 to 14, gives the
same errors at two or three adjacent values of ``t`` and none at another. They are a residual error floor of the
reduced 64-state trellis, about one block in a thousand at this signal-to-noise ratio, many of them in the last
symbols before the tail steps. It was not studied further and stays open.

Layout and sign-off
-------------------

The change reaches the combiner's set-up schedule and adds seven flops (``frame_serves`` in ``frame_ctl`` and the
6-bit ``length_a`` in the combiner), so the block was laid out anew from synthesis rather than by an ECO, with the
flow, constraints, floorplan, pins and supply straps unchanged. Synthesis gives 70,307 cells and 7,866 flops, against
70,162 cells and 7,859 flops before, and equivalence of the placed netlist with the RTL passes. ``make place`` took
24 s and ``make route views`` 3 min 30 s on eight threads. Detailed routing ended with no violation, and the flow's own
timing on the router's extraction after its routed ECO stage read +0.117 ns of setup at the slow corner and +0.040 ns
of hold at the fast one. The picture is
``slot_and_scale_routed.png``.

Run L1 is ``make signoff SIGNOFF_FLAGS=--record`` on commit a2a6776, eight threads, 26 min for the sign-off command
and its own scripts. It gave SIGNOFF PASS with 30 checks passed and wrote its 14 figures to ``signoff.csv``. Every own
script passed (routed floorplan and scan check, clock fanout with 1,213 nets of at most eight pins and the five
memories on leaves of their own, scan shift of 7,866 of 7,866 flops in 8 chains behind 138 gates, reset-X, targets,
views, footprint, power sources) except the notes tables, which differed from the former layout's in all nine, as
they must, and were written again from L1's reports (commit 1737e13).

=========================================  ===========================  ===========================
figure                                     former layout (S1)           L1
=========================================  ===========================  ===========================
setup, slow corner                         +0.042 ns                    +0.072 ns
hold, fast / slow corner                   +0.051 / +0.218 ns           +0.025 / +0.247 ns
power, sustained workload                  45.56 mW                     45.18 mW
clock network                              9.59 mW                      9.85 mW
standard-cell area, utilisation            1,171,389 um2, 51.68%        1,174,998 um2, 51.80%
``clk`` skew, port skew, pin slew          0.299 ns, 0.166 ns, 54.2 ps  0.267 ns, 0.110 ns, 53.1 ps
``clk`` insertion, slow / fast             1.821 / 0.756 ns             1.810 / 0.756 ns
static IR drop                             0.051%                       0.048%
least port slack through the views         +0.016 ns                    +0.048 ns (``m_axis_tready``)
mutants, coverage (lines / branches)       26 of 30, 17 of 20;          26 of 30, 18 of 20;
                                           99.44% / 96.20%              99.45% / 96.24%
=========================================  ===========================  ===========================

The worst setup path enters at ``m_axis_tready`` and ends in the output skid buffer. The worst hold path is the
pilot memory wrapper's ``write_data_q[40]`` from its ``write_q`` at the fast corner. On L1's extraction
(``make clock-groups``) the memories' clocks lead their read registers by 0.27 to 0.36 ns at the slow corner and
0.11 to 0.17 ns at the fast one, with read setup of +0.214 ns or more and input hold of +0.055 ns or more, and the
port registers sit 0.048 ns after the registers' mean arrival. ``make power-selftest`` on L1's layout reads
52.961 mW over the first self-test of the ``self_test`` run (12,425 to 44,350 ns), against 52.437 mW before.

Run L2 is ``make signoff`` on a clean clone of commit 1737e13 with an empty build folder, eight threads, 32 min 17 s.
It gave SIGNOFF PASS with 31 checks passed, the record's 16 figures equal to L1's, and a hand-off manifest with commit
1737e13, ``tree = "clean"`` and ``handed_off = true``. Every own script passed, the notes tables included ("9 tables
equal the committed ones"), and make exited without error. Its GDS (SHA-256 362ee274...) and DEF (4c411a4a...) are
those of L1.

Not run on this layout: ``signoff run --release`` (the locked testbench of release 1.4 has no self-test run, as the
README explains), the kit's extra DRC rules, the stricter antenna deck, and a gate-level simulation of the self-test.
