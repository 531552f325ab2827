source flow/settings.tcl

set database $::env(CHECK_DATABASE)
set regfile_parent $::env(CHECK_REGFILE_PARENT)
set failures 0

# targets from the requirements
set target_aspect 1.4
set target_utilisation_pct 50.0
# The outline is fixed at RTL freeze, so utilisation drifts as repair adds cells. A run may land within 5% of the
# target, 47.5 to 52.5%.
set utilisation_tolerance_pct 2.5
# contiguity is judged on bins of four rows by 32 sites
set bin_width [expr {32 * $site_width}]
set bin_height [expr {4 * $row_height}]
# a lane adjoins the register file when one of its cells lies within one bin of the region's edge
set adjoin_distance $bin_height

proc starts_with {prefix name} {
  string equal -length [string length $prefix] $prefix $name
}

proc result {name verdict text} {
  global failures
  if {$verdict ne "pass" && $verdict ne "info"} {
    incr failures
  }
  puts [format "targets: %-34s %-5s %s" $name [string toupper $verdict] $text]
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
puts "targets: database $database, [expr {$routed ? "routed" : "not routed"}]"

# outline and utilisation
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
# Any width on the site grid can be chosen, so the height nearest to width / 1.4 lies within half a row.
set height_error [expr {$die_height - $die_width / $target_aspect}]
set text [format "die %.2f x %.2f um, %.4f:1, height %+.2f um from width / %.1f (half a row %.2f um), core %.4f:1" \
  $die_width $die_height [expr {$die_width / $die_height}] $height_error $target_aspect [expr {$row_height / 2}] \
  [expr {[$core dx] / double([$core dy])}]]
result aspect_ratio [expr {abs($height_error) <= $row_height / 2 + 1e-6 ? "pass" : "fail"}] $text

set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilisation [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set text [format "%.2f%% of a %.0f um2 core: %d cells %.0f um2, macros %.0f um2 (target %.1f +- %.1f%%)" \
  $utilisation $core_area $cells $cell_area $macro_area $target_utilisation_pct $utilisation_tolerance_pct]
set verdict [expr {abs($utilisation - $target_utilisation_pct) <= $utilisation_tolerance_pct ? "pass" : "fail"}]
result utilisation $verdict $text

# timing at the slow corner
# Where extraction fails, the figures below still come from placement estimates, and the check fails.
set extracted 0
if {$routed} {
  if {[catch {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(CHECK_SPEF)
    read_spef $::env(CHECK_SPEF)
  } message]} {
    result parasitics fail "extraction failed ($message), timing below from placement estimates"
  } else {
    set extracted 1
    result parasitics pass "extracted from the routed wires with the nominal rules"
  }
}
if {!$extracted} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}
# clock trees
# Without a tree the port drives every sink itself. A built tree leaves the port with a root buffer or a few.
# The constraints propagate every clock once the trees are built, and leave them ideal before.
set port_loads {}
foreach clock {clk ring_clk} {
  dict set port_loads $clock [llength [[[$block findBTerm $clock] getNet] getITerms]]
}
set clock_tree_built [expr {max([dict get $port_loads clk], [dict get $port_loads ring_clk]) <= 8}]
read_sdc $::env(CHECK_SDC)
# derates of 5% on cells and nets, as sign-off times them
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# insertion delay and skew
foreach clock {clk ring_clk} {
  set sinks [all_registers -clock [get_clocks $clock] -clock_pins]
  if {![llength $sinks]} {
    result "${clock}_tree" fail "no registers on $clock"
    continue
  }
  if {[dict get $port_loads $clock] > 8} {
    result "${clock}_tree" fail "no clock tree: the port drives [dict get $port_loads $clock] pins"
    continue
  }
  if {!$clock_tree_built} {
    result "${clock}_tree" fail "not measured while the other clock has no tree"
    continue
  }
  set_propagated_clock [get_clocks $clock]
  set latest -1e9
  set earliest 1e9
  set total 0.0
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || ![string is double $arrival]} {
      result "${clock}_tree" fail "no arrival at [get_full_name $pin]"
      set total ""
      break
    }
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
    set total [expr {$total + $arrival}]
  }
  if {$total eq ""} {
    continue
  }
  set text [format "%d sinks, insertion delay %.3f to %.3f ns (mean %.3f), skew %.3f ns" [llength $sinks] \
    $earliest $latest [expr {$total / [llength $sinks]}] [expr {$latest - $earliest}]]
  result "${clock}_tree" info $text
  puts "targets:   earliest $earliest_pin, latest $latest_pin"
}

# first-level buffers below the clock gates
# Each gate drives one buffer of the size that its bank's sink count gives, never buf_16, once the tree is built.
source flow/backend_settings.tcl
proc register_sinks {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match sg13g2_slgcp* [$master getName]]} {
      incr count
    } elseif {[string match sg13g2_buf_* [$master getName]]} {
      incr count [register_sinks [[[$iterm getInst] findITerm X] getNet]]
    }
  }
  return $count
}
if {$clock_tree_built} {
  set gates 0
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $clock_gate_cell} {
      continue
    }
    incr gates
    set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }]
    set buffer [[lindex $loads 0] getInst]
    set cell [[$buffer getMaster] getName]
    if {[llength $loads] != 1 || ![string match sg13g2_buf_* $cell]} {
      lappend faults "[$inst getName] drives [llength $loads] pins, the first on $cell"
      continue
    }
    set wanted [gate_buffer_cell [register_sinks [[$buffer findITerm X] getNet]]]
    if {$cell ne $wanted} {
      lappend faults "[$buffer getName] below [$inst getName] is $cell, not $wanted"
    }
  }
  set text "$gates gates, each with one first-level buffer of its bank's size"
  if {[llength $faults]} {
    set text "[llength $faults] of $gates gates: [join [lrange $faults 0 4] {; }]"
  }
  result gate_buffers [expr {$gates > 0 && [llength $faults] == 0 ? "pass" : "fail"}] $text
}

# register-file region
# The register file is the one instance below the ACS array whose name holds pm_regfile.
set parent_prefix [expr {$regfile_parent eq "" ? "" : "$regfile_parent."}]
set found {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[starts_with $parent_prefix $name]} {
    set path [split [string range $name [string length $parent_prefix] end] .]
    if {[llength $path] > 1 && [string match *pm_regfile* [lindex $path 0]]} {
      set element [lindex $path 0]
      dict set found $element 1
    }
  }
}
if {[dict size $found] != 1} {
  result regfile_region fail "[dict size $found] register-file instances below '$regfile_parent': [lrange [dict keys $found] 0 4]"
  set regfile_prefix ""
} else {
  set regfile_prefix "$parent_prefix[lindex [dict keys $found] 0]."
}

set regfile_insts {}
set lane_insts {}
if {$regfile_prefix ne ""} {
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[starts_with $regfile_prefix $name]} {
      lappend regfile_insts $inst
    } elseif {[starts_with $parent_prefix $name]
              && [regexp {^(.*\.u_lane)\.} [string range $name [string length $parent_prefix] end] -> lane]} {
      dict lappend lane_insts $lane $inst
    }
  }
}

if {[llength $regfile_insts]} {
  set regfile_area 0.0
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set occupied [dict create]
  set unplaced 0
  foreach inst $regfile_insts {
    if {![$inst isPlaced]} {
      incr unplaced
      continue
    }
    set master [$inst getMaster]
    set regfile_area [expr {$regfile_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    set box [$inst getBBox]
    set bx0 [expr {[$box xMin] / double($dbu)}]
    set by0 [expr {[$box yMin] / double($dbu)}]
    set bx1 [expr {[$box xMax] / double($dbu)}]
    set by1 [expr {[$box yMax] / double($dbu)}]
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
    for {set column [expr {int(floor($bx0 / $bin_width))}]} {$column <= int(floor(($bx1 - 1e-3) / $bin_width))} {incr column} {
      for {set row [expr {int(floor($by0 / $bin_height))}]} {$row <= int(floor(($by1 - 1e-3) / $bin_height))} {incr row} {
        dict set occupied "$column $row" 1
      }
    }
  }

  # parts of the register file, as bins joined across their edges
  set reached [dict create]
  set parts 0
  foreach start [dict keys $occupied] {
    if {[dict exists $reached $start]} {
      continue
    }
    incr parts
    dict set reached $start 1
    set pending [list $start]
    while {[llength $pending]} {
      lassign [lindex $pending end] column row
      set pending [lrange $pending 0 end-1]
      foreach {dx dy} {1 0 -1 0 0 1 0 -1} {
        set next "[expr {$column + $dx}] [expr {$row + $dy}]"
        if {[dict exists $occupied $next] && ![dict exists $reached $next]} {
          dict set reached $next 1
          lappend pending $next
        }
      }
    }
  }

  # other cells inside the register file's rectangle
  set foreign 0
  set foreign_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [starts_with $regfile_prefix [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$cx > $x0 && $cx < $x1 && $cy > $y0 && $cy < $y1} {
      incr foreign
      set foreign_area [expr {$foreign_area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
  }

  set region_area [expr {($x1 - $x0) * ($y1 - $y0)}]
  set text [format "%s* %d cells, %.0f um2, in %.2f x %.2f um at %.2f %.2f (density %.2f)" $regfile_prefix \
    [llength $regfile_insts] $regfile_area [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0 \
    [expr {$regfile_area / $region_area}]]
  result regfile_area info $text
  set text [format "%d bins of %.2f x %.2f um in %d parts, %d cells unplaced" [dict size $occupied] \
    $bin_width $bin_height $parts $unplaced]
  result regfile_contiguous [expr {$parts == 1 && $unplaced == 0 ? "pass" : "fail"}] $text
  result regfile_other_cells info [format "%d other cells of %.0f um2 inside the rectangle" $foreign $foreign_area]

  # each ACS lane against the region's edges
  if {![dict size $lane_insts]} {
    result regfile_adjoins_lanes fail "no ACS lane cells below $regfile_parent"
  } else {
    set apart {}
    set sides {}
    foreach lane [lsort -dictionary [dict keys $lane_insts]] {
      set nearest 1e12
      set lane_x 0.0
      set count 0
      foreach inst [dict get $lane_insts $lane] {
        set box [$inst getBBox]
        set bx0 [expr {[$box xMin] / double($dbu)}]
        set by0 [expr {[$box yMin] / double($dbu)}]
        set bx1 [expr {[$box xMax] / double($dbu)}]
        set by1 [expr {[$box yMax] / double($dbu)}]
        set gap_x [expr {max(0.0, max($x0 - $bx1, $bx0 - $x1))}]
        set gap_y [expr {max(0.0, max($y0 - $by1, $by0 - $y1))}]
        set nearest [expr {min($nearest, hypot($gap_x, $gap_y))}]
        set lane_x [expr {$lane_x + ($bx0 + $bx1) / 2}]
        incr count
      }
      set side [expr {$lane_x / $count < ($x0 + $x1) / 2 ? "west" : "east"}]
      dict incr sides $side
      puts [format "targets:   %s %d cells, centre to the %s, nearest %.2f um from the region" \
        [string map {\\ ""} $lane] $count $side \
        $nearest]
      if {$nearest > $adjoin_distance} {
        lappend apart $lane
      }
    }
    set text [format "%d lanes, %s, %d farther than %.2f um" [dict size $lane_insts] \
      [join [lmap {side count} $sides {string cat "$count $side"}] ", "] [llength $apart] $adjoin_distance]
    result regfile_adjoins_lanes [expr {[llength $apart] ? "fail" : "pass"}] $text
  }

  # worst read path, from an entry through the read multiplexer to a read-port register
  # Paths through the register file's own gates, which leaves out the scan path from one flop to the next.
  set registers {}
  foreach cell [all_registers -edge_triggered -cells] {
    if {[starts_with $regfile_prefix [get_full_name $cell]]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  set gates {}
  foreach cell [get_cells -quiet "${regfile_prefix}*"] {
    if {![dict exists $registers [get_full_name $cell]]} {
      lappend gates $cell
    }
  }
  set gate_outputs [get_pins -quiet -of_objects $gates -filter "direction == output"]
  set paths [find_timing_paths -from [dict values $registers] -through $gate_outputs -to [dict values $registers] \
    -path_delay max -group_path_count 1]
  set worst ""
  foreach path $paths {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst eq "" || ![string is double -strict [get_property $worst slack]]} {
    result regfile_read_path fail "no timed path between register-file flops"
  } else {
    # Delay from the launching flop's clock pin, so that it holds the clock-to-output delay. An ideal clock
    # rises at 0.
    set start [get_property $worst startpoint]
    set launch 0.0
    if {$clock_tree_built} {
      set launch ""
      foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin is_register_clock]} {
          set launch [get_property $pin arrival_max_rise]
        }
      }
    }
    set points [get_property $worst points]
    set slack [get_property $worst slack]
    set clocking [expr {$clock_tree_built ? "propagated clocks" : "ideal clocks"}]
    set ends "[get_full_name $start] to [get_full_name [get_property $worst endpoint]]"
    if {![string is double -strict $launch]} {
      result regfile_read_path fail "no clock arrival at the launching flop of $ends"
    } else {
      set delay [expr {[get_property [lindex $points end] arrival] - $launch}]
      set text [format "slack %.3f ns, delay %.3f ns through %d cells, %s, %s" $slack $delay \
        [expr {([llength $points] - 2) / 2}] $clocking $ends]
      result regfile_read_path [expr {$slack >= 0 ? "pass" : "fail"}] $text
    }
  }
} elseif {$regfile_prefix ne ""} {
  result regfile_region fail "no cells below $regfile_prefix"
}

if {$failures} {
  puts "TARGETS FAIL: $failures"
  exit 1
}
puts "TARGETS PASS"
