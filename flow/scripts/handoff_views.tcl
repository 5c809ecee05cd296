# CORNERS names exactly one corner in each session of this script.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

# The model is timed on the built tree and sign-off's extraction of the corner, without driving
# cells, which write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
set design $::env(DESIGN_NAME)
write_timing_model -scene $corner $::env(HANDOFF_DIR)/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/$design.lef
}
