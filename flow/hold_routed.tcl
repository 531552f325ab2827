source flow/settings.tcl
source flow/backend_settings.tcl
source $::env(ECO_HOOK)

read_corners
read_db $build_dir/eco/mlsd.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set report_dir $build_dir/hold_routed
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# hold on the routed wires
# Placement's repair gives the west inputs no extra hold, because at 6.25 ns their 1.32 ns can't carry it. Every end
# that the routed extraction leaves under the margin is padded here, and only those, so that the ports get what the
# fast corner needs and no more.
puts "hold_routed: before repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
eco_start_edits
eco_repair_hold $routed_hold_margin
set result [eco_place_and_route_edits [list -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -output_drc $report_dir/route_drc.rpt]]
puts "hold_routed: placed and routed $result"
global_route -end_incremental
puts "hold_routed: [eco_wiring_faults] wiring faults"
puts "hold_routed: after repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
check_antennas -report_file $report_dir/antenna.rpt

write_db $report_dir/mlsd.odb
