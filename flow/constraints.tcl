source flow/settings.tcl
source flow/backend_settings.tcl

# The port delays are resolved against the tree with both corners loaded, so that the reference register is the one
# nearest the mean clock arrival at each of them.
set mode $::env(VIEW_MODE)
read_corners
read_db $build_dir/final/mlsd.odb
set view_dir $build_dir/views
foreach corner {slow fast} {
  read_spef -corner $corner $view_dir/mlsd_$corner.spef
}

set ::clock_tree_built 1
read_sdc flow/sdc/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 6 $view_dir/${mode}_written.sdc

# The writer names the slow library in each driving cell and lists the session's libraries. Both are dropped, so
# that the file serves either corner.
set input [open $view_dir/${mode}_written.sdc]
set output [open $view_dir/mlsd_$mode.sdc w]
while {[gets $input line] >= 0} {
  if {[string match "# libraries:*" $line]} {
    continue
  }
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  }
  puts $output $line
}
close $input
close $output
file delete $view_dir/${mode}_written.sdc
