# repair on extracted wires
# Global-route estimates differ from extraction by a few picoseconds at the
# fast corner, where the many short hold paths sit. Setup and hold are
# therefore repaired once more on extracted parasitics, and the changed
# nets routed again. Sizing keeps each cell's threshold voltage. Hold
# repair mends only the ends that miss the margin, because it otherwise
# padded hundreds of ends that met it.
source $::env(LAYOUT_HOOKS)
source $::env(PROJECT_DIR)/flow/scripts/port_budgets.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_sizing_vt 1
repair_on_extraction $::env(ROUTE_SETUP_MARGIN) $::env(ROUTE_HOLD_MARGIN) 1

# wiring
# Opens left by the router fail the stage here rather than at sign-off.
set faults [wiring_faults]
if {$faults > 0} {
  error "routing: $faults wiring faults"
}
