source flow/settings.tcl
source flow/backend_settings.tcl

set handoff $::env(VIEWS_HANDOFF)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set sdc $handoff/mlsd_$mode.sdc

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
# the netlist with the physical cells, whose diodes the SPEF names
read_verilog $handoff/mlsd_physical.v
link_design mlsd
read_spef $handoff/mlsd_$corner.spef

# The supply nets of the physical netlist are the only ones that the SPEF may leave out.
suppress_message STA 3366
set annotation [file rootname $::env(VIEWS_TABLE)]_annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation
set channel [open $annotation]
foreach line [split [read $channel] \n] {
  if {[regexp {^ (\S+)$} $line -> net] && $net ni {VDD VSS}} {
    puts "ERROR: $net drives a net without parasitics in mlsd_$corner.spef"
  }
}
close $channel
read_sdc $sdc

# ports with a delay, and the registers that the delays count from
set channel [open $sdc]
set text [read $channel]
close $channel
set ports {}
set references {}
foreach line [split $text \n] {
  if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\S+)\}\].*\[get_ports \{(\S+)\}\]$} $line -> \
      direction clock port]} {
    lappend ports $port
    if {[regexp {\-reference_pin \[get_pins \{(\S+)\}\]} $line -> pin]} {
      dict set references $clock $pin
    }
  }
}
set ports [lsort -unique $ports]

proc write_table {table label} {
  global ports references
  dict for {clock pin} $references {
    puts $table [format "reference\t%s\t%s\t%s\t%.6f\t%.6f" $label $clock $pin \
      [get_property [get_pins $pin] arrival_min_rise] [get_property [get_pins $pin] arrival_max_rise]]
  }
  foreach port $ports {
    set object [get_ports $port]
    puts $table [format "port\t%s\t%s\t%s\t%s\t%s" $label $port [get_property $object direction] \
      [get_property $object slack_max] [get_property $object slack_min]]
  }
}

# As constrained, then without the pessimism removal on the clock path that a port register shares with the
# reference register. The reference register stands for the neighbour's, which the top clocks from its own tree, so
# no such credit reaches the top through the views. Last without the derates, for the arrivals alone.
set table [open $::env(VIEWS_TABLE) w]
write_table $table derated
set sta_crpr_enabled 0
write_table $table derated_no_crpr
unset_timing_derate
write_table $table plain

# Budgets as the committed constraints give them, read in an interpreter of their own where the delays count from
# the clock alone, for comparison with the written file.
proc port_names {args} {
  lmap port [get_ports {*}$args] {get_full_name $port}
}
proc record_budget {direction args} {
  global table
  set clock ""
  set sides {min max}
  set value ""
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    set word [lindex $args $index]
    switch -glob -- $word {
      -clock { set clock [lindex $args [incr index]] }
      -max { set sides max }
      -min { set sides min }
      -add_delay {}
      -* { error "budgets: $word is not read here" }
      default { set value $word }
    }
  }
  foreach port [lindex $args end] {
    foreach side $sides {
      puts $table [format "budget\t%s\t%s\t%s\t%s\t%s" $port $direction $clock $side $value]
    }
  }
}
set budgets [interp create]
interp alias $budgets get_ports {} port_names
interp alias $budgets set_input_delay {} record_budget input
interp alias $budgets set_output_delay {} record_budget output
$budgets eval {
  proc at_mean_arrival {clock} {
    list -clock $clock
  }
}
$budgets eval [list source flow/sdc/ports_$mode.sdc]
close $table
