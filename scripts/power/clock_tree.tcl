# Clock network table of a routed layout: each buffer and clock gate reached from the clock ports, with its level,
# cell, depth, the clock pins and cells that it drives, and its load from an extraction.
#
# Environment: TREE_DATABASE (routed database), TREE_SPEF (the typical corner's extraction, as the sign-off power
# check reads it), TREE_TABLE (the table to write). The cells' and memories' typical libraries give the pin loads.
#
# Levels: "gate" is a clock gate, "first" the buffer beside a gate (gate_buffer_*), "leaf" a buffer that drives clock
# pins of registers or memories only, "inner" any other buffer of the network.

source flow/settings.tcl
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $macro_cells {
  read_liberty $platform/lib/${macro}_typ_1p20V_25C.lib
}
read_db $::env(TREE_DATABASE)
read_spef $::env(TREE_SPEF)
set block [ord::get_db_block]

proc is_clock_cell {master} {
  set name [$master getName]
  return [expr {[string match sg13g2_buf_* $name] || [string match sg13g2_inv_* $name]
                || [string match *lgcp* $name]}]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# capacitance of a net by the timer, in fF: pins and wire, the larger of rise and fall
proc net_loads {net_name} {
  sta::with_output_to_variable text { report_net -digits 5 [get_nets $net_name] }
  set values {}
  foreach kind {Pin Wire Total} {
    if {![regexp "$kind capacitance: (\[0-9.\]+)(?:-(\[0-9.\]+))?" $text -> low high]} {
      error "clock_tree: no $kind capacitance for $net_name in: $text"
    }
    if {$high eq ""} {
      set high $low
    }
    lappend values [expr {max($low, $high) * 1000.0}]
  }
  return $values
}

set table [open $::env(TREE_TABLE) w]
puts $table [join {instance cell level depth clock sinks fanout pin_ff wire_ff total_ff} \t]
set rows 0
foreach clock {clk ring_clk} {
  set port [$block findBTerm $clock]
  if {$port eq "NULL"} {
    error "clock_tree: no port $clock"
  }
  set queue [list [list [$port getNet] 0]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net depth
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || ![is_clock_cell $master]} {
        continue
      }
      # a clock gate's enable is no clock input
      if {[string match *lgcp* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set out [output_of $inst]
      set out_net [$out getNet]
      if {$out_net eq "NULL"} {
        continue
      }
      set sinks 0
      set cells 0
      foreach load [$out_net getITerms] {
        if {[$load isOutputSignal]} {
          continue
        }
        set load_master [[$load getInst] getMaster]
        if {[$load_master isBlock] || ![is_clock_cell $load_master]} {
          incr sinks
        } else {
          incr cells
        }
      }
      # named as the timer writes them, without the escapes of the database
      set name [string map {\\ {}} [$inst getName]]
      if {[string match *lgcp* [$master getName]]} {
        set level gate
      } elseif {[string match gate_buffer_* $name]} {
        set level first
      } elseif {$cells == 0} {
        set level leaf
      } else {
        set level inner
      }
      lassign [net_loads [$out_net getName]] pin_ff wire_ff total_ff
      puts $table [join [list $name [$master getName] $level [expr {$depth + 1}] $clock $sinks [expr {$sinks + $cells}] \
        [format %.2f $pin_ff] [format %.2f $wire_ff] [format %.2f $total_ff]] \t]
      incr rows
      lappend queue [list $out_net [expr {$depth + 1}]]
    }
  }
}
close $table
if {$rows == 0} {
  error "clock_tree: no clock cell found"
}
puts "clock_tree: $rows cells of the clock network in $::env(TREE_TABLE)"
