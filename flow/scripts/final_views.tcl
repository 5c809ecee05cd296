# CORNERS names exactly one corner in each session of this script.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# The views are timed on the built tree and its extracted wires, without
# driving cells, which write_timing_model would count into every arc.
# TIMING_MODEL makes the constraints leave them out.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set corner [lindex $::env(CORNERS) 0]
write_timing_model -scene $corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib

# mean register clock arrival behind the clock pin
# The view gives only the earliest and latest register. The top's tree
# needs the mean, so that the partition's registers meet its own. The
# spare flops are off the running clock and are left out.
set count 0
set sum 0.0
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro] || [get_property $inst is_memory] || [string match spare_* [get_full_name $inst]]} {
    continue
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 2 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "final_views: no rising clock arrival at [get_full_name $pin]"
  }
  set sum [expr {$sum + ($early + $late) / 2.0}]
  incr count
}
if {$count == 0} {
  error "final_views: no registers"
}
set handle [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_${corner}_clock.txt w]
puts $handle [format "mean_register_arrival %.2f registers %d" [expr {$sum / $count}] $count]
close $handle
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}

# The view's check arcs carry the constraints' derates, and its delay arcs are written without
# them. A second view with no derates at all, beside it, lets the hand-off check see that each arc
# carries them once (scripts/model_arcs.py).
file mkdir $::env(VIEWS_DIR)/plain
unset_timing_derate
write_timing_model -scene $corner $::env(VIEWS_DIR)/plain/$::env(DESIGN_NAME)_$corner.lib
