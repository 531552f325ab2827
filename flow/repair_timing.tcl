source flow/settings.tcl
source flow/backend_settings.tcl

read_corners
read_db $build_dir/cts/mlsd.odb
source $platform/setRC.tcl
set_dont_use $dont_use_cells
estimate_parasitics -placement

# With the tree built, the constraints measure the port budgets from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# every switching port behind a buffer of its own, also where a flop stands at the pin
buffer_ports -inputs -outputs

# slew, capacitance and fanout left by the tree
repair_design

# setup at the slow corner
repair_timing -setup -setup_margin $setup_margin

# The setup repair sizes cells on paths that meet as well, and at 6.25 ns left the core at 52.94%, over the 52.5%
# window. Slack beyond the margin goes back into area and power.
repair_timing -recover_power 100 -setup_margin $setup_margin

# hold at both corners, with more in hand at the memories' inputs and at the first flops behind the inputs
set macro_clock_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name == A_CLK"]
set_clock_uncertainty -hold [expr {0.05 + $macro_hold_margin}] $macro_clock_pins
set port_flops [get_cells -of_objects [get_fanout -from [get_ports $port_hold_inputs] -endpoints_only -flat]]
set port_clock_pins [get_pins -of_objects $port_flops -filter "name == CLK"]
set_clock_uncertainty -hold [expr {0.05 + $port_hold_margin}] $port_clock_pins
puts "repair_timing: [llength $port_clock_pins] flops behind the inputs get $port_hold_margin ns more hold"
repair_timing -hold -hold_margin $hold_margin
unset_clock_uncertainty -hold [concat $macro_clock_pins $port_clock_pins]

# legal rows again
detailed_placement
check_placement -verbose

set report_dir $build_dir/repair_timing
report_stage $report_dir

write_db $report_dir/mlsd.odb
