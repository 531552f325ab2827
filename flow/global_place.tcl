source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/scan_swap/mlsd.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells

global_placement -timing_driven -routability_driven -density $place_density

file mkdir $build_dir/global_place
write_db $build_dir/global_place/mlsd.odb
