# clocks
source flow/sdc/clock_period.tcl
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period 28.571 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [get_clocks clk]
set_clock_uncertainty -setup 0.85 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test controls are low in functional operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# bound of the asynchronous resets
set reset_bound 3.0
set constraints [file dirname [info script]]
source [file join $constraints environment.sdc]
source [file join $constraints ports_func.sdc]
source [file join $constraints crossings.sdc]
source [file join $constraints memory_test.sdc]
