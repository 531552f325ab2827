source flow/settings.tcl
source flow/backend_settings.tcl

read_corners
read_db $build_dir/detail_place/mlsd.odb
read_sdc $flow_sdc
source $platform/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]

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
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $clock_leaf_sinks -max_skew $gated_max_skew \
  -max_sink_slew $clock_sink_slew -buf_list $clock_buffers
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
clock_tree_synthesis -clk_nets {clk ring_clk} -sink_clustering_size $clock_leaf_sinks -max_skew $clock_max_skew \
  -max_sink_slew $clock_sink_slew -buf_list $clock_buffers -root_buf $clock_root_buffer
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
