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
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The memories' constant pins get a tie cell each, and the placer leaves many of them on the far side of the
# macro, so that their nets wrap round it through the channel mouths. Each such tie moves beside its pin, just
# outside the halo, and the rows are legalised again. The partial blockages over the channels only steered global
# placement, and the legaliser takes them as full, so they go first.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $tie_cells} {
    continue
  }
  set loads {}
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
          lappend loads $iterm
        }
      }
    }
  }
  set holders [lsort -unique [lmap iterm $loads {[$iterm getInst] getName}]]
  if {[llength $holders] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    continue
  }
  set pin [[lindex $loads 0] getBBox]
  set macro [[[lindex $loads 0] getInst] getBBox]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set halo [expr {round($macro_halo * $dbu)}]
  if {$pin_y - [$macro yMin] < [$macro yMax] - $pin_y} {
    set y [expr {[$macro yMin] - $halo - round($row_height * $dbu)}]
  } else {
    set y [expr {[$macro yMax] + $halo}]
  }
  $inst setLocation [$pin xMin] $y
  incr moved
}
detailed_placement
check_placement -verbose
puts "global_route: $moved tie cells moved beside their memory pins"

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
