source flow/settings.tcl
source flow/backend_settings.tcl

# One corner a session, so that each corner's arrivals come from its own delays alone.
set corner $::env(CLOCK_CORNER)
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_db $::env(CLOCK_DATABASE)
set block [ord::get_db_block]
source $platform/setRC.tcl
# extracted wires on a routed database, placement estimates before
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extraction $::env(CLOCK_SPEF)"
} elseif {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT)} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef [file rootname $::env(CLOCK_REPORT)].spef
  read_spef [file rootname $::env(CLOCK_REPORT)].spef
  set parasitics "the router's extraction"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

# sink groups of clk
# A sink is gated when a clock gate stands between it and the port. Port registers are the first flops behind an
# input and the last ones ahead of an output.
proc driver_inst {iterm} {
  set net [$iterm getNet]
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      return [$driver getInst]
    }
  }
  return NULL
}

proc gate_above {iterm} {
  set inst [driver_inst $iterm]
  while {$inst ne "NULL"} {
    set master [[$inst getMaster] getName]
    if {[string match *lgcp* $master]} {
      return [$inst getName]
    }
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        set input $pin
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set inst [driver_inst $input]
  }
  return ""
}

proc depth_of {iterm} {
  set depth 0
  set inst [driver_inst $iterm]
  while {$inst ne "NULL"} {
    incr depth
    set input NULL
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [[$pin getMTerm] getSigType] ne "POWER" && [[$pin getMTerm] getSigType] ne "GROUND"} {
        set input $pin
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set inst [driver_inst $input]
  }
  return $depth
}

set port_flops {}
foreach pin [get_fanout -from [get_ports {fe_* m_axis_tready ring_in_*}] -endpoints_only -flat] {
  dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -to [get_ports {fe_tent_* m_axis_t* ring_out_*}] -startpoints_only -flat] {
  dict set port_flops [get_full_name [get_cells -of_objects $pin]] 1
}

set groups {memories gates gated regfile lanes ports rest}
foreach group $groups {
  dict set stats $group {count 0 total 0.0 low 1e9 high -1e9 low_pin {} high_pin {} depth_low 99 depth_high 0}
}
proc add {group pin arrival depth} {
  global stats
  set entry [dict get $stats $group]
  dict incr entry count
  dict set entry total [expr {[dict get $entry total] + $arrival}]
  if {$arrival < [dict get $entry low]} {
    dict set entry low $arrival
    dict set entry low_pin $pin
  }
  if {$arrival > [dict get $entry high]} {
    dict set entry high $arrival
    dict set entry high_pin $pin
  }
  dict set entry depth_low [expr {min([dict get $entry depth_low], $depth)}]
  dict set entry depth_high [expr {max([dict get $entry depth_high], $depth)}]
  dict set stats $group $entry
}

set sinks [all_registers -clock [get_clocks clk] -clock_pins]
foreach inst [$block getInsts] {
  if {[string match *lgcp* [[$inst getMaster] getName]]} {
    lappend sinks [get_pins [$inst getName]/CLK]
  }
}
foreach pin $sinks {
  set name [get_full_name $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    puts "clock_groups: no arrival at $name"
    exit 1
  }
  set iterm [$block findITerm $name]
  set depth [depth_of $iterm]
  if {[string match RM_IHPSG13_* $master]} {
    set group memories
  } elseif {[string match *lgcp* $master]} {
    set group gates
  } elseif {[gate_above $iterm] ne ""} {
    set group gated
  } elseif {[string match *pm_regfile* $cell]} {
    set group regfile
  } elseif {[string match u_acs_array.* $cell]} {
    set group lanes
  } elseif {[dict exists $port_flops $cell]} {
    set group ports
  } else {
    set group rest
  }
  add $group $name $arrival $depth
}

# the port group against the mean arrival of the registers, from which every port budget counts
set register_count 0
set register_total 0.0
foreach group {gated regfile lanes ports rest} {
  incr register_count [dict get $stats $group count]
  set register_total [expr {$register_total + [dict get $stats $group total]}]
}
set register_mean [expr {$register_total / $register_count}]

# each memory's clock against the mean arrival of its read registers, with its read setup and input hold
set memory_lines {}
foreach memory [get_cells -hierarchical *u_macro] {
  set name [get_full_name $memory]
  set readers [lsort -unique [lmap pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
    get_full_name [get_cells -of_objects $pin]
  }]]
  if {![llength $readers]} {
    puts "clock_groups: $name has no read register"
    exit 1
  }
  set reader_total 0.0
  foreach reader $readers {
    set reader_total [expr {$reader_total + [get_property [get_pins $reader/CLK] arrival_max_rise]}]
  }
  set reader_mean [expr {$reader_total / [llength $readers]}]
  set clock_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set read_paths [find_timing_paths -from [get_pins $name/A_CLK] -path_delay max -group_path_count 1]
  set input_paths [find_timing_paths -to [get_pins $name/A_*] -path_delay min -group_path_count 1]
  if {![llength $read_paths] || ![llength $input_paths]} {
    puts "clock_groups: $name has no timed read or input path"
    exit 1
  }
  lappend memory_lines [format "%-9s %-36s %8.3f %8.3f %8.3f %9.3f %9.3f  %d" $corner $name $clock_arrival $reader_mean \
    [expr {$reader_mean - $clock_arrival}] [get_property [lindex $read_paths 0] slack] \
    [get_property [lindex $input_paths 0] slack] [llength $readers]]
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "parasitics: $parasitics"
puts $report [format "%-9s %-5s %6s %8s %8s %8s %8s %6s  %s" corner group sinks earliest mean latest spread depth \
  "earliest and latest sink"]
foreach group $groups {
  set entry [dict get $stats $group]
  set count [dict get $entry count]
  if {!$count} {
    continue
  }
  puts $report [format "%-9s %-9s %6d %8.3f %8.3f %8.3f %8.3f %3d-%-2d  %s  %s" $corner $group $count \
    [dict get $entry low] [expr {[dict get $entry total] / $count}] [dict get $entry high] \
    [expr {[dict get $entry high] - [dict get $entry low]}] [dict get $entry depth_low] \
    [dict get $entry depth_high] [dict get $entry low_pin] [dict get $entry high_pin]]
}
puts $report ""
set ports [dict get $stats ports]
puts $report [format "%-9s registers' mean arrival %.3f ns (%d sinks); port registers' mean %.3f ns, %+.3f ns from it, earliest %+.3f, latest %+.3f" \
  $corner $register_mean $register_count [expr {[dict get $ports total] / [dict get $ports count]}] \
  [expr {[dict get $ports total] / [dict get $ports count] - $register_mean}] \
  [expr {[dict get $ports low] - $register_mean}] [expr {[dict get $ports high] - $register_mean}]]
puts $report ""
puts $report [format "%-9s %-36s %8s %8s %8s %9s %9s  %s" corner memory clock readers ahead "read max" "input min" \
  "read registers (read max: worst setup slack from the memory's clock; input min: worst hold slack at its inputs)"]
foreach line $memory_lines {
  puts $report $line
}
close $report
puts [read [set channel [open $::env(CLOCK_REPORT)]]][close $channel]
