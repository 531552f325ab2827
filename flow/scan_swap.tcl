source flow/settings.tcl

read_db $build_dir/floorplan/mlsd.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Each flop is replaced by the scan flop of the same drive under the same name, with its connections, place and
# region. Shift enables join scan_en now; the scan data inputs stay open until the chains are stitched by location.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set plain [[$inst getMaster] getName]
  if {![dict exists $scan_twins $plain]} {
    continue
  }
  set name [$inst getName]
  set group [$inst getGroup]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $plain]] $name]
  foreach {pin net} $connections {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan
  }
  incr swapped
}
global_connect
puts "scan_swap: $swapped flops replaced by scan flops"

file mkdir $build_dir/scan_swap
write_db $build_dir/scan_swap/mlsd.odb
