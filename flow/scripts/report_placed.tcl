source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
if {[info exists ::env(PLACE_CLOCK_PLAN)] && $::env(PLACE_CLOCK_PLAN) ne ""} {
  source $::env(PLACE_CLOCK_PLAN)
}
estimate_parasitics -placement

# setup at the slow corner
set report $::env(REPORTS_DIR)/3_placed_timing.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew capacitance fanout} -digits 1 > $report
report_checks -path_delay max -scenes slow -group_path_count 500 -endpoint_path_count 1 \
  -format end -digits 1 > $::env(REPORTS_DIR)/3_placed_endpoints.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $::env(REPORTS_DIR)/3_placed_hold.txt

set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set handle [open $::env(REPORTS_DIR)/3_placed_summary.txt w]
puts $handle "design $::env(DESIGN_NAME)"
puts $handle "wns_ps [format %.1f $wns]"
puts $handle "tns_ps [format %.1f $tns]"

# cell mix by threshold voltage, without taps and macros
set counts [dict create L 0 R 0 SL 0]
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt] && ![string match TAPCELL* [$master getName]]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
puts $handle "cells $cells"
dict for {vt count} $counts {
  puts $handle "cells_$vt $count ([format %.1f [expr {100.0 * $count / $cells}]]%)"
}
puts $handle "area_um2 [format %.1f $area]"
close $handle
puts "placed timing: WNS [format %.1f $wns] ps, TNS [format %.1f $tns] ps"
