# the layout tool's own repair and checks, for the flow's hooks

# nets of ports under case analysis, which the stock repair leaves alone
proc repair_case_port_nets {} {
  repair_design -case_ports
}

# repair on extracted wires, hold only at the ends that miss its margin;
# with keep_vt, sizing keeps each cell's threshold voltage
proc repair_on_extraction {setup_margin hold_margin {keep_vt 0}} {
  set options [list -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_args {-hold_missed_only} \
    -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]]
  if {$keep_vt} {
    lappend options -repair_args {-skip_vt_swap}
  }
  repair_routed_timing {*}$options
}

# hold alone on extracted wires, setup and limits left as they are
proc repair_hold_on_extraction {hold_margin} {
  repair_routed_timing -setup_margin -1 -hold_margin $hold_margin -skip_design \
    -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -hold_args {-hold_missed_only} \
    -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
}

# the stock repair of the global-route stage, hold only at the ends that miss
proc repair_missed_hold_only {} {
  rename ::repair_timing_helper ::stock_repair_timing_helper
  proc ::repair_timing_helper {args} {
    stock_repair_timing_helper -hold_missed_only {*}$args
  }
}

# the stock repair, setup changed only on failing paths, a few cells at a
# time, rather than sizing every cell for slack and area
proc repair_failing_paths_only {} {
  rename ::repair_timing_helper ::broad_repair_timing_helper
  proc ::repair_timing_helper {args} {
    broad_repair_timing_helper -few_cells {*}$args
  }
}

# open or dangling wiring
proc wiring_faults {} {
  check_wiring
}
