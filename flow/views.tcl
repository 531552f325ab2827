source flow/settings.tcl
source flow/backend_settings.tcl

# One corner and one mode a session: with both corners loaded, the fast model would take the slow corner's
# clock-to-output.
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final/mlsd.odb
set view_dir $build_dir/views
read_spef $view_dir/mlsd_$corner.spef

# The block's arcs must not hold the drivers that the constraints assume outside it, nor the derates that the top
# applies again, so the models are written from a copy of the constraints without either.
set session_dir $view_dir/${mode}_$corner
file mkdir $session_dir
foreach path [glob flow/sdc/*.sdc] {
  set name [file tail $path]
  set source [open $path]
  set lines [split [read -nonewline $source] \n]
  close $source
  set copy [open $session_dir/$name w]
  foreach line $lines {
    set command [lindex [split [string trim $line]] 0]
    if {$command ni {set_driving_cell set_timing_derate}} {
      puts $copy $line
    }
  }
  close $copy
}

set ::clock_tree_built 1
read_sdc $session_dir/$mode.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name mlsd_${mode}_$corner $view_dir/mlsd_${mode}_$corner.lib
