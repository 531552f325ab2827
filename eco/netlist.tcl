source flow/settings.tcl
source flow/backend_settings.tcl

set eco_dir $::env(ECO_BUILD)
source $::env(ECO_HOOK)
set report_dir $eco_dir/netlist
read_corners
read_db $::env(ECO_START)
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Every cell of the release, decap cells too, is fixed where it stands and kept from the repairs, so that only new
# cells are placed. Fill cells stay free, and go where a new cell needs their room. The list goes to the later stages.
set fill_masters [concat $fill_cells]
set release_status {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    continue
  }
  dict set release_status [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
set decaps [lmap inst [$block getInsts] {
  if {![dict exists $decap_cells [[$inst getMaster] getName]]} continue
  $inst getName
}]
set_dont_touch [get_cells $decaps]

# edits, generated from the patched synthesis
set touched_nets {}
set new_cells {}

proc touch {net} {
  global touched_nets
  if {$net ne "NULL"} {
    dict set touched_nets [$net getName] 1
  }
}

proc eco_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType SIGNAL
  touch $net
}

proc eco_cell {name master_name} {
  global block db new_cells
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no cell $master_name"
  }
  # Brackets in a register's name are escaped, as the netlist reader stores the release's, so that the netlist and
  # parasitics written later name the new registers as they do the old.
  set inst [odb::dbInst_create $block $master [string map {{[} {\[} {]} {\]}} $name]]
  if {$inst eq "NULL"} {
    error "eco: cannot create $name"
  }
  lappend new_cells $inst
}

proc eco_iterm {inst_name pin} {
  global block
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: no pin $inst_name/$pin"
  }
  return $iterm
}

proc eco_connect {inst_name pin net_name} {
  global block
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco: no net $net_name"
  }
  [eco_iterm $inst_name $pin] connect $net
  touch $net
}

proc eco_disconnect {inst_name pin} {
  set iterm [eco_iterm $inst_name $pin]
  touch [$iterm getNet]
  $iterm disconnect
}

proc eco_delete_cell {name} {
  global block release_status
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name to remove"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      touch $net
    }
  }
  dict unset release_status $name
  odb::dbInst_destroy $inst
}

proc eco_delete_net {name} {
  global block touched_nets
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name to remove"
  }
  dict unset touched_nets $name
  odb::dbNet_destroy $net
}

proc eco_place {name x y} {
  global block dbu
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# the router tracks the edits from here
eco_start_edits
source $eco_dir/patch/edits.tcl
global_connect
puts "eco: [llength $new_cells] cells added, [dict size $touched_nets] nets touched"

# new cells into free sites beside their estimated places, then routed globally
set result [eco_place_edits]
puts "eco: placed $result"

# Slew, load and setup are repaired on the new logic alone: cells of the release keep their sizes, and so do the new
# gates' first-level and leaf buffers, sized for their banks as the release's are.
set release_cells [dict keys $release_status]
set_dont_touch [get_cells $release_cells]
set_dont_touch [get_cells -quiet eco_gate_*]
estimate_parasitics -global_routing
eco_repair_new_logic $setup_margin
unset_dont_touch [get_cells $release_cells]
set result [eco_place_edits]
puts "eco: placed after repair $result"
global_route -end_incremental
check_placement -verbose

foreach {name status} $release_status {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setPlacementStatus $status
  }
}
set channel [open $report_dir/release_cells.txt w]
foreach {name status} $release_status {
  puts $channel [list $name $status]
}
close $channel

set channel [open $report_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched_nets]] \n]
close $channel
write_db $report_dir/mlsd.odb
