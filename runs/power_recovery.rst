Power recovery for release 1.1
==============================

Release 1.0 (commit 02d6d4e) draws 59.1 mW in the sign-off power check: typical corner, the testbench's workload
case on the routed netlist with extracted wires. This record gives where that power goes, the load rate of every
register bank on the same workload, and the saving that gating each candidate bank is expected to bring, all taken
before any RTL change for release 1.1.

Release 1.0 breakdown
---------------------

``make power-breakdown`` (scripts/power/breakdown.py) reads the power check's per-instance table
(``power/instances.tsv`` of the sign-off run) and groups it by part, by unit and by register bank. The figures below
are from release 1.0's clean sign-off run (commit 02d6d4e, SIGNOFF PASS). Internal and switching power are counted
by part, leakage on its own line.

====================  ======  =======  =====
Part                  Cells   mW       Share
====================  ======  =======  =====
Scan flops            7,544   27.292   46.2%
Clock tree buffers    1,364   16.279   27.5%
Clock gates           80      0.291    0.5%
Hold cells            1,122   0.250    0.4%
Logic                 64,351  9.967    16.9%
Memories              5       5.035    8.5%
Leakage               all     0.018    0.0%
Total                         59.133
====================  ======  =======  =====

The clock tree's 492 leaf buffers on ungated ``clk`` branches (``sg13g2_buf_8``) take 8.51 mW of the 16.28 mW, about
17 uW each. Logic cells carry no unit in their names after synthesis, so only flops and memories are given by unit:

===============  =====  ========  =======
Unit             Flops  Flops mW  uW/flop
===============  =====  ========  =======
combiner         1,443  7.635     5.29
acs_array        1,844  7.026     3.81
frame_ctl        470    2.832     6.03
axis_out         567    2.769     4.88
traceback        409    2.181     5.33
bmu_corr         1,154  2.048     1.77
chan_est         1,381  1.589     1.15
cfg_sync         156    0.680     4.36
fe_port          62     0.421     6.79
ring_node        54     0.097     1.79
===============  =====  ========  =======

A flop on an ungated clock takes 4.5 to 7 uW whatever its data do; behind a gate it takes about 1.2 uW at a load
rate of 6% (``bmu_corr``'s correlation registers) and 2.3 uW at 23% (its back rows).

Load rates
----------

``make load-rates`` (scripts/power/load_rates.py) finds every register of eight or more flops in the synthesised
netlist (376 banks, 6,991 of the 7,544 flops), writes a probe that samples each at the rising edge of its clock, and
runs it beside the testbench's workload case in the simulator (17,749 ``clk`` and 4,501 ``ring_clk`` cycles, BENCH
PASS). A bank's figure is the share of its clock's cycles in which any of its flops took a new value. A gate on the
bank's load condition opens at least that often, so the figure is a lower bound of the load rate. The full table
is ``build/power/rates/load_rates.tsv``. By rate:

==============  =====  =====
Change rate     Banks  Flops
==============  =====  =====
below 10%       269    4,535
10% to 35%      54     1,348
35% and above   53     1,108
==============  =====  =====

The ungated banks that change in a third of the cycles or more are the ACS array's decision vector (128 flops,
44%), its read rows and the register file's read data (32 and 96 flops, 59% and 58%), ``best_state``'s stages (55%),
and the decision memories' input registers (64 flops each, 41%). They stay ungated. The combiner's stream registers
change in 29% of the cycles by this measure and load in five of ten by their condition, and ``fe_port``'s word
register changes in 28%; both stay ungated as planned.

Budget
------

``make power-budget`` (scripts/power/budget.py, candidates in scripts/power/candidates.txt) estimates each
candidate's saving from figures of this same run. A flop behind a gate is taken as 0.82 + 6.36 x the load rate uW,
fitted to ``bmu_corr``'s two gated banks. The leaf buffers cost 2.33 uW for each flop outside the gated banks (8.51
mW over 3,651 flops), saved in the cycles that the gate is shut. Each 48 flops pay for a gate (3.64 uW, the mean of
the 80 gates) and a first buffer (17.3 uW, a leaf buffer's mean, times the load rate).

==========================================================  =====  =====  ======  =======
Candidate banks                                             Flops  Rate   Now mW  Save mW
==========================================================  =====  =====  ======  =======
combiner sample queues (``fifo``, ``queue_data``)           288    0.059  1.382   1.692
combiner weight set-up (``setup_*``, ``cross_*``,           270    0.015  1.495   1.856
``angle_best``)
combiner block and interval weights (``gain_*``,            328    0.044  1.548   1.981
``slope``, ``start``, ``weight``, ``weight_next``)
combiner per-symbol pipeline (``combined_*``,               231    0.118  1.197   1.398
``partial_*``, ``rounded_*`` and step fields)
axis_out queue rows, skid entries and output data           538    0.014  2.614   3.378
block and pilot memory read registers                       160    0.058  0.820   0.981
decision memory read registers                              128    0.167  0.715   0.703
pilot memory input register                                 64     0.073  0.396   0.442
block memory input and address registers                    112    0.280  0.749   0.631
frame_ctl word assembly                                     65     0.280  0.454   0.398
cfg_sync counts and held copies (``clk``)                   80     0.001  0.466   0.580
cfg_sync status copies (``ring_clk``)                       40     0.002  0.059   0.116
ring_node register bank (``ring_clk``)                      32     0.020  0.048   0.091
acs_array step fields                                       34     0.059  0.177   0.207
traceback step registers                                    16     0.167  0.084   0.090
Total                                                       2,386         12.207  14.460
==========================================================  =====  =====  ======  =======

The release target of at most 50.2 mW needs 8.9 mW, and the aim of 47.3 mW needs 11.8 mW. The candidates' estimate
of 14.5 mW covers the target with 5.6 mW to spare and the aim with 2.7 mW, before any change of the tree's buffer
sizes. The estimate is optimistic where a bank's load condition is true more often than its value changes, and it
leaves out the hold cells that a gate's clock delay may cost at the memory inputs, so the memory input registers
are gated only if the gated trial run shows a net saving there. A tree of smaller leaf buffers (``buf_2`` to
``buf_16``, two passes) read 56.4 mW against 59.1 mW on release 1.0's layout (runs/clock_tree.rst), about 2.7 mW
more, at 16 ps more skew.

Gated trials
------------

The gates went in unit by unit (``axis_out``, ``cfg_sync``, ``ring_node``, the ACS array's step fields, the combiner,
the memory wrappers and ``frame_ctl``'s word assembly: 49 gates over 2,405 flops, commits 622194a to f3bd44d). Each
trial below is a clean clone of the commit named, taken through the flow to GDS and then through sign-off's power
check alone (``signoff run signoff/mlsd.toml --only power``), with the workload, corner and settings of release 1.0.

==========================================================  =========  ========  ========  =======
Trial                                                       Gates      Power mW  Clock mW  Flops mW
==========================================================  =========  ========  ========  =======
release 1.0, 02d6d4e (sign-off run)                         80         59.133    16.572    27.298
first-level buffers and the first 15 gates, 1c0b54a         95         54.137    14.933    23.953
every gate, f3bd44d                                         129        43.229    12.066    16.193
every gate, tree from ``buf_4`` and ``buf_8``, f3bd44d      129        43.322    12.151    16.187
==========================================================  =========  ========  ========  =======

A flop behind a gate that seldom opens takes far less than the budget's fitted 0.82 uW: the output queue's 512 flops
took 0.29 uW each, and ``axis_out`` fell from 2.769 to 0.165 mW where the budget expected a saving of 3.38 mW of flops
and leaf buffers together. The gated trial of f3bd44d draws 15.9 mW less than release 1.0 (27%), against the
budget's 14.5 mW, and lies below both the 50.2 mW target and the 47.3 mW aim.

By part (``make power-breakdown`` on the trial of f3bd44d):

====================  ======  =======  =======
Part                  Cells   Release  Trial
                              1.0 mW   mW
====================  ======  =======  =======
Scan flops            7,547   27.292   16.188
Clock tree buffers    1,828   16.279   11.707
Clock gates           129     0.291    0.356
Hold cells            1,115   0.250    0.151
Logic                 63,783  9.967    9.950
Memories              5       5.035    4.858
====================  ======  =======  =======

Flops by unit, trial against release 1.0: combiner 7.635 to 2.387 mW, ``frame_ctl`` 2.832 to 0.792, ``axis_out``
2.769 to 0.165, ``traceback`` 2.181 to 1.694, ``cfg_sync`` 0.680 to 0.155, ``ring_node`` 0.097 to 0.052. The ACS
array (6.809 mW), ``bmu_corr`` (2.110), ``chan_est`` (1.584) and ``fe_port`` (0.425) are as before. The logic did not
change: the combiner's multiplier operands already hold while their products are unused (their bits toggle in 0.4%
to 0.6% of the cycles during set-up and at most 15% in the stream, where every product is used), so decision 4 of
the plan asked for no change.

Memory input registers
----------------------

The block and pilot memories' address and data registers (182 flops) are gated on the access. In the trial they
took 0.200 mW against 1.183 mW in release 1.0, and their three gates 9 uW. Hold cells in the chains that drive the
memories' input pins numbered 10 at the block and pilot memories in release 1.0 and 6 in the trial (18 and 16 at all
five memories), so the gates' clock delay cost no hold cells there and the gates stay. The decision memories' input
registers, which change in 41% of the cycles, stay ungated.

Clock tree
----------

Each gate drives one first-level buffer beside it, sized for its bank and fixed (``flow/cts.tcl``): 64 ``buf_2``,
14 ``buf_4`` and 51 ``buf_8`` in the trial. Placed where the buffer insertion put it by default, the first buffer sat
at its bank's centre, the gate drove 0.1 pF, and the tree grew 0.5 ns deeper (trial of release 1.0's RTL); beside the
gate it added nothing to the insertion. The tree builder left twelve first-level buffers driving 9 to 11 flops,
over the fanout limit of 8, which sign-off's electrical check failed; those sinks are now split by position between
two leaf buffers (c3e607d).

The second trial asked whether smaller tree buffers pay now that most leaves sit below gates. With ``buf_4`` beside
``buf_8`` in the list, the builder placed 418 ``buf_4`` but grew more buffers in all (1,906 against 1,699), spread
the routed ``clk`` registers over 0.286 ns at the slow corner against 0.234 ns, needed 1,252 hold cells against
1,115, and drew 0.09 mW more. The tree stays built from ``buf_8`` that the builder upsizes by load, as in release 1.0.

===============================================  ==============  =================  =================
figure                                           release 1.0     trial, ``buf_8``   trial, ``buf_4``
                                                 (sign-off run)  (f3bd44d)          and ``buf_8``
===============================================  ==============  =================  =================
tree buffers (without first-level buffers)       1,364           1,699              1,906
hold cells                                       1,055           1,115              1,252
routed spread of ``clk`` registers, slow / fast  0.250 / 0.101   0.234 / 0.117      0.286 / 0.153
worst slack after the routed ECO, setup / hold   +0.415 /        +0.730 / +0.068    +0.422 / +0.071
                                                 +0.066
power / clock power, mW                          59.133 / 16.572 43.229 / 12.066    43.322 / 12.151
===============================================  ==============  =================  =================

Sign-off's timing and clock checks on the ``buf_8`` trial after the leaf split (``--only slack,electrical,clocks``)
passed: setup +0.665 ns, hold +0.057 ns at the fast corner (release 1.0: +0.361 and +0.060 ns), ``clk`` skew 0.289
ns (0.270), port skew 0.078 ns, mean ``clk`` insertion 1.860 / 0.792 ns slow / fast (1.732 / 0.739), ``ring_clk``
0.824 / 0.348 ns (0.495 / 0.207). The ``ring_clk`` tree is deeper because it now balances two gated banks.

Hold margin
-----------

Repair keeps 0.08 ns of hold everywhere, 0.15 ns more behind the inputs and 0.2 ns more at the memory inputs
(``flow/backend_settings.tcl``). On the gated trial the worst hold read +0.081 ns at repair, +0.074 ns after the
routed ECO and +0.057 ns in sign-off at the fast corner, a loss of 24 ps from repair to sign-off against 20 ps in
release 1.0 (+0.080, +0.066, +0.060 ns). The five worst sign-off paths run between registers (``traceback`` into
``bmu_corr`` and the ACS array, a block memory's write strobe into its data register) within 8 ps of each other. The
margins leave positive hold at sign-off on the gated tree, so they stay as they are.

Release layout
--------------

The first whole sign-off run of the gated design (9198aa1) passed every check of the sign-off command at 43.28 mW,
but ``make footprint-check`` failed it: the pin placer, run on the gated netlist, had moved 100 of the 113 pins.
Since 515153d the floorplan places every pin where release 1.0 had it (``flow/pin_places.tcl``, generated by
``scripts/pin_places.py`` from release 1.0's routed DEF). On that floorplan the tree came out smaller (1,334 tree
buffers against 1,699) and its ``clk`` registers spread over 0.206 ns in sign-off against 0.289 ns.

The whole sign-off run of 515153d (run A of ``release_1_1.rst``, SIGNOFF PASS) gives the figures after, by part
(``make power-breakdown`` on its per-instance table):

====================  ========  =======  =======
Part                  Cells     Release  Release
                      1.1       1.0 mW   1.1 mW
====================  ========  =======  =======
Scan flops            7,547     27.292   16.103
Clock tree buffers    1,471     16.279   10.118
Clock gates           129       0.291    0.355
Hold cells            1,149     0.250    0.154
Logic                 63,783    9.967    9.871
Memories              5         5.035    4.858
Leakage                         0.018    0.018
Total                           59.133   41.477
====================  ========  =======  =======

The clock tree buffers hold 1,334 tree buffers (1,062 ``buf_16``, 272 ``buf_8``), the 129 first-level buffers (64
``buf_2``, 14 ``buf_4``, 51 ``buf_8``) and 8 leaf buffers (``buf_4``). By unit, the flops of the combiner fell from
7.635 to 2.377 mW, ``frame_ctl``'s from 2.832 to 0.791, ``axis_out``'s from 2.769 to 0.166, ``traceback``'s from
2.181 to 1.690, ``cfg_sync``'s from 0.680 to 0.157 and ``ring_node``'s from 0.097 to 0.051.

==========================================  ============  ============  ===========
figure                                      release 1.0   release 1.1   change
==========================================  ============  ============  ===========
sign-off power check, whole workload        59.133 mW     41.477 mW     -29.9%
the same in the steady-state window         71.746 mW     54.123 mW     -24.6%
clock network (sign-off's clock power)      16.572 mW     10.475 mW     -36.8%
==========================================  ============  ============  ===========

The target was at most 50.2 mW and at least 15% less in the window, with 47.3 mW the aim. The budget had expected
14.5 mW from the gates alone; the release saves 17.7 mW, because a flop behind a seldom-opened gate takes less than
the budget's fit, and its leaf buffers stop with it.

Traceback step registers after the bench change
-----------------------------------------------

``op_step`` and ``start_step`` (16 flops, 0.084 mW, 0.090 mW saved in the budget) stayed on ``clk`` in release 1.1
because the traceback unit bench changed ``dec_valid`` and the other decision inputs at the rising edge. In the
simulator those values reached the traceback's ``clk`` registers in that same edge, while a clock gate's latch had
already closed on the old enable, so a gated register took a different load from its ungated neighbours. The bench
(``tests/unit/back_traceback_tb.sv``) now changes every input, the reset included, 1 ns after the rising edge, and
keeps all of its checks.

``start_step`` and ``start_state`` load when ``dec_valid`` is high with a pass step or ``dec_last``, which are
inputs of the unit alone. ``op_step`` loads when the idle sequencer takes a pending start, when a flush trace moves
to its next phase, and on every issued read, and ``issue`` depends on ``dec_valid`` because a decision write takes
the memory port. With the inputs stable around every edge, a gate's latch and the ungated registers see the same
``dec_valid``, so neither enable races in the bench any more, and the registers could be gated in a later release.
In the design these inputs come from ``best_state``'s valid and the ACS array's output step fields, which are
registers, so the race was the bench's own. The RTL stays ungated in this release.

The runs build the bench as ``tests/unit/back_run.sh traceback`` does. For the comparisons a copy of the bench prints
the registers at every falling edge. The gated copy is a trial copy of ``rtl/traceback.sv`` with ``op_step`` behind
one gate and ``start_step`` with ``start_state`` behind another.

=================================================  =====  ===========================================================
RTL and bench                                      seeds  result
=================================================  =====  ===========================================================
release RTL, bench as changed                      1-5    PASS, 24 blocks, 3072 symbols, last step to last symbol at
                                                          most 138 cycles, as before
release RTL, bench as changed against the old one  1      input, start and output registers of the traceback equal
                                                          in all 27,321 cycles, one cycle later
gated copy, bench as changed                       1-5    PASS, ``op_step``, ``start_step``, ``start_state`` and
                                                          ``out_symbol`` equal to the release RTL in every cycle
gated copy, bench before the change                1      fails: ``block 0 symbol 1: got 0, expected 2``
=================================================  =====  ===========================================================

The gated copy was built for this check only and is not part of the project. The top-level benches, the gate-level
runs, timing and the power check were not run with the traceback gated.

Release 1.2's registers
-----------------------

Release 1.2 adds 163 flops to release 1.1's layout as an ECO (``release_1_2.rst``). Its goal, set before the layout
was built, is release 1.1's 41.48 mW plus 163 flops at 5 uW and 18 clock buffers at 7 uW, rounded up to 42.5 mW
(``signoff/mlsd_eco.toml``). With every new register on the free-running clocks, held by its load enable, the power
check read 42.96 mW. Behind four gates of their own, tapped where release 1.1's gates are, the four banks of 32 and
40 flops load once a frame or once a push, and the check reads 41.86 mW. The difference to release 1.1, by the power
check's table of instances on the gated trial, whose layout equals the release's:

=========================================  =====  ========
cells                                      count  mW
=========================================  =====  ========
release 1.1's cells, change                       +0.192
new flops                                  163    0.077
new clock gates                            4      0.007
new clock buffers                          26     0.045
new logic, tie cells and repair buffers    3,479  0.065
release 1.1's cells removed                46     -0.002
total                                             +0.383
=========================================  =====  ========

Most of the change in release 1.1's own cells is the clock buffers whose leaves the new gates' clock pins and the
eleven ungated new flops load. On the free-running clocks the flops alone took 0.71 mW and their 23 new leaf
buffers 0.38 mW.
