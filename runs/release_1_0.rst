Release 1.0
===========

Release 1.0 is commit 02d6d4e. Its flow, RTL and constraints are those of the closing run (efbefd5,
``closing_run.rst``); the commit adds the closing run's sign-off record. A clean checkout of 02d6d4e, with an empty
build folder, went through ``make signoff`` on eight threads (run B of ``closing_run.rst``), and the release bars ran
on the same layout afterwards.

Sign-off
--------

From the empty folder to the end of the project's own scripts the run took 47 min beside other work on the machine:
synthesis to GDS 4 min, the views 1 min, the sign-off command 37 min and the own scripts 5 min. Its verdict::

    PASS  slack        39 of 39 items passed
    PASS  clocks       16 of 16 items passed
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
    PASS  lvs          12 of 12 items passed
    PASS  ir           2 of 2 items passed
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared the run's figures with ``runs/signoff.csv`` of run A and passed; of the report's 87
figures, only the simulator's wall time differs between the two runs.

The release bars (``signoff run signoff/mlsd.toml --release``, in an output folder of their own) then ran on the same
layout and passed in 35 min::

    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS mlsd: 30 passed; not applicable: frozen, rebuilt, levels, faults

Nothing was open: ``signoff/pending`` is empty, and the report marks the run as a release with no check left out.

Figures
-------

===============================================  ==================================================
figure                                           release run, 02d6d4e
===============================================  ==================================================
setup slack, slow corner                         +0.361 ns (ring clock and shift mode met)
hold slack, fast / slow corner                   +0.060 / +0.206 ns
clock ``clk``: mean insertion, slow / fast       1.732 / 0.739 ns
clock ``clk``: skew, slew, port skew             0.270 ns, 54 ps, 0.074 ns
clock ``ring_clk``: mean insertion, slow / fast  0.495 / 0.207 ns
die, core                                        2100.96 x 1500.66 um, 2060.64 x 1455.30 um
cells: synthesised, placed                       67,414, 75,472
cell area, utilisation                           1,140,316 um2, 50.65%
signal wire, vias                                3.39 m, 536,014
power on the workload (typical corner)           59.1 mW, 16.6 mW of it in the clock network
static drop                                      0.062% (0.75 mV) per rail
DRC markers, router violations                   0, 0
mutants caught, coverage                         27 of 30 and 18 of 20, 99.08% of lines, 97.68% of branches
===============================================  ==================================================

Own scripts and hand-off set
----------------------------

The project's own sign-off scripts passed on the same layout, and ``make signoff`` ended with status 0:

- ``routed-floorplan-check``: 0 failures; 74 of 74 inputs have a diode within 20 um of their first gate.
- ``scan-shift-check``: chains of 1,061 to 1,064 ``clk`` flops and 110 ``ring_clk`` flops, 7,544 of 7,544 scan
  flops chained, 80 clock gates, each chain shifting through its traced length in 2,205 cycles at 40 ns.
- ``reset-x-check``: no control output unknown after reset, from an unknown start in the four-state simulator.
- ``targets-check``: outline 1.4000:1, utilisation 50.65%, ``clk`` registers 1.622 to 1.872 ns at the slow
  corner, the register file in one region with four lanes against each side, worst read path +4.250 ns.
- ``views-check``: the LEF's 115 pins equal the DEF's, the four Liberty views have the netlist's 113 ports with
  ``clk`` and ``ring_clk`` as clocks, both SDC files read cleanly on the physical netlist and each SPEF, and the
  port slacks through the views lie within 2.3 ps of the block's own at both corners in both modes.
- ``power-sources-check``: ``signoff/power_sources.toml`` equals the feed points of this layout.

``make signoff`` then collected the hand-off set in ``build/handoff/``, 13 files with ``manifest.toml``. An
excerpt::

    commit = "02d6d4e5277d771d12ab4ee8812016af79735456"
    tree = "clean"
    signoff = "SIGNOFF PASS mlsd"
    signoff_checks = "30 passed, 0 failed, not applicable: frozen, rebuilt, levels, faults"
    handed_off = true

    [[file]]
    name = "mlsd.gds"
    bytes = 92819518
    sha256 = "062486d3c20e23e013fbf32c627fb104b7fb3f02df56eabdefbf496ebdac3213"

    [[file]]
    name = "mlsd.lef"
    bytes = 49723
    sha256 = "572f97b2e1b6c4ff0ab8d82a2af5aa4ab010a18aa3a69ebf3a40905b3dcace1c"

The set holds the GDS, the LEF abstract, the routed netlist without and with the physical cells, SPEF at the slow,
typical and fast extraction, the constraints of the functional and the shift mode, and Liberty of each mode at the
slow and the fast corner.

Not checked
-----------

The release run leaves the kit's extra DRC rules out, as every release of over 10,000 cells does. They ran once on
the release GDS itself (SHA-256 062486d3…) with ``--only drc`` and passed with no marker in 90 min
(``closing_run.rst``). The stricter antenna deck of the sign-off command's notes found no marker on the same GDS; it
is not part of ``make signoff``.

Metal density was not checked, and the block carries no metal fill. The memories are black boxes in DRC and LVS, as
the kit ships them. The GDS of another run of the same commit differs from this one in its header dates alone, so
the manifest's checksum names this run's file. With derates set at the top, the Liberty views' setup and hold
checks are not derated (``doc/integration.rst``).
