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

# worst setup and hold slack over each memory's functional and test-port inputs, and the bound on A_BIST_EN
set report [open $::env(MACRO_PIN_REPORT) w]
puts $report [format "%-36s %-6s %-10s %6s %10s %10s" memory corner port pins "setup (ns)" "hold (ns)"]
set worst_hold 1e9
set ports {
  function {A_ADDR* A_DIN* A_MEN A_WEN A_REN}
  test {A_BIST_ADDR* A_BIST_DIN* A_BIST_MEN A_BIST_WEN A_BIST_REN}
}
foreach inst [get_cells -hierarchical *u_macro] {
  set name [get_full_name $inst]
  foreach {port patterns} $ports {
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $name/$pattern] {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      error "report_macro_pins: $name has no $port input pins"
    }
    set setup 1e9
    set hold 1e9
    foreach pin $pins {
      set setup [expr {min($setup, [get_property $pin slack_max])}]
      set hold [expr {min($hold, [get_property $pin slack_min])}]
    }
    set worst_hold [expr {min($worst_hold, $hold)}]
    puts $report [format "%-36s %-6s %-10s %6d %10.3f %10.3f" $name $corner $port [llength $pins] $setup $hold]
  }

  # A_BIST_EN has no arc in the Liberty; its slack is that of the maximum delay in the constraints
  set enable [get_pins $name/A_BIST_EN]
  set slack [get_property $enable slack_max]
  if {![string is double -strict $slack] || $slack > 1e6} {
    error "report_macro_pins: $name/A_BIST_EN is not bounded"
  }
  puts $report [format "%-36s %-6s %-10s %6d %10.3f %10s" $name $corner A_BIST_EN 1 $slack -]
}
close $report
puts "report_macro_pins: $corner worst hold on memory inputs [format %.3f $worst_hold] ns"
