source flow/settings.tcl
source flow/backend_settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $::env(GATE_ARRIVAL_DATABASE)
set block [ord::get_db_block]
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]

proc arrival {pin_name} {
  set arrival [get_property [get_pins $pin_name] arrival_max_rise]
  if {$arrival eq "" || ![string is double $arrival]} {
    puts "gate_arrivals: no arrival at $pin_name"
    exit 1
  }
  return $arrival
}

# register clock pins behind a net, through buffers and inverters
proc bank_pins {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      set inputs 0
      set outputs {}
      foreach pin [$inst getITerms] {
        if {[$pin isInputSignal]} {
          incr inputs
        } elseif {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend outputs [$pin getNet]
        }
      }
      if {$inputs == 1 && [llength $outputs] == 1} {
        lappend nets [lindex $outputs 0]
      }
    }
  }
  return $found
}

# one line a clock gate: its tap net, its clock pin's arrival and its bank's arrivals at the slow corner
set report [open $::env(GATE_ARRIVAL_REPORT) w]
puts $report [join {gate tap tap_arrival flops earliest mean latest} \t]
foreach inst [$block getInsts] {
  if {![string match *lgcp* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  set tap [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm GCLK] getNet]
  if {$tap eq "NULL" || $output eq "NULL"} {
    puts "gate_arrivals: $name has an open clock pin"
    exit 1
  }
  set arrivals [lmap pin [bank_pins $output] {arrival $pin}]
  if {![llength $arrivals]} {
    puts "gate_arrivals: $name clocks no register"
    exit 1
  }
  set total 0.0
  foreach value $arrivals {
    set total [expr {$total + $value}]
  }
  puts $report [join [list $name [$tap getName] [format %.4f [arrival $name/CLK]] [llength $arrivals] \
    [format %.4f [tcl::mathfunc::min {*}$arrivals]] [format %.4f [expr {$total / [llength $arrivals]}]] \
    [format %.4f [tcl::mathfunc::max {*}$arrivals]]] \t]
}
close $report
