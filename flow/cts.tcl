source flow/settings.tcl
source flow/backend_settings.tcl

read_corners
read_db $build_dir/detail_place/mlsd.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# The memories' test clocks are taken off the clock net while the trees are built, so that the builder does not give
# them leaves of their own; each joins its A_CLK again where the memory's tap is chosen below.
set test_clock_iterms {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm A_BIST_CLK]
  if {[[$inst getMaster] isBlock] && $iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    lappend test_clock_iterms $iterm
    $iterm disconnect
  }
}
puts "cts: [llength $test_clock_iterms] memory test clocks held off the trees"

# one first-level buffer below each clock gate
# The gate cell can't drive eight clock pins within the slew limit, and a buffer that the builder sizes by load
# grew to buf_16 below the weakest gates and set the skew. Each gate gets one buffer sized for its bank, kept fixed.
set gated_nets {}
set gate_index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set loads [get_pins -of_objects [get_nets [$gated_net getName]] -filter "direction == input"]
  # beside its gate, so that the weak gate drives no wire
  set location [lmap coordinate [$inst getLocation] {expr {double($coordinate) / [$block getDbUnitsPerMicron]}}]
  insert_buffer -load_pins $loads -buffer_cell [gate_buffer_cell [llength $loads]] -location $location \
    -buffer_name gate_buffer_$gate_index -net_name gate_clock_$gate_index
  # the buffer and net names get a number appended
  set buffer [[lindex [$gated_net getITerms] [lsearch -exact [lmap iterm [$gated_net getITerms] {$iterm isInputSignal}] 1]] getInst]
  set_dont_touch [get_cells [$buffer getName]]
  lappend gated_nets [[[$buffer findITerm X] getNet] getName]
  incr gate_index
}
puts "cts: $gate_index first-level buffers below the clock gates"

# trees below the first-level buffers
# Built in one pass, the top tree balanced each gate against an estimate of the subtree below it, and the register
# file's 64 entry gates came out up to 0.27 ns apart. Built first, the subtrees give the top tree their real delays.
# Each is built on its own: built together, the trees were balanced against each other, and on release 1.5's
# placement they took 1,475 cells in place of 1,114 (1,108 and 1,050 on release 1.4's).
foreach gated_net $gated_nets {
  clock_tree_synthesis -clk_nets [list $gated_net] -sink_clustering_size $clock_leaf_sinks -max_skew $gated_max_skew \
    -max_sink_slew $clock_sink_slew -buf_list $clock_buffers -sink_clustering_buffer $clock_leaf_buffers
}
puts "cts: trees below [llength $gated_nets] clock gates"

# The builder leaves a bank of a few more than eight flops on its first buffer alone, beyond the fanout limit. Those
# sinks are split by position into groups of eight at most, each behind a leaf buffer.
set split 0
foreach name $gated_nets {
  set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
  if {[llength $loads] <= $clock_leaf_sinks} {
    continue
  }
  set x_of {}
  foreach iterm [[$block findNet $name] getITerms] {
    dict set x_of "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [lindex [[$iterm getInst] getLocation] 0]
  }
  set loads [lsort -integer -index 1 [lmap pin $loads {list $pin [dict get $x_of [string map {\\ {}} [get_full_name $pin]]]}]]
  set groups [expr {([llength $loads] + $clock_leaf_sinks - 1) / $clock_leaf_sinks}]
  set size [expr {([llength $loads] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lmap entry [lrange $loads $first [expr {$first + $size - 1}]] {lindex $entry 0}]
    insert_buffer -load_pins $group -buffer_cell $clock_mend_buffer -buffer_name gate_leaf_$split \
      -net_name gate_leaf_$split
    incr split
  }
}
puts "cts: $split leaf buffers below first-level buffers that drove more than $clock_leaf_sinks sinks"

# trees for clk and ring_clk above them, the memories on the register tree
# The second pass resizes every cell of the trees below the gates: all of release 1.3's 1,049 buf_16 were buf_8 that
# the first pass had sized by load. Held for the second pass, the cells keep their sizes, and the trees above are
# balanced against them as they are.
set held {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]] || [string match gate_leaf_* [$inst getName]]} {
    lappend held [$inst getName]
  }
}
set_dont_touch [get_cells $held]
puts "cts: [llength $held] cells of the trees below the gates held for the second pass"
clock_tree_synthesis -clk_nets {clk ring_clk} -sink_clustering_size $clock_leaf_sinks -max_skew $clock_max_skew \
  -max_sink_slew $clock_sink_slew -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_buffer $clock_leaf_buffers
unset_dont_touch [get_cells $held]
set_propagated_clock [all_clocks]

# The tree builder can leave a clock that reaches ten registers or fewer wired straight from its port. Those sinks
# get a buffer of their own, so that every sink hangs below a tree cell.
set mended 0
foreach clock {clk ring_clk} {
  set net [[$block findBTerm $clock] getNet]
  set sink_names {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend sink_names [$iterm getName]
    }
  }
  set sinks [lmap pin [get_pins -of_objects [get_nets [$net getName]]] {
    expr {[get_full_name $pin] in $sink_names ? $pin : [continue]}
  }]
  if {[llength $sinks]} {
    insert_buffer -load_pins $sinks -buffer_cell $clock_mend_buffer -buffer_name ${clock}_root \
      -net_name ${clock}_root
    incr mended [llength $sinks]
  }
}
puts "cts: $mended sinks moved from a clock port behind a buffer"

# memory clocks ahead of their read registers
# Each memory's A_CLK and A_BIST_CLK hang on a leaf buffer of their own beside the memory. The leaf's input is tried on
# every net of the memory's branch from its first leaf up to the root, and stays on the one whose arrival at A_CLK
# comes closest to memory_clock_offset before the mean arrival of the memory's read registers, among the nets that
# stay within the fanout limit with it. A leaf buffer that is left with no sink is removed. A_BIST_CLK shares A_CLK's
# net, because the memories' Liberty times A_DOUT from A_CLK alone, so a read through the test port is timed only
# while both pins share one arrival. Trials of release 1.5's first self-test put both pins on a net of the branch:
# one drove ten clock pins, and another tapped a memory 0.51 ns ahead of its readers and bought setup repair.
estimate_parasitics -placement
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_arrival {name} {
  get_property [get_pins $name] arrival_max_rise
}

set dbu [$block getDbUnitsPerMicron]
foreach memory [get_cells -hierarchical *u_macro] {
  set name [get_full_name $memory]
  set readers [lsort -unique [lmap pin [get_fanout -from [get_pins $name/A_DOUT*] -endpoints_only -flat] {
    get_full_name [get_cells -of_objects $pin]
  }]]
  set reader_total 0.0
  foreach reader $readers {
    set reader_total [expr {$reader_total + [pin_arrival $reader/CLK]}]
  }
  set target [expr {$reader_total / [llength $readers] - $memory_clock_offset}]

  set clock_iterm [$block findITerm $name/A_CLK]
  set first_net [$clock_iterm getNet]
  set test_clock_iterm [$block findITerm $name/A_BIST_CLK]
  if {[lsearch -exact $test_clock_iterms $test_clock_iterm] < 0} {
    error "cts: $name/A_BIST_CLK was not held off the trees"
  }
  $test_clock_iterm connect $first_net

  # the leaf stands in the rows outside the keep-out, level with the clock pin
  set macro [$block findInst $name]
  set box [$macro getBBox]
  set pin_box [$clock_iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  if {[$macro getOrient] eq "MX"} {
    set leaf_y [expr {[$box yMax] / double($dbu) + $macro_halo + 2.0}]
  } else {
    set leaf_y [expr {[$box yMin] / double($dbu) - $macro_halo - 6.0}]
  }
  set leaf_name [string map {. _ / _} $name]_clock
  insert_buffer -load_pins [get_pins [list $name/A_CLK $name/A_BIST_CLK]] -buffer_cell $memory_clock_leaf_buffer \
    -location [list $pin_x $leaf_y] -buffer_name $leaf_name -net_name $leaf_name
  set leaf [clock_driver [$clock_iterm getNet]]
  set leaf_input [clock_input $leaf]

  set branch {}
  set net $first_net
  while {$net ne "NULL"} {
    lappend branch $net
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [clock_input $driver]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }

  # The leaf alone, and then with a second buffer behind it, which gives 0.1 to 0.15 ns more where every net of the
  # branch brings the clock too early or too late by more than that.
  set best_net ""
  set best_error 1e9
  set best_stages 1
  set second NULL
  foreach stages {1 2} {
    if {$stages == 2} {
      insert_buffer -load_pins [get_pins [list $name/A_CLK $name/A_BIST_CLK]] -buffer_cell $memory_clock_leaf_buffer \
        -location [list $pin_x $leaf_y] -buffer_name ${leaf_name}_second -net_name ${leaf_name}_second
      set second [clock_driver [$clock_iterm getNet]]
    }
    foreach net $branch {
      $leaf_input disconnect
      $leaf_input connect $net
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > $clock_leaf_sinks} {
        puts "cts: $name leaf not on [$net getName], which would drive $loads pins"
        continue
      }
      estimate_parasitics -placement
      set arrival [pin_arrival $name/A_CLK]
      set error [expr {abs($arrival - $target)}]
      puts [format "cts: %s leaf of %d buffers on %s arrives at %.3f ns, aim %.3f ns" $name $stages [$net getName] \
        $arrival $target]
      if {$error < $best_error} {
        set best_error $error
        set best_net $net
        set best_stages $stages
      }
    }
  }
  if {$best_net eq ""} {
    error "cts: no net of the branch of $name has room for its clock leaf"
  }
  if {$best_stages == 1} {
    set second_net [$clock_iterm getNet]
    set leaf_net [[[$second findITerm A] getNet] getName]
    foreach pin {A_CLK A_BIST_CLK} {
      set iterm [$block findITerm $name/$pin]
      $iterm disconnect
      $iterm connect [$block findNet $leaf_net]
    }
    odb::dbInst_destroy $second
    odb::dbNet_destroy $second_net
  } else {
    set_dont_touch [get_cells [$second getName]]
  }
  $leaf_input disconnect
  $leaf_input connect $best_net
  set_dont_touch [get_cells [$leaf getName]]

  # buffers left without a sink
  set net $first_net
  while {$net ne $best_net && [llength [$net getITerms]] == 1} {
    set driver [clock_driver $net]
    set next [[clock_input $driver] getNet]
    puts "cts: removed [$driver getName], left without a sink"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  estimate_parasitics -placement
  set leaf_net [$clock_iterm getNet]
  set pins [llength [lsearch -all -inline [lmap iterm [$leaf_net getITerms] {$iterm isInputSignal}] 1]]
  set text "cts: %s clock on its leaf %s of %d buffers from %s at %.3f ns, %d clock pins"
  append text ", %d read registers at a mean of %.3f ns"
  puts [format $text $name [$leaf getName] $best_stages [$best_net getName] [pin_arrival $name/A_CLK] $pins \
    [llength $readers] [expr {$target + $memory_clock_offset}]]
}

foreach iterm $test_clock_iterms {
  if {[$iterm getNet] eq "NULL"} {
    error "cts: [[$iterm getInst] getName]/A_BIST_CLK was not joined to its A_CLK"
  }
}

# legal rows again
estimate_parasitics -placement
detailed_placement
check_placement -verbose

# reports
set report_dir $build_dir/cts
report_cts -out_file $report_dir/cts.rpt
report_clock_skew -scenes slow -digits 3 > $report_dir/skew.rpt
report_clock_skew -scenes fast -hold -digits 3 >> $report_dir/skew.rpt
report_stage $report_dir

write_db $report_dir/mlsd.odb
