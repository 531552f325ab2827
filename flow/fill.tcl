source flow/settings.tcl
source flow/backend_settings.tcl

read_db $build_dir/repair_routed/mlsd.odb

filler_placement $fill_cells
global_connect
check_placement -verbose

write_db $build_dir/fill/mlsd.odb
