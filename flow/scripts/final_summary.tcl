# timing and cell mix of one saved stage
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(SUMMARY_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# parasitics
# The clock-tree stage is estimated from the placement, the global routes
# from their guides, and routed stages are extracted. The timer takes an
# extraction only through SPEF, which is read for each corner.
set spef $::env(RESULTS_DIR)/$stage.spef
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} elseif {[string match 5_* $stage]} {
  set spef $::env(REPORTS_DIR)/$stage.spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
} elseif {![file exists $spef]} {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
if {[file exists $spef]} {
  foreach scene {slow fast} {
    read_spef -corner $scene $spef
  }
}

# setup at the slow corner, hold at the fast one
report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/${stage}_setup.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $::env(REPORTS_DIR)/${stage}_hold.txt
report_checks -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 -format end -digits 1 \
  > $::env(REPORTS_DIR)/${stage}_endpoints.txt
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]

# cells by threshold voltage, and hold buffers by area
# Taps, fillers and macros are left out of both counts.
set counts [dict create L 0 R 0 SL 0]
set area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    continue
  }
  dict incr counts $vt
  set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set area [expr {$area + $cell_area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $cell_area}]
    incr hold_count
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]

set handle [open $::env(REPORTS_DIR)/${stage}_summary.txt w]
puts $handle "stage $stage"
puts $handle [format "setup_wns_ps %.1f" $setup_wns]
puts $handle [format "setup_tns_ps %.1f" $setup_tns]
puts $handle [format "hold_wns_ps %.1f" $hold_wns]
puts $handle [format "hold_tns_ps %.1f" $hold_tns]
puts $handle "cells $cells"
dict for {vt count} $counts {
  puts $handle [format "cells_%s %d (%.1f%%)" $vt $count [expr {100.0 * $count / $cells}]]
}
puts $handle [format "area_um2 %.1f" $area]
puts $handle [format "hold_buffers %d, %.1f um2 (%.1f%% of cell area)" $hold_count $hold_area [expr {100.0 * $hold_area / $area}]]
close $handle
puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps, %d cells" $stage $setup_wns $setup_tns $hold_wns $cells]
