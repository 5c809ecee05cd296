# repair on extracted wires
# As in the partition. The repair stands aside while the route is far
# from closing.
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_sizing_vt 1
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -repair_args {-skip_vt_swap} \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

# wiring
# The top's route does not close yet in the strip under the banks. Its
# wiring faults are counted here and the routed database is kept, so that
# sign-off measures the whole layout.
set faults [check_wiring]
puts "routing: $faults wiring faults"
