source flow/settings.tcl
source flow/backend_settings.tcl

# One corner a session, on the views' extracted wires.
set corner $::env(VIEW_CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final/mlsd.odb
set view_dir $build_dir/views
read_spef $view_dir/mlsd_$corner.spef
set ::clock_tree_built 1
read_sdc flow/sdc/func.sdc
set_propagated_clock [all_clocks]

# worst setup and hold slack over each memory's input pins
set report [open $::env(MACRO_PIN_REPORT) w]
puts $report [format "%-36s %-6s %6s %10s %10s" memory corner pins "setup (ns)" "hold (ns)"]
set worst_hold 1e9
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  set pins {}
  foreach pattern {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {
    foreach pin [get_pins -quiet $name/$pattern] {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "report_macro_pins: $name has no input pins"
  }
  set setup 1e9
  set hold 1e9
  foreach pin $pins {
    set setup [expr {min($setup, [get_property $pin slack_max])}]
    set hold [expr {min($hold, [get_property $pin slack_min])}]
  }
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $report [format "%-36s %-6s %6d %10.3f %10.3f" $name $corner [llength $pins] $setup $hold]
}
close $report
puts "report_macro_pins: $corner worst hold on memory inputs [format %.3f $worst_hold] ns"
