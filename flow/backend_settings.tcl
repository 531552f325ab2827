# corners
# Setup is repaired at the slow corner and hold at both. The SRAMs' fast views are characterised at -55 C, the
# cells' at -40 C, which is the closest pair the kit ships.
set fast_libs [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macro_cells {
  lappend fast_libs $platform/lib/${macro}_fast_1p32V_m55C.lib
}

proc read_corners {} {
  global slow_libs fast_libs
  define_corners slow fast
  foreach lib $slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $fast_libs {
    read_liberty -corner fast $lib
  }
}

# clock tree
# The kit's fanout limit of 8 holds on clock nets too, so a leaf drives eight sinks at most.
set clock_leaf_sinks 8
set clock_max_skew 0.15
set gated_max_skew 0.05
set clock_gate_cell sg13g2_slgcp_1
# Sign-off holds clock pins to 150 ps at the typical corner, about 0.7 of the slow corner's slew.
set clock_sink_slew 0.2
# Inner levels of the trees are sg13g2_buf_8 and the root sg13g2_buf_16. With buf_2 and buf_4 in the inner list, the
# small buffers behind the weak clock gates varied with their loads more than the builder foresaw, and cost 60 ps of
# skew.
set clock_buffers {sg13g2_buf_8}
set clock_root_buffer sg13g2_buf_16
set clock_mend_buffer sg13g2_buf_4
# Leaves drive eight clock pins of about 3 fF and their wire, 20 to 60 fF. The builder picks each leaf from this list
# by its load. By the kit's slow tables (0.1 ns input), buf_2 reaches 0.14 ns at 40 fF, buf_4 0.09 ns and buf_8
# 0.05 ns; the typical corner is about two thirds of that, against sign-off's 150 ps limit on clock pins.
set clock_leaf_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
# A gate's first buffer drives its bank's leaf buffers, one for each eight flops, or the flops themselves.
set gate_buffer_sizes {16 sg13g2_buf_2 40 sg13g2_buf_4}
set gate_buffer_largest sg13g2_buf_8

# A read takes 5.53 ns of the 6.25 ns cycle at the slow corner, which leaves the read registers' setup and the wire
# short by tens of picoseconds with the memories' clock at the registers' mean. Each memory's clock is tapped this
# much ahead of its read registers. Its inputs keep over 3 ns of setup, and the read data's earliest arrival at the
# fast corner is 1.9 ns after the clock, far beyond any hold need.
set memory_clock_offset 0.3
# each memory's two clock pins, a few microns from its leaf
set memory_clock_leaf_buffer sg13g2_buf_4

proc gate_buffer_cell {sinks} {
  global gate_buffer_sizes gate_buffer_largest
  foreach {most cell} $gate_buffer_sizes {
    if {$sinks <= $most} {
      return $cell
    }
  }
  return $gate_buffer_largest
}

# timing repair
set setup_margin 0.05
# Repair reads hold from placement wires, and routing moves the leaves of the clock tree against each other. With
# 0.08 ns, the worst path between registers read +0.063 ns in sign-off at the fast corner.
set hold_margin 0.08
# Macro inputs need about 1 ns of hold at the slow corner, and their delay chains lose most in extraction, so
# their endpoints get an extra 0.2 ns while hold is repaired. With 0.1 ns, sign-off's minimum-RC extraction left one
# decision-memory address pin 15 ps short at the fast corner on the frozen outline.
set macro_hold_margin 0.2
# Input delays count from one register near the mean clock arrival, while the first flop behind the input may hang
# on another branch of the tree, and routing moves the two apart. From repair to sign-off, scan_in[3] to its flop went
# from +0.134 to +0.022 ns at the fast corner, where no path between registers fell below +0.063 ns.
# The west inputs are left out, because at 6.25 ns their 1.32 ns of setup can't carry the extra delay. The routed
# hold repair pads them to what the fast corner needs.
set port_hold_inputs {m_axis_tready ring_in_* scan_in*}
set port_hold_margin 0.15

# routed repair
# Sign-off read hold about 0.02 ns below the router's extraction in release 1.1 (+0.057 against +0.074 ns).
set routed_hold_margin 0.05
# percent of the slew and capacitance limits kept in hand
set routed_design_margin 15

# global routing
set metal2_adjustment 0.65
set metal3_adjustment 0.5
set upper_adjustment 0.15
set antenna_cell sg13g2_antennanp
set antenna_ratio_margin 30

# decoupling
# Gate capacitance from the cells' devices, 2.84 um2 and 1.42 um2 of thin oxide at about 12 fF/um2.
set decap_cells {sg13g2_decap_8 0.034 sg13g2_decap_4 0.017}
set decap_target_pf 100.0

# detailed routing
set route_bottom_layer Metal1
set route_top_layer Metal5

# routed fixes
# The memories' outputs are held to 64 fF, which repair can't see behind their far lower Liberty limit. A buffer
# goes in from 50 fF by the guides' estimate, which read 11% over sign-off's slow corner on the longest output.
set memory_output_load 0.050
set memory_output_buffer sg13g2_buf_2

# fill, without decap cells, which break Metal1 spacing when placed after the wires
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Slack at each corner, electrical limits, area and the spread of the clocks, for the stage's reports and log.
proc report_stage {report_dir} {
  set summary [open $report_dir/summary.rpt w]
  foreach corner {slow fast} {
    foreach side {max min} {
      set slack [sta::worst_slack_scene [sta::find_scene $corner] $side]
      set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]
      puts $summary [format "%-4s %-3s worst %8.3f ns  total %10.3f ns" $corner $side \
        [sta::time_sta_ui $slack] [sta::time_sta_ui $tns]]
    }
  }
  close $summary
  report_design_area >> $report_dir/summary.rpt
  foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3 >> $report_dir/clocks.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
  report_checks -scenes slow -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 \
    > $report_dir/setup.rpt
  report_checks -scenes fast -path_delay min -group_path_count 20 -fields {fanout cap slew} -digits 3 \
    > $report_dir/hold.rpt
  puts [read [set channel [open $report_dir/summary.rpt]]][close $channel]
}
