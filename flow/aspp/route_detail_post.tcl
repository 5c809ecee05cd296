# repair on extracted wires
# As in the partition, except that a cell on a failing path may take a
# faster threshold voltage (flow/aspp/backend.mk).
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
repair_routed_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_args {-hold_missed_only} \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

# hold in scan mode
# The constraints hold scan_mode low, so the paths that scan mode opens
# past the reset synchronisers are repaired for hold once more with it
# raised; hold does not depend on the period, and setup is left alone.
# At sign-off the shift mode found ctl_rst_n to
# u_reset_ctrl.ctl_logic_rst_n 26.7 ps short (run 049).
set_case_analysis 1 [get_ports scan_mode]
repair_routed_timing -setup_margin -1 -hold_margin $::env(ROUTE_HOLD_MARGIN) -skip_design \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] \
  -hold_args {-hold_missed_only} \
  -route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
set_case_analysis 0 [get_ports scan_mode]

# wiring
# Opens left by the router fail the stage here rather than at sign-off.
set faults [check_wiring]
if {$faults > 0} {
  error "routing: $faults wiring faults"
}
