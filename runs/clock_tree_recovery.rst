Clock-tree power and area recovery (release 1.4)
================================================

Release 1.3 (commit 7e01015) draws 12.12 mW of its 47.73 mW in the clock network. This record holds the baseline
breakdown of that network, the cause of its ``sg13g2_buf_16`` cells, and the routed trials of the new trees against
release 1.3. The plan is the section Release 1.4 of the *gorizia-mlsd specification*, and its review rows are DR-33
to DR-35 of ``doc/design_review.rst``.

Baseline: release 1.3's clock network
-------------------------------------

Run B0: ``make power-breakdown power-budget`` on release 1.3's layout of its release run (run C of
``release_1_3.rst``, the clean build of 7e01015) and that run's sign-off power check (``power/instances.tsv``), with
the clock network's table of ``scripts/power/clock_tree.tcl`` on the same run's typical extraction. Power is the
sign-off power check's (typical corner, sustained workload, 6.25 ns); loads are pins and wire in fF, the larger of
rise and fall.

========  =====  ========  ======  =======  ==========
level     cells  mW        share   mean fF  mean sinks
========  =====  ========  ======  =======  ==========
gate      136    0.426     3.5%    6.1      0
first     136    0.378     3.1%    89.2     0
inner     230    4.090     33.7%   99.5     0.02
leaf      1124   7.225     59.6%   33.8     6.88
total     1626   12.118
========  =====  ========  ======  =======  ==========

=================  =====  =====  ======  ========
cell               level  cells  mW      uW/cell
=================  =====  =====  ======  ========
``sg13g2_buf_16``  inner  110    1.049   9.54
``sg13g2_buf_8``   inner  105    2.968   28.27
``sg13g2_buf_4``   inner  15     0.073   4.86
``sg13g2_buf_16``  leaf   943    3.898   4.13
``sg13g2_buf_8``   leaf   181    3.326   18.38
=================  =====  =====  ======  ========

The 943 ``buf_16`` leaves are the leaves below the clock gates: they drive 6.9 clock pins and 34.3 fF on average
(7.5 to 57.6 fF, 13.7 fF of it wire), and cost 4.13 uW each because their gates are shut most of the time. The 181
``buf_8`` leaves are the ungated ``clk`` and ``ring_clk`` leaves, at 31.1 fF and 18.38 uW each. By the kit's slow
tables (input edge 0.1 ns) a ``buf_4`` drives 40 fF with a 0.088 ns edge and a ``buf_8`` with 0.054 ns, so every
leaf's load lies well within a ``buf_4`` or a ``buf_8``.

The aim is the leaf level, 59.6% of the network: leaves sized for their loads cut their own internal power and the
input load (17 fF for a ``buf_16``, 8.6 fF for a ``buf_8``, 3.7 fF for a ``buf_4``) on the inner level above them.
The target, 10% of the network or 1.21 mW, is a sixth of the leaf level's power.

The budget of gating candidates (``make power-budget``) finds every candidate bank gated already but for 8 flops of
the combiner's per-symbol pipeline (0.056 mW): 1,881 of the candidates' flops stand behind gates since release 1.1,
so no further power comes from gating without an RTL change, and the RTL is frozen.

The cause of the ``buf_16`` cells
---------------------------------

Release 1.3's flow builds the trees in two passes (``flow/cts.tcl``): the trees below the 136 first-level buffers
first, then ``clk`` and ``ring_clk`` above them. The counts below come from a scratch copy of release 1.3's
``flow/cts.tcl`` run on release 1.3's placed database, counting the tree cells by master after each pass (placement
estimates; a leaf drives clock pins only, an inner cell other cells of the tree).

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - run (scratch, on 7e01015's placement)
     - after the first pass
     - after the second pass
   * - release 1.3's settings
     - 943 leaf and 106 inner ``buf_8``
     - 943 leaf and 110 inner ``buf_16``; 215 leaf and 76 inner ``buf_8``
   * - second pass with a slew aim of 0.15 ns for the leaves
     - the same
     - 943 leaf ``buf_16``, unchanged
   * - second pass with ``sg13g2_buf_8`` as its root cell
     - the same
     - 943 leaf ``buf_16``, unchanged
   * - second pass with a skew bound of 0.3 ns
     - the same
     - 943 leaf ``buf_16``, unchanged
   * - second pass without waiting between trees for hold
     - the same
     - 943 leaf ``buf_16``, unchanged
   * - the first pass's cells held (``set_dont_touch``) for the second pass
     - the same
     - 1,147 leaf ``buf_8``, 3 inner ``buf_16``

The first pass sizes the leaves below the gates as ``buf_8`` by their loads. The second pass, whose nets are ``clk``
and ``ring_clk``, resizes every cell of the trees below the gates that it reaches (943 leaves and 106 inner cells) to
``buf_16``, whatever its slew aim, root cell or skew bound. The stages after the tree do not touch the clock cells:
release 1.3's database holds the same 1,053 ``buf_16`` after the tree, after timing repair and in the final layout.
The builder's own leaf slew aim was not the cause either: its log gave 84 ps at the registers, taken from the
libraries and the same in both passes, which a ``buf_8`` meets at every leaf load, and an aim of 0.15 ns moved it
without changing a cell (``tools/log_excerpts.rst``, Clock trees). The earlier attempts recorded in
``speed_grade_placed.rst`` (root, tree and cluster cell, looser aims) all acted on the second pass's own choices, not
on its resizing of the first pass's cells.

The fix is in ``flow/cts.tcl``: the trees below the gates are held (``set_dont_touch``) while the second pass
builds the trees above them and released after it, so the second pass balances against them as they are. The
first-level buffers stay fixed as before. Each leaf, in both passes, is picked by the builder from the list
``clock_leaf_buffers`` of ``flow/backend_settings.tcl`` by its load (the sink-cluster cells), eight clock pins at
most; the inner levels stay ``buf_8`` and the root ``buf_16``. The builder can be set to choose the leaves, so no
leaf-sizing script of the project's own was needed.

Routed trials
-------------

Each trial is release 1.3's placed database (the same synthesis netlist, floorplan and placement; ``make place`` of
7e01015 and of the trials give the same files) routed by the full flow from the tree on, and judged on the routed
layout by sign-off's slack, clocks, electrical and power checks (``signoff run signoff/mlsd.toml --only
slack,clocks,electrical,power``, each trial with its own ``--out``), ``make clock-groups`` on that run's extraction,
``make power-breakdown``, ``make views-check`` (the wrapper's worst port slacks, from its port tables) and the final
cell area. Power is at the typical corner on the sustained workload. Release 1.3's clock groups and memories come
from the same script on run C's database and sign-off extraction.

- Trial 1: the trees below the gates held, leaves ``buf_8`` only (``clock_leaf_buffers {sg13g2_buf_8}``). 4 threads.
- Trial 2: the trees below the gates held, leaves from ``buf_2``, ``buf_4`` and ``buf_8`` by load. 8 threads.
- Trial 3: the trees below the gates held, leaves from ``buf_4`` and ``buf_8`` by load. 8 threads.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - release 1.3 (run C)
     - trial 1
     - trial 2
     - trial 3
   * - clock network power, mW
     - 12.118
     - 9.926
     - 9.063
     - 9.311
   * - power, mW (goal at most 46.5)
     - 47.730
     - 45.484
     - 44.627
     - 45.016
   * - standard-cell area, um2 (goal at most 1,165,000)
     - 1,178,293
     - 1,153,066
     - 1,154,630
     - 1,167,650
   * - utilisation with the memories
     - 51.91%
     - 51.07%
     - 51.13%
     - 51.56%
   * - tree buffers below and above the first-level buffers
     - 1,053 ``buf_16``, 286 ``buf_8``, 15 ``buf_4``
     - 3 ``buf_16``, 1,320 ``buf_8``, 15 ``buf_4``
     - 4 ``buf_16``, 1,028 ``buf_8``, 368 ``buf_4``, 18 ``buf_2``
     - 3 ``buf_16``, 1,044 ``buf_8``, 374 ``buf_4``
   * - hold cells
     - 1,010
     - 977
     - 1,068
     - 1,289
   * - ``clk`` skew, sign-off, ns (goal at most 0.30)
     - 0.255
     - 0.208
     - 0.276
     - 0.336
   * - port skew, sign-off, ns (bar 0.5)
     - 0.080
     - 0.070
     - 0.120
     - 0.233
   * - clock-pin slew, typical, ps (limit 150)
     - 44.9
     - 48.6
     - 53.1
     - 53.9
   * - setup slack, slow, ns
     - +0.084
     - +0.090
     - +0.125
     - -0.068
   * - hold slack, fast, ns
     - +0.067
     - +0.062
     - +0.051
     - +0.072
   * - electrical check
     - pass
     - pass
     - pass
     - fail: both block memories' ``A_CLK`` slew 0.608 ns against 0.595 ns (slow)
   * - port group against the registers' mean, slow (fast), ns
     - -0.041 (-0.039); -0.084 to +0.002
     - -0.053 (-0.035); -0.074 to +0.071
     - -0.013 (-0.034); -0.071 to +0.125
     - -0.017 (-0.013); -0.084 to +0.244
   * - ports through the views, worst: input setup slow / input hold fast / output setup slow / output hold fast, ns
     - +0.085 / +0.108 / +0.304 / +0.067
     - +0.106 / +0.090 / +0.259 / +0.076
     - +0.153 / +0.055 / +0.213 / +0.086
     - -0.135 / +0.125 / +0.285 / +0.100
   * - memories ahead of their read registers, slow, ns
     - 0.232 to 0.443
     - 0.294 to 0.383
     - 0.270 to 0.378
     - 0.392 to 0.590
   * - memories' worst read setup, slow / input hold, fast, ns
     - +0.254 / +0.187
     - +0.254 / +0.188
     - +0.225 / +0.165
     - +0.319 / +0.191

Trial 3 missed setup at the west inputs (sign-off: ``fe_sample[11]`` into ``u_fe_port.word_data[11]``, -0.068 ns,
six endpoints, behind 0.89 ns of hold cells that the routed hold repair had put on the input), missed the skew goal
and the cell-area goal with 279 more hold cells than release 1.3, and broke the slew limit at the two block
memories' clock pins, whose taps landed on a long net. Its views check passed, because that check holds the views to
the block's own port slacks, not to zero; the wrapper's worst input setup read -0.135 ns, counted from the reference
register that the views' constraints name, against sign-off's -0.068 ns from its own reference register.
Without ``buf_2`` in the list the builder clustered the sinks and built the trees above the gates another way (other
memory taps, 221 more hold cells than trial 2); these trials do not separate the part of the 18 small leaves from
that of the changed tree. The smallest leaf cell is therefore set from the routed evidence, not from the slew tables:
with ``buf_2`` in the list (trial 2) every target is met; with ``buf_4`` as the smallest (trial 3) four are missed.

Trial 1 keeps the most margin on skew but leaves each leaf a ``buf_8`` whatever its load, saves 18% of the network,
and leaves the port group further before the mean (-0.053 ns) than release 1.3 (-0.041 ns), against DR-33. Trial 2
chooses each leaf by its load, saves 25% of the network (3.06 mW), meets every target, and is the tree of release 1.4
(``flow/cts.tcl`` and ``flow/backend_settings.tcl`` as committed). Its margin to the 0.30 ns skew goal is 24 ps.

The release layout is trial 2's: the release commit changes no input of the flow after it, and its builds give the
same DEF (``release_1_4.rst``).

Trial 2 by level, from the same breakdown as the baseline:

========  =====  ========  ======  =======  ==========
level     cells  mW        share   mean fF  mean sinks
========  =====  ========  ======  =======  ==========
gate      136    0.425     4.7%    6.1      0
first     136    0.297     3.3%    60.6     0
inner     232    3.409     37.6%   71.7     0.02
leaf      1186   4.932     54.4%   31.6     6.52
total     1690   9.063
========  =====  ========  ======  =======  ==========

Its leaves: 815 ``buf_8`` at 34.2 fF mean (3.35 uW each; most below the gates), 353 ``buf_4`` at 26.5 fF (6.08 uW
each; most ungated) and 18 ``buf_2`` at 13.1 fF. The leaf level fell from 7.23 to 4.93 mW and the inner level, whose
loads are the leaves' inputs, from 4.09 to 3.41 mW.

The memories' offsets and the port group on sign-off's extraction
-----------------------------------------------------------------

``flow/report_clock_groups.tcl`` now reports each memory's clock against the mean arrival of its read registers,
with its worst read setup and worst input hold, and the port group against the registers' mean arrival.
``make clock-groups CLOCK_SPEF_DIR=DIR`` times the routed layout on sign-off's extraction in DIR, one corner a
session. Arrivals carry the late derate, so "ahead" compares like with like. The figures of release 1.4 are in
``release_1_4.rst``; those of release 1.3 are in ``release_1_3.rst``, where this script's run on release 1.3's layout
and sign-off extraction replaces the table that came from a timing outside the project's scripts.
