proc clock_arrival {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 2 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "clock tree: no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc pin_location {iterm} {
  set found [$iterm getAvgXY]
  if {[lindex $found 0]} {
    return [lrange $found 1 2]
  }
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set scene_hold fast
estimate_parasitics -placement

# mean register arrival at the fast corner
set srams [lmap iterm $::sram_clock_pins {[$iterm getInst] getName}]
set register_count 0
set register_sum 0.0
# Spare flops stay off the running clock, so they have no arrival.
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name [$pin instance]]
  if {$name in $srams || [string match spare_* $name]} {
    continue
  }
  set register_sum [expr {$register_sum + [clock_arrival $pin $scene_hold]}]
  incr register_count
}
set register_mean [expr {$register_sum / $register_count}]

# tree nets of the clock's own polarity
# The walk goes from the clock port through the tree's buffers and
# inverters only, so that no candidate lies behind a clock gate.
set clock_port [$block findBTerm [get_name [get_property [lindex [all_clocks] 0] sources]]]
set candidates {}
set queue [list [list [$clock_port getNet] 0 {}]]
while {[llength $queue] > 0} {
  set queue [lassign $queue entry]
  lassign $entry net inversions driver
  if {$inversions % 2 == 0} {
    lappend candidates [list $net $driver]
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set master [[$load getInst] getMaster]
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName] -> kind]} {
      continue
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [list [$output getNet] [expr {$inversions + ($kind eq "INV" || $kind eq "CKINV")}] $output]
      }
    }
  }
}

# SRAM clock pins onto the tree
# Each SRAM takes the net nearest its clock pin among those that reach the
# fast corner at least CTS_SRAM_LEAD before the mean register. Hold into
# the SRAM is then met by the earlier clock, not by buffers on its inputs.
set lead $::env(CTS_SRAM_LEAD)
set sram_loads [dict create]
set arrivals {}
foreach candidate $candidates {
  lassign $candidate net driver
  if {$driver eq ""} {
    set arrival 0.0
  } else {
    set arrival [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] $scene_hold]
  }
  lappend arrivals $arrival
}

foreach iterm $::sram_clock_pins {
  lassign [pin_location $iterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach candidate $candidates arrival $arrivals {
    lassign $candidate net driver
    if {$arrival > $register_mean - $lead} {
      continue
    }
    if {$driver eq ""} {
      set place [list [[$clock_port getBBox] xMin] [[$clock_port getBBox] yMin]]
    } else {
      set place [pin_location $driver]
    }
    set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_arrival $arrival
    }
  }
  if {$best eq ""} {
    error "clock tree: no tree net reaches the fast corner $lead ps before the mean register"
  }
  $iterm connect $best
  dict lappend sram_loads $best [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts [format "clock tree: %s on %s, %.1f ps before the mean register at the fast corner, %.1f um away" \
    [[$iterm getInst] getName] [$best getName] [expr {$register_mean - $best_arrival}] [ord::dbu_to_microns $best_distance]]
}

# The SRAM pins on a tree net get a buffer of their own, so that the net,
# often the clock port's, sees one small input instead of their pins and
# wires.
dict for {net pins} $sram_loads {
  insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins $pins -buffer_name sram_clock_buffer -net_name sram_clock
}

# timing with the built tree
# The constraints are read again so that the port budgets count from the
# registers' mean arrival.
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
# Sizing keeps each cell's threshold voltage, as in placement, to hold the
# SLVT share.
set_dont_use $::env(DONT_USE_CELLS)
set_opt_config -keep_sizing_vt 1
if {[info exists ::env(REPAIR_FAILING_ONLY)]} {
  source $::env(LAYOUT_HOOKS)
  repair_failing_paths_only
}
repair_timing_helper

detailed_placement
check_placement
estimate_parasitics -placement

# clock tree reports
set report $::env(REPORTS_DIR)/4_cts_clock.txt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
set handle [open $report a]
foreach iterm $::sram_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  puts $handle [format "%s arrival slow %.1f fast %.1f" [get_full_name $pin] [clock_arrival $pin slow] [clock_arrival $pin fast]]
}
close $handle
