# worst setup path of each class
# Each class is a set of endpoints, and startpoints where the class is a loop or a port. A class that matches no
# path stops the report, so that a renamed register can't drop out of it.
proc registers_named {pattern} {
  get_cells -quiet [lmap cell [all_registers -cells] {
    expr {[string match $pattern [get_full_name $cell]] ? [get_full_name $cell] : [continue]}
  }]
}

proc clock_gate_enables {} {
  get_pins -quiet [lmap cell [get_cells -quiet *] {
    expr {[string match *lgcp* [get_property $cell ref_name]] ? "[get_full_name $cell]/GATE" : [continue]}
  }]
}

set path_classes [list \
  "ACS loop, register-file read to new metric" \
    [list -from [registers_named u_acs_array.u_pm_regfile.read_data*] -to [registers_named *u_lane.metric*]] \
  "memory reads" [list -from [get_cells -hierarchical *u_macro]] \
  "west inputs" [list -from [get_ports {fe_sample[*] fe_valid fe_sof}]] \
  "west outputs" [list -to [get_ports fe_tent_*]] \
  "east input" [list -from [get_ports m_axis_tready]] \
  "east outputs" [list -to [get_ports {m_axis_tdata[*] m_axis_tvalid m_axis_tlast}]] \
  "quality codes" [list -to [registers_named u_chan_est.quality_*]] \
  "estimator" [list -to [registers_named u_chan_est.*]] \
  "combiner" [list -to [registers_named u_combiner.*]] \
  "correlator" [list -to [registers_named u_bmu_corr.*]] \
  "clock gate enables" [list -to [clock_gate_enables]] \
  "all" {}]

set report [open $report_dir/path_classes.rpt w]
puts $report [format "%-44s %9s  %s" class "slack" "worst path"]
foreach {class options} $path_classes {
  set paths [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack {*}$options]
  if {[llength $paths] == 0} {
    close $report
    error "report_path_classes: no path in class $class"
  }
  set path [lindex $paths 0]
  puts $report [format "%-44s %9.3f  %s to %s" $class [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
