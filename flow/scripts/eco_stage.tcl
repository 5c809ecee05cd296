# functional ECO on a routed database
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ECO_HOOKS)
load_design 6_0_release.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set extract_args [list -ext_model_file $::env(RCX_RULES)]
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]

# release cells
# Every placed cell of the release but the fillers is locked, so that
# only the patch's cells and those that repair adds are placed, and
# fillers give way where they need room.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match FILLER* [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "eco: [llength $held] cells of the release locked"

# patch
eco_session_open
set ::eco_cells {}
set ::eco_nets {}
source $::env(PROJECT_DIR)/flow/scripts/eco_patch.tcl
source $::env(ECO_PATCH_TCL)
puts "eco: [llength $::eco_cells] cells added, [llength [lsort -unique $::eco_nets]] nets changed"
set routed [eco_session_route $route_args $extract_args]
puts "eco: patch placed and routed: $routed"

# threshold voltages on the patched paths
# The patch lengthens paths that ended with little slack. Cells on the
# paths through the patch that miss the margin take SLVT, whose cells have the same
# outline and pins, so that every place and wire stays. The clock tree's
# cells and sinks stay as they are.
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
set clock_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    foreach iterm [$net getITerms] {
      lappend clock_cells [$iterm getInst]
    }
  }
}
set clock_cells [lsort -unique $clock_cells]
foreach inst $clock_cells {
  $inst setDoNotTouch 1
}
proc eco_faster_vt {through margin rounds} {
  set swapped 0
  for {set round 0} {$round < $rounds} {incr round} {
    set paths [find_timing_paths -through $through -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $margin]
    set cells {}
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        if {[llength $cell] == 1} {
          lappend cells $cell
        }
      }
    }
    set changed 0
    foreach cell [lsort -unique $cells] {
      set master [get_property $cell ref_name]
      if {[[ord::get_db_block] findInst [get_property $cell full_name]] eq "NULL"} {
        continue
      }
      set inst [[ord::get_db_block] findInst [get_property $cell full_name]]
      if {[$inst isDoNotTouch] || [regexp {^(SDF|DFF|ICG|TAPCELL|fakeram)} $master]
          || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> base]} {
        continue
      }
      if {[replace_cell $cell ${base}SL]} {
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    incr swapped $changed
  }
  return $swapped
}

set patch_outputs [get_pins -of_objects [get_cells $::eco_cells] -filter "direction == output"]
set swapped [eco_faster_vt $patch_outputs $::env(ECO_SETUP_MARGIN) 8]
puts "eco: $swapped cells on the patched paths take SLVT"
report_worst_slack -max -digits 1
report_checks -through $patch_outputs -path_delay max -group_path_count 4 -digits 1 \
  > $::env(REPORTS_DIR)/6_0_eco_patch_setup.txt
report_checks -through $patch_outputs -path_delay min -group_path_count 4 -digits 1 \
  > $::env(REPORTS_DIR)/6_0_eco_patch_hold.txt

# hold
# Repair after the patch mends hold and gives no setup slack away. Paths
# that do not pass the patch keep 1.0's cells, which sign-off passed.
eco_repair_hold $::env(ECO_HOLD_MARGIN) $route_args $extract_args
if {[info exists ::env(ECO_SCAN_MODE_HOLD)] && $::env(ECO_SCAN_MODE_HOLD)} {
  set_case_analysis 1 [get_ports scan_mode]
  eco_repair_hold $::env(ECO_HOLD_MARGIN) $route_args $extract_args
  set_case_analysis 0 [get_ports scan_mode]
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# release cells placed again
foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst $clock_cells {
  $inst setDoNotTouch 0
}

# fillers and wiring
filler_placement $::env(FILL_CELLS)
check_placement
set faults [check_wiring]
if {$faults > 0} {
  error "eco: $faults wiring faults"
}
write_db $::env(RESULTS_DIR)/6_1_fill.odb
