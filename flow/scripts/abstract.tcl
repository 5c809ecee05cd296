# One corner a session: the flow gives this script CORNERS with one name.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb

# The views are timed without driving cells, which write_timing_model would
# count into every arc. TIMING_MODEL makes the constraints leave them out.
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner [lindex $::env(CORNERS) 0]
set output $::env(ABSTRACT_OUTPUT)
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $output/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$::env(DESIGN_NAME).lef
}
