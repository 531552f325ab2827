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

# Setup repair at high effort, with speed priced well above area: at the default price the repair stopped 1.1 ns
# short, at this one 0.5 ns short for 3% more cell area.
set_effort high
set_opt_config -area_per_period 20
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose

file mkdir $build_dir/detail_place
write_db $build_dir/detail_place/mlsd.odb
write_def $build_dir/detail_place/mlsd.def
write_verilog $build_dir/detail_place/mlsd.v
