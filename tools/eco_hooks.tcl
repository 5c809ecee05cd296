# the layout tool's incremental commands, for flow/scripts/eco_stage.tcl

# opens the incremental session before the patch
proc eco_session_open {} {
  follow_edits
}

# places the changed cells and routes the changed nets, detailed routing and extraction included
proc eco_session_route {route_args extract_args} {
  return [follow_edits -detailed -route_args $route_args -extract_args $extract_args]
}

# hold repair on extracted wires, giving no setup slack away and leaving limits alone
proc eco_repair_hold {hold_margin route_args extract_args} {
  repair_routed_timing -setup_margin -1 -hold_margin $hold_margin -skip_design \
    -extract_args $extract_args -hold_args {-hold_missed_only} -route_args $route_args
}
