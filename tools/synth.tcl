# gatesyn tools/synth.tcl OUT_DIR LANES SDC RTL_FILES..
lassign $argv out_dir lanes sdc_file
set rtl_files [lrange $argv 3 end]
file mkdir $out_dir

set threads 8
if {[info exists env(SYNTH_THREADS)]} {
  set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# slow corner of the flow platform's views, cells first so that they set the units
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $platform/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# scan flops come in after the floorplan, delay cells with hold repair
set_dont_use {
  sg13g2_sdf* sg13g2_dlygate* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_dl* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Registers stay as written, for the register-level checks against the RTL. Those on which no output depends go
# too: kept, they would join scan chains that the equivalence check cannot pair with the RTL.
set_design_rules -same_polarity -drop_unread_last
set_register_policy keep
set_keep_registers

# The register file and the lanes are kept where they stand, so that their cells carry their names for the placement
# regions and the register file's area report. Other units are flattened: a kept unit holds every bit of its input
# ports, and registers that feed only unused bits would then stay and join the scan chains, where the equivalence
# check cannot pair them. A lane reads every bit of its inputs.
set_keep_hierarchy -in_place {pm_regfile acs_lane}

# Bits of unpacked arrays are named as sign-off's reader of the RTL names them, counted over the whole array. Named
# by element, none of the 2,156 register bits of two-dimensional arrays found a partner in sign-off's comparison of
# the routed netlist with the RTL once the quality registers were folded in, which release 1.1's RTL had passed.
read_rtl -top mlsd -arrays bits -parameter LANES=$lanes {*}$rtl_files
# The constraints read the clock period from design.json in the project's root. The reader turns a failing command
# into a warning, so a missing clock stops the run here.
read_sdc -read_dir /opt/signoff -read_dir [pwd] $sdc_file
if {[llength [get_clocks -quiet clk]] == 0} {
  error "synth: the constraints define no clock clk"
}

# Synthesis aims 1 ns inside the functional constraints' 0.22 ns of setup uncertainty, because placement and repair
# add wire to every path. Over five placements the worst slack rose by 0.14 ns on average, for 1% more cell area.
set synthesis_margin 1.0
set_clock_uncertainty -setup [expr {0.22 + $synthesis_margin}] [get_clocks clk]

# clock gates are instantiated in their wrapper and must survive even where their enable is constant
set_dont_touch [get_cells -hierarchical *u_cell]

synthesize -stages $out_dir/stages
report_results > $out_dir/results.rpt
report_estimate > $out_dir/estimate.rpt
report_cell_usage > $out_dir/cells_by_unit.rpt
report_cell_usage -flat > $out_dir/cells.rpt
write_netlist -flat -paths $out_dir/mlsd.v
