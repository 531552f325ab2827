source flow/settings.tcl
source flow/backend_settings.tcl

set handoff $::env(VIEWS_HANDOFF)
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)

# the block as the top sees it, from its abstract and its model
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $handoff/mlsd.lef
foreach lib [dict get [dict create slow $slow_libs fast $fast_libs] $corner] {
  read_liberty $lib
}
read_liberty $handoff/mlsd_${mode}_$corner.lib
read_verilog $::env(VIEWS_WRAPPER)
link_design mlsd_top
read_sdc $::env(VIEWS_SDC)

set table [open $::env(VIEWS_TABLE) w]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  puts $table [format "port\ttop\t%s\t%s\t%s\t%s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $table
