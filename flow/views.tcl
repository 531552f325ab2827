source flow/settings.tcl
source flow/backend_settings.tcl

# One corner a session: with both loaded, the fast model would take the slow corner's clock-to-output.
set corner $::env(VIEW_CORNER)
set libs [dict get [dict create slow $slow_libs fast $fast_libs] $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $build_dir/final/mlsd.odb
set view_dir $build_dir/views

# The block's arcs must not hold the drivers that the constraints assume outside it, nor the derates that the top
# applies again, so the models are written from a copy of the constraints without either.
set session_dir $view_dir/$corner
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

# extracted wires, the slow session's handed on
set spef [expr {$corner eq "slow" ? "$view_dir/mlsd.spef" : "$session_dir/mlsd.spef"}]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef

set ::clock_tree_built 1
read_sdc $session_dir/func.sdc
set_propagated_clock [all_clocks]
write_timing_model -library_name mlsd_$corner $view_dir/mlsd_$corner.lib

# abstract and constraints, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/mlsd.lef
  write_sdc $view_dir/mlsd.sdc
}
