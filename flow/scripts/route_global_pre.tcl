source $::env(PROJECT_DIR)/flow/scripts/port_budgets.tcl

# hold repair on global routes
# The stock repair after global routing also pads ends that already meet
# the hold margin. It put about 360 hold buffers on SRAM read nets with
# over 100 ps of hold slack, so here it repairs only the ends that miss.
source $::env(LAYOUT_HOOKS)
repair_missed_hold_only
if {[info exists ::env(REPAIR_FAILING_ONLY)]} {
  repair_failing_paths_only
}
