# views of the flow platform, which sign-off reads too
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macro_cells {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef]
set slow_libs [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach macro $macro_cells {
  lappend cell_lefs $platform/lef/$macro.lef
  lappend slow_libs $platform/lib/${macro}_slow_1p08V_125C.lib
}

set build_dir $::env(FLOW_BUILD)
set flow_sdc flow/sdc/flow.sdc

# floorplan
set site CoreSite
set row_height 3.78
set site_width 0.48
set aspect_ratio 1.4
set target_utilisation 0.50
set die_margin 20.0
# Cell area of the routed design, fill and decap aside, which sizes the core for 50% with the memories. A routed
# layout of the lane floorplan held 4.1% more cell area than its placement (clock tree 2.9%, hold delay cells 1.0%),
# and placement with the synthesis margin holds 1,074,500 um2. With the memories' 378,550 um2 this gives a core of
# 2.99 mm2.
set placed_cell_area_um2 1118000.0
set macro_halo 10.0
set ram_channel 80.0
set regfile_density 0.60
# the register file's region is twice as tall as it is wide, so that both long sides face lanes
set regfile_aspect 0.5
set lane_density 0.60
# memory wrappers, each with its capture strip
set memory_wrappers {u_blk_ram0 u_blk_ram1 u_pilot_ram u_dec_ram0 u_dec_ram1}
set memory_capture_rows 3
# ring node and settings synchroniser
set ring_rows 40
set ring_density 0.40

# power grid
# The static drop lies in the Metal1 rails and their via stacks to TopMetal1, beside dense clock buffers: 0.45% on VDD
# and 0.55% on VSS at 86 mW, with or without the Metal5 straps, where sign-off measured 54 mW. The Metal5 straps tie
# the TopMetal1 straps together across the core, one of 1 um for each net in every TopMetal1 pitch, which takes 3.6%
# of the Metal5 tracks. Wider straps gain nothing, and beyond 2.6 um a strap centred on a row covers a rail and cuts
# its stacks.
set rail_width 0.44
set strap5_width 1.0
set strap5_pitch 75.6
set strap5_rows 2
set memory_strap_width 2.0
set memory_strap_pitch 30.0
set top_strap_width 4.0
set top_strap_pitch 75.6

# layers
set signal_layers Metal2-Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# placement
set place_density 0.60
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# scan
set scan_chains 8
set core_chains 7
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
