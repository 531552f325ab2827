# clocks
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# scan shift holds both test controls high
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# in shift the raw resets reach every flop through the synchroniser bypass
set reset_bound 20.0
set constraints [file dirname [info script]]
source [file join $constraints environment.sdc]
source [file join $constraints ports_shift.sdc]
source [file join $constraints crossings.sdc]
