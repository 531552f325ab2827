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
