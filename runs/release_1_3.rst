Release 1.3
===========

Release 1.3 is release 1.2's design closed at a 160 MHz core clock (6.25 ns) in release 1.0's outline, pins, pin
order and supply straps. It was implemented anew from synthesis. The quality registers are part of ``rtl/`` and
``model/``, with their codes formed while the weights are (DR-28), and the ``traceback`` step registers stand behind
two gates. The period is set once, in ``design.json``, which the constraints, the flow and sign-off read, and
``signoff/mlsd.toml`` adds the grade's goals to the locked limits: a period of at most 6.25 ns and at most 51.0 mW on
the sustained workload. The trial at placement and the fixes that it called for are in ``speed_grade_placed.rst``.

The release commit is 7e01015. Its flow is that of d511530, and its later commits before the release change only
records and configuration figures (``runs/signoff.csv``, the steady-state window).

Runs
----

=====  =========================================================  ==========  ========================================
run    what                                                       time        result
=====  =========================================================  ==========  ========================================
A      ``signoff run signoff/mlsd.toml --record -j 8`` on the     17 min      SIGNOFF PASS, 30 passed, record written
       layout of d511530 (a build of trial E)                                 to ``runs/signoff.csv``
B      a second clean build of d511530 (``make route views``)     4 min       GDS and DEF equal run A's; every own
       and the own sign-off scripts, 4 threads                                script passes
C      clean checkout of 7e01015, empty build folder, ``make      17 min      SIGNOFF PASS, 31 passed (record compared
       signoff``, 8 threads                                                   16 of 16); hand-off set with manifest
                                                                              commit 7e01015, clean tree, ``handed_off
                                                                              = true``; the seven own scripts pass;
                                                                              make exits 0
D      ``signoff run signoff/mlsd.toml --release -j 8`` on run    17 min      SIGNOFF PASS, 31 passed; the mutants and
       C's layout                                                             coverage by the design's own bench alone
                                                                              (86.7% and 85% of mutants, 98.9% of
                                                                              lines and 94.7% of branches);
                                                                              ``signoff/pending`` empty
E      the kit's extra DRC rules: a scratch copy of the           35 min      PASS, 3 of 3 items, 862 KLayout rules,
       configuration with ``extra_rules = true``, ``--only drc                no marker
       -j 4`` on run A's GDS, beside runs A and C
F      the same layout at 7.246 ns: a scratch copy of the         4 min       slack PASS, setup +1.080 ns, hold +0.067
       configuration whose ``func`` mode sets ``CLK_PERIOD_NS``               ns
       to 7.246, ``--only slack -j 4``
G      ``signoff/mlsd_window.toml --only power -j 4``, frames 2   5 min       63.379 mW (``power_window.rst``)
       to 8 at 6.25 ns
H      the kit's density rules (``run_drc.py --density_only       8 min       71 markers: no fill, every layer but
       --density_thr=2``) on run C's GDS, outside sign-off                    GatPoly below its minimum (below)
I      run E again on run C's GDS, with nothing else on the       32 min      PASS, 3 of 3 items, 862 KLayout rules,
       machine                                                                no marker
J      a second clean checkout of 7e01015, ``make route``, 8      2 min       GDS and DEF equal run C's
       threads
=====  =========================================================  ==========  ========================================

The GDS of runs A, B, C and J has the SHA-256 sum
``7c159c0f8412e632904dde062cf1e428057fda71dd09cefe93de82fcb22c25c2`` and the final DEF
``a97b45274f6c37d0e1b446b3cad46dc6ef365a9d7d86ef15abf692da4a0f86f8``: four builds from empty folders gave
byte-identical files, two of them (C and J) from the release commit itself.

Figures
-------

From run C unless named (slow corner 1.08 V and 125 C, fast corner 1.32 V and -40 C, typical 1.2 V and 25 C):

==================================================  ============================  ============================
figure                                              release 1.2                   release 1.3
==================================================  ============================  ============================
``clk`` period                                      7.246 ns                      6.25 ns
worst setup slack, slow corner                      +0.015 ns                     +0.084 ns (+1.080 ns at
                                                                                  7.246 ns, run F)
worst hold slack, fast / slow                       +0.053 / +0.258 ns            +0.067 / +0.277 ns
``clk`` insertion, slow / fast                      1.820 / 0.765 ns              1.633 / 0.709 ns
``clk`` skew, port skew                             0.296 ns, 0.075 ns            0.255 ns, 0.080 ns
``ring_clk`` insertion, slow / fast                 0.788 / 0.329 ns              0.897 / 0.389 ns
power, sustained workload, typical                  41.86 mW (clock 10.64)        47.73 mW (clock 12.12)
power, frames 2 to 8                                54.59 mW                      63.379 mW (run G)
static drop, VDD / VSS                              0.045%                        0.075% / 0.061%
utilisation                                         52.39%                        51.91%
cells synthesised, placed                           68,682, 78,713                69,073, 77,539
scan flops, clock gates                             7,710, 133                    7,732, 136
mutants, all / control                              27 of 30, 17 of 20            27 of 30, 17 of 20
coverage, lines / branches                          99.37% / 96.14%               99.37% / 95.79%
register-file read path                             +4.331 ns                     +3.107 ns
views against the block's port slacks               3.9 ps at worst               3.0 ps at worst
==================================================  ============================  ============================

The energy over the same six frames grows by 0.1% (3.613 against 3.608 uJ), well inside the 5% that the power goal
allows.

Clock arrival by sink group
---------------------------

From ``make clock-groups`` on run B's layout (the same files as run C's), with each layout's own extraction at the
nominal rules, one corner a session (slow / fast, ns). Release 1.2's figures are those of ``release_1_2.rst``.

=========  ======  ==========================  ======  ==========================
group      sinks   release 1.2                 sinks   release 1.3
=========  ======  ==========================  ======  ==========================
memories   5       1.682-1.754 / 0.717-0.759   5       1.181-1.395 / 0.526-0.598
gates      133     0.252-1.220 / 0.106-0.532   136     0.328-1.221 / 0.146-0.540
gated      6,364   1.622-1.908 / 0.699-0.824   6,408   1.522-1.724 / 0.657-0.738
regfile    96      1.735-1.814 / 0.740-0.789   96      1.557-1.624 / 0.660-0.698
lanes      253     1.703-1.814 / 0.724-0.789   253     1.498-1.598 / 0.636-0.690
ports      66      1.715-1.753 / 0.732-0.750   66      1.528-1.585 / 0.651-0.687
rest       781     1.706-1.787 / 0.723-0.778   759     1.497-1.598 / 0.634-0.690
=========  ======  ==========================  ======  ==========================

The memories are the grade's one designed offset (*gorizia-mlsd specification*, Release 1.3, Clock plan). Each
memory's clock was tapped on its branch at the net whose arrival came closest to 0.3 ns ahead of its read registers'
mean. The table below comes from the project's clock-group script (``flow/report_clock_groups.tcl``, one corner a
session) on run C's routed database and run C's sign-off extraction, run during the release 1.4 work
(``clock_tree_recovery.rst``). "Ahead" is the mean arrival of the memory's read registers less the arrival at its
clock pin, both late-derated; read setup is the worst setup slack from the memory's clock at the slow corner, input
hold the worst hold slack at its inputs at the fast corner.

=============================  ============  ============  ===========  ===========
memory                         ahead, slow   ahead, fast   read setup   input hold
                                                           (slow)       (fast)
=============================  ============  ============  ===========  ===========
``u_frame_ctl.u_blk_ram0``     0.405 ns      0.195 ns      +0.258 ns    +0.448 ns
``u_frame_ctl.u_blk_ram1``     0.443 ns      0.185 ns      +0.254 ns    +0.398 ns
``u_frame_ctl.u_pilot_ram``    0.329 ns      0.151 ns      +0.324 ns    +0.197 ns
``u_traceback.u_dec_ram0``     0.242 ns      0.116 ns      +0.307 ns    +0.258 ns
``u_traceback.u_dec_ram1``     0.232 ns      0.113 ns      +0.307 ns    +0.187 ns
=============================  ============  ============  ===========  ===========

A session with sign-off's own libraries, database, extraction and functional constraints gave the same read setup
slacks at the slow corner (+0.258, +0.254, +0.323, +0.307 and +0.307 ns). The table that stood here first came from a
timing of the final database outside the project's scripts and read the block memories' read setup as +0.166 and
+0.209 ns and ``u_traceback.u_dec_ram1``'s input hold as +0.117 ns; those figures are withdrawn. Every other group
stays within the tree's balance.

Port slacks through the views
-----------------------------

Worst port slack of each group through the hand-off views in the functional mode, as ``make views-check`` timed its
wrapper (ns; the budgets included):

====================  ==========================  ==========================
ports                 release 1.2, setup slow /   release 1.3, setup slow /
                      hold fast                   hold fast
====================  ==========================  ==========================
``fe_*`` inputs       +0.921 / +0.192             +0.085 / +0.108
``fe_*`` outputs      +1.222 / +0.091             +0.304 / +0.146
``m_axis_tready``     +0.667 / +0.327             +0.201 / +0.344
``m_axis_*`` outputs  +2.972 / +0.071             +1.659 / +0.067
``ring_in_*``         +11.431 / +0.225            +11.809 / +0.159
``ring_out_*``        +12.669 / +0.125            +12.408 / +0.171
====================  ==========================  ==========================

Release 1.2's figures are those of its release commit's ``make signoff`` (run E of ``release_1_2.rst``). The west
inputs lost 0.84 ns of setup at 6.25 ns against 0.996 ns of period, because the routed hold repair now pads only what
the fast corner needs (DR-29). No early clock for the ``fe_tent_*`` flops was needed.

Density and antennas
--------------------

The kit's density rules (run H) read the GDS as a block without fill: Activ 32.92%, GatPoly 23.40%, Metal1 25.74%,
Metal2 10.84%, Metal3 13.90%, Metal4 10.93%, Metal5 7.86%, TopMetal1 10.16% and TopMetal2 0.00%, against global minima
of 35% (Activ, Metal1 to Metal5) and 25% (TopMetal1 and 2); 71 markers, eight global and 63 of the 800 um windows of
Metal1 to Metal5. The block carries no fill, as in release 1.2, and ``doc/integration.rst`` (Fill and metal density)
leaves the fill to the chip.

The stricter copy of the kit's antenna deck that the sign-off command's notes give (``signoff help closing``, section
ihp-sg13g2) ran by KLayout on run C's GDS with ``mlsd`` as its top cell, on one core beside run D, and reported no
marker in 15 min.

Not checked
-----------

The power breakdown by part, unit and bank (``make power-breakdown``, ``make power-budget``) was not run on release
1.3's layout. Glitch power is left out of every power figure, since the activity comes from
a simulation without cell delays.
