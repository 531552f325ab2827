Memory self-test: budget, test and layout trials
================================================

The memory self-test of the specification's Release 1.5 section was first implemented with one engine beside each
memory, from synthesis at the 160 MHz grade on release 1.4's outline, pins, pin order, supply straps, macro places,
port budgets and flow, and judged at placement and after routing in five trials. Three of them, each at a distinct
cause found in the reports of the one before, missed the utilisation window of 52.5% with the self-test in, and the
best reached 52.81%. The sections up to "Not checked" record that first implementation. The last section, "Revision:
one March sequencer", records the self-test as the specification now gives it, with one sequencer and a compare
station beside each memory, which met every goal in its second trial.

The first implementation's trials ran on this machine on 2026-12-22, each a ``make place`` and ``make route`` at 8
threads in a build folder of its own, judged by
``signoff run signoff/mlsd.toml --only slack,clocks,electrical,power,placement,size`` with an ``--out`` of its own.
Release 1.4's figures are those of its release run (``release_1_4.rst``, run C). The cell classes below come from the
final DEF of each layout, counted by master and instance name in a scratch script.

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

Revision: one March sequencer
-----------------------------

The revision (the specification's Release 1.5 section; review rows DR-42 to DR-46) replaces the five engines by one
sequencer in ``mbist_ctl`` and a compare station beside each memory (RTL from commit 3692347). Its trials ran on this
machine on 2026-12-22 from synthesis on release 1.4's outline, pins, pin order, supply straps, macro places, port
budgets and flow, at 8 threads (trial R2 at 6), each judged by
``signoff run signoff/mlsd.toml --only slack,clocks,electrical,power,placement,size`` with an ``--out`` of its own.
Release 1.4's layout for the comparisons below was built again from its commit c4c8442 (``make route``, 4 threads), and
its GDS (75aa890e...) is byte-identical to its release run's.

Synthesis gives 973,053 um2 of cells against release 1.4's 957,673 um2 from the same flow, 15,380 um2 more
(``build/flow/synth/units.rpt``): ``u_mbist_ctl`` 7,596 um2 (53 flops, with the stations' AND and OR, which feed both
the signature and the fail flags), the five stations 826 um2, ``u_cfg_sync`` and ``u_ring_node`` 4,195 um2 more, and
2,763 um2 in units whose RTL did not change.

.. image:: mbist_routed.png

Trial R2's routed layout (``make picture-routed``), which main's flow builds.

Trials
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 5 35 12 18 12 18

   * - trial
     - what changed, and why
     - cells, utilisation
     - worst setup or recovery (slow)
     - hold (fast)
     - other
   * - R1
     - the revised RTL with the flow of commit bbf69af: the engines' regions gone, each memory's two clock pins on a
       leaf buffer of their own fed from the net of its branch nearest the designed lead within the eight-pin limit
       (DR-46), the ``A_BIST_EN`` bound named with ``-through``. Placement: 1,121,854 um2 of cells against the
       floorplan check's plan of 1,136,000 um2 (release 1.0's 1,118,000 and the self-test's 18,000 at placement;
       release 1.4 places 1,104,746 um2), worst placed slack -0.004 ns (a memory read, before the memories' taps)
     - 1,189,784 um2, 52.30%
     - recovery -0.662 ns (core reset into ``u_acs_array.u_pm_regfile``; -0.396 ns in the flow)
     - +0.074 ns
     - ``u_blk_ram1`` tapped 0.476 ns ahead of its readers; the setup repair after the tree added 33,169 um2 against
       release 1.4's 17,273; skew 0.305 ns; 45.70 mW
   * - R1b
     - R1's routed stage again with the reset trees held in the routed repair (commit f5f2836): that repair had sized
       three ``sg13g2_buf_16`` of the core reset's tree down to ``sg13g2_buf_1`` and buffered their routed wires with
       30 buffers in series, taking the path from +3.206 ns to -0.396 ns in the flow. The first implementation's
       recovery miss (-0.356 ns into ``u_pilot_ram.write_data_q``) ran through 22 such buffers.
     - 1,189,022 um2, 52.27%
     - setup +0.070 ns, recovery met
     - +0.074 ns
     - skew 0.305 ns, over the 0.30 ns goal; 45.70 mW
   * - R2
     - a memory's leaf may take a second buffer, where no net of the branch within the limit comes near the lead
       (commit 6885937); ``u_blk_ram1`` and ``u_dec_ram1`` take it
     - 1,171,389 um2, 51.68%
     - setup +0.042 ns, recovery met
     - +0.051 ns
     - skew 0.299 ns, port skew 0.166 ns, clock-pin slew 54.2 ps; 45.56 mW (clock network 9.59 mW)

R1 and R1b share a placement and a tree. R2 rebuilds the tree and everything after it from R1's placement. The setup
repair after the tree added 15,497 um2 in R2. In the routed repair 1,381 cells and 1,383 nets of the two reset trees
were held.

Memory clock leaves in R2, on the flow's estimate after the tree (slow corner):

===========================  =========  ==============================  ===================================
memory                       buffers    leaf fed from                   ahead of the read registers' mean
===========================  =========  ==============================  ===================================
``u_blk_ram0``               1          ``clknet_leaf_7_clk``           0.293 ns
``u_blk_ram1``               2          ``clknet_4_1__f_clk``           0.343 ns
``u_pilot_ram``              1          ``clknet_leaf_3_clk``           0.359 ns
``u_dec_ram0``               1          ``clknet_7_20_0_clk``           0.253 ns
``u_dec_ram1``               2          ``clknet_leaf_30_clk``          0.286 ns
===========================  =========  ==============================  ===================================

R1 made the cause that the review named for the first implementation's trial T5 (DR-46) visible again: with
``u_blk_ram1`` 0.476 ns ahead, the setup repair after the tree added 17,672 um2 more than in R2, about the whole
difference in cell area between R1b and R2 (17,633 um2).

Area against the budget
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/self_test_area.py`` counts R2's final netlist against release 1.4's by cell class, and the self-test by the
budget's items. Cells are counted by name and, where synthesis or repair left no name, with the unit that they feed
(as ``scripts/unit_counts.py`` does); the distribution buffers are the buffers, inverters and delay cells reached from
the sequencer's output flops. Its totals leave out filler, tap, decoupling and antenna cells and lie within 0.04% of
sign-off's (1,154,630 and 1,171,389 um2).

================================================  ===========  ===========  ==========
cells (um2)                                       release 1.4  trial R2     change
================================================  ===========  ===========  ==========
flops                                             492,220      500,584      +8,364
clock gates                                       4,195        4,257        +62
clock tree                                        32,011       33,624       +1,613
hold cells                                        14,076       11,859       -2,217
repair and port buffers                           92,045       96,649       +4,605
other logic                                       520,288      524,860      +4,572
total                                             1,154,834    1,171,833    +16,999
================================================  ===========  ===========  ==========

======================================================  ===========  ================
self-test item                                          budget       trial R2 (um2)
======================================================  ===========  ================
sequencer, signature and control in ``mbist_ctl``       6,000        10,083
five compare stations                                   4,000        2,749
registers, handshake and status push                    6,000        6,021
distribution buffers, memory clock leaves, hold cells   5,000        1,610
total                                                   21,000       20,463
======================================================  ===========  ================

The first two rows split the stations' AND and OR between them by the unit that each cell feeds, and the two together
(12,832 um2) exceed their 10,000 um2. The third row is the growth of ``u_cfg_sync`` and ``u_ring_node`` against
release 1.4, counted the same way. The fourth holds 1,508 um2 of distribution buffers, the five leaves (102 um2) and
no hold cell: every test input of every memory met its hold on the wire. The clock gates' leaves are in the clock
tree's class. The rest of the layout came out 3,464 um2 smaller than release 1.4's: the total's change less the
items.

Power during a test
~~~~~~~~~~~~~~~~~~~

``make power-selftest`` on R2's layout (the same layout as main's build at commit ac891e5) gave 52.437 mW over 12,425
to 44,350 ns of the ``self_test`` run, the first test from an idle core without compare check: 1,674 nJ in 31.9 us.
The memories draw 32.96 mW of it and the clock network 6.99 mW. The target now builds its copy of the configuration
with release 1.5's testbench itself, because the locked testbench has no ``self_test`` run.

Memory pins and mutants
~~~~~~~~~~~~~~~~~~~~~~~

The memory-pin report (``make macro-pins``) on R2's views:

===========================  ===============  ===============  ===============
port group of each memory    slow setup (ns)  slow hold (ns)   fast hold (ns)
===========================  ===============  ===============  ===============
function                     3.613 to 4.077   0.586 to 0.788   0.166 to 0.275
test (``A_BIST_*``)          1.774 to 3.598   0.299 to 0.699   0.063 to 0.205
``A_BIST_EN`` bound          1.680 to 3.410   -                -
===========================  ===============  ===============  ===============

The mutant check as a release judges it, from a scratch configuration whose only bench is the release 1.5
testbench's twelve runs, caught 26 of 30 mutants over all modules (3 more proved equivalent) and 17 of 20 in control
(3 set aside by the check's rule), on the RTL of commit 76967c8; the limits are 26 and 14. ``make ci-signoff`` with
every bench gave the same draw and figures. The pull races added to the testbench's ``ring_reset`` run (d8863e3)
catch control mutant 107, so the control draw stands at 18 of 20. The survivors and their answers are in
``runs/mutation_survivors.rst``, section Release 1.5 revised draw.

Random start state
~~~~~~~~~~~~~~~~~~

The assertions of the wrappers, the traceback and ``frame_ctl`` are now off while their reset is asserted and until
it has been asserted once, by a flag that synthesis drops (``reset_seen``; the netlist is unchanged). With the RTL and
testbenches of commit 8ec025e, built in Verilator with ``--x-initial unique --x-assign unique`` and the assertions
compiled in, every run passed from a random start state (``+verilator+rand+reset+2``) with seeds 1, 2 and 3: the
twelve runs of release 1.5's testbench and the ten of the locked testbench, 66 of 66. Before the flag, with the
assertions disabled only in reset, seeds 1 and 6 still stopped at the first ``clk`` edge, which comes before the
testbenches first assert the reset.

Sign-off of main
~~~~~~~~~~~~~~~~

Run S1 was ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on commit 0e158ee, whose build held R2's layout, in
27 min. The sign-off command gave SIGNOFF PASS with 30 checks passed (frozen, rebuilt, levels and record not
applicable; the record was written to ``runs/signoff.csv``). Its figures: 70,162 synthesized cells, 1,171,389 um2 of
cells (51.68%), 45.558 mW, setup +0.042 ns at the slow corner, hold +0.051 ns at the fast corner, mutants 26 of 30
and 17 of 20 with every bench, and, by the design's own (locked) bench alone, which binds at a release, coverage of
93.9% of lines and 89.3% of branches and 20 of 30 mutants. The project's own checks passed: the routed floorplan and
scan check, the scan-shift simulation (7,859 of 7,859 flops in eight chains, 138 gates), the reset-X check, the
targets, the views check (every port at least 0 through the views at both corners; the least, ``fe_sample[26]``'s
setup, +0.016 ns), the power sources and the footprint against release 1.0's abstract. The notes tables differed in
all nine, as a new layout must, and ``make notes-tables`` wrote them again from this run (commit c97e29a). The clock
fanout check joined ``make signoff`` after S1 started and ran by hand on the same layout.

Run S2 was ``make signoff THREADS=8`` on a clean clone of commit ea29f69 with an empty build folder, in 34 min 40 s.
It built the layout from synthesis again and gave SIGNOFF PASS with 31 checks passed (frozen, rebuilt and levels not
applicable), the record's 16 figures equal to S1's. The hand-off manifest gives commit ea29f69, a clean tree and
``handed_off = true``. Every own script passed: the routed floorplan and scan check, the clock fanout check (1,231
nets, at most eight pins, each memory's two clock pins on a leaf of their own), the scan-shift simulation (7,859 of
7,859 flops in eight chains), the reset-X check, the targets, the views check, the notes tables ("9 tables equal the
committed ones"), the power sources and the footprint; make exited 0. Its GDS (3c8a3c3f...) and DEF (eadef579...)
equal S1's.
