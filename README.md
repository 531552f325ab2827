# gorizia-mlsd

gorizia-mlsd is the joint two-antenna channel estimator and multi-h CPM sequence detector of a flight-test telemetry
receiver, hardened as one flat IHP SG13G2 block (`mlsd`) at 160 MHz with five SRAM macros. Each antenna delivers
12-bit I/Q at two samples per symbol. From each frame's 24-symbol pilot block the block estimates the antennas' gains
and the noise covariance, combines the two antennas with weights interpolated across the 128 data symbols, and detects
them with a reduced 64-state trellis of eight add-compare-select lanes and a one-pointer traceback. Decoded symbols
leave on an AXI4-Stream port; tentative decisions go back to the front end.

![routed block](runs/slot_and_scale_routed.png)

Main holds release 1.4 with the memory self-test of release 1.5 and two mends of wrong decoded symbols, and its layout
is signed off: `make signoff` on main gives SIGNOFF PASS (`runs/slot_and_scale.rst`, Layout and sign-off: run L1,
`make signoff SIGNOFF_FLAGS=--record` on commit a2a6776, 30 checks passed; run L2, `make signoff` on a clean clone of commit 1737e13 with an empty build folder, 31 checks passed with the record's 16 figures equal, every own script passing, the hand-off set handed off from a clean tree, and the same GDS and DEF as L1). The two mends
(`runs/slot_and_scale.rst`) keep a frame from taking a pilot RAM slot whose tail words or estimate a waiting block
still needs (*gorizia-mlsd specification*, Memories), and take the block scale from the larger weight endpoint with
one bit of headroom, so that the branch metrics no longer saturate where the weights grow across a block (Combiner,
Scale). Each has a test in release 1.5's testbench that failed before the mend and passes after it (`tail_slots`,
`scale_steps`, both checked against the symbols sent), and a fault of the sign-off configuration that puts it back.
The layout is a new run from synthesis with the flow, constraints, floorplan and pins unchanged. The ECO scripts in
`eco/` were not needed for it; they stay outside the build and CI, and they run as `eco/README.rst` describes at
commit 9b8c7e7, release 1.2's ECO. The self-test (the specification's and the interface's Release 1.5 sections) tests
the five macros through their BIST ports with one March C- sequencer and a compare station beside each memory, started
and read over the configuration ring; its design and review are DR-36 to DR-46 of `doc/design_review.rst`. The layout
is a physical drop-in for release 1.4 with new timing views, and the integration notes (`doc/integration.rst`)
describe it. Release 1.5 follows when its testbench is locked: until then that testbench stands in `tb/release_1_5/`
and runs as an extra bench beside the locked testbench of release 1.4, because the sign-off command refuses an open
row for the lock, and only the locked testbench counts at a release (`tb/release_1_5/README.rst`).

Release 1.4 is commit c4c8442, the last release, signed off: SIGNOFF PASS in its clean `make signoff` and in
`--release` on the same layout (`runs/release_1_4.rst`). It is release 1.3 (commit 7e01015) with clock trees designed
from their loads (`doc/releases.rst`, with the earlier releases and how to build them).

The self-test's first implementation, one engine beside each memory, missed the utilisation window in three layout
attempts (53.43%, 53.13% and 52.81%) with about 40,000 um2 of its own cells; it is recorded in `runs/mbist.rst` and
its last state is commit f132a95. The revision takes 20,463 um2 against its budget of 21,000 um2.

## Targets and results

Release 1.4's figures are those of its release run (`runs/release_1_4.rst`, run C) unless the row names another
run, and main's those of run L1 (commit a2a6776; `runs/slot_and_scale.rst`).

| target | release 1.4 (c4c8442) | main: release 1.4 with the self-test and the mends |
|---|---|---|
| sign-off command: SIGNOFF PASS | PASS, 31 passed; `--release` PASS | PASS, 30 passed (L1, recording); 31 passed (L2, clean); `--release` not run |
| core clock 6.25 ns (160 MHz; the locked limits: 138 MHz), setup at the slow corner | +0.125 ns; +1.121 ns at 7.246 ns (run F) | +0.072 ns |
| hold at the fast and the slow corner | +0.051 / +0.140 ns | +0.025 / +0.247 ns |
| power on the sustained workload (at most 46.5 mW) | 44.63 mW | 45.18 mW |
| clock-network power (1.4: at most 10.9 mW) | 9.06 mW | 9.85 mW |
| power during a memory self-test (`make power-selftest`) | - | 52.96 mW over 31.9 us |
| standard-cell area (1.4: at most 1,165,000 um2; with the self-test at most 1,190,000 um2); utilisation 50 +- 2.5% | 1,154,630 um2; 51.13% | 1,174,998 um2; 51.80% |
| `clk` skew (at most 0.30 ns), port skew (at most 0.5 ns) | 0.276 ns, 0.120 ns | 0.267 ns, 0.110 ns |
| clock-pin slew, typical (at most 150 ps) | 53.1 ps | 53.1 ps |
| `clk` insertion, slow / fast | 1.720 / 0.727 ns | 1.810 / 0.756 ns |
| memories' clocks ahead of their read registers (aim 0.3 ns), read setup, input hold | 0.27 to 0.38 ns, +0.225 ns, +0.165 ns | 0.27 to 0.36 ns, +0.214 ns, +0.055 ns (`make clock-groups` on L1's extraction) |
| no clock net over eight pins; each memory's clock pins on a leaf of their own (`make clock-fanout-check`) | - | 1,213 nets, at most 8 pins; 5 of 5 leaves |
| every port met both ways through the views (`make views-check`) | worst +0.055 ns | worst +0.048 ns |
| outline, pins, pin order, supply straps of release 1.0 (`make footprint-check`) | the same | the same |
| static IR drop within 3% per rail | 0.059% | 0.048% |
| DRC and LVS without waiver, the kit's extra rules | clean; extra rules passed (862 rules, 40 min alone, run E) | clean; extra rules not run |
| scan shift, full scan, clock gating | 8 chains, 7,732 scan flops, 136 gates | 8 chains, 7,866 scan flops, 138 gates |
| at most 10 cycles per trellis step; bit-exact to the model | 10; every bench passes | 10; every bench passes |
| mutants (26 of 30, 14 of 20), coverage (90%) | 27 of 30, 17 of 20; 99.37% / 95.79% | 26 of 30, 18 of 20; 99.45% / 96.24% with every bench |
| register-file region and read path | one region, +3.136 ns | one region, +3.311 ns |

## Closed and open

Closed: the specification, interface and integration notes (`doc/`), the design review DR-1 to DR-46, the reference
model, the RTL at full size with the memory self-test, the testbenches with their faults, the constraints, the flow
from synthesis to GDS, the hand-off set with its manifest, the power record (`make power-breakdown`,
`make power-budget`, `make power-selftest`), the clock-group and the project's own sign-off scripts. The integration
notes describe main's layout, and the tables that come from its sign-off run's reports are generated (`doc/tables/`)
and checked by `make signoff` against its own run. `signoff/pending` is empty.

Open, and not checked:

- Release 1.5 is not released: its testbench (`tb/release_1_5/`) is an extra bench until the locked testbench follows
  it. By the locked testbench of release 1.4 alone, which is what counts at a release, main's RTL has 93.9% line and
  89.3% branch coverage and 20 of 30 mutants caught (run S1 of `runs/mbist.rst`), below the release bars of 90% and
  26, because that testbench has no self-test run; `signoff run --release` was therefore not run on main. With the
  release 1.5 testbench as the only bench the mutant check caught 26 of 30 and 18 of 20
  (`runs/mutation_survivors.rst`). These three figures were measured on the RTL before the mends and not again. The
  release 1.5 testbench now has 14 runs, and the sign-off command takes at most 12 for the design's own testbench, so
  two of them must stay in an extra bench when it takes the locked one's place.
- The self-test's two runs are not simulated at gate level, and the kit's extra DRC rules and the stricter antenna
  deck were not run on main's layout.
- Hold at the fast corner is +0.025 ns (the pilot memory wrapper's `write_data_q[40]` from its `write_q`), against
  +0.051 ns on the former layout, and the least port slack through the views is +0.048 ns (`m_axis_tready` setup at
  the slow corner), against +0.055 ns in release 1.4. The views' constraints and sign-off each count the input delays
  from a reference register of their own choosing near the mean arrival. `clk` skew is 0.267 ns; release 1.4's trials
  varied from 0.208 to 0.336 ns with small changes of the leaf list (`runs/clock_tree_recovery.rst`).
- On a long static channel (gains 600 and 450 LSB, 4 LSB of noise) the reference model still decodes about one block
  in a thousand with 2 to 13 wrong symbols (5 of 4,800 with `model/static_channel.py`), against 11 of 4,800 before the
  scale mend. The five fail alike under the former scale, three of them without noise too, so they are a limit of the
  reduced 64-state trellis and not of the scale (`runs/slot_and_scale.rst`, Static channel). They were not studied
  further.
- The compare check shows each memory's fail path, not each bit's compare (DR-44); each bit's compare is verified in
  the RTL by the station's unit testbench only.
- The block carries no metal fill; the kit's density rules read every layer but GatPoly below its minimum, so the
  chip's fill must cover the block (`doc/integration.rst`, Fill and metal density).
- The cell count is over twice the requirements' estimate (`runs/first_synthesis.rst`).
- The Liberty views' clock-to-output arcs are scaled for the derates by a script after writing
  (`runs/liberty_derates.rst`), and they leave out the bound on the memories' `A_BIST_EN`, which is internal.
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
| `make power-selftest` | sign-off's power check over the first memory self-test of the `self_test` run of release 1.5's testbench (`signoff/mlsd_selftest.toml`) |
| `tests/mbist/run.sh` (in `make ci`) | the memory fault bench: 75 faults, each of which the self-test must flag in exactly its memory |
| `make notes-tables` | the tables of `doc/integration.rst` in `doc/tables/`, written from the last sign-off run's reports (the kit's density rules included); `make signoff` checks them against that run |

`build/` is a scratch folder that everything in it is rebuilt into from the committed files; point it at a cache disk
with a symbolic link if you like. The folders: `rtl/`, `tb/` and `tests/` (RTL and tests), `model/` (the reference
model), `flow/` (constraints in `flow/sdc/` and one Tcl script a layout stage), `tools/`, `scripts/` (own checks and
records), `eco/` (generic ECO scripts), `signoff/` (configuration, locked limits, open items), `doc/` and `runs/`
(the table of runs and a record of each run that decided something).
