# clocks
source flow/sdc/clock_period.tcl
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 28.571 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.85 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan_en and scan_mode stay free here, unlike in the sign-off modes, so that placement and repair see the shift
# paths and the reset bypass alongside the functional ones
set reset_bound 20.0
set constraints [file dirname [info script]]
source [file join $constraints environment.sdc]
source [file join $constraints ports_func.sdc]
source [file join $constraints crossings.sdc]
source [file join $constraints memory_test.sdc]

# The test controls carry an input delay on each clock, and a path from the delay on one clock to flops of the other
# is timed between unrelated periods a few picoseconds apart. Those pairs are cut, so that repair does not chase
# them. Each control stays timed against the flops of its own clock.
set test_controls [get_ports {scan_en scan_mode}]
set_false_path -from [get_clocks ring_clk] -through $test_controls -to [get_clocks clk]
set_false_path -from [get_clocks clk] -through $test_controls -to [get_clocks ring_clk]

# Sign-off holds scan_en and scan_mode constant in both modes, and a tester changes them between its own 40 ns
# cycles. Timed at the 6.25 ns core period from a 2 ns input delay, their high-fanout nets cost repair 2,048 resized
# cells for a 2.4 ns miss that no mode has. They are given six core cycles here, the length of a shift cycle.
set_multicycle_path -setup 6 -from $test_controls
set_multicycle_path -hold 5 -from $test_controls
