Tests of the antenna quality registers
======================================

Release 1.2 adds the registers QFRAME, SIGNAL0, SIGNAL1, NOISE0 and NOISE1 as a patch of release 1.1's RTL and model
(``eco/quality.patch``). The locked testbench was written before them, and its counter checkpoints come when no
estimate completes, so it cannot show a counter held back by a quality push. ``tests/quality/quality_tb.sv`` is a
testbench of the patched copy with nine runs, described in ``tests/quality/README.rst``. It reads the five registers
for every estimated frame of its cases and holds every read to the reference model of the patched tree and to the
push bounds of *gorizia-mlsd interface*, section Registers. On the RTL of ``eco/quality.patch`` applied to release
1.1 the nine runs pass in 9.5 s together (8.0 s with coverage counting).

The runs above were made on the first form of the patch, which loaded the five registers in one step on the
free-running clocks. The released patch registers the gain magnitudes first and loads the codes one cycle later,
behind four clock gates of their own (``release_1_2.rst``). On it the nine runs pass, the fault below fails them with
the same first error, and the release run's bench, faults (9 of 9) and mutant checks pass (27 of 30 and 17 of 20, with
release 1.1's survivors 1, 13, 22 and 105); the tables below keep the first form's figures.

Release 1.3 folds the patch into ``rtl/`` and ``model/``, and the bench now runs on the tree itself. Its expected
values and own stimulus are committed under ``tests/quality/cases/``, written from ``model/`` by
``tests/quality/gen_quality_cases.py``, so that sign-off's extra bench finds them without a build. On the folded
RTL the nine runs pass, with the longest waits of the table below (11 changes behind a quality push, where the first
form had 13), and the fault below, now a patch of ``rtl/chan_est.sv``, fails the ``settings`` run with the same first
error.

Fault
-----

``tests/faults/quality_late.patch`` makes the estimator load the five registers one estimate late. Applied to the
patched copy with ``patch -p1``, it fails all nine runs, and ``tests/quality/run.sh`` exits with 1. The first error
that it prints, from the ``settings`` run, comes with the first estimate::

    settings       0.04 s  BENCH FAIL settings
    ERROR at 6517.5 ns: NOISE0 reads 00, expected 6d of QFRAME 80

The ``abandoned`` and ``code_range`` runs fail first on ``QFRAME reads 00, expected 80``.

Counter wait behind a quality push
----------------------------------

The ``push_wait`` run holds 124 blocks' last bytes until BLOCKS changes 1 to 1070 cycles after the next pilot word
47. QFRAME changed on the ring side 711 to 852 ns after the word where no BLOCKS change was near, and up to 988 ns
where one was. Thirteen changes, 99 to 116 cycles after the word, came in a later push than their frame's estimate.
A wait is known only to lie between the last read of the old count and the first read of the new one.

==================================  =======  ====================  =================================
counter change                      changes  longest wait, ns      bound, ns
==================================  =======  ====================  =================================
behind a quality push               13       198.9 to 256.0        315.1 (8 ``clk`` + 9 ``ring_clk``)
with no push in flight              30       94.8 to 152.0         100.2 (2 ``clk`` + 3 ``ring_clk``)
==================================  =======  ====================  =================================

A scratch copy of the patched RTL whose ring side took one more ``ring_clk`` cycle to load the status registers and
to acknowledge failed the run, and only this run, up to its limit of ten errors. A read of BLOCKS 317.3 ns after a
change behind a quality push still showed the old count (``BLOCKS reads 3c, expected 3d``), and the next eight
changes with no push in flight waited at least 101.9 to 126.3 ns.

Mutants
-------

A scratch sign-off configuration, ``signoff/mlsd.toml`` with ``design`` pointing at the patched copy's files and the
quality testbench added as a third extra bench, ran ``--only bench,mutants,coverage -j 4`` on commit 4c206c0::

    PASS  bench        14 of 14 items passed, 155 s
    PASS  coverage     3 of 3 items passed, 160 s
    PASS  mutants      2 of 2 items passed, 708 s

==================  ==========  =======  ========  ===========  ==========  =======
draw                caught      limit    proved    set aside    survived    bench
                                         equal                              alone
==================  ==========  =======  ========  ===========  ==========  =======
all modules         27 of 30    26       2         1            3           26
control logic       17 of 20    14       0         1            3           17
==================  ==========  =======  ========  ===========  ==========  =======

The draw comes from each expression's own text, and none of the 54 mutants in the check's list lies on a line that
the patch adds or changes, so the figures are those of release 1.1's draw. The locked bench is the first to fail on
43 of the 44 caught mutants and the gating testbench on the other. The six survivors are those of release 1.1,
answered in ``runs/mutation_survivors.rst``:

=======  ===========================  ========================================================  ==================
mutant   place                        change                                                    release 1.1 draw
=======  ===========================  ========================================================  ==================
1        ``axis_out.sv:29``           ``symbol_position`` is never reset                        1
13       ``bmu_corr.sv:210``          ``head_re`` is never reset                                13
22       ``frame_ctl.sv:280``         ``est_start`` is never reset                              22
94       ``frame_ctl.sv:289``         the capture condition of ``pilot_h_first`` is inverted    94
95       ``chan_est.sv:270``          the load condition of ``pass1_ref_im`` is inverted        95
105      ``cfg_sync.sv:157``          ``pull_acknowledge`` rises without waiting for            105
                                      ``pull_copied``
=======  ===========================  ========================================================  ==================

The patch changes none of these registers or their load conditions, so their causes hold. Its only new reader of
one of them is ``estimate_frame``, which loads on ``est_start``. That register is cleared by the same core reset,
and ``est_start`` takes the reset ``pilot_valid`` at the first clock edge of any reset, which the reset synchroniser
holds for at least two edges, so the unreset ``est_start`` is low again before ``estimate_frame`` can load. Each
survivor passed all 26 runs, among them the quality testbench's four core resets and two ring resets in traffic.

Because the draw misses the new logic, seventeen mutations of it were made by hand in scratch copies and run
through the quality testbench alone:

======================================================================  ===========  ================================
mutation                                                                failing      first error
                                                                        runs
======================================================================  ===========  ================================
``frame_number_high`` reset to 0, or never reset                        9 of 9       ``QFRAME reads 90``
``frame_number_high`` carries at frame number 14                        9 of 9       ``QFRAME reads f0``
``estimate_frame`` loads whenever ``est_start`` in idle is low          1 of 9       ``QFRAME reads 85, expected 83 or
                                                                                     84`` (``abandoned``)
``estimate_frame`` is never reset                                       0 of 9       none
``quality_frame`` is never reset                                        2 of 9       ``QFRAME reads 83, expected 00``
``quality_signal0`` is never reset                                      2 of 9       ``SIGNAL0 reads 69, expected 00``
bit 7 of ``quality_frame`` is never set                                 9 of 9       ``QFRAME reads 00, a value older
                                                                                     than one read before``
gain magnitude adds a quarter of the smaller part                       8 of 9       ``SIGNAL1 reads 69``
log code takes the bits one place lower                                 9 of 9       ``NOISE1 reads 73``
NOISE0 codes ``R11``, or SIGNAL1 uses ``h_1.re`` twice                  9 of 9       a wrong value at the first
                                                                                     estimate
``push_dirty`` is not set by ``est_done``                               9 of 9       ``NOISE0 reads 00, expected 6d``
status copy of QFRAME loses its ring reset                              1 of 9       ``QFRAME reads 82, expected 00``
                                                                                     (``ring_reset``)
status copy of QFRAME loads SIGNAL0's holding copy                      9 of 9       ``QFRAME reads 6b``
ring side one ``ring_clk`` cycle slower to load and acknowledge         1 of 9       ``BLOCKS reads 3c, expected 3d``
                                                                                     (``push_wait``)
holding copies of the quality registers load in every cycle             0 of 9       none
======================================================================  ===========  ================================

``estimate_frame`` is loaded by ``est_start`` of its own estimate before it is read, so its reset value never
reaches QFRAME. The holding copies that load in every cycle are the first weakness below.

Coverage over the 26 runs is 99.4% of lines (1874 of 1886) and 96.7% of branches (696 of 720). None of the lines
and branches left uncovered is in the patch. They are those of release 1.1 but one branch arm, the estimator's wait
for the pilot memory's port, which the ``abandoned`` run reaches with pilot words of the next frame arriving during
pass 2.

Codes formed ahead of the load
------------------------------

Release 1.2's worst setup path ran from ``u_chan_est.cov`` through the log code into ``quality_noise1``, signed off at
+0.015 ns at 7.246 ns (``release_1_2.rst``). In release 1.3 the gain magnitudes are formed in two steps at
``NORM_COV`` and ``NORM_WEIGHT``, the four bit lengths are registered in the first ``SHIFT`` cycle, and the load one
cycle after ``est_done`` only shifts each value by its registered length (*gorizia-mlsd specification*, section
Release 1.2). The codes load in the same cycle as before.

Synthesis of the whole design with the clock at 6.25 ns, in a working copy whose constraints had only the period
changed, gave the same figures before and after in its log: FLOW-040 misses the clock by 0.70 ns, and FLOW-046 names
``u_frame_ctl.u_blk_ram1.u_macro/A_DOUT[0]`` into ``read_data[0]``, 5.581 ns against 5.562 ns in ``estimate.rpt``. The
quality paths do not reach the report's list, so they were taken from the timing report of the same synthesis, to the
``D`` pins of each bank (slack with the synthesis margin of 1 ns on top of the 0.22 ns uncertainty):

=============================================  ============================  ============================
endpoint                                       folded release 1.2 RTL        release 1.3 RTL
=============================================  ============================  ============================
``quality_noise1``, ``quality_noise0``         -0.520 ns, from ``cov[1]``    +1.640 ns, from
                                                                             ``noise_length0``
``magnitude0``, ``magnitude1``                 -0.648 ns, from ``gain[1]``   -0.508 ns, from ``gain[3]``
``real_larger``                                none                          +0.036 ns
``signal_length*``, ``noise_length*``          none                          +0.774 ns
worst path in ``chan_est``                     -0.849 ns, ``pass1_product``  -0.925 ns, ``pass1_product``
worst path of the design                       -0.971 ns, ``u_axis_out``     -1.173 ns, ``u_axis_out``
cells, area                                    71,162, 1,354,293 um2         70,396, 1,348,073 um2
=============================================  ============================  ============================

The capture registers now load from a shift of at most 33 bits by a registered length. The magnitude sum, an absolute
value and a 16-bit addition from ``gain``, stays the deepest quality path, 0.14 ns shorter than release 1.2's
magnitude path at ``est_done`` and 0.42 ns inside the estimator's multipliers. Paths elsewhere moved by up to 0.2 ns
between the two syntheses, with no change in their units, so differences of that size are not the change's.

The nine quality runs pass on the restructured RTL, the fault patch, rewritten for it, fails all nine with the first
errors above, and a check of the new code step against release 1.2's log code and gain magnitude over 3.6 million
values and all bit lengths found no difference. Hand mutations of the new logic, each in a scratch copy:

=======================================================  ===========  ===============================================
mutation                                                 failing      first error
                                                         runs
=======================================================  ===========  ===============================================
no addition at ``NORM_WEIGHT``                           9 of 9       ``SIGNAL0 reads 6a``
``u_magnitude_gate`` enabled at ``NORM_COV`` alone       9 of 9       ``SIGNAL0 reads 6a``
``real_larger[0]`` inverted                              9 of 9       ``SIGNAL0 reads 6f``
bit lengths loaded at ``NORM_WEIGHT``, before the sum    7 of 9       ``SIGNAL1 reads 64``
bit lengths never loaded                                 9 of 9       ``SIGNAL0 reads 00``
``noise_length1`` taken from ``R00``                     9 of 9       ``NOISE1 reads 6b``
code fraction one bit lower                              9 of 9       ``NOISE1 reads 74``
``real_larger[1]`` set on equal parts                    0 of 9       none
``magnitude0`` never reset                               0 of 9       none
=======================================================  ===========  ===============================================

The last two change nothing that a register shows: with equal parts either one is the larger, and ``magnitude0`` is
loaded at ``NORM_COV`` of every estimate before it is read.

Weaknesses
----------

The ports do not show when an estimate completes, which the interface bounds only by 120 cycles after pilot word 47.
The quality registers are therefore held only to that bound plus a push, 1,184.6 ns after the word, against at most
988 ns seen, and a quality push slower by up to about 200 ns would pass. For the same reason a holding copy that
takes the quality registers after the copy of its snapshot, and so sends a newer estimate with an older count, shows
at the ports only as an estimate that arrives early, which no check can tell from a fast one.

Reads come three ``ring_clk`` cycles apart, so a single wait is bounded from below within two ``ring_clk`` cycles.
A design that is slow by one ``ring_clk`` cycle failed only because 124 changes met the ring clock at many phases.
The bounds held are those without metastability, which is all that RTL simulation has. Only BLOCKS has a stated
edge of change, so the wait is measured on BLOCKS alone, and DROPPED, ALONE, LONG and FIFO_DROPS are held only to
never stepping back and to their final values.

After a ring reset that meets a push in flight, the run holds the push to land within 6 ``ring_clk`` cycles of the
release. The interface says only that it completes after the ring leaves reset, and the 6 cycles are the three edges
after which the node leaves reset plus the request step of the interface's table. It landed within 5.5 cycles.

The model refuses a core reset within 180 cycles after pilot word 47. The ``first_push`` run places one 13 cycles
after the word, which the generator takes as losing the estimate, because pass 2 of an estimate reads 44 words from
the pilot RAM one a cycle (*gorizia-mlsd specification*, section Channel estimation), and the design agreed.
