source flow/settings.tcl
source flow/backend_settings.tcl

read_corners
read_db $build_dir/fill/mlsd.odb
set report_dir $build_dir/final

# The database and DEF are written before any extraction, which would drop the router's patches.
write_db $report_dir/mlsd.odb
write_def $report_dir/mlsd.def

# netlist without the cells that only fill or decouple
set physical_cells [concat $fill_cells [dict keys $decap_cells]]
write_verilog -remove_cells $physical_cells $report_dir/mlsd.v
write_verilog -include_pwr_gnd $report_dir/mlsd_power.v

# wiring and placement as handed on
check_placement -verbose
check_antennas -report_file $report_dir/antenna.rpt
report_design_area
