Memory self-test: budget, test and layout trials
================================================

The memory self-test of the specification's Release 1.5 section was implemented from synthesis at the 160 MHz grade
on release 1.4's outline, pins, pin order, supply straps, macro places, port budgets and flow, and judged at
placement and after routing in five trials. Three of them, each at a distinct cause found in the reports of the one
before, missed the utilisation window of 52.5% with the self-test in, and the best reached 52.81%. Under the
specification's fallback rule there is no release 1.5: the self-test's RTL, testbench, fault bench, constraints and
flow are kept on main with these records, and release 1.4 (commit c4c8442) stays the hand-off.

The trials ran on this machine on 2026-12-22, each a ``make place`` and ``make route`` at 8 threads in a build folder
of its own, judged by ``signoff run signoff/mlsd.toml --only slack,clocks,electrical,power,placement,size`` with an
``--out`` of its own. Release 1.4's figures are those of its release run (``release_1_4.rst``, run C). The cell
classes below come from the final DEF of each layout, counted by master and instance name in a scratch script.

Area against the budget
-----------------------

The budget of the specification (Self-test area) is 32,000 um2 after routing. Synthesis of the self-test RTL with
the start handshake in the crossing lists gives 999,410 um2 of cells against release 1.4's 957,673 um2, 41,737 um2
more (``build/flow/synth/units.rpt``):

===================================  ==============  ==============  ==========
unit                                 release 1.4     release 1.5     change
===================================  ==============  ==============  ==========
``u_frame_ctl`` (three engines)      7,758           24,670          +16,912
``u_traceback`` (two engines)        12,058          23,926          +11,868
``u_cfg_sync``                       16,271          20,872          +4,601
``u_mbist_ctl``                      0               922             +922
``u_ring_node``                      4,871           5,499           +628
``u_acs_array``, unchanged RTL       210,146         215,043         +4,897
other units, unchanged RTL           706,569         708,478         +1,909
total                                957,673         999,410         +41,737
===================================  ==============  ==============  ==========

One engine of 48 bits synthesized alone is 5,222 um2, of which its 42 flops are 2,058 um2 and 96 XOR and XNOR gates
1,393 um2 (the compare's lane folds, the signature's feedback and input, and the address counter). The units whose
RTL did not change came out 6,806 um2 larger, because synthesis optimises the whole netlist at once.

After routing, in the best trial (T4), against release 1.4's final DEF:

================================================  ===========  ===========  ==========
cells (um2)                                       release 1.4  trial T4     change
================================================  ===========  ===========  ==========
self-test flops and gates (named by their units)  0            18,012       +18,012
other logic                                       567,668      590,025      +22,357
clock tree                                        32,011       34,147       +2,136
repair and port buffers                           44,645       52,727       +8,082
hold cells                                        14,448       14,490       +42
flops and clock gates of release 1.4              495,449      495,404      -45
total                                             1,154,221    1,204,803    +50,582
================================================  ===========  ===========  ==========

The script's totals leave out the filler, tap, decoupling and antenna cells, and lie within 0.04% of sign-off's
figures (1,154,630 and 1,205,206 um2). The self-test's own cells take about 40,000 um2 after scan replacement, against 32,000 planned, and the goal
of 1,190,000 um2 leaves 35,370 um2 above release 1.4's 1,154,630 um2 for the self-test and everything that the
layout adds for it. Meeting it would need the rest of the layout to come out smaller than release 1.4's.

The test
--------

=================================================================  ======================================
interval                                                           ``clk`` cycles (in simulation)
=================================================================  ======================================
operations of one 256-word engine (March C-, two backgrounds)      5,120
engine start to all five done                                      5,124
take to the first cycle in which ``frame_ctl`` accepts ``fe_sof``  5,129 (32.06 us at 160 MHz)
write edge to the first ``fe_sof`` accepted at the pins            edge 5,131
write edge to MBIST_STATUS showing done                            ``ring_clk`` edge 1,125 (32.14 us)
=================================================================  ======================================

The figures are those of the interface (Memory self-test), checked by the testbench's ``self_test`` run and by a
scratch bench of 40 tests at different phases of the two clocks. The fault-free signature is 0xD11E, and 0x6ED6 with
every compare check set.

Power during a test
-------------------

``make power-selftest`` runs sign-off's power check with ``signoff/mlsd_selftest.toml``, whose workload is the
testbench's ``self_test`` run and whose window, 12,425 to 44,350 ns, lies inside the run's first test, from an idle
core and with no compare check. The run comes from release 1.5's testbench (``tb/release_1_5/``), so the figure was
taken on a scratch copy of the project in which that testbench stands in ``tb/mlsd_tb.sv``, on trial T4's layout:

==========================  =========
part (typical corner)       mW
==========================  =========
memories                    32.01
sequential cells            12.61
clock network               7.71
combinational cells         1.77
total (leakage 0.016)       54.10
==========================  =========

That is 1,727 nJ over the window of 31.9 us, with every memory accessed in every cycle, against 45.72 mW on the
sustained workload on the same layout (T4), whose memories draw 5.74 mW. The tester's supply must allow for it while
a test runs.

Trials
------

Every trial is the self-test RTL of the specification (commits 68d214d to d433c92) with the constraints of 4fa3b03.
Cell area and utilisation are sign-off's; the window is 47.5 to 52.5%.

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 18 12 18

   * - trial
     - what changed, and why
     - cells, utilisation
     - worst setup or recovery (slow)
     - hold (fast)
     - other
   * - T1
     - the plan as written: each engine's flops in a strip along its memory's pin edge, as wide as the memory
     - 1,223,610 um2, 53.43%
     - recovery -0.239 ns (core reset); setup -0.089 ns (``u_dec_ram0`` read)
     - +0.024 ns
     - 46.73 mW, over the 46.5 mW goal; 1,929 clock tree cells
   * - T2
     - the strips had pushed capture flops to the far side of their memories (``u_blk_ram1.read_data``, its read
       gate's tree 8 buffers to 43): the capture flops held in the three rows along each pin edge, the engines three
       rows further out in the channel
     - 1,218,214 um2, 53.25%
     - recovery -1.136 ns (``ring_rst_n``)
     - -0.023 ns
     - hold repair after the tree found no room in the channel; ``A_BIST_ADDR`` slew 1.80 ns
   * - T3
     - the engines out of the channel, beside the end of each pin edge nearer the core's centre, found from the
       memory's place
     - 1,214,857 um2, 53.13%
     - recovery -0.474 ns (``ring_rst_n``)
     - +0.042 ns
     - 45.68 mW; 1,662 clock tree cells
   * - T4
     - the ring node, ``cfg_sync`` and the ring's reset synchroniser had been drawn 1,000 um south by the self-test's
       status path (ring node at y = 351 to 430 um against 1,323 to 1,428 um in release 1.4), and the gated
       subtrees, built in one call, were balanced against each other (1,475 cells in T2 against 1,114 built one by
       one): the ring group held along the north edge, each gated subtree built on its own
     - 1,205,206 um2, 52.81%
     - setup +0.134 ns
     - +0.033 ns
     - 45.72 mW; one clock net drove 10 pins, two memories with two clock pins each on one tap
   * - T5
     - T4 with each memory's tap chosen among nets that stay within eight pins with both clock pins
     - 1,224,243 um2, 53.45%
     - recovery -0.356 ns (core reset)
     - +0.034 ns
     - ``u_dec_ram1`` tapped 0.51 ns ahead of its readers; setup repair after the tree ended at -0.165 ns and kept
       20,414 um2 more of buffers than release 1.4

T1, T3 and T4 are the three attempts of the fallback rule, each at a cause of its own in the reports before it (the
engines' strips in the pin-edge rows, the engines in the channel, the ring group and the gated subtrees); T2 is a step
within the second and T5 a repair of T4's fanout. Every one misses the utilisation window. T4 met every timing check
at 160 MHz and the power goal, and missed only the area and one clock net's fanout. T5 shows how far the setup
repair after the tree moves the area between two trees that differ at one memory's tap: 18,000 um2.

On T4's layout the scan-shift simulation chained 8,010 of 8,010 scan flops in eight chains (chains 0 to 6 of 1,117
to 1,120 ``clk`` flops, chain 7 of 181 ``ring_clk`` flops) and shifted a pattern through each, and the routed
floorplan and scan check passed (DR-40). Sign-off's crossings check passed on it with the self-test's handshake in
its list (DR-41).

Placement on main
-----------------

``make ci`` on a clean clone of 53528ac (run ci-15) passed every step but one: the fault bench (39 of 39), the
placement's constraint checks, equivalence of the placed netlist with the self-test RTL (equivalent, with scan held
off) and the early sign-off run. The floorplan check failed on the placement's cell area::

  check_floorplan: FAIL cell area 1147860 um2 already exceeds the planned 1118000 um2

The core of release 1.0's outline was sized for 1,118,000 um2 of placed cells, so this is the same miss as the
routed trials', seen one stage earlier. The check now reports it as open while ``signoff/pending`` lists the
cell-area goal, and still fails on it with that row taken away (a scratch pending file without it gave the line
above and exit status 1).

Random start state
------------------

The release 1.5 testbench was built in Verilator with ``--x-initial unique --x-assign unique`` and run with
``+verilator+rand+reset+2``, so that every flop starts from a random value, on the RTL of 53528ac:

==========================================  ====================================================================
build                                       result
==========================================  ====================================================================
assertions in, seed 3                       stops at 3 ns: ``traceback.sv:317`` (wrapper read latency) fails
assertions compiled out, seeds 1 and 2      every run of the twelve passes (24 of 24)
release 1.4 (c4c8442), locked testbench     stops at 3 ns: ``traceback.sv:247`` fails
==========================================  ====================================================================

The concurrent assertions of ``traceback`` are not disabled while the core reset is asserted, so a random start
trips them at the first ``clk`` edge in reset, in release 1.4 as in 1.5. The flops behind the self-test's closed
clock gates, which see no clock edge during reset, did not change any result in the 24 runs.

Unit testbenches
----------------

The unit testbenches of ``ring_node``, ``cfg_sync`` and ``frame_ctl`` had not built since release 1.2, because they
did not connect the ports that releases 1.2 and 1.5 added and ``frame_ctl``'s script did not compile
``mbist_engine``, and no record said so. They now connect every port, their models have the registers of both
releases, and they check the self-test's start, hold, restart and refusal of writes from the specification. All six
unit scripts now run in ``make ci`` (``ci-unit``):

============================  ======  ==================================================================================
script                        time    checks
============================  ======  ==================================================================================
``ring_run.sh``               24 s    ``ring_node`` 3 seeds of 40,000 cycles (68 to 89 starts, 158 to 168 refused writes
                                      each), ``cfg_sync`` 4 seeds (95 starts each), top lint and elaboration at 8, 12 and
                                      16 lanes
``frame_ctl_run.sh``          8 s     8 seeds, with six tests of a self-test control written from the specification
``trellis_run.sh``            35 s    unchanged
``est_run.sh``                16 s    unchanged
``est_step_weight_run.sh``    5 s     unchanged
``back_run.sh``               11 s    unchanged
============================  ======  ==================================================================================

Each new check was seen to fail on a scratch change: the refusal of busy writes removed (``mbist_check is 06,
expected 00``), the settling time left out of the take (``start taken 21 cycles after the core reset with busy 0``),
the acknowledge raised at the push request (``the start's acknowledge rose before the ring side's status showed the
test``), the hold of ``fe_sof`` removed (``frame_idle low while the engines run``), and another signature polynomial
(``engine 2 signature f29b, expected b25f``).

The ``frame_ctl`` testbench found the interface one edge late at the start of a test. An ``fe_sof`` sampled at the
pins at the edge that ends the take cycle was ignored, as the specification gives it, while the interface (Memory
self-test, Test sequence) said that it is accepted. The interface now says that the last ``fe_sof`` accepted is the
one sampled at the edge that starts the take cycle. This agrees with the scratch simulation recorded with commit
fdc744c, in which probes at ``clk`` edges 1 and 2 were accepted and at 3 and 4 ignored.

Whole sign-off of main's layout
-------------------------------

Run signoff-15 was ``make signoff`` on a clean clone of a3a015a with an empty build folder and 8 threads, in 38 min 42 s.
It built the layout of T5 again (the same cell area and recovery miss) and gave SIGNOFF FAIL, with 26 items passed:

===========================  ==========================================================================================
check                        result
===========================  ==========================================================================================
drc, lvs                     pass: 590 rules, no marker; 212,319 instances and 81,382 nets compared, no open or short
gatesim                      pass: the ten locked runs on the synthesis and the final netlist, from three seeds and ones
equiv, rtl                   pass: 8,010 of 8,010 registers and 1,278 memory inputs proved equal to synthesis
routing, antenna, ir         pass: no violation, VDD 0.052% and VSS 0.049% static drop
power                        pass: 45.77 mW on the workload (goal 46.5 mW)
clocks, crossings, macros    pass: ``clk`` port skew 0.201 ns, clock-pin slew 52.5 ps, 10 of 10 crossings
slack                        open: recovery -0.356 ns at the slow corner, ``u_rst_sync_core.stage2`` to 19 flops of
                             ``u_frame_ctl.u_pilot_ram.write_data_q`` (3.827 ns in all). Setup +0.129 ns, hold +0.034 ns
goals                        open: 1,224,243 um2 of cells against 1,190,000 um2, 53.45% utilisation
mutants                      open: 25 of 30 over all modules (``runs/mutation_survivors.rst``)
record                       fail: 9 of 16 figures differ from release 1.4's record, as they must for another netlist
lock                         not applicable: the clone had no locked limits beside it (CI compares them, 3 of 3 passed)
===========================  ==========================================================================================

The hand-off set was not handed off, because the verdict was not PASS. Of the project's own checks, scan shift
(8,010 of 8,010 flops in 8 chains, 147 gates), the reset-X check and the footprint passed. The targets check failed on
utilisation alone. The views check failed in two items, and the notes tables were not compared, because their script
refuses to run after a failed views check. In both the slow and the fast view, reading the hand-off constraints
gave one warning, on the bounds to the memories' ``A_BIST_EN``::

  [WARNING STA-3441] mlsd_func.sdc line 372, set_max_delay: paths end at 'u_frame_ctl.u_blk_ram0.u_macro/A_BIST_EN'
  and 4 more, and all others are cut there.

The memories' Liberty has no arc through ``A_BIST_EN``, so no path is cut. The check takes any warning as a fault,
though, and a release of the self-test would need these bounds written so that the views read them without
warnings. Every port met its budget through the views.

The memory-pin report (``make macro-pins``) was run on this layout's views:

===========================  ===============  ===============  ===============
port group of each memory    slow setup (ns)  slow hold (ns)   fast hold (ns)
===========================  ===============  ===============  ===============
function                     3.359 to 3.952   0.411 to 0.712   0.106 to 0.298
test (``A_BIST_*``)          2.594 to 3.864   0.131 to 0.631   0.048 to 0.251
``A_BIST_EN`` bound          3.243 to 3.782   -                -
===========================  ===============  ===============  ===============

Not checked
-----------

Only the ten locked runs were simulated at gate level, not the self-test's two. Timing views, DRC and LVS were run only on
main's layout (signoff-15), not on T4. The area of the self-test alone is counted by the names that synthesis keeps
(flops and gates). Its other logic is inferred from the change of the unnamed logic, which also holds the unchanged
units' differences.
