source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/detail_place/mlsd.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# constraints that match nothing
# The object queries are wrapped while the mode's constraints are read, so that every query that finds nothing
# without -quiet is counted.
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
set unmatched {}
foreach query $queries {
  rename ::$query ::unchecked_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::unchecked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
source $::env(CHECK_SDC)
foreach query $queries {
  rename ::$query {}
  rename ::unchecked_$query ::$query
}
foreach query $unmatched {
  lappend failures "constraint matches nothing: $query"
}

# unconstrained endpoints
sta::with_output_to_variable unconstrained {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split $unconstrained "\n"] {
  if {[string trim $line] ne ""} {
    lappend failures "timing setup: [string trim $line]"
  }
}

# macros: placed, fixed, inside the core, on the site grid and apart
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name leaves the core"
  }
  if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) || ([$box yMin] - [$core yMin]) % round($row_height * $dbu)} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supplies: every supply pin on its net, and each net one connected grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "supply $net: $message"
  }
}

foreach failure [lrange $failures 0 39] {
  puts "check_flow: $failure"
}
puts "check_flow: [file tail $::env(CHECK_SDC)], [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
