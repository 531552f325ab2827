# laypnr's own commands for the ECO stages, sourced by eco/netlist.tcl, eco/route.tcl, eco/repair.tcl and
# eco/final.tcl

# follow_edits tracks the edits that follow its first call: it takes out the fill cells, and the decap cells unless
# they are dont_touch, places the cells that changed into free sites near where they stand and routes their nets
# globally; global_route -end_incremental ends the session.
proc eco_start_edits {} {
  follow_edits
}

proc eco_place_edits {} {
  return [follow_edits]
}

proc eco_place_and_route_edits {route_args} {
  return [follow_edits -detailed -route_args $route_args]
}

# Repairs that leave every placed cell where it stands and do not place the design again.
proc eco_repair_new_logic {setup_margin} {
  repair_design
  repair_timing -setup -setup_margin $setup_margin -skip_placing_again -verbose
}

proc eco_repair_setup {setup_margin} {
  repair_timing -setup -setup_margin $setup_margin -skip_placing_again -skip_cell_moves -verbose
}

# Only ends that miss the margin are padded, so paths of the release that meet it get no new cells.
proc eco_repair_hold {hold_margin} {
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves -skip_placing_again -verbose
}

# opens, dead ends and rings of the wiring
proc eco_wiring_faults {} {
  return [check_wiring]
}
