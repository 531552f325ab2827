Release 1.4
===========

Release 1.4 is release 1.3 (commit 7e01015) with clock trees designed from their loads. Its RTL, synthesis netlist,
constraints, port budgets, outline, pins, pin order, supply straps and macro places are release 1.3's; the flow
changes only the tree (``flow/cts.tcl``, ``flow/backend_settings.tcl``): the trees below the clock gates are held
while the trees above them are built, and each leaf is picked from ``sg13g2_buf_2``, ``sg13g2_buf_4`` and
``sg13g2_buf_8`` by its load. ``signoff/mlsd.toml`` adds the goals of the release to the locked limits: power at most
46.5 mW and standard-cell area at most 1,165,000 um2, beside the period of at most 6.25 ns. The baseline, the cause of
release 1.3's ``buf_16`` cells and the routed trials are in ``clock_tree_recovery.rst``; the release's tree is its
trial 2.

The release commit is c4c8442. Its flow is that of 4447d55; the commits between change only the sign-off record
(``runs/signoff.csv``) and documents.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 40

   * - run
     - what
     - time
     - result
   * - A
     - ``make signoff SIGNOFF_FLAGS=--record`` on 4447d55, the build folder of trial 2 (8 threads)
     - 19 min
     - SIGNOFF PASS, 30 passed, record written to ``runs/signoff.csv``; the own scripts pass
   * - C
     - clean checkout of c4c8442, empty build folder, ``make signoff``, 8 threads
     - 21 min
     - SIGNOFF PASS, 31 passed (record compared 16 of 16, faults 10 of 10, goals 5 of 5); hand-off set with manifest
       commit c4c8442, clean tree, ``handed_off = true``; the seven own scripts pass; make exits 0
   * - D
     - ``signoff run signoff/mlsd.toml --release -j 8`` on run C's layout
     - 16 min
     - SIGNOFF PASS, 31 passed; the mutants and coverage by the design's own bench alone (86.7% and 85% of mutants,
       98.9% of lines and 94.7% of branches); ``signoff/pending`` empty
   * - E
     - the kit's extra DRC rules: a scratch copy of the configuration with ``extra_rules = true``, ``--only drc -j 4``
       on run C's GDS, with nothing else on the machine
     - 40 min
     - PASS, 3 of 3 items, 862 KLayout rules, no marker
   * - F
     - the same layout at 7.246 ns: a scratch copy of the configuration whose ``func`` mode sets ``CLK_PERIOD_NS`` to
       7.246, ``--only slack -j 4``, on run A's layout
     - 4 min
     - slack PASS, setup +1.121 ns, hold +0.051 ns
   * - G
     - ``make power-window`` (``signoff/mlsd_window.toml --only power -j 4``) on run A's layout
     - 5 min
     - 59.409 mW over frames 2 to 8 (``power_window.rst``)
   * - H
     - ``make power-breakdown power-budget`` and ``make clock-groups CLOCK_SPEF_DIR=build/signoff/mlsd/parasitics`` on
       run A's layout and sign-off run
     - 1 min
     - below
   * - I
     - the stricter antenna deck of the sign-off notes (KLayout) on run C's GDS, beside run D
     - 17 min
     - no marker
   * - J
     - a second clean checkout of c4c8442, ``make route``, 4 threads, beside run D
     - 2 min
     - GDS and DEF equal run C's
   * - K
     - the kit's density rules (``run_drc.py --density_only --density_thr=2``) on run C's GDS, outside sign-off
     - 6 min
     - 72 markers: no fill, every layer but GatPoly below its minimum (below)

The GDS of runs A, C and J has the SHA-256 sum ``75aa890e4a5fd9f0016494df1e7c898fa52b24a1be349414d63e8d98d793c571``
and the final DEF ``1d40ce31df129b2fe5c215ac8c7273351c5f715e17437d688da9a909a5c35b1a``: the two builds of the release
commit from empty folders (runs C and J, at 8 and 4 threads) and run A's build, which started from a copy of release
1.3's placed stages, gave byte-identical files. The synthesised netlist of run C (``build/flow/synth/mlsd.v``) has the
SHA-256 sum ``53fc809f...``, the same as release 1.3's build of 7e01015.

Figures
-------

From run C unless named (slow corner 1.08 V and 125 C, fast corner 1.32 V and -40 C, typical 1.2 V and 25 C):

==================================================  ============================  ============================
figure                                              release 1.3                   release 1.4
==================================================  ============================  ============================
``clk`` period                                      6.25 ns                       6.25 ns
worst setup slack, slow corner                      +0.084 ns (+1.080 ns at       +0.125 ns (+1.121 ns at
                                                    7.246 ns)                     7.246 ns, run F)
worst hold slack, fast / slow                       +0.067 / +0.277 ns            +0.051 / +0.140 ns
``clk`` insertion, slow / fast                      1.633 / 0.709 ns              1.720 / 0.727 ns
``clk`` skew, port skew                             0.255 ns, 0.080 ns            0.276 ns, 0.120 ns
clock-pin slew, typical                             44.9 ps                       53.1 ps
``ring_clk`` insertion, slow / fast                 0.897 / 0.389 ns              0.831 / 0.359 ns
power, sustained workload, typical                  47.73 mW (clock 12.12)        44.63 mW (clock 9.06)
power, frames 2 to 8                                63.379 mW                     59.409 mW (run G)
static drop                                         0.075%                        0.059%
standard-cell area, utilisation                     1,178,293 um2, 51.91%         1,154,630 um2, 51.13%
cells synthesised, placed                           69,073, 77,539                69,073, 77,652
hold cells                                          1,010                         1,068
scan flops, clock gates                             7,732, 136                    7,732, 136
mutants, all / control                              27 of 30, 17 of 20            27 of 30, 17 of 20
coverage, lines / branches                          99.37% / 95.79%               99.37% / 95.79%
register-file read path                             +3.107 ns                     +3.136 ns
==================================================  ============================  ============================

The energy over frames 2 to 8 (57.0 us) falls from 3.613 to 3.386 uJ, 6.3%.

Clock network
-------------

``make power-breakdown`` on run A's sign-off power check (the same layout as run C's), against release 1.3's
(``clock_tree_recovery.rst``), in mW:

========  =======================  =======================
level     release 1.3              release 1.4
========  =======================  =======================
gate      136 cells, 0.426         136 cells, 0.425
first     136 cells, 0.378         136 cells, 0.297
inner     230 cells, 4.090         232 cells, 3.409
leaf      1,124 cells, 7.225       1,186 cells, 4.932
total     12.118                   9.063
========  =======================  =======================

The leaves of release 1.4 are 815 ``buf_8`` (34.2 fF mean load, 3.35 uW each), 353 ``buf_4`` (26.5 fF, 6.08 uW) and 18
``buf_2`` (13.1 fF, 3.00 uW); the inner level holds 213 ``buf_8``, 15 ``buf_4`` and four ``buf_16``. The clock network
saves 3.06 mW, 25.2%, against the target of 10% (at most 10.9 mW). Over frames 2 to 8 (run G) the network draws
10.535 mW of 59.409 mW.

``make power-budget`` finds every gating candidate of ``scripts/power/candidates.txt`` gated already but for 8 flops
(0.056 mW), as on release 1.3.

Memories and ports on sign-off's extraction
-------------------------------------------

From ``make clock-groups CLOCK_SPEF_DIR=build/signoff/mlsd/parasitics`` on run A's layout (run H). "Ahead" is the mean
arrival of the memory's read registers less the arrival at its clock pin, both late-derated; read setup is the worst
setup slack from the memory's clock at the slow corner, input hold the worst hold slack at its inputs at the fast
corner.

=============================  ============  ============  ===========  ===========
memory                         ahead, slow   ahead, fast   read setup   input hold
                                                           (slow)       (fast)
=============================  ============  ============  ===========  ===========
``u_frame_ctl.u_blk_ram0``     0.324 ns      0.148 ns      +0.234 ns    +0.372 ns
``u_frame_ctl.u_blk_ram1``     0.311 ns      0.142 ns      +0.225 ns    +0.381 ns
``u_frame_ctl.u_pilot_ram``    0.378 ns      0.173 ns      +0.316 ns    +0.310 ns
``u_traceback.u_dec_ram0``     0.270 ns      0.117 ns      +0.318 ns    +0.256 ns
``u_traceback.u_dec_ram1``     0.286 ns      0.125 ns      +0.339 ns    +0.165 ns
=============================  ============  ============  ===========  ===========

Each tap is accepted by its own read setup and input hold (DR-34): every read keeps +0.225 ns or more, against
release 1.3's +0.254 ns on the same script, and every input +0.165 ns of hold.

The port registers' mean arrival lies 0.013 ns before the registers' mean at the slow corner and 0.034 ns at the
fast corner (release 1.3: 0.041 and 0.039 ns), from 0.071 ns before to 0.125 ns after it at the slow corner, which
sign-off's clocks check reads as a port skew of 0.120 ns against its bar of 0.5 ns (DR-33). Worst port slack of each
group through the hand-off views in the functional mode, as ``make views-check`` timed its wrapper (ns; the budgets
included):

====================  ==========================  ==========================
ports                 release 1.3, setup slow /   release 1.4, setup slow /
                      hold fast                   hold fast
====================  ==========================  ==========================
``fe_*`` inputs       +0.085 / +0.108             +0.152 / +0.055
``fe_*`` outputs      +0.304 / +0.146             +0.213 / +0.149
``m_axis_tready``     +0.201 / +0.344             +0.248 / +0.319
``m_axis_*`` outputs  +1.659 / +0.067             +1.974 / +0.086
``ring_in_*``         +11.809 / +0.159            +11.777 / +0.164
``ring_out_*``        +12.408 / +0.171            +12.468 / +0.174
====================  ==========================  ==========================

Every port is met in both directions at both corners and in both modes through the views; the views check now fails
a port below 0 (``slack`` items), which it was seen to do on trial 3's hand-off set. Sign-off's own slack check read
the west inputs' worst setup as +0.125 ns (``fe_sample[8]``), 0.027 ns below the views: sign-off counts the input
delays from ``u_combiner.gain_b[39]``, the views' constraints from ``u_frame_ctl.u_blk_ram1.read_data[42]``, each the
register that its own session found nearest the mean arrival.

Density
-------

The kit's density rules (run K) read run C's GDS as a block without fill: Activ 32.70%, GatPoly 23.45%, Metal1 25.50%, Metal2 10.89%, Metal3 13.90%,
Metal4 10.93%, Metal5 7.89%, TopMetal1 10.16% and TopMetal2 0.00%, against global minima of 35% (Activ, Metal1 to
Metal5) and 25% (TopMetal1 and 2); 72 markers against release 1.3's 71. The block carries no fill, as in release 1.3,
and ``doc/integration.rst`` (Fill and metal density) leaves the fill to the chip.

Integration notes renewed
-------------------------

The integration notes gave several figures of releases 1.1 to 1.3 as release 1.4's. From commit 1ee56d2 the tables
that come from a release run's reports are written into ``doc/tables/`` by ``scripts/notes/notes_tables.py`` (``make
notes-tables``), and ``make signoff`` writes them again from its own run and compares them (``notes-tables-check``,
after the kit's density rules on the run's GDS). Two runs show the check:

.. list-table::
   :header-rows: 1
   :widths: 5 45 10 40

   * - run
     - what
     - time
     - result
   * - L
     - ``notes_tables.py --compare doc/tables`` on the reports of release 1.3's release run (its run C build: sign-off
       report, scan-shift and views checks, hand-off set, final DEF, and the density run of its record), and
       ``make notes-tables-check-fault`` (chain 0's length changed in a copy of run C's chain report)
     - 1 min
     - release 1.3: FAIL, 8 of 9 tables differ (insertion, reference registers, static drop, routing, antenna,
       density, views check and credit; the scan chains are equal, from the same netlist); the tables written from
       release 1.3's reports give its old figures, ``u_combiner.start[50]`` at 1.574 ns and 4.71 + 1.653 = 6.363 ns.
       The fault: FAIL on ``scan_chains.rst`` alone, as it must
   * - M
     - documents-only release run: a clean checkout of b1d226f (the corrected notes), empty build folder,
       ``make signoff``, 8 threads
     - 33 min
     - SIGNOFF PASS, 31 passed (record 16 of 16, faults 10 of 10, goals 5 of 5); hand-off set with manifest commit
       b1d226f, clean tree, ``handed_off = true``; ``notes-tables: PASS 9 tables equal the committed ones``; the
       other own scripts pass; make exits 0. GDS ``75aa890e...``, DEF ``1d40ce31...`` and synthesis netlist
       ``53fc809f...``, each equal to run C's

Run M took 12 minutes longer than run C, of which about 6 are the density rules that ``make signoff`` now runs.

Not checked
-----------

Glitch power is left out of every power figure, since the activity comes from a simulation without cell delays. The
release's ``clk`` skew of 0.276 ns leaves 24 ps to its goal, and the routed trials spread from 0.208 to 0.336 ns with
small changes of the leaf list (``clock_tree_recovery.rst``), so a later change of the tree needs its skew judged on
a routed layout again.
