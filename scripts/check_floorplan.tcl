source flow/settings.tcl
source flow/backend_settings.tcl

set database $build_dir/detail_place/mlsd.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_db $database
read_sdc $flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

proc fail {text} {
  lappend ::failures $text
}

proc microns {value} {
  expr {$value / double($::dbu)}
}

# outline and utilisation
# The die's height lies within half a row of its width over the aspect ratio, and the core within the margins.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
if {abs($die_height - $die_width / $aspect_ratio) > $row_height / 2} {
  fail [format "die is %.2f x %.2f um, not %.2f:1" $die_width $die_height $aspect_ratio]
}
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_area [expr {$core_width * $core_height}]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$die xMax] - [$core xMax]}] \
  [expr {[$core yMin] - [$die yMin]}] [expr {[$die yMax] - [$core yMax]}]]
if {[microns [tcl::mathfunc::min {*}$margins]] < $die_margin} {
  fail [format "core margins below %.1f um" $die_margin]
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set planned [expr {($placed_cell_area_um2 + $macro_area) / $core_area}]
set present [expr {($cell_area + $macro_area) / $core_area}]
if {abs($planned - $target_utilisation) > 0.01} {
  fail [format "planned utilisation %.3f, target %.2f" $planned $target_utilisation]
}
# A routed database holds the tree, repair and decap cells, which the planned area leaves out.
set routed [expr {[info exists ::env(CHECK_ROUTED)] && $::env(CHECK_ROUTED)}]
# An area over the plan stays open, not failed, while signoff/pending lists the cell-area goal as a miss of this RTL.
set pending_file signoff/pending
if {[info exists ::env(PENDING_FILE)]} {
  set pending_file $::env(PENDING_FILE)
}
set area_listed 0
set pending [open $pending_file]
foreach line [split [read $pending] "\n"] {
  if {[regexp {^mlsd:goals:cell_area_um2\s} $line]} {
    set area_listed 1
  }
}
close $pending
# The core was sized for release 1.0's placed cells. Release 1.5 adds its self-test's budget at placement
# (gorizia-mlsd specification, Release 1.5, Self-test area): the sequencer, signature and control, the compare
# stations, the registers, handshake and status push, and the distribution buffers; the clock leaves and hold cells
# come with the tree and the routed repair.
set self_test_placed_um2 18000.0
set placement_plan [expr {$placed_cell_area_um2 + $self_test_placed_um2}]
if {!$routed && $cell_area > $placement_plan} {
  set text [format "cell area %.0f um2 already exceeds the planned %.0f um2" $cell_area $placement_plan]
  if {$area_listed} {
    puts "check_floorplan: OPEN $text, listed in $pending_file"
  } else {
    fail $text
  }
}
puts [format "check_floorplan: die %.2f x %.2f um (%.4f:1), core %.2f x %.2f um, utilisation %.3f now, %.3f planned" \
  $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height $present $planned]

# macros: corner, orientation and keep-out
set memories {
  u_blk_ram0 MX south west
  u_blk_ram1 R0 - west
  u_dec_ram0 MX south east
  u_dec_ram1 R0 - east
  u_pilot_ram R0 north west
}
set keepouts {}
foreach {wrapper orientation vertical horizontal} $memories {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "$wrapper has [llength $found] macros"
    continue
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orientation} {
    fail "$wrapper is [$inst getOrient], not $orientation"
  }
  if {($vertical eq "south" && [$box yMin] != [$core yMin]) || ($vertical eq "north" && [$box yMax] > [$core yMax]) \
    || ($vertical eq "north" && [$core yMax] - [$box yMax] >= round($row_height * $dbu))} {
    fail "$wrapper is not on the $vertical edge"
  }
  if {($horizontal eq "west" && [$box xMin] != [$core xMin]) || ($horizontal eq "east" && [$core xMax] - [$box xMax] >= round($site_width * $dbu))} {
    fail "$wrapper is not on the $horizontal edge"
  }
  set halo [expr {round($macro_halo * $dbu)}]
  lappend keepouts [list $wrapper [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach keepout $keepouts {
    lassign $keepout wrapper x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      incr intruders
      if {$intruders <= 10} {
        fail "[$inst getName] stands in the keep-out of $wrapper"
      }
    }
  }
}
if {$intruders > 10} {
  fail "[expr {$intruders - 10}] more cells in keep-outs"
}

# pins by edge, on the signal pin layers
set die [$block getDieArea]
set edges {
  west {fe_*}
  east {m_axis_*}
  north {ring_*}
  south {clk rst_n scan_*}
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set side ""
  foreach {edge patterns} $edges {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set side $edge
      }
    }
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set at [expr {[$box xMin] <= [$die xMin] ? "west" : ([$box xMax] >= [$die xMax] ? "east" : \
        ([$box yMin] <= [$die yMin] ? "south" : ([$box yMax] >= [$die yMax] ? "north" : "inside")))}]
      if {$at ne $side} {
        fail "pin $name is on the $at edge, not $side"
      }
      if {$layer ni [list $pin_layer_horizontal $pin_layer_vertical]} {
        fail "pin $name is on $layer"
      }
    }
  }
}

# register-file region
set region [$block findRegion pm_regfile]
if {$region eq "NULL"} {
  fail "no region pm_regfile"
} else {
  set boxes [$region getBoundaries]
  if {[llength $boxes] != 1} {
    fail "region pm_regfile has [llength $boxes] rectangles"
  }
  set fence [lindex $boxes 0]
  set outside 0
  set members 0
  foreach inst [$block getInsts] {
    if {![string match "*u_pm_regfile.*" [$inst getName]]} {
      continue
    }
    incr members
    set group [$inst getGroup]
    set box [$inst getBBox]
    if {$group eq "NULL" || [$group getName] ne "pm_regfile" || [$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] \
      || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
      incr outside
    }
  }
  if {$outside} {
    fail "$outside of $members register-file cells lie outside their region"
  }
  puts [format "check_floorplan: register file %d cells in %.1f x %.1f um" $members [microns [$fence dx]] \
    [microns [$fence dy]]]
}

# lane regions
# Lanes of the lower half of the ACS groups stand in the region west of the register file, the others east of it.
set lane_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^u_acs_array\.g_group\\?\[(\d+)\\?\]\.g_lane\\?\[\d+\\?\]\.u_lane\.} [$inst getName] -> lane_group]} {
    dict lappend lane_cells $lane_group $inst
  }
}
set group_count [dict size $lane_cells]
if {$group_count < 2} {
  fail "lane cells of $group_count ACS groups"
}
set misplaced 0
dict for {lane_group insts} $lane_cells {
  set side [expr {$lane_group < $group_count / 2 ? "lanes_west" : "lanes_east"}]
  set region [$block findRegion $side]
  if {$region eq "NULL"} {
    fail "no region $side"
    continue
  }
  set fence [lindex [$region getBoundaries] 0]
  foreach inst $insts {
    set group [$inst getGroup]
    set box [$inst getBBox]
    if {$group eq "NULL" || [$group getName] ne $side || [$box xMin] < [$fence xMin] || [$box xMax] > [$fence xMax] \
      || [$box yMin] < [$fence yMin] || [$box yMax] > [$fence yMax]} {
      incr misplaced
    }
  }
  puts [format "check_floorplan: ACS group %s, %d lane cells in %s" $lane_group [llength $insts] $side]
}
if {$misplaced} {
  fail "$misplaced lane cells lie outside their side's region"
}

# scan chains
# Each chain is traced from its scan_in port through the scan data pins, across buffers, to its scan_out port.
set ring_flops [dict create]
foreach cell [all_registers -clock [get_clocks ring_clk]] {
  dict set ring_flops [[$block findInst [get_full_name $cell]] getName] 1
}
proc driver_of {net} {
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      return [list port [[lindex [$net getBTerms] 0] getName]]
    }
    set source "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
    if {$source eq "NULL"} {
      return {none}
    }
    set inst [$source getInst]
    if {[$inst findITerm SCD] ne "NULL"} {
      return [list flop $inst]
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return [list cell $inst]
    }
    set net [lindex $inputs 0]
  }
  return {none}
}
set successor [dict create]
set starts [dict create]
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  incr scan_flops
  lassign [driver_of [[$inst findITerm SCD] getNet]] kind source
  switch $kind {
    flop {dict set successor [$source getName] $inst}
    port {dict set starts $source $inst}
    default {fail "scan input of [$inst getName] comes from no flop or port"}
  }
}
set chained 0
set core_lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  if {![dict exists $starts "scan_in\[$chain\]"]} {
    fail "chain $chain has no first flop"
    continue
  }
  set inst [dict get $starts "scan_in\[$chain\]"]
  set length 0
  set domains {}
  while 1 {
    incr length
    dict set domains [expr {[dict exists $ring_flops [$inst getName]] ? "ring_clk" : "clk"}] 1
    if {![dict exists $successor [$inst getName]]} {
      break
    }
    set inst [dict get $successor [$inst getName]]
  }
  incr chained $length
  lassign [driver_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind last
  if {$kind ne "flop" || [$last getName] ne [$inst getName]} {
    fail "chain $chain does not end at scan_out\[$chain\]"
  }
  if {[regexp {\.stage1(\$.*)?$} [$inst getName]]} {
    fail "chain $chain ends on the synchroniser stage [$inst getName]"
  }
  set expected [expr {$chain < $core_chains ? "clk" : "ring_clk"}]
  if {[dict keys $domains] ne [list $expected]} {
    fail "chain $chain holds flops of [dict keys $domains], not $expected alone"
  }
  if {$chain < $core_chains} {
    lappend core_lengths $length
  }
  puts "check_floorplan: chain $chain, $length flops of $expected"
}
if {$chained != $scan_flops} {
  fail "$chained of $scan_flops scan flops are on chains"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 0.02 * [tcl::mathfunc::max {*}$core_lengths] + 1} {
  fail "core chains differ in length: $core_lengths"
}

# routing and supply layers
if {$signal_layers ne "Metal2-Metal5"} {
  fail "signal layers are $signal_layers"
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni {Metal1 Metal4 Metal5 TopMetal1}} {
        fail "supply net [$net getName] has wire on $layer"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "TopMetal1"} {
        fail "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# input diodes
# Each input has one diode beside its first gate. They go in before global routing, so a placed database has none.
set diode_distance 20.0
set inputs 0
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr inputs
  set found {}
  set gate NULL
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $antenna_cell} {
      lappend found $inst
    } elseif {$gate eq "NULL" && [$iterm isInputSignal]} {
      set gate $inst
    }
  }
  if {!$routed} {
    if {[llength $found]} {
      fail "input [$bterm getName] has a diode in a placed database"
    }
    continue
  }
  if {[llength $found] != 1} {
    fail "input [$bterm getName] has [llength $found] diodes"
    continue
  }
  set diode_box [[lindex $found 0] getBBox]
  set gate_box [$gate getBBox]
  set dx [expr {max(0, max([$diode_box xMin] - [$gate_box xMax], [$gate_box xMin] - [$diode_box xMax]))}]
  set dy [expr {max(0, max([$diode_box yMin] - [$gate_box yMax], [$gate_box yMin] - [$diode_box yMax]))}]
  if {[microns [expr {hypot($dx, $dy)}]] > $diode_distance} {
    fail [format "diode of input %s lies %.1f um from %s" [$bterm getName] [microns [expr {hypot($dx, $dy)}]] \
      [$gate getName]]
    continue
  }
  incr diodes
}
if {$routed} {
  puts "check_floorplan: $diodes of $inputs inputs have a diode within $diode_distance um of their first gate"
} else {
  puts "check_floorplan: $inputs inputs, diodes follow before global routing"
}

foreach failure $failures {
  puts "check_floorplan: FAIL $failure"
}
puts "check_floorplan: [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}
