source flow/settings.tcl
source flow/backend_settings.tcl

set eco_dir $::env(ECO_BUILD)
source $::env(ECO_HOOK)
set report_dir $eco_dir/final
read_corners
read_db $eco_dir/repair/mlsd.odb

# fill cells back into every gap that the new cells left
filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $report_dir/mlsd.odb
write_def $report_dir/mlsd.def
set physical_cells [concat $fill_cells [dict keys $decap_cells]]
write_verilog -remove_cells $physical_cells $report_dir/mlsd.v
write_verilog -include_pwr_gnd $report_dir/mlsd_power.v

check_antennas -report_file $report_dir/antenna.rpt
set faults [eco_wiring_faults]
puts "eco: $faults wiring faults"
report_design_area
