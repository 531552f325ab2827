source flow/settings.tcl
source flow/backend_settings.tcl

read_corners
read_db $build_dir/detail_route/mlsd.odb
source $platform/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set report_dir $build_dir/eco
set block [ord::get_db_block]

# memory outputs over their load
# The estimate from the routing guides is taken because an extraction here would drop the router's patches from
# the database that is written.
set slow [sta::find_scene slow]
set limit [sta::capacitance_ui_sta $memory_output_load]
set loaded_pins {}
foreach pin [get_pins */A_DOUT*] {
  set net [get_nets -of_objects $pin]
  set load [$net capacitance $slow max]
  if {$load > $limit} {
    lappend loaded_pins $pin
    puts [format "eco: %s drives %.4f pF" [get_full_name $pin] [sta::capacitance_sta_ui $load]]
  }
}
puts "eco: [llength $loaded_pins] memory outputs over $memory_output_load pF"

if {[llength $loaded_pins] > 0} {
  # Placed cells are locked while the legaliser runs, so only the new buffers move and no routed cell does.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }

  global_route -start_incremental
  set touched_nets {}
  foreach pin $loaded_pins {
    set net_name [get_full_name [get_nets -of_objects $pin]]
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set buffer [insert_buffer -net $net_name -buffer_cell $memory_output_buffer -location $location \
      -buffer_name eco_memory_output -net_name eco_memory_output]
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched_nets $net
      }
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  # wires of the touched nets, routed anew
  foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $report_dir/route_drc.rpt -verbose 1
}
check_antennas -report_file $report_dir/antenna.rpt
write_db $report_dir/mlsd.odb

# slack on the extracted wires, after the database is written
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $report_dir/mlsd.spef
read_spef $report_dir/mlsd.spef
report_stage $report_dir
foreach pin [get_pins */A_DOUT*] {
  set load [[get_nets -of_objects $pin] capacitance $slow max]
  if {$load > $limit} {
    puts [format "eco: %s still drives %.4f pF" [get_full_name $pin] [sta::capacitance_sta_ui $load]]
  }
}
