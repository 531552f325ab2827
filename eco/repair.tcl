source flow/settings.tcl
source flow/backend_settings.tcl

set eco_dir $::env(ECO_BUILD)
source $::env(ECO_HOOK)
set report_dir $eco_dir/repair
read_corners
read_db $eco_dir/route/mlsd.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# Setup is repaired on the new logic. Hold is repaired on every path, because new sinks on a leaf delay the flops
# already there and the patch's nets have new wires. Cells of the release keep their sizes and places: repair adds
# cells only.
set release_status {}
set channel [open $eco_dir/netlist/release_cells.txt]
while {[gets $channel line] >= 0} {
  lassign $line name status
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    dict set release_status $name $status
    $inst setPlacementStatus FIRM
  }
}
close $channel
set release_cells [dict keys $release_status]

# Sign-off reads hold and setup below the router's extraction, setup by up to 0.39 ns at its maximum RC with the
# derates (eco/README.rst, Margins).
set eco_hold_margin 0.05
set eco_setup_margin 0.5
puts "eco: before repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set_dont_touch [get_cells $release_cells]
set_dont_touch [get_cells -quiet eco_gate_*]
eco_start_edits

# setup on the extracted wires, by the new cells alone
eco_repair_setup $eco_setup_margin
eco_repair_hold $eco_hold_margin

# new delay cells placed and routed
set result [eco_place_and_route_edits [list -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -output_drc $report_dir/route_drc.rpt]]
puts "eco: placed and routed $result"
global_route -end_incremental
unset_dont_touch [get_cells $release_cells]
foreach {name status} $release_status {
  [$block findInst $name] setPlacementStatus $status
}
puts "eco: [eco_wiring_faults] wiring faults"
puts "eco: after repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
check_antennas -report_file $report_dir/antenna.rpt

write_db $report_dir/mlsd.odb
