# repair on extracted wires
# As in the partition, except that a cell on a failing path may take a
# faster threshold voltage (flow/aspp/backend.mk).
source $::env(LAYOUT_HOOKS)
source $::env(PROJECT_DIR)/flow/scripts/port_budgets.tcl
set_dont_use $::env(DONT_USE_CELLS)
repair_on_extraction $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN)

# hold in scan mode
# The constraints hold scan_mode low, so the paths that scan mode opens
# past the reset synchronisers are repaired for hold once more with it
# raised; hold does not depend on the period, and setup is left alone.
# At sign-off the shift mode found ctl_rst_n to
# u_reset_ctrl.ctl_logic_rst_n 26.7 ps short (run 049).
set_case_analysis 1 [get_ports scan_mode]
repair_hold_on_extraction $::env(ROUTE_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_mode]

source $::env(PROJECT_DIR)/flow/scripts/route_slew_eco.tcl
source $::env(PROJECT_DIR)/flow/aspp/route_clock_eco.tcl

# repair after the clock ECO
# A moved clock pin or gate shifts setup and hold on the moved registers'
# paths, so timing is repaired on extracted wires once more.
if {$total > 0} {
  repair_on_extraction $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN)
}

# wiring
# Opens left by the router fail the stage here rather than at sign-off.
set faults [wiring_faults]
if {$faults > 0} {
  error "routing: $faults wiring faults"
}
