# gorizia-mlsd

gorizia-mlsd is the joint two-antenna channel estimator and multi-h CPM sequence detector of a flight-test telemetry
receiver, hardened as one flat IHP SG13G2 block (`mlsd`) at 160 MHz (138 MHz up to release 1.2) with five SRAM macros.
Each antenna delivers 12-bit I/Q at two samples per symbol. From each frame's 24-symbol pilot block the block
estimates the antennas' gains and the noise covariance, combines the two antennas with weights interpolated across the
128 data symbols, and detects them with a reduced 64-state trellis of eight add-compare-select lanes and a one-pointer
traceback. Decoded symbols leave on an AXI4-Stream port; tentative decisions go back to the front end.

![routed block](runs/routed.png)

Release 1.3 is commit 7e01015, signed off (SIGNOFF PASS in its clean `make signoff` and in `--release` on the same
layout). It is the same design closed at a 160 MHz core clock (6.25 ns), which raises the block's ceiling from 13.8 to
16 Msymbol/s at ten cycles a trellis step. It keeps release 1.2's function, ports, registers and cycle behaviour and
release 1.0's outline, pins, pin order and supply straps, so it is a physical drop-in for release 1.2 with new timing
views (`doc/integration.rst`, Changes from release 1.2). It is a new implementation from synthesis: the antenna
quality registers of release 1.2 are part of `rtl/` and `model/`, their codes are formed while the weights are
(DR-28), and the `traceback` step registers are gated. The port budgets are unchanged in nanoseconds, so the same
layout also passes the 138 MHz limits, with +1.080 ns of setup at 7.246 ns. The grade's plan, targets and clock plan
are in `doc/specification.rst` (Release 1.3) and its review in `doc/design_review.rst` (DR-28 to DR-32); the trial at
placement that decided the RTL and flow changes is `runs/speed_grade_placed.rst`, and the release is recorded in
`runs/release_1_3.rst`.

Release 1.2 (commit 9b8c7e7) added the antenna quality registers QFRAME, SIGNAL0, SIGNAL1, NOISE0 and NOISE1 at 0x18
to 0x1C (`doc/interface.rst`, Registers) as an ECO of release 1.1 (commit 4c87997), which draws 30% less power than
release 1.0 (commit 02d6d4e) through register clock gating (`runs/release_1_1.rst`, `runs/release_1_2.rst`).

## Targets and results

Each release's figures come from its release run (release 1.2: `runs/release_1_2.rst`, release 1.3:
`runs/release_1_3.rst`), unless the row names another run. Release 1.0's and 1.1's figures are in their release
records and in the previous revisions of this table (commits c0737e7 and 431df6c).

| target (requirements) | release 1.2 (9b8c7e7, the ECO layout) | release 1.3 (7e01015) |
|---|---|---|
| sign-off command: SIGNOFF PASS | `signoff/mlsd_eco.toml`: PASS, 32 passed (frozen against release 1.1, nine faults, record compared); `--release` PASS, 32 passed | `signoff/mlsd.toml`: PASS, 31 passed (ten faults, record compared); `--release` PASS, 31 passed |
| core clock, setup uncertainty 220 ps, slow corner (requirements: 138 MHz; release 1.3: 160 MHz) | 7.246 ns: +0.015 ns worst setup slack | 6.25 ns: +0.084 ns; the same layout at 7.246 ns: +1.080 ns |
| hold at the fast and the slow corner, 50 ps uncertainty | +0.053 / +0.258 ns | +0.067 / +0.277 ns |
| ring clock 35 MHz, setup uncertainty 0.85 ns | met in both modes | met in both modes |
| clock trees, `clk` | mean insertion 1.820 / 0.765 ns (slow / fast), skew 0.296 ns, port skew 0.075 ns | 1.633 / 0.709 ns, skew 0.255 ns, port skew 0.080 ns; the memories' clocks 0.28 to 0.45 ns ahead of their read registers by design |
| clock trees, `ring_clk` | 0.788 / 0.329 ns | 0.897 / 0.389 ns |
| scan shift at 25 MHz, full scan, clock gating | 8 chains, 7,710 scan flops, 133 clock gates | 8 chains, 7,732 scan flops, 136 clock gates (`make scan-shift-check`) |
| port budgets (west 4.71 ns, east 3.26 ns, north 14.3 ns) | met | met; the west inputs keep +0.085 ns at 6.25 ns through the views |
| outline 1.4:1 wide, die area at most 3,152,830 um2 | 2100.96 x 1500.66 um (3,152,827 um2), release 1.0's outline, pins and straps; no cell of release 1.1 moved | the same outline, pins and straps (`make footprint-check`) |
| utilisation 50% (targets check: 50 +- 2.5%) | 52.39% | 51.91% |
| power on the sustained workload (release 1.2: at most 42.5 mW; release 1.3: at most 51.0 mW, release 1.2's at 160 MHz plus 5%) | 41.9 mW, 10.6 mW in the clock network | 47.7 mW, 12.1 mW in the clock network |
| power in the workload's steady-state window (frames 2 to 8) | 54.6 mW at 7.246 ns | 63.4 mW at 6.25 ns, 0.1% more energy over the same frames (`runs/power_window.rst`) |
| Metal1 to Metal5 and TopMetal1; TopMetal2 free | signals on Metal1 to Metal5, supply pins on TopMetal1 | the same |
| static IR drop within 3% per rail | 0.045% (0.54 mV) | 0.075% (0.90 mV) |
| DRC and LVS, no waiver | 0 markers; LVS clean; the kit's extra rules passed (a run of their own, 42 min alone) | 0 markers; LVS clean; the kit's extra rules passed (862 rules, a run of their own, 32 min alone) |
| at most 10 cycles per trellis step (sustained workload) | 10 | 10 at 6.25 ns |
| bit-exact to the model | ten bench runs pass on the patched RTL, the seven runs of the gated-bank bench and the nine of the quality bench | the same on `rtl/`, the traceback unit bench with its gate fault |
| register-file region and read path | one region, +4.331 ns | one region, +3.107 ns at 6.25 ns (`make targets-check`) |
| mutants (26 of 30, 14 of 20 in control) | 27 of 30, 17 of 20 (26 of 30 by the locked testbench alone), survivors answered in `runs/mutation_survivors.rst` | 27 of 30, 17 of 20, the same survivors |
| coverage (90% of lines and branches) | 99.37% / 96.14% | 99.37% / 95.79% |
| size (about 31,000 placed cells, estimate) | 68,682 synthesised, 78,713 placed (3,672 added, 46 removed) | 69,073 synthesised, 77,539 placed |
| hand-off views agree with the layout | within 10 ps of the block's derated port slacks (3.9 ps at worst) (`make views-check`) | the same, 3.0 ps at worst |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, with the power section of release 1.1, the quality registers of
release 1.2 and the speed grade of release 1.3), the interface (`doc/interface.rst`), the design review table
(`doc/design_review.rst`, DR-1 to DR-32), the reference model and its vectors, the RTL of every unit at full size with
`LANES` = 8, the self-checking testbench, the gated-bank bench, the quality bench, the step-weight test and the
traceback unit bench with their faults (`runs/gating_tests.rst`, `runs/quality_tests.rst`), constraints for the
functional and the shift mode with the period set once in `design.json`, the flow from synthesis to GDS with its
routed repair stage, the generic ECO scripts (`eco/README.rst`), the hand-off set (`make signoff` builds it in
`build/handoff/` with a manifest) with the integration notes (`doc/integration.rst`), the power record
(`make power-breakdown`, `runs/power_recovery.rst`), and the project's own sign-off scripts.

Open, and not checked:

- The gated trees' 1,053 leaf and inner buffers are `sg13g2_buf_16`, which the tree builder chose by load. Naming
  `sg13g2_buf_8` as their root, tree and cluster cell, or a looser slew or skew aim, did not change that
  (`runs/speed_grade_placed.rst`). About 1% of the core and part of the 12.1 mW of the clock network could be won
  back with smaller cells.
- The ECO lesson of release 1.2 that setup should be repaired on the routed layout only did not hold when tried on
  release 1.2's patch: repair after routing alone left the new logic 0.027 ns short (`eco/README.rst`). The
  arrival-based tap choice is in the ECO scripts.
- The cell count is over twice the requirements' estimate, which the outline follows (`runs/first_synthesis.rst`).
- The block carries no metal fill. The kit's density rules, run outside sign-off on release 1.3's GDS, read every
  layer but GatPoly below its minimum (Metal1 25.74%, Metal2 to Metal5 8 to 14%, against 35%); the chip's fill must
  cover the block (`doc/integration.rst`, Fill and metal density).
- The stricter antenna deck of the sign-off command's notes found no marker on the GDS of releases 1.1, 1.2 and 1.3;
  it is not part of `make signoff`.
- The Liberty views' clock-to-output arcs are scaled for the derates by a script after writing, because the timer
  leaves them underated (`runs/liberty_derates.rst`).
- Known limits of the design itself are in `doc/specification.rst` (tentative symbols) and
  `runs/mutation_survivors.rst`.

## Building

The project needs the installed tools that `tools/README.rst` lists (synthesis, the router, the simulator and the
equivalence checker, each named only in `tools/`), the open tools that the kit's flow brings (OpenROAD for pictures,
KLayout for the GDS), Verilator, Python 3 with NumPy, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff` command,
which is the project's sign-off.

Each release is built from its own commit, by `git checkout COMMIT` and then `make signoff` in an empty build folder:

| release | commit | what its `make signoff` builds |
|---|---|---|
| 1.0 | 02d6d4e | the flow's layout in `build/flow/`, its sign-off, the hand-off set and the own checks. Its pins come from its own pin placer, and its flow, RTL and constraints are those of `runs/release_1_0.rst`. |
| 1.1 | 4c87997 | the same for release 1.1, whose routed DEF and netlist have the sums in `runs/release_1_1_start.sha256` |
| 1.2 | 9b8c7e7 | release 1.1's layout in `build/flow/`, signed off by `signoff/mlsd.toml`, then the ECO of `eco/quality.patch` in `build/eco/`, signed off by `signoff/mlsd_eco.toml`. The hand-off set and the own checks come from the ECO layout, whose DEF and GDS have the SHA-256 sums 4c682ef3... and 9f8f8843... (`runs/release_1_2.rst`). |
| 1.3 | 7e01015 | the flow's layout at 6.25 ns in `build/flow/`, its sign-off by `signoff/mlsd.toml`, the hand-off set and the own checks; its GDS has the SHA-256 sum 7c159c0f... (`runs/release_1_3.rst`) |

The GDS of releases 1.0 and 1.1 carries the date of its build in its header, and a rebuilt GDS differs from the
released one there alone. Their DEF and netlists are the same. The README of commit 9b8c7e7 still describes release
1.1, and release 1.2's record is `runs/release_1_2.rst` of the later commits. Release 1.2's `make signoff` took about
an hour on eight threads, most of it in the two sign-off runs.

| command | result |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the flow through placement with its checks, equivalence of the placed netlist with the RTL, and the early sign-off run, and with `ECO_PATCH` the bench of the ECO's configuration |
| `make place` | synthesis, floorplan, scan, placement (`build/flow/`) |
| `make route views` | clock tree, routing, GDS and the hand-off views |
| `make signoff` | the sign-off run of the flow's layout, the hand-off set in `build/handoff/` with its manifest, and the project's own checks. With `ECO_PATCH`, the ECO layout is signed off too, and the hand-off set and the checks come from it. |
| `make eco-route eco-views ECO_PATCH=eco/NAME.patch` | an ECO on the flow's routed database (`build/eco/`), its GDS and views (`eco/README.rst`) |
| `make eco-clock-groups ECO_PATCH=eco/NAME.patch` | clock arrival by sink group on the start and on the ECO layout, and the arrival of each new gate's bank |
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
| `eco/` | the ECO scripts for a later change, generic over their start and patch (`eco/README.rst`) |
| `signoff/` | the sign-off configuration, its steady-state window, the locked limits and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs (`runs.csv`) and a record of each run that decided something |
