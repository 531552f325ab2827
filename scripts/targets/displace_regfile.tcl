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

# the first clock gate's buffer grown to buf_16
foreach inst [$block getInsts] {
  if {[string match gate_buffer_* [$inst getName]]} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    puts "displace_regfile: [$inst getName] swapped to sg13g2_buf_16"
    break
  }
}
write_db $::env(CHECK_FAULT_DATABASE)
