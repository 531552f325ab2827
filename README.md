# gorizia-mlsd

gorizia-mlsd is the joint two-antenna channel estimator and multi-h CPM sequence detector of a flight-test telemetry
receiver, hardened as one flat IHP SG13G2 block (`mlsd`) at 138 MHz with five SRAM macros. Each antenna delivers
12-bit I/Q at two samples per symbol. From each frame's 24-symbol pilot block the block estimates the antennas' gains
and the noise covariance, combines the two antennas with weights interpolated across the 128 data symbols, and
detects them with a reduced 64-state trellis of eight add-compare-select lanes and a one-pointer traceback. Decoded
symbols leave on an AXI4-Stream port; tentative decisions go back to the front end.

![routed block](runs/routed.png)

Release 1.2 is commit 9b8c7e7, an ECO of release 1.1 (commit 4c87997): it adds the antenna quality registers QFRAME,
SIGNAL0, SIGNAL1, NOISE0 and NOISE1 at 0x18 to 0x1C (`doc/interface.rst`, Registers) and changes nothing else that the
ports show. Release 1.1's RTL, flow and sign-off configuration stay in the tree, and `make` still builds its layout in
`build/flow/`. The change is `eco/quality.patch`, applied to a copy of the RTL and the model; the scripts in `eco/`
edit release 1.1's routed database into release 1.2's layout in `build/eco/` (163 flops and 4 clock gates added, 46
cells removed, no cell moved), and `signoff/mlsd_eco.toml` signs it off with the same locked limits. Release 1.2 is a
physical drop-in for release 1.1 but not a timing drop-in: its views are issued anew (`doc/integration.rst`, Changes
from release 1.1). The release commit's clean `make signoff` signed off both layouts, with the hand-off set and the
own scripts from the ECO layout, and the `--release` run of the ECO configuration on that layout passed with nothing
open; `runs/release_1_2.rst` records the release.

Release 1.1 (commit 4c87997) has the function, ports, outline, pins and supply straps of release 1.0 (commit 02d6d4e)
and draws 30% less power, through register clock gating and a clock tree rebuilt below and above the gates
(`runs/release_1_1.rst`, `runs/power_recovery.rst`).

## Targets and results

Each release's figures come from its release run (release 1.1: `runs/release_1_1.rst`, release 1.2:
`runs/release_1_2.rst`), unless the row names another run. Release 1.0's figures are in `runs/release_1_0.rst` and
in the previous revision of this table (commit c0737e7).

| target (requirements) | release 1.1 (4c87997) | release 1.2 (9b8c7e7, the ECO layout) |
|---|---|---|
| sign-off command: SIGNOFF PASS | PASS, 31 passed (the seven gated-bank faults among them); `--release` PASS, 31 passed | `signoff/mlsd_eco.toml`: PASS, 32 passed (frozen against release 1.1, nine faults, record compared); `--release` PASS, 32 passed; release 1.1's configuration PASS, 31 passed, in the same `make signoff` |
| core clock 138 MHz, setup uncertainty 220 ps, slow corner | +0.695 ns worst setup slack | +0.015 ns |
| hold at the fast and the slow corner, 50 ps uncertainty | +0.056 / +0.257 ns | +0.053 / +0.258 ns |
| ring clock 35 MHz, setup uncertainty 0.85 ns | met in both modes | met in both modes |
| clock trees, `clk` | mean insertion 1.785 / 0.751 ns (slow / fast), skew 0.206 ns, port skew 0.070 ns | 1.820 / 0.765 ns, skew 0.296 ns, port skew 0.075 ns |
| clock trees, `ring_clk` | 0.787 / 0.331 ns | 0.788 / 0.329 ns |
| scan shift at 25 MHz, full scan, clock gating | 8 chains, 7,547 scan flops, 129 clock gates | 8 chains, 7,710 scan flops, 133 clock gates (`make scan-shift-check`) |
| port budgets (west 4.71 ns, east 3.26 ns, north 14.3 ns) | met | met |
| outline 1.4:1 wide, die area at most 3,152,830 um2 | 2100.96 x 1500.66 um (3,152,827 um2), release 1.0's outline, pins and straps | the same (`make footprint-check`); no cell of release 1.1 moved |
| utilisation 50% | 50.93% | 52.39% |
| power on the sustained workload (release 1.1: at most 50.2 mW; release 1.2: at most 42.5 mW, release 1.1 with its new flops' share) | 41.5 mW, 10.5 mW in the clock network | 41.9 mW, 10.6 mW in the clock network |
| power in the workload's steady-state window | 54.1 mW, `make power-window` | 54.6 mW (`make eco-power-window` on the ECO layout, `runs/release_1_2.rst`) |
| Metal1 to Metal5 and TopMetal1; TopMetal2 free | signals on Metal1 to Metal5, supply pins on TopMetal1 | the same |
| static IR drop within 3% per rail | 0.043% (0.52 mV) | 0.045% (0.54 mV) |
| DRC and LVS, no waiver | 0 markers; LVS clean; the kit's extra rules passed (a run of their own) | 0 markers; LVS clean; the kit's extra rules passed (a run of their own, 42 min alone) |
| at most 10 cycles per trellis step (sustained workload) | 10 | 10 |
| bit-exact to the model | ten bench runs pass, and the seven runs of the gated-bank bench (`tests/gating/`) | the same on the patched RTL, and the nine runs of the quality bench (`tests/quality/`) |
| register-file region and read path | one region, +4.384 ns (`make targets-check`) | one region, +4.331 ns |
| mutants (26 of 30, 14 of 20 in control) | 27 of 30, 17 of 20 (26 of 30 by the locked testbench alone); survivors answered in `runs/mutation_survivors.rst` | 27 of 30, 17 of 20 (26 of 30 by the locked testbench alone), the same survivors |
| coverage (90% of lines and branches) | 99.34% / 96.39% | 99.37% / 96.14% |
| size (about 31,000 placed cells, estimate) | 67,081 synthesised, 75,087 placed | 68,682 synthesised, 78,713 placed (3,672 added, 46 removed) |
| hand-off views agree with the layout | within 10 ps of the block's derated port slacks (3.9 ps at worst) (`make views-check`) | the same, 3.9 ps at worst |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`, with the power section of release 1.1 and the quality registers
of release 1.2), the interface (`doc/interface.rst`), the design review table (`doc/design_review.rst`, DR-1 to
DR-27), the reference model and its vectors, the RTL of every unit at full size with `LANES` = 8, the self-checking
testbench, the gated-bank bench, the quality bench and the step-weight test with their faults
(`runs/gating_tests.rst`, `runs/quality_tests.rst`), constraints for the functional and the shift mode, the flow from
synthesis to GDS, the ECO of release 1.2 (`eco/`, `runs/release_1_2.rst`), the hand-off set (`make signoff` builds it
in `build/handoff/` with a manifest) with the integration notes (`doc/integration.rst`), the power record
(`make power-breakdown`, `runs/power_recovery.rst`), and the project's own sign-off scripts.

Open, and not checked:

- Release 1.2's capture registers arrive 0.066 ns ahead of release 1.1's gated group, which widens the `clk` skew to
  0.296 ns and leaves the NOISE1 code +0.015 ns of setup.
- The ECO's setup repair on global-route estimates added about 2,000 buffers to the new logic.
- The `traceback` step registers (16 flops, about 0.09 mW) stay ungated; their unit bench now drives its inputs after
  the clock edge, so they could be gated in a later release (`runs/power_recovery.rst`).
- The cell count is over twice the requirements' estimate, which the outline follows (`runs/first_synthesis.rst`).
- The block carries no metal fill. The kit's density rules, run outside sign-off on release 1.2's GDS, read every
  layer but GatPoly below its minimum (Metal1 26.38%, Metal2 to Metal5 8 to 14%, against 35%); the chip's fill must
  cover the block (`doc/integration.rst`, Fill and metal density).
- The stricter antenna deck of the sign-off command's notes found no marker on the GDS of either release; it is not
  part of `make signoff`.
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
| `eco/` | release 1.2's change (`quality.patch`), the patch script and the ECO stages |
| `signoff/` | the sign-off configurations (release 1.1, release 1.2's ECO), the locked limits and the open items |
| `doc/` | specification, interface, integration notes and the design review |
| `runs/` | the table of runs (`runs.csv`) and a record of each run that decided something |
