# repair on extracted wires
# As in the partition, except that a cell on a failing path may take a
# faster threshold voltage (flow/aspp/backend.mk).
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_args {-hold_missed_only} \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

# wiring
# Opens left by the router fail the stage here rather than at sign-off.
set faults [check_wiring]
if {$faults > 0} {
  error "routing: $faults wiring faults"
}
