# gorizia-mlsd

gorizia-mlsd is the joint two-antenna channel estimator and multi-h CPM sequence detector of a flight-test telemetry
receiver, hardened as one flat IHP SG13G2 block (`mlsd`) at 160 MHz with five SRAM macros. Each antenna delivers
12-bit I/Q at two samples per symbol. From each frame's 24-symbol pilot block the block estimates the antennas' gains
and the noise covariance, combines the two antennas with weights interpolated across the 128 data symbols, and detects
them with a reduced 64-state trellis of eight add-compare-select lanes and a one-pointer traceback. Decoded symbols
leave on an AXI4-Stream port; tentative decisions go back to the front end.

![routed block](runs/routed.png)

Release 1.4 is commit c4c8442, signed off: SIGNOFF PASS in its clean `make signoff` and in `--release` on the same
layout (`runs/release_1_4.rst`). It is release 1.3 (commit 7e01015) with clock trees designed from their loads: the
same RTL, synthesis netlist, constraints, outline, pins and supply straps, 25% less clock-network power and 2% less
cell area, and new timing views (`doc/integration.rst`, Changes from release 1.3). The plan is the specification's
Release 1.4 section, its review DR-33 to DR-35 of `doc/design_review.rst`, and the trials `runs/clock_tree_recovery.rst`.
Earlier releases and how to build them: `doc/releases.rst`. The integration notes describe release 1.4 throughout
from commit b1d226f, whose documents-only `make signoff` from an empty build folder passed with the same GDS and
checked the notes' generated tables against its own run (`runs/release_1_4.rst`, run M).

There is no release 1.5. Its memory self-test of the five macros (the specification's and the interface's Release
1.5 sections) is designed, verified and on main, but three layout attempts at 160 MHz, each at a cause of its own in
the reports, missed the utilisation window of 52.5% (53.43%, 53.13% and 52.81%), and the best had 1,205,206 um2 of
cells against the goal of 1,190,000 um2: the self-test's own cells take about 40,000 um2 against the 32,000 um2
planned (`runs/mbist.rst`). Under the specification's fallback rule release 1.4 stays the hand-off. `make signoff` on
main builds the self-test's layout, which is not signed off; release 1.4 is built from its own commit
(`doc/releases.rst`).

## Targets and results

Release 1.3's figures are those of its release run (`runs/release_1_3.rst`, run C), release 1.4's those of its own
(`runs/release_1_4.rst`, run C) unless the row names another run.

| target | release 1.3 (7e01015) | release 1.4 (c4c8442) |
|---|---|---|
| sign-off command: SIGNOFF PASS | PASS, 31 passed; `--release` PASS | PASS, 31 passed; `--release` PASS |
| core clock 6.25 ns (160 MHz; the locked limits: 138 MHz), setup at the slow corner | +0.084 ns; +1.080 ns at 7.246 ns | +0.125 ns; +1.121 ns at 7.246 ns (run F) |
| hold at the fast and the slow corner | +0.067 / +0.277 ns | +0.051 / +0.140 ns |
| power on the sustained workload (1.3: at most 51.0 mW; 1.4: at most 46.5 mW) | 47.73 mW | 44.63 mW |
| clock-network power (1.4: at most 10.9 mW, `make power-breakdown`) | 12.12 mW | 9.06 mW |
| power in the workload's steady-state window (frames 2 to 8) | 63.38 mW | 59.41 mW, 6.3% less energy (run G) |
| standard-cell area (1.4: at most 1,165,000 um2); utilisation 50 +- 2.5% | 1,178,293 um2; 51.91% | 1,154,630 um2; 51.13% |
| `clk` skew (1.4: at most 0.30 ns), port skew (at most 0.5 ns) | 0.255 ns, 0.080 ns | 0.276 ns, 0.120 ns |
| clock-pin slew, typical (at most 150 ps) | 44.9 ps | 53.1 ps |
| `clk` insertion, slow / fast | 1.633 / 0.709 ns | 1.720 / 0.727 ns |
| memories' clocks ahead of their read registers (aim 0.3 ns), read setup, input hold | 0.23 to 0.44 ns, +0.254 ns, +0.187 ns | 0.27 to 0.38 ns, +0.225 ns, +0.165 ns |
| every port met both ways through the views (`make views-check`) | worst +0.067 ns | worst +0.055 ns |
| outline, pins, pin order, supply straps of release 1.0 (`make footprint-check`) | the same | the same |
| static IR drop within 3% per rail | 0.075% | 0.059% |
| DRC and LVS without waiver, the kit's extra rules | clean; extra rules passed (862 rules, 32 min alone) | clean; extra rules passed (862 rules, 40 min alone, run E) |
| scan shift, full scan, clock gating | 8 chains, 7,732 scan flops, 136 gates | the same |
| at most 10 cycles per trellis step; bit-exact to the model | 10; every bench passes | 10; every bench passes (the same netlist) |
| mutants (26 of 30, 14 of 20), coverage (90%) | 27 of 30, 17 of 20; 99.37% / 95.79% | the same |
| register-file region and read path | one region, +3.107 ns | one region, +3.136 ns |

## Closed and open

Closed: the specification, interface and integration notes (`doc/`), the design review DR-1 to DR-41, the reference
model, the RTL at full size, the testbenches with their faults, the constraints, the flow from synthesis to GDS, the
hand-off set with its manifest, the power record (`make power-breakdown`, `make power-budget`), the clock-group and
the project's own sign-off scripts. The integration notes describe release 1.4 throughout, and the tables that come
from its release run's reports are generated (`doc/tables/`) and checked by `make signoff` against its own run.


Open, and not checked:

- No release 1.5 (above). `signoff/pending` lists what main's self-test layout and bench miss: the cell-area goal, a
  recovery path of the core reset in the last trial, and the mutant draw over all modules (25 of 30 against 26; its
  five survivors lie in release 1.4's logic and changed no output in any run, `runs/mutation_survivors.rst`). The
  whole sign-off of main's self-test layout (`runs/mbist.rst`, run signoff-15 on a3a015a) failed only on these and
  on release 1.4's record, and passed DRC, LVS, gate-level simulation of the locked runs and power (45.77 mW). The
  views check failed on a warning that the bounds to the memories' `A_BIST_EN` give when the views read the hand-off
  constraints. The floorplan check of `make ci` reports the self-test's
  placement (1,147,860 um2 of cells against the 1,118,000 um2 that sized the core) as open rather than failed while
  `signoff/pending` lists the cell-area goal, and fails on it without that row.
- The self-test's testbench stands in `tb/release_1_5/` and runs as an extra bench, beside the locked testbench of
  release 1.4, because the sign-off command refuses an open row for the lock ("the lock can't be left open"), so it
  does not count at a release until the locked copy follows it (`tb/release_1_5/README.rst`). From a
  random start state (`+verilator+rand+reset+2`) its twelve runs pass with two seeds when the RTL's assertions are
  compiled out, and with them in, an assertion that reset does not disable stops it at the first `clk` edge, as it
  stops release 1.4's RTL under the locked testbench (`runs/mbist.rst`, Random start state). Its two self-test runs were not
  simulated at gate level.

- The block carries no metal fill; the kit's density rules read every layer but GatPoly below its minimum, so the
  chip's fill must cover the block (`doc/integration.rst`, Fill and metal density).
- The release's `clk` skew of 0.276 ns leaves 24 ps to its 0.30 ns goal, and the routed trials varied from 0.208 to
  0.336 ns with small changes of the leaf list (`runs/clock_tree_recovery.rst`).
- The views' constraints and sign-off each count the input delays from a reference register of their own choosing
  near the mean arrival, which gave the west inputs +0.152 ns through the views against +0.125 ns in sign-off.
- The cell count is over twice the requirements' estimate (`runs/first_synthesis.rst`).
- The Liberty views' clock-to-output arcs are scaled for the derates by a script after writing
  (`runs/liberty_derates.rst`).
- The stricter antenna deck of the sign-off notes is not part of `make signoff`.
- Known limits of the design itself: `doc/specification.rst` (tentative symbols) and `runs/mutation_survivors.rst`.

## Building and testing

The project needs the installed tools listed in `tools/README.rst` (synthesis, the router, the simulator and the
equivalence checker, each named only in `tools/`), OpenROAD for pictures, KLayout for the GDS, Verilator, Python 3
with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| command | result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the memory fault bench, the unit testbenches (`tests/unit/`), the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make place` / `make route views` | synthesis to placement; clock tree, routing, GDS and the hand-off views (`build/flow/`) |
| `make signoff` | the sign-off run, the hand-off set in `build/handoff/` with its manifest, and the project's own checks |
| `make clock-groups CLOCK_SPEF_DIR=build/signoff/mlsd/parasitics` | clock arrival by sink group, the port group and the memories' offsets on sign-off's extraction |
| `make power-breakdown`, `make power-budget`, `make power-window` | power by part, unit, bank and clock-tree level; gating candidates; the steady-state window |
| `make power-selftest` | sign-off's power check over the first memory self-test of the `self_test` run (`signoff/mlsd_selftest.toml`) |
| `tests/mbist/run.sh` (in `make ci`) | the memory fault bench: 35 faults, each of which the self-test must flag in exactly its memory |
| `make notes-tables` | the tables of `doc/integration.rst` in `doc/tables/`, written from the last sign-off run's reports (the kit's density rules included); `make signoff` checks them against that run |

`build/` is a scratch folder that everything in it is rebuilt into from the committed files; point it at a cache disk
with a symbolic link if you like. The folders: `rtl/`, `tb/` and `tests/` (RTL and tests), `model/` (the reference
model), `flow/` (constraints in `flow/sdc/` and one Tcl script a layout stage), `tools/`, `scripts/` (own checks and
records), `eco/` (generic ECO scripts), `signoff/` (configuration, locked limits, open items), `doc/` and `runs/`
(the table of runs and a record of each run that decided something).
