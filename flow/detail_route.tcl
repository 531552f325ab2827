source flow/settings.tcl
source flow/backend_settings.tcl

read_corners
read_db $build_dir/global_route/mlsd.odb
source $platform/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set report_dir $build_dir/detail_route

# signals stay on Metal1 to Metal5, TopMetal1 carries only the supply straps
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1
check_antennas -report_file $report_dir/antenna.rpt

write_db $report_dir/mlsd.odb
