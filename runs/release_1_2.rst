Release 1.2
===========

Release 1.2 adds the antenna quality registers QFRAME, SIGNAL0, SIGNAL1, NOISE0 and NOISE1 (*gorizia-mlsd
interface*, section Registers) to release 1.1 as an ECO of release 1.1's routed database. Release 1.1's RTL, flow and
sign-off configuration stay in the tree as they were, and make still builds its layout in ``build/flow``. The change
is ``eco/quality.patch``, applied to a copy of ``rtl/`` and ``model/`` in ``build/eco/src``; the ECO stages in
``eco/`` edit release 1.1's routed database into release 1.2's in ``build/eco``; and ``signoff/mlsd_eco.toml`` signs
it off with the same locked limits, a ``[frozen]`` section against release 1.1's routed DEF and goals of its own.

Start
-----

A clean build of the unchanged tree (commit 489e52d, ``make route``) gave release 1.1's routed DEF and netlist with
the SHA-256 sums of ``runs/release_1_1_start.sha256``::

    0b96e0824d4db962f60ec512987cd8cef915779c479fffeaa7108cde8b768044  build/flow/final/mlsd.def
    b5d87c3642d0d85fc4bc967906a0bc8589a15bc481186f07f9f7f4a6af95347c  build/flow/final/mlsd.v

They equal the files of release 1.1's run A (515153d), whose DEF and netlists equalled run B's, the release run of
4c87997 (``release_1_1.rst``). ``make`` checks both sums before the patch script reads the start, and stops on a
difference.

Patch
-----

The patch adds 163 flops and four clock gates, and changes the logic of two existing registers: ``push_dirty`` is also
set by the new quality load, and the read multiplexer in front of ``ring_out_data`` gains the five addresses
(*gorizia-mlsd specification*, the release 1.2 table of new registers).

==================================================  =====  ======================================  ===================
registers                                           flops  clock                                   load
==================================================  =====  ======================================  ===================
``u_frame_ctl.frame_number_high``                   3      ``clk``                                 every sixteenth
                                                                                                   accepted frame
``u_chan_est.estimate_frame``                       7      ``clk``                                 ``est_start`` in
                                                                                                   idle
``u_chan_est.quality_load``                         1      ``clk``                                 every cycle
``u_chan_est.magnitude0``, ``magnitude1``           32     ``clk``, gate ``u_magnitude_gate``      ``est_done``
``u_chan_est.quality_*`` (capture registers)        40     ``clk``, gate ``u_quality_gate``        ``quality_load``
``u_cfg_sync.hold_*`` (holding copies)              40     ``clk``, gate ``u_quality_hold_gate``   the push's copy
``u_cfg_sync.status_*`` (status copies)             40     ``ring_clk``, gate                      the push's capture
                                                           ``u_quality_status_gate``
==================================================  =====  ======================================  ===================

Two trials shaped the patch. The first computed a gain magnitude and its log code in one cycle; on the ECO layout that
path missed setup by 4.5 ns before the new logic was repaired and by 0.96 ns after, so the magnitudes are registered
as the estimate completes and the codes load one cycle later. The second left the four banks on the free-running
clocks with their load enables. Sign-off then read 42.96 mW against the goal of 42.5 mW (release 1.1's 41.48 mW with
163 new flops at 5 uW and 18 clock buffers at 7 uW): the new flops took 0.71 mW, their 23 new leaf buffers 0.38 mW,
and release 1.1's clock buffers that drove those leaves over longer wires 0.24 mW more. Behind gates of their own the
banks take 0.08 mW, and the layout 41.86 mW (Figures).

On the patched copy the locked testbench passes its ten runs, the gated-bank bench its seven and the quality bench
(``tests/quality/``, ``quality_tests.rst``) its nine. ``tests/faults/quality_late.patch``, which loads the registers
one estimate late, fails the quality bench with ``ERROR at 6517.5 ns: NOISE0 reads 00, expected 6d of QFRAME 80``.

ECO stages
----------

``make eco-route`` runs the stages in ``eco/`` one after the other, each from the database of the one before, on
eight threads (times of one run on a busy machine):

==========  =======  ====================================================================================
stage       time     what it does
==========  =======  ====================================================================================
synthesis   35 s     the patched copy, whole, with release 1.1's script and constraints (68,611 cells)
patch       40 s     ``eco/patch_netlist.py``: the edits, from simulation of both netlists on common patterns
netlist     35 s     the edits, the new cells placed with every release cell fixed, slew and setup of the new
                     logic repaired on global-route estimates
route       10 s     detailed routing of the nets without wires
repair      20 s     setup of the new logic and hold of every path on the router's extraction, placed and
                     routed
final       10 s     fill, database, DEF, netlists; then the GDS in about a minute
==========  =======  ====================================================================================

``eco/patch_netlist.py`` simulates the patched synthesis and release 1.1's routed netlist on 12,288 random patterns,
with registers, memories and ports of one name taking the same values in both. An endpoint whose patterns differ, or
whose cone in the patched netlist reads a new register, has changed: nine did (``push_dirty`` and the eight bits of
``ring_out_data``). Their cones and the inputs of the new registers and gates were copied from the patched synthesis
down to nets whose patterns the routed netlist already has (256 of them), taken at the nearest copy with room. The
patch report::

    registers added: 163
    endpoints changed: 9
    cells copied from the patched synthesis: 1375
    nets of the routed netlist reused: 256
    tie cells added: 40
    cells swept: 46
    new clock leaves: 3
      gate u_cfg_sync.u_quality_hold_gate.u_cell on clknet_leaf_25_clk, 40 flops
      gate u_cfg_sync.u_quality_status_gate.u_cell on clknet_0_ring_clk, 40 flops
      gate u_chan_est.u_magnitude_gate.u_cell on clknet_leaf_15_clk, 32 flops
      gate u_chan_est.u_quality_gate.u_cell on clknet_leaf_8_clk, 40 flops
    scan chain lengths before: 1062 1062 1062 1062 1063 1064 1062 110
    scan chain lengths after:  1080 1080 1080 1080 1080 1080 1080 150
    new clock gates: 4

The 46 swept cells are the old read multiplexer of ``ring_out_data`` and the old next state of ``push_dirty``; they
are the ``[frozen]`` exceptions. The 40 tie cells hold the reset pins of the holding copies, which have no reset.
Each new gate taps the nearest net with room that feeds a gate of release 1.1 of its clock, and drives one
first-level buffer sized for its bank (``sg13g2_buf_4`` for 32 or 40 flops) with a leaf buffer (``sg13g2_buf_8``) for
each eight flops. The eleven other new flops went onto leaves of ``clk`` with room within 120 um or onto three new
leaves under the nearest parent with room. The ``clk`` flops went into the shortest of chains 0 to 6 with a flop
within 1200 um, the ``ring_clk`` flops into chain 7.

The equivalence check of sign-off then proves the edited netlist equal to the patched synthesis, register by
register, with the gates as enables, and the rtl check equal to the patched RTL.

Edits
-----

Of release 1.1's 75,092 cells (fill and decap cells aside), 46 were removed and none moved; 3,672 were added:

=====================================  =====
added cells                            count
=====================================  =====
flops                                  163
clock gates                            4
copied logic                           1,373
tie cells                              40
clock buffers                          26
buffers of the slew and setup repairs  2,065
hold cells                             1
=====================================  =====

The 3,143 decap cells stay where they were: the router's edit session takes decap cells out with the fill unless
they are ``dont_touch``, which the first trial did not set. Fill cells go and come back, so most of them carry new
names; sign-off's ``[frozen]`` check leaves fill out.

The netlist stage's setup repair works on global-route estimates, which read the new logic at -3.4 ns; after detailed
routing the router's own extraction read it at about +0.2 ns before the repair stage touched it. Most of the 2,065
repair buffers were bought by that pessimism. A later ECO should repair setup only on the routed layout.

On the first complete layout sign-off read the new logic 0.39 ns below the router's extraction (-0.155 ns against
+0.232 ns, at its maximum RC with the 5% derates), so the repair stage asks for 0.5 ns on the new logic. It reached
+0.22 ns on the router's extraction, where the worst path now runs from ``cov[1]`` into the NOISE1 code, and
sign-off read +0.015 ns. Hold is repaired on every path with 0.05 ns kept, padding only ends that miss it.

What failed on the way
----------------------

- Simulating only on random patterns missed three of the eight changed ``ring_out_data`` bits in a trial patch,
  because one register address is selected in about one pattern in 4,000. Endpoints that read a new register now
  count as changed whatever their patterns.
- Names: the first layout stored the new registers' names with bare brackets, while the netlist reader stores the
  release's escaped. Sign-off's written netlist and extracted parasitics then named them differently, and its
  parasitics, power and drop checks failed (590 nets without parasitics).
- New scan-enable pins joined the ``scan_en`` port's own net beside its diode, which ``routed-floorplan-check``
  failed; loads now never join an input port's own net.
- With a 600 um reach chain 0 stayed at 1,062 flops while the others grew to 1,084; the reach is now 1200 um.
- ``finish_route`` moved the release's input wires without opening their rings (the 11 rings of release 1.1's
  layout on ten ``fe_sample`` pins and ``scan_in[4]`` remain, as in release 1.1) and was taken out.
- On the free-running clocks the new flops arrived up to 0.098 ns after the latest of release 1.1's rest group, and
  trials that hung new leaves from nearer parents or new branches put a memory's clock pin 0.075 ns later. The gates
  ended both.

Runs
----

Release 1.2 is commit 9b8c7e7. Its layout is the one that b5462a8 builds: the four commits after it changed the
specification, the power record and a report target (db3c095, b2f29e3), the ECO configuration's ``[frozen]``
exceptions (50fb5b7) and its record (9b8c7e7), and no input of a build stage; run E's DEF and GDS equal run C's. The
runs' rows in ``runs.csv`` are route-13 (run C), route-14 (D), route-15 (E) and route-16 (F), with the trials' eco-1
to eco-4; the extra DRC rules' runs are drc-1, drc-2 and drc-5, and the stricter antenna deck and the density rules
drc-3 and drc-4. Run C was ``make signoff`` (``--record``) of a clean checkout of b5462a8 from an empty build folder,
on eight threads: synthesis to release 1.1's GDS, the ECO and both sets of views took 9 min, and release 1.1's
sign-off 40 min. Release 1.1's configuration gave SIGNOFF PASS, 30 passed, with its 14 recorded figures equal to
``runs/signoff.csv`` of release 1.1 (the file did not change), and its synthesised netlist, routed netlist and DEF
equal to the start's sums. The ECO's configuration then failed one check::

    FAIL  frozen       3 of 5 items passed
            fail placement: 2 changes: _073610_ (removed), _073616_ (removed)
            fail listed: 2 frozen.except names that match no change: _064444_, _064876_

Two of the 46 exceptions came from the sweep of the ungated trial, whose copied logic reused other nets. The run was
stopped there, before the hand-off set and the own scripts. 50fb5b7 lists the 46 cells that the gated patch sweeps.

Run D is the release run of the ECO: its build folder is run C's, linked file by file into a clean checkout of
50fb5b7, where ``make route views eco-route eco-views eco-cases`` found every stage's inputs unchanged and rebuilt
nothing (the ECO DEF's SHA-256 is run C's). ``signoff run signoff/mlsd_eco.toml --record`` took 47 min on eight
threads::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  crossings    7 of 7 items passed
    PASS  frozen       5 of 5 items passed
            note: placement: frozen.except allows 46 changes
    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       9 of 9 items passed
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS mlsd_eco: 31 passed; not applicable: rebuilt, levels, record

The hand-off set then came from the ECO layout: ``make handoff LAYOUT=build/eco SIGNOFF_OUT=build/signoff/mlsd_eco``
wrote 13 files to ``build/handoff/`` with ``manifest.toml`` (``handed_off = true``, commit 50fb5b7 with the new
``runs/signoff.csv`` as its one changed file). The project's own scripts passed on the ECO layout, with
``LAYOUT=build/eco`` and the patched RTL for the reset run, as ``make signoff`` runs them:

- ``routed-floorplan-check``: 0 failures; 74 of 74 inputs have a diode within 20 um of their first gate; chains 0
  to 6 of 1,080 ``clk`` flops, chain 7 of 150 ``ring_clk`` flops.
- ``scan-shift-check``: the eight chains shift through 1,080 and 150 flops, as traced.
- ``reset-x-check``: no control output unknown after reset, on the patched RTL.
- ``targets-check``: outline 1.4000:1, utilisation 52.39% (50 +- 2.5%), 133 gates each with one first-level buffer
  of its bank's size, the register file in one region, worst read path +4.331 ns.
- ``views-check``: the LEF's 115 pins equal the DEF's, the four Liberty views have the 113 ports, and the port slacks
  through the views lie within 3.9 ps of the block's own derated slacks at both corners in both modes.
- ``power-sources-check``: ``signoff/power_sources.toml`` equals the feed points of the ECO layout.
- ``footprint-check``: the abstract's outline, 113 signal pins and 27 ``VDD`` and 28 ``VSS`` straps equal release
  1.0's.

Run E is the release commit's own ``make signoff``: a clean checkout of 9b8c7e7 with an empty build folder, without
``--record``, on eight threads, 58 min in all (the build of both layouts and their views 4 min, release 1.1's sign-off
24 min, the ECO's 29 min, the hand-off set and the own scripts 2 min). Release 1.1's routed DEF and netlist equalled
the start's sums again, and the ECO's DEF and GDS equalled run C's (SHA-256 4c682ef3... and 9f8f8843...)::

    SIGNOFF PASS mlsd: 31 passed; not applicable: frozen, rebuilt, levels
    SIGNOFF PASS mlsd_eco: 32 passed; not applicable: rebuilt, levels

Both records were compared and passed, 16 of 16 items each, so ``runs/signoff.csv`` stands as run D wrote it; the
ECO's frozen check passed 5 of 5 items with its 46 exceptions. The hand-off set came from the ECO layout, with
``manifest.toml`` giving commit 9b8c7e7, a clean tree, SIGNOFF PASS mlsd_eco with 32 passed and 0 failed, and
``handed_off = true``. The seven own scripts passed on the ECO layout with the figures listed above for run D.

Run F is the ``--release`` run of the ECO configuration on run E's layout, in the same checkout:
``signoff run signoff/mlsd_eco.toml --release -j 8 --out build/signoff/mlsd_eco_release`` took 29 min::

    PASS  frozen       5 of 5 items passed
    PASS  slack        39 of 39 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          12 of 12 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       9 of 9 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS mlsd_eco: 32 passed; not applicable: rebuilt, levels

``signoff/pending`` is empty, so nothing stands open; the figures equal run E's (setup +0.0146 ns, power 41.86 mW).
The kit's extra rules, which a release of this size leaves out, ran on the same GDS in a run of their own (below).

The kit's extra DRC rules ran to their end on release 1.2's GDS twice. A scratch copy of ``signoff/mlsd_eco.toml``
with ``extra_rules = true``, run as ``signoff run COPY --only drc -j 4``, passed 3 of 3 items on run C's GDS (SHA-256
9f8f8843...) in 87 min, started beside run C. Run alone on run E's GDS, the same file, after run F and CI had ended
and with nothing else on the machine, it ran 862 KLayout rules (the release run runs 590) and passed 3 of 3 items in
42 min (2,524 s). The same check on release 1.1's GDS (run A of release 1.1, 515153d) passed in 93 min, so the extra
rules are checked on both releases.

The stricter copy of the kit's antenna deck that the sign-off command's notes give (``signoff help closing``, section
ihp-sg13g2) ran by KLayout on release 1.2's GDS (SHA-256 9f8f8843..., the GDS of run E) with ``mlsd`` as its top cell.
It took 25 min on one core beside run E and reported no marker, as it had on release 1.1's GDS.

The kit's density rules (``run_drc.py --density_only --density_thr=2``, 11 min, outside sign-off) read the same GDS
as a block without fill: Activ 33.15%, GatPoly 23.31%, Metal1 26.38%, Metal2 10.96%, Metal3 13.81%, Metal4 11.05%,
Metal5 8.47%, TopMetal1 10.16% and TopMetal2 0.00%, against global minima of 35% (Activ, Metal1 to Metal5) and 25%
(TopMetal1 and 2); 70 markers, eight global and 62 of the 800 um windows of Metal1 to Metal5. The block carries no
fill, and ``doc/integration.rst`` (Fill and metal density) leaves the fill to the chip.

The GDS is written without header dates (``flow/merge_gds.py``). Two builds of each layout gave byte-identical GDS:
release 1.2's in run C and in a second build of the same ECO (9f8f8843...), release 1.1's in run C and in a second
build of its flow (8b5e002c...).

Figures
-------

=================================================  ========================  ========================
figure                                             release 1.1, 4c87997      release 1.2, b5462a8
=================================================  ========================  ========================
setup slack, slow corner                           +0.695 ns                 +0.015 ns
hold slack, fast / slow corner                     +0.056 / +0.257 ns        +0.053 / +0.258 ns
``clk``: mean insertion, slow / fast               1.785 / 0.751 ns          1.820 / 0.765 ns
``clk``: skew, slew, port skew                     0.206 ns, 45 ps, 0.070    0.296 ns, 59 ps, 0.075
                                                   ns                        ns
``ring_clk``: mean insertion, slow / fast          0.787 / 0.331 ns          0.788 / 0.329 ns
``clk`` reference register, slow / fast            1.737 / 0.694 ns          1.765 / 0.707 ns
``ring_clk`` reference register, slow / fast       0.779 / 0.321 ns          0.784 / 0.322 ns
cells: synthesised, placed                         67,081, 75,087            68,682, 78,713
registers, clock gates                             7,547, 129                7,710, 133
cell area, utilisation                             1,148,669 um2, 50.93%     1,192,656 um2, 52.39%
signal wire, vias                                  3.36 m, 535,908           3.76 m, 571,257
power on the workload (typical corner)             41.48 mW (clock 10.47)    41.86 mW (clock 10.64)
power in the steady-state window                   54.12 mW                  54.59 mW
static drop                                        0.043%                    0.045% (0.54 mV)
DRC markers, router violations                     0, 0                      0, 0
mutants caught, coverage                           27 of 30, 17 of 20,       27 of 30, 17 of 20,
                                                   99.34% / 96.39%           99.37% / 96.14%
ECO: cells added, removed, resized, moved          -                         3,672, 46, 0, 0
ECO: nets rerouted                                 -                         5,891
=================================================  ========================  ========================

The reference registers are the ones that the constraints' ``at_mean_arrival`` finds nearest the mean arrival on each
layout: ``u_combiner.angle_best[13]`` and ``u_ring_node.scratch[1]`` in release 1.1,
``u_acs_array.g_group[0].g_lane[3].u_lane.branch_metric[1][8]`` and ``u_ring_node.bank_control[5]`` in release 1.2;
their arrivals are the views check's, on ``mlsd_physical.v`` with the hand-off SPEF. The worst setup path is the
NOISE1 code from ``u_chan_est.cov[1][3]`` into ``quality_noise1[0]``: the capture registers' gate taps an early leaf of
``clk``, so they capture about 0.07 ns before the gated group, which costs that path its margin and widens the skew
from 0.206 to 0.296 ns (the clock groups below). In the workload's steady-state window, the window of release 1.1
(``make eco-power-window`` on run D's layout), the power check reads 54.59 mW against release 1.1's 54.12 mW.

Clock arrival by sink group, from ``flow/report_clock_groups.tcl`` on each layout's own extraction, one corner a
session (slow / fast, ns; the new gates count among the gates, their flops among the gated):

=========  ======  ==========================  ======  ==========================
group      sinks   release 1.1                 sinks   release 1.2
=========  ======  ==========================  ======  ==========================
memories   5       1.644-1.721 / 0.700-0.751   5       1.682-1.754 / 0.717-0.759
gates      129     0.249-1.193 / 0.105-0.519   133     0.252-1.220 / 0.106-0.532
gated      6,252   1.688-1.873 / 0.723-0.810   6,364   1.622-1.908 / 0.699-0.824
regfile    96      1.694-1.776 / 0.723-0.773   96      1.735-1.814 / 0.740-0.789
lanes      253     1.668-1.775 / 0.716-0.772   253     1.703-1.814 / 0.724-0.789
ports      66      1.691-1.726 / 0.722-0.734   66      1.715-1.753 / 0.732-0.750
rest       770     1.667-1.754 / 0.711-0.765   781     1.706-1.787 / 0.723-0.778
=========  ======  ==========================  ======  ==========================

The new banks arrive at the slow corner as follows, against release 1.1's gated registers at 1.688 to 1.873 ns and
its ``ring_clk`` registers at 0.775 to 0.840 ns:

=============================  =====  =============  ==============================
bank                           flops  slow, ns       against its group in release 1.1
=============================  =====  =============  ==============================
holding copies                 40     1.694-1.704    within
gain magnitudes                32     1.751-1.768    within
capture registers              40     1.622-1.646    up to 0.066 ns early
status copies (``ring_clk``)   40     0.774-0.787    up to 0.001 ns early
other new ``clk`` flops        11     1.760-1.772    up to 0.018 ns after the rest group
=============================  =====  =============  ==============================

The capture registers' gate taps a leaf of ``clk`` that arrives early, and its bank sits 0.066 ns ahead of the gated
group; that misses the plan's aim that every new flop lands within its group's spread (DR-24 in
``doc/design_review.rst``), by that much. The rest of the tree moved by 0.01 to 0.04 ns at the slow corner, where the
new gates' clock pins load the leaves they tap; release 1.1's latest gated register now arrives at 1.908 ns. Sign-off's
clock, skew and slack checks pass (Runs).

Not checked
-----------

- The capture registers arrive up to 0.066 ns ahead of release 1.1's gated group (Figures), which misses the plan's
  aim for DR-24 by that much; the status copies arrive up to 0.001 ns early and the eleven other new ``clk`` flops
  up to 0.018 ns late. Sign-off's clock and skew checks pass, with the skew at 0.296 ns.
- The netlist stage's setup repair on global-route estimates bought most of the 2,065 repair buffers (Edits).
- The new logic's worst setup path keeps +0.015 ns at sign-off, against +0.22 ns on the router's extraction.
- The block carries no metal fill, as in release 1.1, and misses the kit's minimum densities on every layer but
  GatPoly (above); sign-off does not check density.
