# input pins of every net that reaches a register's or a memory's clock pin, against the kit's fanout limit
source flow/settings.tcl
source flow/backend_settings.tcl

set database $build_dir/final/mlsd.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]
set nets 0
set over 0
set worst 0
set worst_net ""
foreach net [$block getNets] {
  set clock 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK}} {
        set clock 1
      }
    }
  }
  if {!$clock} {
    continue
  }
  incr nets
  if {$loads > $worst} {
    set worst $loads
    set worst_net [$net getName]
  }
  if {$loads > $clock_leaf_sinks} {
    incr over
    puts "clock_fanout: FAIL [$net getName] drives $loads pins"
  }
}
if {$nets == 0} {
  puts "clock_fanout: FAIL no net reaches a clock pin"
  exit 1
}
foreach memory [get_cells -hierarchical *u_macro] {
  set name [get_full_name $memory]
  set net [[$block findITerm $name/A_CLK] getNet]
  set pins [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getName] : [continue]}}]
  puts "clock_fanout: $name clock net [$net getName], [llength $pins] pins: [lsort $pins]"
  if {[lsort $pins] ne [list $name/A_BIST_CLK $name/A_CLK]} {
    incr over
    puts "clock_fanout: FAIL $name's clock pins do not have a leaf of their own"
  }
}
puts "clock_fanout: $nets nets reach clock pins, at most $worst input pins ($worst_net); $over failures"
exit [expr {$over > 0}]
