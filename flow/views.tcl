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

# The block's arcs must not hold the drivers that the constraints assume outside it, so the models are written from
# a copy of the constraints without them. The derates stay, and the top applies none to the model.
set session_dir $view_dir/${mode}_$corner
file mkdir $session_dir
set derates {}
foreach path [glob flow/sdc/*.sdc] {
  set name [file tail $path]
  set source [open $path]
  set lines [split [read -nonewline $source] \n]
  close $source
  set copy [open $session_dir/$name w]
  foreach line $lines {
    set command [lindex [split [string trim $line]] 0]
    if {$command eq "set_driving_cell"} {
      continue
    }
    if {$command eq "set_timing_derate"} {
      set pattern {^set_timing_derate -(early|late) -(cell|net)_delay ([0-9.]+)$}
      if {![regexp $pattern [string trim $line] -> side kind factor]} {
        error "views: $name: the arcs can only be derated from a design-wide factor, not from: $line"
      }
      dict set derates $side $kind $factor
    }
    puts $copy $line
  }
  close $copy
}

# Scaling a whole arc is exact only where cells and wires share one factor.
foreach side {early late} {
  if {![dict exists $derates $side cell] || ![dict exists $derates $side net]
      || [dict get $derates $side cell] != [dict get $derates $side net]} {
    error "views: the $side derates of cells and nets are missing or differ: $derates"
  }
}

set ::clock_tree_built 1
read_sdc $session_dir/$mode.sdc
set_propagated_clock [all_clocks]
set lib_path $view_dir/mlsd_${mode}_$corner.lib
write_timing_model -library_name mlsd_${mode}_$corner $lib_path

# The model's setup, hold, pulse width and period checks come out derated, but its clock-to-output arcs do not. Each
# arc's delay tables are therefore scaled after writing: the early groups (those with an sdf_cond) by the early
# derate and the others by the late. Slews and the clock tree paths, which a top's tree builder balances against,
# stay as timed.
set source [open $lib_path]
set lines [split [read -nonewline $source] \n]
close $source
set delay_types {rising_edge falling_edge combinational combinational_rise combinational_fall}
set counts [dict create early 0 late 0]
set note [format {/* flow/views.tcl scaled the clock-to-output delays by %s (late) and %s (early). */} \
  [dict get $derates late cell] [dict get $derates early cell]]
set scaled [list [lindex $lines 0] $note]
set group {}
set depth 0
foreach line [lrange $lines 1 end] {
  if {$depth == 0 && ![regexp {^\s*timing\(\) \{$} $line]} {
    lappend scaled $line
    continue
  }
  lappend group $line
  incr depth [regexp -all {\{} $line]
  incr depth -[regexp -all {\}} $line]
  if {$depth > 0} {
    continue
  }

  set type ""
  regexp {timing_type : (\S+);} [join $group \n] -> type
  if {$type ni $delay_types} {
    lappend scaled {*}$group
    set group {}
    continue
  }
  set side [expr {[string match "*sdf_cond :*" [join $group \n]] ? "early" : "late"}]
  set factor [dict get $derates $side cell]
  dict incr counts $side
  set table ""
  foreach row $group {
    if {[regexp {^\s*(\w+)\(\S*\) \{$} $row -> name]} {
      set table $name
    } elseif {[regexp {^\s*\}$} $row]} {
      set table ""
    } elseif {$table in {cell_rise cell_fall} && [regexp -indices {"([^"]*)"} $row -> span]} {
      set values [lmap value [split [string range $row {*}$span] ,] {format %.5f [expr {$value * $factor}]}]
      set row [string replace $row {*}$span [join $values ,]]
    }
    lappend scaled $row
  }
  set group {}
}
if {$depth != 0 || [dict get $counts early] == 0 || [dict get $counts early] != [dict get $counts late]} {
  error "views: $lib_path: unbalanced groups or arcs, early and late arcs $counts"
}
set target [open $lib_path w]
puts $target [join $scaled \n]
close $target
puts "views: scaled [dict get $counts late] late and [dict get $counts early] early arcs"
