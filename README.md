# gorizia-mlsd

gorizia-mlsd is the joint two-antenna channel estimator and multi-h CPM sequence detector of a flight-test telemetry
receiver, hardened as one flat IHP SG13G2 block (`mlsd`) at 138 MHz with five SRAM macros. Each antenna delivers
12-bit I/Q at two samples per symbol. From each frame's 24-symbol pilot block the block estimates the antennas' gains
and the noise covariance, combines the two antennas with weights interpolated across the 128 data symbols, and
detects them with a reduced 64-state trellis of eight add-compare-select lanes and a one-pointer traceback. Decoded
symbols leave on an AXI4-Stream port; tentative decisions go back to the front end.

![routed block](runs/routed.png)

The layout of commit 5683e4e passed the whole sign-off run (SIGNOFF PASS, `runs/routed_fourth_pass.rst`), and the
project's own sign-off scripts passed on it. `signoff/pending` lists nothing.

## Targets and results

Figures name the run and the commit of the RTL and flow that gave them. Routed figures come from the fourth full pass
(commit 5683e4e, RTL frozen at 6f3ad57), whose whole sign-off run is recorded in `runs/routed_fourth_pass.rst`.

| target (requirements) | measured | run, commit |
|---|---|---|
| sign-off command: SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, none failed | `runs/routed_fourth_pass.rst`, 5683e4e |
| core clock 138 MHz, setup uncertainty 220 ps, slow corner | +0.335 ns worst setup slack, slow corner, 5% derates, extracted parasitics | whole sign-off run, 5683e4e |
| hold at the fast and the slow corner, 50 ps uncertainty | +0.026 ns at the fast corner, +0.196 ns at the slow corner; every memory input by +0.202 ns or more | whole sign-off run and `make macro-pins`, 5683e4e |
| ring clock 35 MHz, setup uncertainty 0.85 ns | met (sign-off slack check, both modes) | whole sign-off run, 5683e4e |
| clock trees | sign-off: latency 1.86 ns, skew 0.314 ns, slew 66 ps, port skew 0.084 ns; `ring_clk`: 110 sinks, insertion 0.40 ns | whole sign-off run and `make targets-check`, 5683e4e |
| scan shift at 25 MHz, full scan, clock gating | eight chains (seven of 1,061 to 1,064 `clk` flops, one of 110 `ring_clk` flops), 7,544 of 7,544 scan flops, 80 clock gates | `make scan-shift-check`, 5683e4e |
| port budgets (west 4.71 ns, east 3.26 ns, north 14.3 ns) | in the constraints through `at_mean_arrival`; met | sign-off sdc and slack checks |
| outline 1.4:1 wide | die 2100.96 x 1500.66 um, core 2060.64 x 1455.30 um, 1.4000:1, frozen at a2d62ae | whole sign-off run and `make targets-check`, 5683e4e |
| utilisation 50% | 50.00% routed (cells and memories over the core) | whole sign-off run and `make targets-check`, 5683e4e |
| power on the sustained workload | 54.4 mW at 138 MHz (typical corner) | whole sign-off run, 5683e4e |
| Metal1 to Metal5 and TopMetal1; TopMetal2 free | signals on Metal2 to Metal5, supply pins on TopMetal1 | sign-off routing check |
| static IR drop within 3% per rail | 0.060% (0.72 mV), fed at the crossings of an assumed TopMetal2 chip grid (`doc/integration.rst`) | whole sign-off run, 5683e4e |
| at most 10 cycles per trellis step (sustained workload) | 10 | bench run `workload`, `FIGURE step_cycles 10` |
| bit-exact to the model | ten bench runs pass against the model's vectors | sign-off bench check |
| register-file region and report | one region of 276 x 552 um, four lanes against each side; 4,474 cells, 88,095 um2; worst read path 0.898 ns (slack +5.548 ns) | `make targets-check`, 5683e4e |
| mutants (26 of 30, 14 of 20 in control) | 27 of 30, 18 of 20 | whole sign-off run, 5683e4e; `runs/mutation_survivors.rst` |
| coverage (90% of lines and branches) | 99.08% of lines, 97.68% of branches | whole sign-off run, 5683e4e |
| size (about 31,000 placed cells, estimate) | 67,414 synthesised and 75,192 placed cells at eight lanes, over twice the estimate | `runs/first_synthesis.rst`, 5683e4e |

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface (`doc/interface.rst`), the design review table
(`doc/design_review.rst`), the reference model and its vectors, the RTL of every unit at full size with `LANES` = 8,
the self-checking testbench, constraints for the functional and the shift mode, the flow from synthesis to GDS and the
hand-off views, and the project's own sign-off scripts.

Open and not checked: the kit's extra DRC rules were run and passed on the first pass only (a release of this size
leaves them out), and metal density, the stricter antenna deck and the agreement of the hand-off views with the layout
are not checked. The worst hold slack is +26 ps at the fast corner. The cell count is over twice the requirements'
estimate, which the outline follows; the estimator's parallel pass-2 products, the combiner and the correlator take
most of the difference (`runs/first_synthesis.rst`). Known limits of the design itself are in
`doc/specification.rst` (tentative symbols) and `runs/mutation_survivors.rst`. The fourth pass's mutant draw left one
survivor that that record does not cover, `u_bmu_corr.head_re` never reset (rtl/bmu_corr.sv), which still needs a
test or an analysis.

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
| `make signoff` | the whole sign-off run and the project's own checks |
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
