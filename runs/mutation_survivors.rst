Surviving mutants of the bench
==============================

The mutation check on the RTL of commit ca39898, with the ten bench runs of ``design.json``, caught 27 of the 30
mutants drawn over all modules and 18 of the 20 drawn in control logic (limits 26 and 14). Two more were proved
equivalent and one was set aside as a change to a memory's idle pins. The check took 529 s on four threads, and the
ten runs together take 3.2 s. Coverage over the same runs is 99.1% of lines (1723 of 1739) and 97.7% of branches
(629 of 644).

The same check on the frozen RTL of commit 6f3ad57 again caught 27 of 30 and 18 of 20, with one mutant proved
equivalent and one set aside, in 432 s on four threads. Its survivors are mutants 1, 13, 20, 95 and 106. Mutant 32 is
not drawn there, and mutants 20 and 95 sit at lines 235 and 244 of ``frame_ctl.sv``.

=======  ===========================  ====================================================================
mutant   place                        change
=======  ===========================  ====================================================================
1        ``axis_out.sv:28``           ``symbol_position`` is never reset
13       ``bmu_corr.sv:210``          ``head_re`` is never reset
20       ``frame_ctl.sv:219``         ``est_start`` is never reset
32       ``pm_regfile.sv:36``         ``hit`` of entry 5 ignores the write enable of group 1
95       ``frame_ctl.sv:228``         the capture condition of ``pilot_h_first`` is inverted
106      ``cfg_sync.sv:136``          ``pull_acknowledge`` rises without waiting for ``pull_copied``
=======  ===========================  ====================================================================

None of the five drawn on ca39898 changes an output in any cycle of the ten runs. Each was simulated beside an
unmutated copy of the RTL, both driven by the bench, and every output was compared at every falling edge of its
clock. The comparison also covered four extra runs at noise of 60 to 300 LSB. It is a scratch testbench, because it
is built on the check's own mutated netlist, and it is not kept in the repository.

Causes
------

*Mutant 1.* ``symbol_position`` is read only by the FIFO push, which also needs ``block_admitted``. That flag is
reset, and after any reset the traceback's first output carries ``out_first``, because ``out_index`` is reset. The
same cycle loads ``symbol_position`` with 1, so the value left from before the reset is never used. The second core
reset of the ``core_reset`` case now comes while the last group of a block is being written into the FIFO, with
``symbol_position`` at 1 and ``out_index`` at 122, and the blocks after it are unchanged under the mutant. The same
stimulus fails the bench when ``out_index`` loses its reset instead.

*Mutant 20.* ``est_start`` loads ``pilot_valid`` and the pilot index in every cycle, and ``pilot_valid`` is reset, so
``est_start`` is low after the first clock edge of any reset. The reset synchroniser holds the core in reset for at
least two edges, and chan_est, the only reader, ignores ``est_start`` while it is reset. A scratch run forced a core
reset in the cycle of each of the first five ``est_start`` pulses of ``nominal_static``, and the outputs of the RTL
with and without the mutation were the same for the 4000 cycles after each reset.

*Mutant 32.* With eight lanes both groups write in the same cycles, so ``write_enable[1]`` and ``write_enable[5]``
are one signal. Without the enable, port 5 writes entry 5 whenever its idle address points there. Between two steps
of a block the write index idles at 0 and then 1, which point at entry 5 only at offsets 7 and 8. In both cases the
entry has been read in that same cycle and is written properly two cycles later. An idle index of 2, which could
spoil a read, needs a step more than 10 cycles after the one before, and in every run only the first step of a block
came later than that. The first step reads the preset metrics and not the register file.

*Mutant 95.* The inverted flop follows ``frame_h_first`` in every cycle except those of pilot words 4 to 47.
``frame_h_first`` changes only when a frame is accepted, and pilot word 4 comes at least four words later, so at
every ``pilot_valid`` and at ``est_start`` both versions hold the same frame's value.

*Mutant 106.* The ring side then acknowledges in the ``ring_clk`` cycle in which it copies the register bank into the
holding flops, rather than one cycle later. The core still takes the holding flops at least two ``clk`` edges after
the acknowledge and gets the same values, and every pull ends one ``ring_clk`` cycle sooner.

==================================  ========  =======
first pull after a core reset       RTL       mutant
==================================  ========  =======
cycles from release to completion   48, 51    44, 47
==================================  ========  =======

The interface gives this delay only as about 60 cycles, and the model refuses an ``fe_sof`` between 8 and 300 cycles
after a reset because it cannot tell whether the pull has completed. A ring reset in the cycle after the copy also
ends differently, with the mutant's core keeping the settings from before the reset, and the interface allows both
outcomes. The cycle that the mutant removes is margin for the crossing, which simulation without delays does not
show, so no check of the bench is written for it.

*Mutant 13.* In the check's netlist the mutation takes the reset off one head word, ``head_re[1]``, which then keeps
its value through a core reset. A head is written only in phase 0 of a step, when ``head_clk`` runs, and is read only
in phases 1 to 4 of the same step, where row ``phase - 1`` adds it to the products that enter the back buffer. Phase 0
adds zero in its place. A core reset clears ``busy`` and ``phase``, and ``phase`` leaves 0 only after a cycle with
``busy`` high in phase 0, so after any reset the first read comes one cycle after the heads are written (cycles
``A + 1`` and ``A + 2`` of the correlator pipeline). With ``scan_en`` high the heads are written at every edge, and an
idle correlator after a reset still adds zero, so the old value is not read there either.

Two scratch simulations compared every output of the RTL and the mutant in every cycle. The first ran the ten bench
cases on the check's mutated netlist beside the unmutated RTL, comparing at both clock edges and just after each reset
assertion. It added core resets in each correlator state (phases 0 to 4, idle, and idle with the back buffer full) at
0.15, 0.5 and 0.85 of the cycle after the rising edge, each at least two steps after the previous release. The second
drove ``bmu_corr`` and a copy with none of its eight head words reset from random inputs at every port, ``test_enable``
included in two runs, from a random start, with an asynchronous reset at a random point of about one cycle in 40, or one
in 6 in two runs. Each simulation was also run with a mutation that an output shows (mutant 104 changes a bit of a
reference value), to see that the comparison fails.

=============================================  ==============================  ====================
simulation                                     bench cases, mutated netlist    ``bmu_corr`` alone
=============================================  ==============================  ====================
cycles                                         about 205,000                   8,000,000
correlator steps                               not counted                     1,000,409
core resets added                              35, all 21 states and points    373,157
comparisons                                    462,798                         32,000,015
comparisons that differ                        0                               0
comparisons that differ, check's mutant 104    6,862                           not run
comparisons that differ, ``corr_re`` unreset   not run                         750,199 of 4,000,000
=============================================  ==============================  ====================

In the bench cases a step followed 35 of the releases, added or the bench's own. The first head write came 2,126 to
5,489 cycles after the release and the first read one cycle after it. The correlator alone, which can start a step in
the first cycle after a release, never read a head before its first write after a release. The first resets of the
``workload`` case show the old word that the mutant keeps:

=========================  ==================  =======================  ===========  ==========
reset added                released after      ``head_re[1]``, RTL and  first write  first read
                           cycle               mutant
=========================  ==================  =======================  ===========  ==========
phase 0, 0.15 of a cycle   3500                00000, 066e8             +3024        +3025
phase 1, 0.15 of a cycle   6541                00000, f5ee8             +3023        +3024
phase 2, 0.15 of a cycle   9582                00000, f2125             +3022        +3023
phase 3, 0.15 of a cycle   12623               00000, f5788             none         none
=========================  ==================  =======================  ===========  ==========

The case ends before a step follows the last of these resets.

Release 1.1 draw
----------------

The mutation check on the gated RTL of release 1.1 (commit 515153d, whose RTL is that of c8229a5), with the ten bench
runs and the seven runs of the gating testbench in ``tests/gating/``, caught 27 of the 30 mutants drawn over all
modules and 17 of the 20 drawn in control logic (limits 26 and 14). Two more were proved equivalent, among them the
ACS array's ``step_fields`` losing its reset, and one in each draw was set aside. The check took 338 s on eight
threads. The bench alone catches 26 of 30 and 17 of 20. The gating testbench's ``pipeline`` run adds mutant 23, the
ACS array's ``out_fields`` losing its reset, whose last frame number reaches ``fe_tent_frame`` after a core reset.

=======  ===========================  ========================================================  ==================
mutant   place                        change                                                    earlier draw
=======  ===========================  ========================================================  ==================
1        ``axis_out.sv:29``           ``symbol_position`` is never reset                        1
13       ``bmu_corr.sv:210``          ``head_re`` is never reset                                13
22       ``frame_ctl.sv:269``         ``est_start`` is never reset                              20
94       ``frame_ctl.sv:278``         the capture condition of ``pilot_h_first`` is inverted    95
95       ``chan_est.sv:233``          the load condition of ``pass1_ref_im`` is inverted        not drawn
105      ``cfg_sync.sv:141``          ``pull_acknowledge`` rises without waiting for            106
                                      ``pull_copied``
=======  ===========================  ========================================================  ==================

The gates leave the load conditions of these registers as they were, so the causes given above for mutants 1, 13,
20, 95 and 106 hold for mutants 1, 13, 22, 94 and 105 of this draw. ``est_start``, ``pilot_h_first``, the pull
handshake and ``symbol_position`` are still on the ungated clock, and the correlator's heads were gated before.

*Mutant 95.* ``pass1_ref_im`` takes the pilot reference of ``pilot_index`` and ``pilot_h_first``, and pass 1 reads it
only in phases 1 and 3, two and four cycles after ``pilot_valid``. With the condition inverted it loads in every cycle
but that of ``pilot_valid``, so in the cycle after ``pilot_valid`` it takes the same reference one cycle late, in time
for phase 1. ``pilot_index`` is ``frame_ctl``'s write address, which now loads only with a frame word and holds
between words, and words are at least five cycles apart, so the reference does not change before phase 3 either.
Before the word assembly was gated, the address followed the port in every cycle.

Each survivor was simulated beside the unmutated RTL in a scratch copy of the gating testbench that prints every
output at every falling edge of its clock (``m_axis_*``, ``fe_tent_*`` and ``scan_out`` on ``clk``, ``ring_out_*`` on
``ring_clk``), and the two traces were compared. Each of the seven gating cases ran once as it is and twice with
extra core resets of 3 to 7 cycles at random points 300 to 4,300 cycles apart, 141 resets in all. The scratch bench
is not kept in the repository.

======================================================  ==========  =============  ==========
mutation                                                runs        comparisons    differing
======================================================  ==========  =============  ==========
each of mutants 1, 13, 22, 94, 95 and 105               21          577,917        0
mutant 23, ``out_fields`` never reset (caught)          21          577,917        17,676
``write_pointer`` of ``axis_out`` never reset           4           127,699        28,821
======================================================  ==========  =============  ==========

Mutant 23 differs in the ``pipeline`` case as it is and in both ``status`` runs with extra resets, and the unreset
write pointer only in the runs with extra resets, which shows that the added resets reach the registers that they
clear.

Release 1.3 draw
----------------

The mutation check on commit 6431e9e, with the quality registers folded into ``rtl/``, their codes formed ahead of the
load and the traceback's step registers behind gates, ran the ten bench runs, the seven runs of the gating testbench
and the nine of the quality testbench. It caught 27 of the 30 mutants drawn over all modules and 17 of the 20 drawn in
control logic (limits 26 and 14), in 425 s on four threads. Three were set aside and redrawn, among them mutant 98,
the condition of the magnitudes' second load stuck at 1, which differs only while ``scan_en`` holds the gate open. The
bench alone catches 26 of 30 and 17 of 20, and the gating testbench's ``pipeline`` run adds one. Mutant 0,
``start_step[6]`` of the traceback stuck at 0, lies in a newly gated bank and is caught by the bench.

=======  ===========================  ========================================================  ==================
mutant   place                        change                                                    release 1.1 draw
=======  ===========================  ========================================================  ==================
2        ``axis_out.sv:29``           ``symbol_position`` is never reset                        1
13       ``bmu_corr.sv:210``          ``head_re`` is never reset                                13
23       ``frame_ctl.sv:280``         ``est_start`` is never reset                              22
94       ``frame_ctl.sv:289``         the capture condition of ``pilot_h_first`` is inverted    94
95       ``chan_est.sv:266``          the load condition of ``pass1_ref_im`` is inverted        95
106      ``cfg_sync.sv:159``          ``pull_acknowledge`` rises without waiting for            105
                                      ``pull_copied``
=======  ===========================  ========================================================  ==================

The six survivors are release 1.1's, on lines that the fold moved. None of the three changes touches these registers
or their load conditions, so the causes above hold. The one new reader among them, ``estimate_frame`` on
``est_start``, is answered in ``runs/quality_tests.rst``, section Mutants.

Release 1.5 draw
----------------

The mutation check on the self-test RTL of release 1.5 (the RTL of commit 6b054aa) ran the twelve runs of the
testbench alone, as at a release, from a copy of ``signoff/mlsd.toml`` without its extra testbenches. With the
testbench of that commit it caught 23 of the 30 mutants drawn over all modules and 18 of the 20 drawn in control logic
(limits 26 and 14). Two more were proved equivalent, and mutant 98 of the control draw was set aside. The testbench of
commit f303892 adds two checks and catches mutants 0 and 28 on the same draw, so 25 of 30 over all modules and 18 of
20 in control. The all-modules limit is still missed by one, because none of the five survivors left changes an
output. The check took 222 s on six threads, and the twelve runs together simulate in 3.3 s.

=======================  ===========  ============
draw                     testbench    testbench
                         6b054aa      f303892
=======================  ===========  ============
all modules, caught      23 of 30     25 of 30
control logic, caught    18 of 20     18 of 20
proved equivalent        2            2
set aside                1            1
=======================  ===========  ============

=======  ===========================  ==========================================================  ================
mutant   place                        change                                                      answer
=======  ===========================  ==========================================================  ================
0        ``cfg_sync.sv:300``          the start is answered without waiting for the acknowledge   caught
                                      of the status push
4        ``axis_out.sv:30``           ``symbol_position`` is never reset                          no output
11       ``acs_array.sv:222``         ``step_fields`` is never reset                              no output
15       ``bmu_corr.sv:210``          ``head_re`` is never reset                                  no output
17       ``sram_256x64.sv:50``        ``A_REN`` of ``u_dec_ram0`` high during a write             no output
27       ``frame_ctl.sv:303``         ``est_start`` is never reset                                no output
28       ``acs_array.sv:475``         ``out_fields`` is never reset                               caught
94       ``frame_ctl.sv:312``         the capture condition of ``pilot_h_first`` is inverted      no output
95       ``chan_est.sv:266``          the load condition of ``pass1_ref_im`` is inverted          no output
=======  ===========================  ==========================================================  ================

*Mutant 0.* The core raises its start acknowledge in the cycle after the push that carries its answer is requested,
rather than once the ring side has loaded that push. The request on the ring side then falls one ``ring_clk`` edge
after MBIST_STATUS loads the answer. Without the mutation it falls three edges after the load, because the push's
acknowledge must first reach the core and the core's own acknowledge cross back. Busy stays set throughout, since
MBIST_STATUS bit 0 also reads the synchronised acknowledge. A scratch simulation of ``self_test`` with the mutation
applied by hand to a copy of the RTL shows the ring side's registers for the start 0x03:

===============================================  =======  ========
``ring_clk`` edges after the write edge          RTL      mutant
===============================================  =======  ========
MBIST_STATUS loads the answer (busy, done 0)     3        3
synchronised acknowledge rises                   5        3
request falls (MBIST_CONTROL bit 0 reads 0)      6        4
===============================================  =======  ========

The testbench now reads MBIST_STATUS and MBIST_CONTROL alternately, back to back, from the cycle after the write of
every start to an idle core, and requires that the first read of MBIST_CONTROL with bit 0 clear follows a read of
MBIST_STATUS that already shows the answer, three cycles earlier. For the start 0x03, after a test that gave 0x02, the
RTL reads MBIST_STATUS 0x03 and MBIST_CONTROL 0x03, then 0x01 and 0x02, and the mutant reads 0x03 and 0x02 in the
first pair. Six of the seven tests of ``self_test`` fail. The first cannot, because no earlier test has set ``done``,
so the status reads 0x01 before the answer as well.

*Mutant 28.* ``out_fields`` drives ``fe_tent_frame`` and ``fe_tent_first`` through the pin flops in every cycle, also
between pulses. After a core reset the testbench now requires the four tentative outputs to read 0 until 304 words
have come, because no block can be detected before then. This fails 11 of the 12 runs, each at a reset that follows a
block of frame 2 to 9. ``self_test`` passes, because its only blocks are of frame 0. The reset at the start of a run
is left out of the check, because the simulator sees no falling edge there, and a flop behind a closed clock gate then
keeps its initial value with or without the mutation.

*Mutant 11.* ``step_fields`` loads one cycle after the take of every step, before the read stage of the step's first
butterflies and before ``out_fields`` copies it at the step's last write. Its only other reader is the preset select
of the register file's read registers, which load in every cycle. In the first cycle of a step they load with the
fields of the step before, which the mutant may keep from before a reset, but the lanes that take them in the read
cycle load again in the add-compare-select cycle before anything reads their metric. The release 1.1 draw proved this
mutant equivalent. This draw could not, and it stays a survivor.

*Mutant 17.* With ``A_REN`` high, every functional write of ``u_dec_ram0`` is also a read, and the memory puts the
written word on ``A_DOUT``. The read register beside the macro loads ``A_DOUT`` only at the end of the cycle after a
read, when it still holds that read's word, because a write in that cycle changes ``A_DOUT`` only at the edge. During
a self-test ``A_BIST_EN`` selects ``A_BIST_REN``, which the mutation does not touch. The written word could reach the
read register only with ``scan_en`` high, which holds every clock gate open and is not functional operation.

*Mutants 4, 15, 27, 94 and 95.* These are mutants 2, 13, 23, 94 and 95 of the release 1.3 draw on lines that the
self-test moved, and the causes above hold. The one new reader among them is the self-test's idle condition, which
includes ``est_start``. Only ``mbist_ctl`` reads it, while a test waits, and ``mbist_ctl`` stays in reset until the
first clock edge of the reset has cleared ``est_start``.

Every survivor was simulated beside the unmutated RTL in a scratch copy of the testbench on the check's own mutated
netlist, which is not kept in the repository. It folds every output into a hash at both edges of ``clk`` and
``ring_clk`` and just after every change of the core reset, and the hashes of the two runs are compared. Each of the
twelve cases ran once as it is and twice with added core resets of 3 to 7 cycles, 300 to 4,300 cycles apart, asserted
at 0.15, 0.5 or 0.85 of a cycle (272 resets over the 24 runs), both from the all-ones start that the check uses and
from a start of zeros.

==========================================  ===========  ================  =========================
mutation                                    runs         comparisons       runs that differ, from
                                                                           all ones and from zeros
==========================================  ===========  ================  =========================
each of mutants 4, 11, 15, 17, 27, 94, 95   36 + 36      2 x 2,481,489     0 and 0
mutant 28 (caught)                          36 + 36      2 x 2,481,489     36 and 23
mutant 0 (caught)                           36 + 36      2 x 2,481,489     3 and 3
==========================================  ===========  ================  =========================

From a start of zeros mutant 28 differs only after a reset, in the runs as they are and in those with the second set
of added resets. Mutant 0 differs only in the three ``self_test`` runs, which hold the reads that show it. The
all-modules limit of 26 is not met on this draw, and no check at the ports can catch the survivors left.

Release 1.5 revised draw
------------------------

The mutation check on the revised self-test RTL of commit 76967c8 (one March sequencer in ``mbist_ctl`` and a compare
station beside each memory wrapper) again ran the twelve runs of the release 1.5 testbench alone. Its configuration is a
copy of ``signoff/mlsd.toml`` without the extra testbenches, whose design file is a copy of ``design.json`` with
``tb/release_1_5/mlsd_tb.sv`` and its twelve runs as the bench. It was run as::

    signoff run build/r15cfg/mlsd_r15.toml --only mutants -j 6 --out build/mutants_r15

and caught 26 of the 30 mutants drawn over all modules and 17 of the 20 drawn in control logic (limits 26 and 14), in
258 s. Three more of the all-modules draw were proved equivalent, among them ``step_fields`` of the ACS array losing its
reset (mutant 11 of the release 1.5 draw), and mutants 97, 106 and 109 of the control draw were set aside by rule and
redrawn.

The testbench of commit d8863e3 adds a check to the ``ring_reset`` run that catches mutant 107. The same command on that
commit, with four threads instead of six, drew the same mutants at the same places and caught 26 of 30 and 18 of 20, in
339 s. The twelve runs then take 4.6 s together on one thread, against 4.3 s before, because ``ring_reset`` simulates
274 us instead of 106 us.

=======================  ===========  ============
draw                     testbench    testbench
                         76967c8      d8863e3
=======================  ===========  ============
all modules, caught      26 of 30     26 of 30
control logic, caught    17 of 20     18 of 20
proved equivalent        3            3
set aside                3            3
=======================  ===========  ============

=======  ===========================  ==========================================================  ================
mutant   place                        change                                                      answer
=======  ===========================  ==========================================================  ================
4        ``axis_out.sv:30``           ``symbol_position`` is never reset                          no output
14       ``bmu_corr.sv:210``          ``head_re`` is never reset                                  no output
16       ``sram_256x64.sv:50``        ``A_REN`` of ``u_dec_ram0`` high during a write             no output
27       ``frame_ctl.sv:311``         ``est_start`` is never reset                                no output
94       ``frame_ctl.sv:320``         the capture condition of ``pilot_h_first`` is inverted      no output
95       ``chan_est.sv:266``          the load condition of ``pass1_ref_im`` is inverted          no output
107      ``cfg_sync.sv:196``          ``pull_acknowledge`` rises without waiting for              caught by
                                      ``pull_copied``                                             d8863e3
=======  ===========================  ==========================================================  ================

*Mutant 107.* This is mutant 106 of the first draws, the release 1.1 draw's mutant 105 and the release 1.3 draw's mutant
106. The ring side acknowledges in the ``ring_clk`` cycle of its copy into the holding flops instead of one cycle later,
so every pull completes one ``ring_clk`` cycle sooner. The earlier answer compared only the settings from before a ring
reset with the reset values, both of which the interface allows. A write that lands between the copy and the reset shows
more. A write takes effect at a rising ``ring_clk`` edge, and a copy at that edge still holds the value from before it,
so the write can reach the holding flops only at a later edge. When it takes effect one edge before the last rising edge
ahead of a ring reset, only a copy at that last edge holds it, and the acknowledge of that copy falls after the reset.
The interface then requires the pull to complete after the ring leaves reset with the reset values, and the written
value never reaches the core. Under the mutant the copy at that edge is acknowledged at once, and the core takes the
written value.

The ``ring_reset`` run now ends with eight such races. Each follows a core reset released 3.0 to 4.0 ns after a rising
``ring_clk`` edge, so that the pull copies at the same edge each time. CONTROL is written with ``tent_enable`` cleared,
taking effect at one of the rising edges 6 to 13 after the release, and the ring reset asserts at the falling edge that
follows the next rising edge. A frame with no ``fe_sof`` after it follows, and its block, detected alone, must give 128
tentative pulses. The statement that a copy at the edge of a write holds the old value was added to the interface's
settings paragraph, because the test depends on it. The race at edge 9 with a ``clk`` period of 6.25 ns, as the check
runs it, shows the two outcomes:

====================================================  ==========================  ======================
after the core reset's release                        RTL                         mutant
====================================================  ==========================  ======================
pull request rises                                    209.4 ns (33.5 cycles)      209.4 ns
CONTROL 0x00 takes effect                             ``ring_clk`` edge 9         edge 9
holding flops copy 0x00                               edge 10                     edge 10
acknowledge rises                                     after the ring reset        edge 10
pull completes                                        93.5 cycles, with 0x01      47.5 cycles, with 0x00
tentative pulses of the next block                    128                         0
====================================================  ==========================  ======================

The ring reset asserts at 296.7 ns, half a cycle after edge 10. The RTL copies again at edge 19, after the ring has left
reset. On a scratch copy of the RTL with the mutation made by hand, ``ring_reset`` fails at the race of edge 9 with a
``clk`` period of 6.25 ns and at the race of edge 10 with 7.246 ns, and the other eleven runs pass. On the RTL all
twelve runs pass at both periods, from a start of ones, of zeros and of random values, and ``ring_reset`` also passes in
the four-state simulator. ``python3 model/gen_mbist_cases.py --check`` reports both self-test folders identical. In the
revised draw the check catches mutant 107 in ``ring_reset``.

*Mutants 4, 14, 16, 27, 94 and 95.* These are mutants 4, 15, 17, 27, 94 and 95 of the release 1.5 draw. The revision
leaves ``axis_out.sv``, ``bmu_corr.sv`` and ``chan_est.sv`` as they were, and ``bmu_corr.sv`` has not changed since the
correlator alone was simulated for mutant 13 of the first draws. ``traceback.sv`` keeps its reset of ``out_index`` and
``out_first``. In ``frame_ctl.sv`` the revision moves the lines but keeps ``pilot_valid``, ``est_start`` and
``pilot_h_first`` and their load conditions, the loads of ``frame_h_first``, which change only at an accepted frame or
at the frame restart after a self-test, and the write address that gives ``pilot_index``, which loads only with a frame
word. The only other reader of ``est_start`` is still the idle condition of ``mbist_ctl``, which reads it only while a
test waits, and a test can be taken only 31 cycles after a core reset. Mutant 16 leaves ``A_BIST_REN`` as it was. The
read register loads only at the edge after a functional read or, by the compare station's ``capture``, after a self-test
read, while ``A_DOUT`` still holds that read's word, and a functional write with ``A_REN`` high changes ``A_DOUT`` only
after that edge. The causes given above therefore hold for all six.

Each survivor was simulated again beside the unmutated RTL, with the check's own mutated netlist (``mutated.v``, mutant
chosen at run time) as the testbench's design and ``rtl/mlsd.sv`` under another name as the reference. Every output was
compared at both edges of ``clk`` and ``ring_clk`` and just after every change of the core reset. Each of the twelve
runs of testbench d8863e3 ran as it is and with added core resets of 3 to 7 cycles, 300 to 4,300 cycles apart, asserted
at 0.15, 0.5 or 0.85 of a cycle after a rising edge (two seeds), from a start of all ones as the check uses and from a
start of zeros. The comparison ran at ``clk`` periods of 6.25 ns (362 added resets over the 24 runs with added resets of
each start) and 7.246 ns (336 added resets, 5,597,794 comparisons). Mutants 28 and 0, which the testbench catches, and
the netlist with no mutant were run the same way. The scratch testbench is not kept in the repository.

==========================================  ===========  ================  ========================================
mutation                                    runs         comparisons,      runs that differ, from all ones and
                                                         6.25 ns           from zeros, at 6.25 ns and at 7.246 ns
==========================================  ===========  ================  ========================================
no mutant                                   2 x 72       5,527,510         0 and 0, 0 and 0
each of mutants 4, 14, 16, 27, 94, 95       2 x 72       5,527,510         0 and 0, 0 and 0
mutant 107 (caught)                         2 x 72       5,527,510         2 and 2, 2 and 2
mutant 28 (caught)                          2 x 72       5,527,510         36 and 13, 36 and 14
mutant 0 (caught)                           2 x 72       5,527,510         3 and 3, 3 and 3
==========================================  ===========  ================  ========================================

Mutant 107 differs only in ``ring_reset``, as it is and with the first seed of added resets. With the second seed an
added reset cuts short the race that shows it (edge 9 at 6.25 ns, edge 10 at 7.246 ns), and both designs give no
tentative pulses there. No other run shows the mutant, added resets included. Mutant 28 differs from a start of zeros
only after a reset, and mutant 0 only in the three ``self_test`` runs, as in the release 1.5 draw.

Not re-run on this RTL were the correlator alone from random inputs and the bench cases with resets placed in each
correlator phase (mutant 14), and the core resets forced at ``est_start`` (mutant 27). Those files are unchanged or keep
the registers concerned as they were. No check at the ports is known for mutants 4, 14, 16 and 27, and the all-modules
limit of 26 is met with no margin.
