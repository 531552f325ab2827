# clocks
create_clock -name clk -period 7.246 [get_ports clk]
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
