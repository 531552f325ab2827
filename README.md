# gorizia-mlsd

gorizia-mlsd is the joint two-antenna channel estimator and multi-h CPM sequence detector of a flight-test telemetry
receiver, hardened as one flat IHP SG13G2 block (`mlsd`) at 138 MHz with five SRAM macros. Each antenna delivers
12-bit I/Q at two samples per symbol. From each frame's 24-symbol pilot block the block estimates the antennas' gains
and the noise covariance, combines the two antennas with weights interpolated across the 128 data symbols, and
detects them with a reduced 64-state trellis of eight add-compare-select lanes and a one-pointer traceback. Decoded
symbols leave on an AXI4-Stream port; tentative decisions go back to the front end.

![routed block](runs/routed.png)

Release 1.0 is commit 02d6d4e. A clean checkout of it passed `make signoff`: the whole sign-off run ended in SIGNOFF
PASS, the hand-off set was built with its manifest, and the project's own sign-off scripts passed. The release bars
(`signoff run signoff/mlsd.toml --release`) passed on the same layout. `runs/release_1_0.rst` records the run, and
`signoff/pending` lists nothing.

## Targets and results

Every figure below comes from the release run of commit 02d6d4e (RTL frozen at 6f3ad57, outline frozen at a2d62ae)
unless the row names another run.

| target (requirements) | measured | run |
|---|---|---|
| sign-off command: SIGNOFF PASS | SIGNOFF PASS, 30 checks passed (the record among them), none failed; `--release` PASS, 30 passed | `runs/release_1_0.rst` |
| core clock 138 MHz, setup uncertainty 220 ps, slow corner | +0.361 ns worst setup slack, 5% derates, extracted parasitics | release run |
| hold at the fast and the slow corner, 50 ps uncertainty | +0.060 ns at the fast corner, +0.206 ns at the slow corner; every memory input by +0.163 ns or more | release run, `make macro-pins` |
| ring clock 35 MHz, setup uncertainty 0.85 ns | met in both modes | release run |
| clock trees | `clk`: mean insertion 1.73 ns (slow), 0.74 ns (fast), skew 0.270 ns, slew 54 ps, port skew 0.074 ns; `ring_clk`: 0.50 ns (slow), 0.21 ns (fast) | release run, `runs/clock_tree.rst` |
| scan shift at 25 MHz, full scan, clock gating | eight chains (seven of 1,061 to 1,064 `clk` flops, one of 110 `ring_clk` flops), 7,544 of 7,544 scan flops, 80 clock gates | `make scan-shift-check` |
| port budgets (west 4.71 ns, east 3.26 ns, north 14.3 ns) | in the constraints through `at_mean_arrival`; met | sign-off sdc and slack checks |
| outline 1.4:1 wide, die area at most 3,152,830 um2 | die 2100.96 x 1500.66 um (3,152,827 um2), core 2060.64 x 1455.30 um, 1.4000:1 | release run, `make targets-check` |
| utilisation 50% | 50.65% (cells and memories over the core) | release run, `make targets-check` |
| power on the sustained workload | 59.1 mW at 138 MHz (typical corner), 16.6 mW of it in the clock network | release run |
| Metal1 to Metal5 and TopMetal1; TopMetal2 free | signals on Metal1 to Metal5, supply pins on TopMetal1 | sign-off routing check, `make routed-floorplan-check` |
| static IR drop within 3% per rail | 0.062% (0.75 mV), fed at the crossings of an assumed TopMetal2 chip grid (`doc/integration.rst`) | release run |
| DRC and LVS, no waiver | 0 markers, also with the kit's extra rules (run once on the release GDS); LVS clean | release run, `runs/closing_run.rst` |
| at most 10 cycles per trellis step (sustained workload) | 10 | bench run `workload` |
| bit-exact to the model | ten bench runs pass against the model's vectors | sign-off bench check |
| register-file region and report | one region of 276 x 552 um, four lanes against each side; 4,474 cells, 88,060 um2; worst read path 2.102 ns (slack +4.250 ns) | `make targets-check` |
| mutants (26 of 30, 14 of 20 in control) | 27 of 30, 18 of 20; every survivor answered in `runs/mutation_survivors.rst` | release run |
| coverage (90% of lines and branches) | 99.08% of lines, 97.68% of branches | release run |
| size (about 31,000 placed cells, estimate) | 67,414 synthesised and 75,472 placed cells at eight lanes, over twice the estimate | release run, `runs/first_synthesis.rst` |
| hand-off views agree with the layout | LEF pins equal the DEF's, Liberty pins the netlist's, port slacks through the views within 10 ps of the block's own | `make views-check` |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the design review table
(`doc/design_review.rst`), the reference model and its vectors, the RTL of every unit at full size with `LANES` = 8,
the self-checking testbench, constraints for the functional and the shift mode, the flow from synthesis to GDS, the
hand-off set (`make signoff` builds it in `build/handoff/` with a manifest) with the integration notes
(`doc/integration.rst`), and the project's own sign-off scripts.

Open, and not checked:

- The `clk` skew is 0.270 ns in sign-off, against the flow's own aim of 0.15 ns; the tree that brought it down from
  0.314 ns raised the clock network's power from 12.0 to 16.6 mW (`runs/clock_tree.rst`).
- The cell count is over twice the requirements' estimate, which the outline follows; the estimator's parallel
  pass-2 products, the combiner and the correlator take most of the difference (`runs/first_synthesis.rst`).
- Metal density is not checked, and the block carries no metal fill (`doc/integration.rst`).
- The GDS of two runs of the same commit differs in the dates of its headers alone; the netlists and the DEF are
  identical (`runs/closing_run.rst`).
- The stricter antenna deck of the sign-off command's notes found no marker on the release GDS, but it is not part
  of `make signoff`; the chip's wires to the pins are the top's to check.
- With the top's 5% derates set, the Liberty views' setup and hold checks are not derated, so port slacks read
  through them differ from the block's own derated figures by up to 0.16 ns (`doc/integration.rst`).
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
