# a copy of the routed database with one input's diode removed and another's moved to the core's corner
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set removed [$block findInst input_diode_1]
$removed setDoNotTouch 0
odb::dbInst_destroy $removed
set moved [$block findInst input_diode_2]
$moved setDoNotTouch 0
$moved setLocation {*}[[$block getCoreArea] ll]
write_db $::env(CHECK_FAULT_DB)
