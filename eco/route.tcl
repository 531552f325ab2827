source flow/settings.tcl
source flow/backend_settings.tcl

set eco_dir $::env(ECO_BUILD)
source $::env(ECO_HOOK)
set report_dir $eco_dir/route
read_corners
read_db $eco_dir/netlist/mlsd.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# Only the nets without wires are routed. Other wires stay unless a new one must pass, and signals stay on Metal1
# to Metal5, as in the release.
detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $report_dir/route_drc.rpt -verbose 1
set faults [eco_wiring_faults]
puts "eco: $faults wiring faults"
check_antennas -report_file $report_dir/antenna.rpt

write_db $report_dir/mlsd.odb
