# repair on extracted wires
# Global-route estimates differ from extraction by a few picoseconds at the
# fast corner, where the many short hold paths sit. Setup and hold are
# therefore repaired once more on extracted parasitics, and the changed
# nets routed again. Sizing keeps each cell's threshold voltage. Hold
# repair mends only the ends that miss the margin, because it otherwise
# padded hundreds of ends that met it.
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_sizing_vt 1
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_vt_swap} -hold_args {-hold_missed_only} \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

# wiring
# Opens left by the router fail the stage here rather than at sign-off.
set faults [check_wiring]
if {$faults > 0} {
  error "routing: $faults wiring faults"
}
