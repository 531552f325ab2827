source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/scan_stitch/mlsd.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

# buffer trees for the shift enable, resets and wide selects, setup repair on placement wires, then legal rows
estimate_parasitics -placement
repair_design

# the router's own settings for setup repair
if {[info exists ::env(REPAIR_HOOK)]} {
  source $::env(REPAIR_HOOK)
}
repair_timing -setup

# Repair buffers join no group, so one that repair puts inside a fenced region would be legalised outside the fence,
# far from the nets that it serves. Every cell of no group whose centre lies in a region joins that region's group.
set block [ord::get_db_block]
set fenced {}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend fenced [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$block findGroup [$region getName]]]
  }
}
set joined 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach fence $fenced {
    lassign $fence x0 y0 x1 y1 group
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      $group addInst $inst
      incr joined
      break
    }
  }
}
puts "detail_place: $joined repaired cells joined the region they stand in"
detailed_placement
optimize_mirroring
check_placement -verbose

file mkdir $build_dir/detail_place
write_db $build_dir/detail_place/mlsd.odb
write_def $build_dir/detail_place/mlsd.def
write_verilog $build_dir/detail_place/mlsd.v
