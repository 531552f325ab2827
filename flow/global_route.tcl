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

# a diode beside the first gate of each input
# The top's wire to an input can be long, and the block's abstract can't tell the top's antenna check how much gate
# it reaches. The diode at the first gate protects that gate against any wire the top brings.
set diode_master [[ord::get_db] findMaster $antenna_cell]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set gate NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set gate [$iterm getInst]
      break
    }
  }
  if {$gate eq "NULL"} {
    error "input [$bterm getName] reaches no gate"
  }
  set diode [odb::dbInst_create $block $diode_master input_diode_[incr diodes]]
  $diode setLocation {*}[$gate getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  set_dont_touch [get_cells [$diode getName]]
}
global_connect
detailed_placement
check_placement -verbose
puts "global_route: $diodes input diodes"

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
