# gorizia-mlsd

gorizia-mlsd is the joint two-antenna channel estimator and multi-h CPM sequence detector of a flight-test telemetry
receiver, hardened as one flat IHP SG13G2 block (`mlsd`) at 138 MHz with five SRAM macros. Each antenna delivers
12-bit I/Q at two samples per symbol. From each frame's 24-symbol pilot block the block estimates the antennas' gains
and the noise covariance, combines the two antennas with weights interpolated across the 128 data symbols, and
detects them with a reduced 64-state trellis of eight add-compare-select lanes and a one-pointer traceback. Decoded
symbols leave on an AXI4-Stream port; tentative decisions go back to the front end.

![routed block](runs/routed.png)

Release 1.1 is commit 4c87997. It has the function, ports, outline, pins and supply straps of release 1.0 (commit
02d6d4e) and draws 30% less power, through register clock gating (49 new gates over 2,405 flops) and a clock tree
rebuilt below and above the gates. A clean checkout of 4c87997 passed `make signoff` (SIGNOFF PASS, the hand-off set
with its manifest, and every own sign-off script, the footprint check against release 1.0 among them), and the
release bars passed on the same layout. `runs/release_1_1.rst` records the run, `runs/power_recovery.rst` the power
record, and `signoff/pending` lists nothing. Release 1.1 is a physical drop-in for release 1.0 but not a timing
drop-in: its Liberty views, constraints and clock figures are issued anew (`doc/integration.rst`, Changes from
release 1.0).

## Targets and results

Each release's figures come from its release run: the whole sign-off run of a clean checkout of the release commit
(release 1.0: `runs/release_1_0.rst`, release 1.1: `runs/release_1_1.rst`), unless the row names another run.

| target (requirements) | release 1.0 (02d6d4e) | release 1.1 (4c87997) |
|---|---|---|
| sign-off command: SIGNOFF PASS | PASS, 30 passed; `--release` PASS | PASS, 31 passed (the seven gated-bank faults among them); `--release` PASS, 31 passed |
| core clock 138 MHz, setup uncertainty 220 ps, slow corner | +0.361 ns worst setup slack | +0.695 ns |
| hold at the fast and the slow corner, 50 ps uncertainty | +0.060 / +0.206 ns | +0.056 / +0.257 ns |
| ring clock 35 MHz, setup uncertainty 0.85 ns | met in both modes | met in both modes |
| clock trees, `clk` | mean insertion 1.732 / 0.739 ns (slow / fast), skew 0.270 ns, port skew 0.074 ns | 1.785 / 0.751 ns, skew 0.206 ns, port skew 0.070 ns |
| clock trees, `ring_clk` | 0.495 / 0.207 ns | 0.787 / 0.331 ns |
| scan shift at 25 MHz, full scan, clock gating | 8 chains, 7,544 scan flops, 80 clock gates | 8 chains, 7,547 scan flops, 129 clock gates (`make scan-shift-check`) |
| port budgets (west 4.71 ns, east 3.26 ns, north 14.3 ns) | met | met |
| outline 1.4:1 wide, die area at most 3,152,830 um2 | 2100.96 x 1500.66 um (3,152,827 um2) | the same outline, pins and straps (`make footprint-check`) |
| utilisation 50% | 50.65% | 50.93% |
| power on the sustained workload (release 1.1: at most 50.2 mW, aim 47.3 mW) | 59.1 mW at 138 MHz (typical corner), 16.6 mW in the clock network | 41.5 mW, 10.5 mW in the clock network |
| power in the workload's steady-state window (release 1.1: at least 15% below release 1.0) | 71.7 mW | 54.1 mW (24.6% below), `make power-window` |
| Metal1 to Metal5 and TopMetal1; TopMetal2 free | signals on Metal1 to Metal5, supply pins on TopMetal1 | the same |
| static IR drop within 3% per rail | 0.062% (0.75 mV) | 0.043% (0.52 mV) |
| DRC and LVS, no waiver | 0 markers (also the kit's extra rules, run once); LVS clean | 0 markers; LVS clean |
| at most 10 cycles per trellis step (sustained workload) | 10 | 10 |
| bit-exact to the model | ten bench runs pass | ten bench runs pass, and the seven runs of the gated-bank bench (`tests/gating/`) |
| register-file region and read path | one region, worst read path +4.250 ns | one region, +4.384 ns (`make targets-check`) |
| mutants (26 of 30, 14 of 20 in control) | 27 of 30, 18 of 20 | 27 of 30, 17 of 20 (26 of 30 by the locked testbench alone, as a release counts); survivors answered in `runs/mutation_survivors.rst` |
| coverage (90% of lines and branches) | 99.08% / 97.68% | 99.34% / 96.39% |
| size (about 31,000 placed cells, estimate) | 67,414 synthesised, 75,472 placed | 67,081 synthesised, 75,087 placed |
| hand-off views agree with the layout | within 10 ps of the block's own port slacks, views without derates | within 10 ps of the block's derated port slacks (3.9 ps at worst), views with the block's derates (`make views-check`) |

Release 1.0 is built from its own commit: `git checkout 02d6d4e`, then `make signoff` in an empty build folder. Its
pins come from its own pin placer, and its flow, RTL and constraints are those of `runs/release_1_0.rst`.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, with the power section of release 1.1), the interface
(`doc/interface.rst`), the design review table (`doc/design_review.rst`, DR-1 to DR-22), the reference model and
its vectors, the RTL of every unit at full size with `LANES` = 8, the self-checking testbench and the gated-bank
bench with its faults (`runs/gating_tests.rst`), constraints for the functional and the shift mode, the flow from
synthesis to GDS, the hand-off set (`make signoff` builds it in `build/handoff/` with a manifest) with the
integration notes (`doc/integration.rst`), the power record (`make power-breakdown`, `runs/power_recovery.rst`),
and the project's own sign-off scripts.

Open, and not checked:

- A single missed load of the combiner's per-step weight is not reliably seen by any test; a gate that misses the
  same load in every block is (`runs/gating_tests.rst`).
- The `traceback` step registers (16 flops, about 0.09 mW) stay ungated, because their unit bench drives their load
  condition at the clock edge and a gated register then takes the new value in the simulator.
- The cell count is over twice the requirements' estimate, which the outline follows (`runs/first_synthesis.rst`).
- Metal density is not checked, and the block carries no metal fill (`doc/integration.rst`).
- The GDS of two runs of the same commit differs in the dates of its headers alone.
- The stricter antenna deck of the sign-off command's notes found no marker on the GDS of either release, but it is
  not part of `make signoff`. The kit's extra DRC rules passed on release 1.0's GDS and are unchecked on release
  1.1's (`runs/release_1_1.rst`).
- The Liberty views' clock-to-output arcs are scaled for the derates by a script after writing, because the timer
  leaves them underated (`runs/liberty_derates.rst`).
- Known limits of the design itself are in `doc/specification.rst` (tentative symbols) and
  `runs/mutation_survivors.rst`.

## Building

The project needs the installed tools that `tools/README.rst` lists (synthesis, the router, the simulator and the
equivalence checker, each named only in `tools/`), the open tools that the kit's flow brings (OpenROAD for pictures,
KLayout for the GDS), Verilator, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off.

| command | result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off run |
| `make place` | synthesis, floorplan, scan, placement (`build/flow/`) |
| `make route views` | clock tree, routing, GDS and the hand-off views |
| `make signoff` | the whole sign-off run, the hand-off set in `build/handoff/` with its manifest, and the project's own checks |
| `make clock-groups` | clock arrival by sink group after the tree and on the routed layout |
| `make power-breakdown`, `make power-budget` | power by part, unit and bank from the sign-off run's power check, with the banks' load rates |
| `make power-window` | the sign-off power check over the workload's steady-state window |
| `make footprint-check` | the abstract's outline, pins and straps against release 1.0's |
| `python3 model/gen_cases.py` | regenerates the bench vectors in `tests/cases/` |
| `python3 tests/model/test_model.py` | the model's own checks |

`build/` is a scratch folder; point it at a cache disk with a symbolic link if you like. Everything in it is rebuilt
from the committed files.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module a file; `mlsd_pkg.sv` is generated by `model/gen_pkg.py` |
| `tb/`, `tests/` | the testbench, its vectors (`tests/cases/`), unit tests and the model's checks |
| `model/` | the bit-exact reference model and the case generator |
| `flow/` | constraints (`flow/sdc/`) and the layout stages, one Tcl script a stage |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs (`runs.csv`) and a record of each run that decided something |
