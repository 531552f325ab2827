source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/detail_place/mlsd.odb
read_sdc flow/sdc/func.sdc
source $platform/setRC.tcl

# slow corner, the constraints' 5% on either side, wires from placement, ideal clocks
estimate_parasitics -placement

set report_dir $build_dir/timing_placed
report_worst_slack -max -digits 3 > $report_dir/timing_summary.rpt
report_tns -digits 3 >> $report_dir/timing_summary.rpt
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format summary -sort_by_slack -digits 3 \
  > $report_dir/timing_endpoints.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -fields {fanout cap slew} -digits 3 \
  > $report_dir/timing_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

# register file: cell area and the worst path through a read port
set regfile_cells [get_cells *u_pm_regfile.*]
set regfile_area 0.0
foreach cell $regfile_cells {
  set regfile_area [expr {$regfile_area + [get_property [get_lib_cells -of_objects $cell] area]}]
}
set regfile_flops {}
foreach cell [all_registers -cells] {
  if {[string match *u_pm_regfile.* [get_full_name $cell]]} {
    lappend regfile_flops $cell
  }
}
set report [open $report_dir/regfile.rpt w]
puts $report [format "register file: %d cells, %d flops, %.0f um2" [llength $regfile_cells] [llength $regfile_flops] \
  $regfile_area]
close $report
report_checks -path_delay max -from $regfile_flops -fields {fanout cap slew} -digits 3 >> $report_dir/regfile.rpt
source flow/report_path_classes.tcl
