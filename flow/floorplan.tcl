source flow/settings.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $build_dir/synth/mlsd.v
link_design mlsd
read_sdc $flow_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
# The die is 1.4 times as wide as it is tall, and the core lies inside it with the margins. The die height is solved
# from the core area that the cells and macros need at the target utilisation, (1.4 H - 2 x0) (H - 2 y0) = area, and
# snapped to whole rows; the width then follows on the site grid.
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set core_area [expr {($placed_cell_area_um2 + $macro_area) / $target_utilisation}]
set core_x0 [expr {$site_width * ceil($die_margin / $site_width)}]
set core_y0 [expr {$row_height * ceil($die_margin / $row_height)}]
set linear [expr {2 * $core_x0 + 2 * $aspect_ratio * $core_y0}]
set constant [expr {4 * $core_x0 * $core_y0 - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect_ratio * $constant)) / (2 * $aspect_ratio)}]
set core_height [expr {$row_height * round(($die_height - 2 * $core_y0) / $row_height)}]
set die_height [expr {$core_height + 2 * $core_y0}]
set die_width [expr {$site_width * round($aspect_ratio * $die_height / $site_width)}]
set core_width [expr {$die_width - 2 * $core_x0}]
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: macros %.0f um2, core %.2f x %.2f um (%.3f mm2), die %.2f x %.2f um (%.4f:1)" \
  $macro_area $core_width $core_height [expr {$core_width * $core_height / 1e6}] $die_width $die_height \
  [expr {$die_width / $die_height}]]

# tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_layers

# macros
# Each memory is found by its wrapper instance and placed with its lower left corner at x y, snapped to the site
# and row grid of the core. R0 has the pins on the lower edge, MX on the upper edge.
proc place_memory {wrapper x y orientation} {
  global block dbu core_x0 core_y0 site_width row_height
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "place_memory: $wrapper matches [llength $found] macros"
  }
  set inst [lindex $found 0]
  set x [expr {$core_x0 + $site_width * floor(($x - $core_x0) / $site_width + 1e-6)}]
  set y [expr {$core_y0 + $row_height * floor(($y - $core_y0) / $row_height + 1e-6)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  return $inst
}

proc memory_size {wrapper} {
  global block dbu
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match "*$wrapper.*" [$inst getName]]} {
      set master [$inst getMaster]
      return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
    }
  }
  error "memory_size: no macro in $wrapper"
}

# block buffers in the south-west and decision memories in the south-east, each pair facing across a channel that
# holds its interface flops; the pilot memory in the north-west with its pins down
lassign [memory_size u_blk_ram0] block_ram_width block_ram_height
lassign [memory_size u_dec_ram0] decision_ram_width decision_ram_height
lassign [memory_size u_pilot_ram] pilot_ram_width pilot_ram_height
set upper_ram_y [expr {$core_y0 + $row_height * ceil(($block_ram_height + $ram_channel) / $row_height)}]
set decision_x [expr {$core_x1 - $decision_ram_width}]
set memories {}
lappend memories [place_memory u_blk_ram0 $core_x0 $core_y0 MX]
lappend memories [place_memory u_blk_ram1 $core_x0 $upper_ram_y R0]
lappend memories [place_memory u_dec_ram0 $decision_x $core_y0 MX]
lappend memories [place_memory u_dec_ram1 $decision_x $upper_ram_y R0]
lappend memories [place_memory u_pilot_ram $core_x0 [expr {$core_y1 - $pilot_ram_height}] R0]

# Keep-outs around the macros, and rows only where cells may stand. The channel between facing memories stays open,
# because it holds the interface flops of both, whose pins face it.
foreach inst $memories {
  set box [$inst getBBox]
  set x0 [expr {max($core_x0, [$box xMin] / double($dbu) - $macro_halo)}]
  set y0 [expr {max($core_y0, [$box yMin] / double($dbu) - $macro_halo)}]
  set x1 [expr {min($core_x1, [$box xMax] / double($dbu) + $macro_halo)}]
  set y1 [expr {min($core_y1, [$box yMax] / double($dbu) + $macro_halo)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# Release 1.1 is a physical drop-in for release 1.0, so every pin stands where release 1.0's pin placer put it: the
# front end's ports on the west edge, the stream port on the east, the ring on the north and clock, reset and test
# on the south, each within the span of the logic that it serves. Placed again from the new netlist, 100 of the 113
# pins moved.
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]
source flow/pin_places.tcl

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails join the TopMetal1 straps, which are the block's supply pins, by via stacks. Metal5 straps run across
# the core between the rails and join the TopMetal1 straps where they cross. A Metal5 strap over a rail of the other
# net would cut that rail's stacks, so each strap is centred on a row, and the two nets' straps lie half a pitch apart.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $strap5_width -pitch $strap5_pitch \
  -offset [expr {$row_height * ($strap5_rows + 0.5)}]
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
  -offset [expr {$top_strap_pitch / 4}]
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# Over the memories Metal5 straps stand closer, so that each of their Metal4 supply pins is crossed by a strap of its
# net.
define_pdn_grid -name memory_grid -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid memory_grid -layer Metal5 -width $memory_strap_width -pitch $memory_strap_pitch \
  -offset [expr {$memory_strap_pitch / 4}]
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
pdngen

# register-file and lane regions
# cell area with the scan flops that will replace the flops
proc scan_area {insts} {
  global scan_twins dbu
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    if {[dict exists $scan_twins [$master getName]]} {
      set master [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
    }
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc make_region {name type x0 y0 x1 y1 insts} {
  global block dbu
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
    [expr {round($y1 * $dbu)}]
  $region setRegionType $type
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: region %s, %d cells, %.2f x %.2f um at %.2f %.2f" $name [llength $insts] \
    [expr {$x1 - $x0}] [expr {$y1 - $y0}] $x0 $y0]
}

# The path-metric register file gets one exclusive rectangle in the middle of the core, sized at its own density.
set regfile_insts {}
set lane_insts [dict create]
set best_insts [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match "*u_pm_regfile.*" $name]} {
    lappend regfile_insts $inst
  } elseif {[regexp {^u_acs_array\.g_group\\?\[(\d+)\\?\]\.g_lane\\?\[\d+\\?\]\.u_lane\.} $name -> lane_group]} {
    dict lappend lane_insts $lane_group $inst
  } elseif {[regexp {^u_acs_array\.u_best_state\.group_(metric|symbol)\\?\[(\d+)\\?\]} $name -> field bit]} {
    dict lappend best_insts $field [list $bit $inst]
  }
}

# Synthesis counts the bits of an array over the whole array, so a best-state bit's group is its index over the
# field's width, which is the field's bit count over the number of groups.
set group_count [llength [dict keys $lane_insts]]
dict for {field entries} $best_insts {
  set bits [lsort -unique -integer [lmap entry $entries {lindex $entry 0}]]
  set width [expr {([lindex $bits end] + 1) / $group_count}]
  foreach entry $entries {
    dict lappend lane_insts [expr {[lindex $entry 0] / $width}] [lindex $entry 1]
  }
}
if {![llength $regfile_insts]} {
  error "floorplan: no cells of u_pm_regfile"
}
set region_area [expr {[scan_area $regfile_insts] / $regfile_density}]
set region_width [expr {$site_width * round(sqrt($region_area * $regfile_aspect) / $site_width)}]
set region_height [expr {$row_height * round($region_area / $region_width / $row_height)}]
set core_mid_x [expr {($core_x0 + $core_x1) / 2}]
set region_x0 [expr {$core_x0 + $site_width * round(($core_mid_x - $region_width / 2 - $core_x0) / $site_width)}]
set region_y0 [expr {$core_y0 + $row_height * round(($core_mid_y - $region_height / 2 - $core_y0) / $row_height)}]
set region_x1 [expr {$region_x0 + $region_width}]
set region_y1 [expr {$region_y0 + $region_height}]
make_region pm_regfile EXCLUSIVE $region_x0 $region_y0 $region_x1 $region_y1 $regfile_insts

# Each group's lanes, with the best-state registers that compare that group's new metrics, go beside the register
# file: the lower half of the groups against its west side and the rest against its east side, each region as tall
# as the register file, so that every group's read-port registers face the lanes that read them. These two regions
# admit other cells, which leaves room for the rotations and the step control that feed both sides.
set groups [lsort -integer [dict keys $lane_insts]]
if {[llength $groups] < 2} {
  error "floorplan: lane cells of [llength $groups] ACS groups"
}
set west_lanes {}
set east_lanes {}
foreach lane_group $groups {
  if {$lane_group < [llength $groups] / 2} {
    lappend west_lanes {*}[dict get $lane_insts $lane_group]
  } else {
    lappend east_lanes {*}[dict get $lane_insts $lane_group]
  }
}
set west_width [expr {$site_width * ceil([scan_area $west_lanes] / $lane_density / $region_height / $site_width)}]
set east_width [expr {$site_width * ceil([scan_area $east_lanes] / $lane_density / $region_height / $site_width)}]
make_region lanes_west INCLUSIVE [expr {$region_x0 - $west_width}] $region_y0 $region_x0 $region_y1 $west_lanes
make_region lanes_east INCLUSIVE $region_x1 $region_y0 [expr {$region_x1 + $east_width}] $region_y1 $east_lanes

# capture strips
foreach wrapper $memory_wrappers {
  set memory {}
  foreach inst $memories {
    if {[string match "*$wrapper.*" [$inst getName]]} {
      set memory $inst
    }
  }
  if {$memory eq ""} {
    error "floorplan: no macro in $wrapper"
  }
  set box [$memory getBBox]

  # The wrapper's capture flops take the read from A_DOUT in 5.53 ns of the cycle, so they stay in the rows along
  # the pin edge. Without this, trials of release 1.5's first self-test placed some of them on the far side of their
  # memory.
  set capture_insts {}
  foreach inst [$block getInsts] {
    if {[string match "*$wrapper.read_data*" [$inst getName]]} {
      lappend capture_insts $inst
    }
  }
  set strip_depth [expr {$memory_capture_rows * $row_height}]
  if {[$memory getOrient] eq "MX"} {
    set y0 [expr {$core_y0 + $row_height * ceil(([$box yMax] / double($dbu) + $macro_halo - $core_y0) / $row_height)}]
    set y1 [expr {$y0 + $strip_depth}]
  } else {
    set y1 [expr {$core_y0 + $row_height * floor(([$box yMin] / double($dbu) - $macro_halo - $core_y0) / $row_height)}]
    set y0 [expr {$y1 - $strip_depth}]
  }
  make_region ${wrapper}_capture INCLUSIVE [expr {[$box xMin] / double($dbu)}] $y0 [expr {[$box xMax] / double($dbu)}] \
    $y1 $capture_insts
}

# ring node and settings synchroniser
# The ring node, cfg_sync and the ring's reset synchroniser stay along the north edge, west of the ring pins, where
# release 1.4 placed them unconstrained. The self-test's status path drew the whole group 1,000 um south in a trial,
# which lengthened ring_rst_n beyond its 3 ns bound and the ring_clk tree by 0.5 ns.
set ring_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^(u_ring_node|u_cfg_sync|u_rst_sync_ring)\.} [$inst getName]]} {
    lappend ring_insts $inst
  }
}
set ring_pin_x {}
foreach bterm [$block getBTerms] {
  if {[string match ring_* [$bterm getName]]} {
    lappend ring_pin_x [expr {[lindex [$bterm getFirstPinLocation] 1] / double($dbu)}]
  }
}
if {![llength $ring_insts] || ![llength $ring_pin_x]} {
  error "floorplan: [llength $ring_insts] ring cells and [llength $ring_pin_x] ring pins"
}
set ring_height [expr {$ring_rows * $row_height}]
set ring_width [expr {$site_width * ceil([scan_area $ring_insts] / $ring_density / $ring_height / $site_width)}]
set ring_x1 [expr {$core_x0 + $site_width * floor(([tcl::mathfunc::max {*}$ring_pin_x] - $core_x0) / $site_width)}]
make_region ring INCLUSIVE [expr {$ring_x1 - $ring_width}] [expr {$core_y1 - $ring_height}] $ring_x1 $core_y1 $ring_insts

file mkdir $build_dir/floorplan
write_db $build_dir/floorplan/mlsd.odb
