Release 1.1
===========

Release 1.1 is commit 4c87997. Its RTL, flow and constraints are those of commit 515153d: the clock gates of the power
record (``power_recovery.rst``), the first-level buffers below the gates, and the pins of release 1.0. The commits
after 515153d add the seventh gated-bank fault, the record of the gated-bank tests and the sign-off record of run A.

Runs
----

Run A was the whole ``make signoff`` of a clean checkout of 515153d with ``--record``, from an empty build folder on
eight threads: synthesis to GDS took 4 min, the views under a minute, the sign-off command 40 min and the own
scripts 4 min. It gave SIGNOFF PASS, 30 passed (the record not applicable), every own script passed, and its
figures became ``runs/signoff.csv`` (4c87997).

Run B is the release run: ``make signoff`` of a clean checkout of 4c87997 from an empty build folder. Its verdict::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  power        4 of 4 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  faults       7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS mlsd: 31 passed; not applicable: frozen, rebuilt, levels

From the empty folder to the end of the project's own scripts it took 51 min on eight threads: synthesis to GDS 4
min, the views 10 s, the sign-off command 43 min and the own scripts 4 min. The record check compared the run's
figures with ``runs/signoff.csv`` of run A and passed. Runs A and B gave byte-identical synthesised netlists, routed
netlists and final DEF, and of the report's 87 figures only the simulator's wall time differs. The faults check ran
the seven gated-bank faults (``runs/gating_tests.rst``), each failing its test as it must.

The release bars (``signoff run signoff/mlsd.toml --release``, in an output folder of their own) then ran on the same
layout::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
            note: lines: 99.1% by the design's own bench alone, which is what binds at a release
            note: branches: 96.1% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  faults       7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS mlsd: 31 passed; not applicable: frozen, rebuilt, levels

They took 44 min. At a release the locked testbench alone counts for coverage and mutants: it caught 26 of 30
mutants (bar 26) and 17 of 20 in control logic (bar 14), where the gated-bank bench adds mutant 23 (the ACS output
step fields without their reset) for 27 of 30 in the sign-off runs.

Nothing was open: ``signoff/pending`` is empty.

Before run A, the first whole run of the gated design (9198aa1) passed every check of the sign-off command but failed
``make footprint-check``: the pin placer had moved 100 of the 113 pins on the gated netlist. 515153d places every pin
from release 1.0's DEF.

Figures
-------

===============================================  ========================  ========================
figure                                           release 1.0, 02d6d4e      release 1.1, 4c87997
===============================================  ========================  ========================
setup slack, slow corner                         +0.361 ns                 +0.695 ns
hold slack, fast / slow corner                   +0.060 / +0.206 ns        +0.056 / +0.257 ns
``clk``: mean insertion, slow / fast             1.732 / 0.739 ns          1.785 / 0.751 ns
``clk``: skew, slew, port skew                   0.270 ns, 54 ps, 0.074    0.206 ns, 45 ps, 0.070
                                                 ns                        ns
``ring_clk``: mean insertion, slow / fast        0.495 / 0.207 ns          0.787 / 0.331 ns
``clk`` reference register, slow / fast          1.689 / 0.684 ns          1.737 / 0.694 ns
``ring_clk`` reference register, slow / fast     0.498 / 0.202 ns          0.779 / 0.321 ns
die, core                                        2100.96 x 1500.66 um,     the same
                                                 2060.64 x 1455.30 um
cells: synthesised, placed                       67,414, 75,472            67,081, 75,087
cell area, utilisation                           1,140,316 um2, 50.65%     1,148,669 um2, 50.93%
clock gates, tree buffers, hold cells            80, 1,364, 1,122          129, 1,471, 1,149
signal wire, vias                                3.39 m, 536,014           3.36 m, 535,908
power on the workload (typical corner)           59.1 mW (clock 16.6)      41.5 mW (clock 10.5)
power in the steady-state window                 71.7 mW                   54.1 mW
static drop, VDD / VSS                           0.062% / 0.053%           0.043% / 0.042%
DRC markers, router violations                   0, 0                      0, 0
mutants caught, coverage                         27 of 30, 18 of 20,       27 of 30, 17 of 20,
                                                 99.08% / 97.68%           99.34% / 96.39%
===============================================  ========================  ========================

The tree buffers of release 1.1 count the 129 first-level buffers and 8 leaf buffers below four of them. The
reference registers are those that the constraints' ``at_mean_arrival`` finds nearest the mean arrival:
``u_acs_array.u_pm_regfile.g_entry[33].value[7]`` and ``u_cfg_sync.status_alone[7]`` in release 1.0,
``u_combiner.angle_best[13]`` and ``u_ring_node.scratch[1]`` in release 1.1. ``ring_clk``'s tree now balances two
gated banks of 40 and 32 flops, which made it 0.29 ns deeper at the slow corner.

Clock arrival by sink group (``make clock-groups`` on the release layout, slow corner, extracted wires):

=========  ======  ==================  ==================
group      sinks   slow, ns            fast, ns
=========  ======  ==================  ==================
memories   5       1.644 to 1.721      0.700 to 0.751
gates      129     0.249 to 1.193      0.105 to 0.519
gated      6,252   1.688 to 1.873      0.723 to 0.810
regfile    96      1.694 to 1.776      0.723 to 0.773
lanes      253     1.668 to 1.775      0.716 to 0.772
ports      66      1.691 to 1.726      0.722 to 0.734
rest       770     1.667 to 1.754      0.711 to 0.765
=========  ======  ==================  ==================

The registers behind the gates (6,252 of them, against 3,919 in release 1.0) spread over 0.185 ns at the slow
corner, and all registers over 0.206 ns (release 1.0: 0.250 ns). The earliest gate is ``cfg_sync``'s status gate on
``ring_clk``, listed with the ``clk`` gates here.

Own scripts and hand-off set
----------------------------

The project's own sign-off scripts passed on run A's layout, and ``make signoff`` ended with status 0; run B repeats
them on the same layout with the same results:

- ``routed-floorplan-check``: 0 failures; 74 of 74 inputs have a diode within 20 um of their first gate.
- ``scan-shift-check``: chains of 1,062 to 1,064 ``clk`` flops and 110 ``ring_clk`` flops, 7,547 of 7,547 scan
  flops chained, 129 clock gates, each chain shifting through its traced length in 2,205 cycles at 40 ns with
  ``scan_en`` opening every gate.
- ``reset-x-check``: no control output unknown after reset, from an unknown start in the four-state simulator.
- ``targets-check``: outline 1.4000:1, utilisation 50.93%, ``clk`` registers 1.644 to 1.873 ns at the slow corner,
  129 gates each with one first-level buffer of its bank's size, the register file in one region with four lanes
  against each side, worst read path +4.384 ns.
- ``views-check``: the LEF's 115 pins equal the DEF's, the four Liberty views have the netlist's 113 ports with
  ``clk`` and ``ring_clk`` as clocks, both SDC files read cleanly on the physical netlist and each SPEF, and the
  port slacks through the views, which carry the block's derates, lie within 3.9 ps of the block's own derated
  slacks at both corners in both modes.
- ``power-sources-check``: ``signoff/power_sources.toml`` equals the feed points of this layout.
- ``footprint-check``: the abstract's outline, 113 signal pins and 27 ``VDD`` and 28 ``VSS`` straps equal release
  1.0's. The rest of the abstract differs from release 1.0's only in the pins' antenna figures.

``make signoff`` then collected the hand-off set in ``build/handoff/``, 13 files with ``manifest.toml``
(``handed_off = true``).

Not checked
-----------

The release run leaves the kit's extra DRC rules out, as every release of over 10,000 cells does. A run of the
DRC check alone with the extra rules (a scratch copy of the configuration with ``extra_rules`` set, on run A's GDS)
had not ended after 105 min when this record was written, so the extra rules are unchecked on release 1.1; they
passed on release 1.0's GDS.

The stricter antenna deck of the sign-off command's notes found no marker on the GDS of run A, whose layout is run
B's (45 min). It is not part of ``make signoff``.

Metal density was not checked, and the block carries no metal fill. The memories are black boxes in DRC and LVS, as
the kit ships them. The GDS of another run of the same commit differs in its header dates alone, so the manifest's
checksum names this run's file.
