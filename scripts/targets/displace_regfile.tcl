read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

# one register-file cell moved to the core's lower left corner, so that the region is no longer contiguous
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {[string match "*pm_regfile*.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
    $inst setLocation [$core xMin] [$core yMin]
    puts "displace_regfile: [$inst getName] moved to the core's lower left corner"
    break
  }
}
write_db $::env(CHECK_FAULT_DATABASE)
