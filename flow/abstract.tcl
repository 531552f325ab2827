source flow/settings.tcl
source flow/backend_settings.tcl

foreach lib $slow_libs {
  read_liberty $lib
}
read_db $build_dir/final/mlsd.odb
set view_dir $build_dir/views

# abstract
write_abstract_lef -bloat_occupied_layers $view_dir/mlsd.lef

# netlists, with every cell and its supplies, and without the cells that carry no logic
set physical_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    lappend physical_cells [$master getName]
  }
}
set physical_cells [lsort -unique [concat $physical_cells $fill_cells [dict keys $decap_cells] $antenna_cell]]
puts "abstract: netlist without $physical_cells"
write_verilog -include_pwr_gnd $view_dir/mlsd_physical.v
write_verilog -remove_cells $physical_cells $view_dir/mlsd.v

# Parasitics, extracted once with the kit's nominal rules. The maximum and minimum RC corners take the capacitance
# times 1.12 and 0.88, as sign-off does for this kit, through the SPEF's capacitance unit.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view_dir/mlsd_typ.spef

proc write_scaled_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  set scaled 0
  while {[gets $input line] >= 0} {
    if {[regexp {^\*C_UNIT (\S+) (\S+)$} $line -> value unit]} {
      puts $output "*C_UNIT [format %.6g [expr {$value * $scale}]] $unit"
      set scaled 1
      break
    }
    puts $output $line
  }
  fcopy $input $output
  close $input
  close $output
  if {!$scaled} {
    error "abstract: no *C_UNIT line in $source"
  }
}

write_scaled_spef $view_dir/mlsd_typ.spef $view_dir/mlsd_slow.spef 1.12
write_scaled_spef $view_dir/mlsd_typ.spef $view_dir/mlsd_fast.spef 0.88
