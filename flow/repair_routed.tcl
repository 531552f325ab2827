source flow/settings.tcl
source flow/backend_settings.tcl
source $::env(ECO_HOOK)

read_corners
read_db $build_dir/eco/mlsd.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set report_dir $build_dir/repair_routed
set block [ord::get_db_block]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

puts "repair_routed: before repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators
eco_start_edits

# reset trees held
# The repair below sizes a net's driver down to the smallest that meets its slew and then buffers the routed wire
# behind it, where the wire is long. On the core reset's tree it turned buf_16 drivers into buf_1 with 30 buffers in
# series behind them, which added 3.6 ns to the recovery path into the register file (-0.396 ns after the repair,
# +3.206 ns before), and in the first self-test layout 22 such buffers cost the pilot memory's input flops 0.356 ns
# of recovery at sign-off. The reset trees, built at placement and timed since, are left as they are.
set held_resets {}
set held_reset_nets {}
foreach source [get_pins {u_rst_sync_core.stage2*/Q u_rst_sync_ring.stage2*/Q}] {
  set nets [list [$block findNet [get_full_name [get_nets -of_objects $source]]]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend held_reset_nets [$net getName]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [lsearch -exact $held_resets $inst] >= 0} {
        continue
      }
      if {![regexp {^sg13g2_(buf|inv|mux2)_} [[$inst getMaster] getName]]} {
        continue
      }
      lappend held_resets $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
}
set held_reset_names [lmap inst $held_resets {$inst getName}]
set_dont_touch [get_cells $held_reset_names]
set_dont_touch [get_nets $held_reset_nets]
puts "repair_routed: [llength $held_resets] cells and [llength $held_reset_nets] nets of the reset trees held"

# slew, capacitance and fanout on the routed wires
# The router can take a net far round a crowded place. At 6.25 ns one such net, 160 um from driver to load, was
# routed over 1.46 mm, and its 0.18 pF gave sign-off a slew of 2.67 ns against the 2.51 ns limit, while this
# extraction read it within the limit. Sign-off's slow corner takes the capacitance 12% higher, so the repair keeps
# a margin beyond that.
repair_design -slew_margin $routed_design_margin -cap_margin $routed_design_margin

# hold on the routed wires
# Placement's repair gives the west inputs no extra hold, because at 6.25 ns their 1.32 ns can't carry it. Every end
# that the routed extraction leaves under the margin is padded here, and only those, so that the ports get what the
# fast corner needs and no more.
eco_repair_hold $routed_hold_margin
unset_dont_touch [get_cells $held_reset_names]
unset_dont_touch [get_nets $held_reset_nets]

# new and changed cells placed and routed
set result [eco_place_and_route_edits [list -bottom_routing_layer $route_bottom_layer \
  -top_routing_layer $route_top_layer -output_drc $report_dir/route_drc.rpt]]
puts "repair_routed: placed and routed $result"
global_route -end_incremental
puts "repair_routed: [eco_wiring_faults] wiring faults"
puts "repair_routed: after repair"
report_worst_slack -min -digits 3
report_worst_slack -max -digits 3
report_check_types -max_slew -max_capacitance -violators
check_antennas -report_file $report_dir/antenna.rpt

write_db $report_dir/mlsd.odb
