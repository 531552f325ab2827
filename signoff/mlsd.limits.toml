# gorizia-mlsd, level mlsd: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # twice the planned 31,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.246              # 138 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 28.571             # 35 MHz, asynchronous to clk
uncertainty_ns = [0.05, 0.85]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "fe_*"                  # west, front end
modes = ["func"]
input_ns = [0.0, 4.71]
output_ns = [0.0, 4.71]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "m_axis_*"              # east, AXI4-Stream to the frame synchronizer
modes = ["func"]
input_ns = [0.0, 3.26]
output_ns = [0.0, 3.26]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_in_*"             # north, configuration ring on ring_clk
modes = ["func"]
input_ns = [0.0, 14.3]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 14.3]
driver = "sg13g2_buf_2"
load_ff = 20

[routing]
top_layer = "TopMetal1"        # TopMetal2 belongs to the chip grid
top_supply_layer = "TopMetal1"

[[goal]]
figure = "bench_step_cycles"   # FIGURE step_cycles from the sustained workload
max = 10

[[goal]]
figure = "die_area_um2"        # outline fixed at RTL freeze: 2100.96 x 1500.66 um, 1.4:1 at 50% utilisation
max = 3152830

[[timing.port]]
name = "*"                     # every other port and mode: clocks, resets, scan
driver = "sg13g2_buf_2"
load_ff = 20
