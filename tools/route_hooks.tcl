# the layout tool's own routed repair and wiring check, for the routing hooks

# repair on extracted wires, hold only at the ends that miss its margin
proc repair_on_extraction {setup_margin hold_margin args} {
  repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_args {-hold_missed_only} \
    -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)] {*}$args
}

# the stock repair of the global-route stage, hold only at the ends that miss
proc repair_missed_hold_only {} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    stock_repair_timing_helper -hold_missed_only {*}$args
  }
}

# open or dangling wiring
proc wiring_faults {} {
  check_wiring
}
