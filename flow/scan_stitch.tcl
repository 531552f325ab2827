source flow/settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/global_place/mlsd.odb
read_sdc $flow_sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# flops by clock
proc scan_flops_of {clock} {
  global block
  set found {}
  foreach cell [all_registers -clock [get_clocks $clock]] {
    set inst [$block findInst [get_full_name $cell]]
    if {[$inst findITerm SCD] ne "NULL"} {
      lappend found $inst
    }
  }
  return $found
}

set core_flops [scan_flops_of clk]
set ring_flops [scan_flops_of ring_clk]
set clocked [dict create]
foreach inst [concat $core_flops $ring_flops] {
  dict incr clocked [$inst getName]
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst findITerm SCD] ne "NULL" && (![dict exists $clocked $name] || [dict get $clocked $name] != 1)} {
    error "scan_stitch: $name is not clocked by exactly one of clk and ring_clk"
  }
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Order flops along a U: up the left half of their span in bands of four rows, each band crossed in alternate
# directions, then down the right half, so that a chain starts and ends at the south edge.
proc u_order {insts} {
  global row_height
  set band [expr {4 * $row_height}]
  set placed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -real -index 1 $placed]
  set half [expr {[llength $placed] / 2}]
  set order {}
  foreach side {up down} part [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
    set bands [dict create]
    foreach item $part {
      dict lappend bands [expr {int([lindex $item 2] / $band)}] $item
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$side eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach item $row {
        lappend order [lindex $item 0]
      }
    }
  }
  return $order
}

# A synchroniser's first stage is left out of the ordering and goes in just before its second stage, so that no
# chain ends on it and in shift it feeds no other flop.
proc first_stage {inst} {
  regexp {^(.*)\.stage1(\$.*)?$} [$inst getName] -> prefix
}

# The second stage is the flop that the first stage's output drives, whatever synthesis named it (a stage that
# drives the synchroniser's output takes that port's name).
proc second_stage {first} {
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

proc keep_synchronisers {chain firsts} {
  foreach inst $firsts {
    set names [lmap flop $chain {$flop getName}]
    set second [lsearch -exact $names [second_stage $inst]]
    if {$second >= 0} {
      set chain [linsert $chain $second $inst]
    }
  }
  return $chain
}

# core flops in vertical slabs of equal count, one chain each; the ring flops form the last chain
set firsts {}
set ordered_core {}
foreach inst $core_flops {
  if {[first_stage $inst]} {
    lappend firsts $inst
  } else {
    lappend ordered_core $inst
  }
}
set ordered_ring {}
foreach inst $ring_flops {
  if {[first_stage $inst]} {
    lappend firsts $inst
  } else {
    lappend ordered_ring $inst
  }
}
set by_x [lsort -command {apply {{a b} {
  set difference [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
  expr {$difference < 0 ? -1 : ($difference > 0 ? 1 : 0)}
}}} $ordered_core]
set chains {}
set count [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [keep_synchronisers [u_order [lrange $by_x $first $last]] $firsts]
}
lappend chains [keep_synchronisers [u_order $ordered_ring] $firsts]
set placed 0
foreach chain $chains {
  incr placed [llength $chain]
}
if {$placed != [llength $core_flops] + [llength $ring_flops]} {
  error "scan_stitch: a synchroniser's first stage found no second stage"
}

# A port's old driver goes if it drives nothing else, and so on back while cells are left without loads.
proc release_port {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  foreach iterm $drivers {
    $iterm disconnect
    set inst [$iterm getInst]
    while {$inst ne "NULL"} {
      set loaded 0
      set inputs {}
      foreach pin [$inst getITerms] {
        set pin_net [$pin getNet]
        if {$pin_net eq "NULL" || [$pin isSpecial]} {
          continue
        }
        if {[$pin isOutputSignal]} {
          if {[llength [$pin_net getITerms]] > 1 || [llength [$pin_net getBTerms]] > 0} {
            set loaded 1
          }
        } elseif {[$pin isInputSignal]} {
          lappend inputs $pin_net
        }
      }
      if {$loaded} {
        break
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set dead [$pin getNet]
          $pin disconnect
          odb::dbNet_destroy $dead
        }
      }
      odb::dbInst_destroy $inst
      set inst "NULL"
      foreach input_net $inputs {
        if {[llength [$input_net getITerms]] == 1 && [llength [$input_net getBTerms]] == 0} {
          set inst [[lindex [$input_net getITerms] 0] getInst]
        }
      }
    }
  }
  return $net
}

proc output_net {inst} {
  global block
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName].scan_q"]
    $pin connect $net
  }
  return $net
}

# stitch
file mkdir $build_dir/scan_stitch
set listing [open $build_dir/scan_stitch/chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
    puts $listing "$chain [$inst getName]"
  }
  # the last flop's output net and the port's net become one
  set port_net [release_port "scan_out\[$chain\]"]
  foreach iterm [$previous getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach bterm [$previous getBTerms] {
    $bterm disconnect
    $bterm connect $port_net
  }
  odb::dbNet_destroy $previous
  puts "scan_stitch: chain $chain, [llength $flops] flops"
}
close $listing

write_db $build_dir/scan_stitch/mlsd.odb
write_verilog $build_dir/scan_stitch/mlsd.v
write_def $build_dir/scan_stitch/mlsd.def
