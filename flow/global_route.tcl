source flow/settings.tcl
source flow/backend_settings.tcl

read_corners
read_db $build_dir/repair_timing/mlsd.odb
source $platform/setRC.tcl
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set report_dir $build_dir/global_route

# Metal2 and Metal3 keep room for the detailed router's pin access, which is slow where they are crowded.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 $metal2_adjustment
set_global_routing_layer_adjustment Metal3 $metal3_adjustment
set_global_routing_layer_adjustment Metal4-Metal5 $upper_adjustment

# An overflowing route stops the flow here, with its database and reports kept for a look at the congestion.
if {[catch {global_route -congestion_report_file $report_dir/congestion.rpt -verbose} message]} {
  estimate_parasitics -global_routing
  report_stage $report_dir
  write_db $report_dir/congested.odb
  error "global_route: $message"
}

# antennas
repair_antennas $antenna_cell -ratio_margin $antenna_ratio_margin
check_antennas -report_file $report_dir/antenna.rpt

# decoupling cells where the static drop is largest, before the wires are drawn
analyze_power_grid -net VDD -error_file $report_dir/grid_errors.rpt
insert_decap -target_cap $decap_target_pf -cells $decap_cells -net VDD
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_stage $report_dir

write_db $report_dir/mlsd.odb
