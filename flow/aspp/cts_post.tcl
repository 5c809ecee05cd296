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

# mean of the top's own registers, without the SRAMs, partitions and spares
# The spare flops stay off the running clock, so they have no arrival.
proc register_mean {scene} {
  set count 0
  set sum 0.0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory] || [string match spare_* [get_full_name $inst]]} {
      continue
    }
    set sum [expr {$sum + [clock_arrival $pin $scene]}]
    incr count
  }
  expr {$sum / $count}
}

set block [ord::get_db_block]
estimate_parasitics -placement
set mean_fast [register_mean fast]

# tree nets of the clock's own polarity
# The walk goes from the clock port through the tree's buffers and
# inverters only, so that no candidate lies behind the control clock gate.
set clock_port [$block findBTerm [get_name [get_property [get_clocks core_clk] sources]]]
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

set arrivals {}
foreach candidate $candidates {
  lassign $candidate net driver
  if {$driver eq ""} {
    lappend arrivals 0.0
  } else {
    lappend arrivals [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] fast]
  }
}

# SRAM clock pins onto the tree
# Each SRAM takes a tree net that the fast corner reaches at least
# CTS_SRAM_LEAD before the mean register, so that hold into the SRAM is
# met by the earlier clock and not by buffers on its inputs. Among those
# nets it takes the one whose arrival is nearest a target 45 ps earlier
# still, for its own buffer and wire, at a cost of 0.5 ps a micron of
# distance. The nearest net alone put four banks on a leaf net 71 ps
# early, which the buffer and 60 um of wire used up, and two on the root,
# 238 ps early, which cost their inputs that much setup.
# A master may take a lead of its own from CTS_SRAM_LEAD_master.
proc sram_lead {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[info exists ::env(CTS_SRAM_LEAD_$master)]} {
    return $::env(CTS_SRAM_LEAD_$master)
  }
  return $::env(CTS_SRAM_LEAD)
}

set sram_loads [dict create]
foreach iterm $::sram_clock_pins {
  lassign [pin_location $iterm] pin_x pin_y
  set lead [sram_lead $iterm]
  set target [expr {$mean_fast - $lead - 45.0}]
  set best ""
  foreach candidate $candidates arrival $arrivals {
    lassign $candidate net driver
    if {$arrival > $mean_fast - $lead} {
      continue
    }
    if {$driver eq ""} {
      set place [list [[$clock_port getBBox] xMin] [[$clock_port getBBox] yMin]]
    } else {
      set place [pin_location $driver]
    }
    set distance [expr {abs([lindex $place 0] - $pin_x) + abs([lindex $place 1] - $pin_y)}]
    set cost [expr {abs($arrival - $target) + 0.5 * [ord::dbu_to_microns $distance]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $net
      set best_cost $cost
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
    [[$iterm getInst] getName] [$best getName] [expr {$mean_fast - $best_arrival}] [ord::dbu_to_microns $best_distance]]
}

# Each SRAM clock pin gets a buffer of its own, so that the tree net sees
# one small input instead of the pin and its wire. One buffer for all the
# SRAMs on a tree net drove seven banks over 67 um in one placement, and
# reached them 200 ps late.
dict for {net pins} $sram_loads {
  foreach pin $pins {
    insert_buffer -buffer_cell $::env(CTS_SRAM_BUFFER) -load_pins $pin -buffer_name sram_clock_buffer -net_name sram_clock
  }
}


# An SRAM far from the early tree nets, such as the lowest bank pairs of
# the east column, can still arrive late through its buffer's wire. Its
# buffer then tries the twelve nets nearest in cost that arrive earlier by
# what it lacks, and stays on the one that brings the SRAM closest to its
# lead, or where it was. Chosen by the drivers' arrivals alone, the move
# made the column's banks later still (run 046). The four nearest alone
# left the lowest east pair 30 to 36 ps late after 22 scan_mode buffers had
# moved the placement a little (run 103).
estimate_parasitics -placement
# A moved buffer loads the net that it joins and can make an SRAM moved
# before it late again (the pool SRAM by 21 ps in run 115), so the
# moves are repeated against the mean of the moment until a round moves
# nothing, three rounds at most.
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  set mean_fast [register_mean fast]
  foreach iterm $::sram_clock_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set lead [sram_lead $iterm]
    set lack [expr {[clock_arrival $pin fast] - ($mean_fast - $lead)}]
    if {$lack <= 0} {
      continue
    }
    set buffer_input ""
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        foreach input [[$load getInst] getITerms] {
          if {[$input isInputSignal]} {
            set buffer_input $input
          }
        }
      }
    }
    if {$buffer_input eq ""} {
      continue
    }
    set present [$buffer_input getNet]
    set present_arrival [clock_arrival [get_pins [[$buffer_input getInst] getName]/[[$buffer_input getMTerm] getName]] fast]
    set wanted [expr {$present_arrival - $lack - 5.0}]
    lassign [pin_location $buffer_input] pin_x pin_y
    set ranked {}
    foreach candidate $candidates arrival $arrivals {
      lassign $candidate net driver
      if {$arrival > $wanted || $driver eq "" || $net eq $present} {
        continue
      }
      lassign [pin_location $driver] driver_x driver_y
      lappend ranked [list [expr {abs($arrival - $wanted) + 0.5 * [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]}] $net]
    }
    set best $present
    set best_lack $lack
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 11] {
      set net [lindex $entry 1]
      $buffer_input connect $net
      estimate_parasitics -placement
      set tried [expr {[clock_arrival $pin fast] - ($mean_fast - $lead)}]
      if {abs($tried) < abs($best_lack)} {
        set best $net
        set best_lack $tried
      }
    }
    if {$best ne $present} {
      incr moved
    }
    $buffer_input connect $best
    estimate_parasitics -placement
    puts [format "clock tree: round %d, %s %.1f ps late, its buffer on %s, now %.1f ps late" $round [get_full_name $pin] $lack [$best getName] $best_lack]
  }
  if {$moved == 0} {
    break
  }
}

# partitions' registers at the top's mean
# The tree balances each partition's clock pin against the latest register
# of its view, so the partitions' registers came 61 ps before the top's at
# the slow corner (run 105). A flat analysis counts the port budgets from
# the mean of every register, which then lay 42 ps before the top's port
# registers, and their inputs missed hold by up to 24 ps. Each partition
# pin gets buffers ahead of it until the mean of its registers, which the
# partition's views record, comes within half a buffer of the top's.
set handle [open $::env(CTS_PARTITION_CLOCK)]
set record [read $handle]
close $handle
if {![regexp {mean_register_arrival ([0-9.]+)} $record -> partition_mean]} {
  error "clock tree: no mean register arrival in $::env(CTS_PARTITION_CLOCK)"
}
set mean_slow [register_mean slow]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_PARTITION_MASTER)} {
    continue
  }
  set pin [get_pins [$inst getName]/core_clk]
  set lack [expr {$mean_slow - [clock_arrival $pin slow] - $partition_mean}]
  set first $lack
  set step 20.0
  set added 0
  while {$lack > $step / 2.0 && $added < 6} {
    insert_buffer -buffer_cell $::env(CTS_PARTITION_BUFFER) -load_pins $pin -buffer_name partition_clock_delay -net_name partition_clock
    estimate_parasitics -placement
    set now [expr {$mean_slow - [clock_arrival $pin slow] - $partition_mean}]
    set step [expr {max($lack - $now, 5.0)}]
    set lack $now
    incr added
  }
  puts [format "clock tree: %s registers %.1f ps before the top's mean at the slow corner, %d buffers ahead of its pin, now %.1f" \
    [$inst getName] $first $added $lack]
}

# late port registers
# Sign-off holds each port register within 5% of the period of the mean
# register. Registers at the foot of the east column stand up to 300 um
# from the clock pin, and a tap word of the crossbar came 47 ps after the
# top's mean at the slow corner (run 119), a result queue register 50 ps
# (run 127). Port registers are those that a top port or a
# partition pin reaches through buffers and inverters alone. The buffer
# or clock gate above a group of them whose mean comes more than
# CTS_LATE_GROUP after the top's mean takes a buffer of its own, moved to
# the earlier tree net, among the twelve nearest in cost, that brings
# them nearest the mean. Moving every late gate instead, 20 of them, made
# the SRAMs late and the top's mean 11 ps later (run 120), and a gate
# moved bare onto a trunk net made it 13 ps later (run 121).
proc is_register {inst} {
  [$inst getMaster] isSequential
}
proc is_repeater {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}
set port_registers [dict create]
set starts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
    lappend starts [$bterm getNet]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_PARTITION_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend starts [$iterm getNet]
    }
  }
}
foreach start $starts {
  set queue [list [list $start 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] getName] eq $::env(CTS_PARTITION_MASTER)} {
        continue
      }
      if {[is_register $inst]} {
        dict set port_registers [$inst getName] 1
      } elseif {[is_repeater $inst] && $depth < 8} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend queue [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
}
puts "clock tree: [dict size $port_registers] port registers"
# Sign-off sets a port register's late arrival against the mean, so the
# groups are judged by their late arrivals.
proc group_late {pins mean} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "clock tree: no rising clock arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + $late}]
  }
  expr {$sum / [llength $pins] - $mean}
}

set mean_slow [register_mean slow]
set slow_arrivals {}
foreach candidate $candidates {
  lassign $candidate net driver
  if {$driver eq ""} {
    lappend slow_arrivals 0.0
  } else {
    lappend slow_arrivals [clock_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] slow]
  }
}
set candidate_nets [lmap candidate $candidates {lindex $candidate 0}]
set late_groups [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro] || [get_property $inst is_memory] || [string match spare_* [get_full_name $inst]]} {
    continue
  }
  dict lappend late_groups [get_full_name [get_nets -of_objects $pin]] $pin
}
# Each group is traced up through buffers and clock gates to the cell
# whose clock input lies on a tree net of the clock's own polarity, and
# the groups behind one such input are judged and moved together.
set branches [dict create]
set inputs [dict create]
dict for {net_name pins} $late_groups {
  set net [$block findNet $net_name]
  set clock_input ""
  for {set step 0} {$step < 12 && $clock_input eq ""} {incr step} {
    set driver_inst ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver_inst [$iterm getInst]
      }
    }
    if {$driver_inst eq ""} {
      break
    }
    set next ""
    foreach input [$driver_inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL" || [[$input getNet] getSigType] ne "CLOCK"} {
        continue
      }
      if {[$input getNet] in $candidate_nets} {
        set clock_input $input
      } else {
        set next [$input getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  if {$clock_input eq ""} {
    continue
  }
  set key [$clock_input getId]
  dict set inputs $key $clock_input
  dict lappend branches $key {*}$pins
}
set moved_groups 0
dict for {key pins} $branches {
  set clock_input [dict get $inputs $key]
  set all_pins $pins
  set pins {}
  foreach pin $all_pins {
    if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    continue
  }
  set late [group_late $pins $mean_slow]
  if {$late <= $::env(CTS_LATE_GROUP)} {
    continue
  }
  # The gate takes a buffer of its own, so that the tree net it moves to
  # sees one small input: moved bare onto a trunk net, it made the top's
  # mean 13 ps later (run 121).
  set gate_pin [get_pins [[$clock_input getInst] getName]/[[$clock_input getMTerm] getName]]
  insert_buffer -buffer_cell $::env(CTS_LATE_BUFFER) -load_pins $gate_pin -buffer_name tap_clock_buffer -net_name tap_clock
  estimate_parasitics -placement
  set clock_input ""
  foreach iterm [[[[$block findInst [get_full_name [get_property $gate_pin instance]]] findITerm [get_property $gate_pin lib_pin_name]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal]} {
          set clock_input $input
        }
      }
    }
  }
  set late [group_late $pins $mean_slow]
  set present [$clock_input getNet]
  set input_pin [get_pins [[$clock_input getInst] getName]/[[$clock_input getMTerm] getName]]
  set wanted [expr {[clock_arrival $input_pin slow] - $late}]
  lassign [pin_location $clock_input] pin_x pin_y
  set ranked {}
  foreach candidate $candidates arrival $slow_arrivals {
    lassign $candidate net driver
    if {$arrival > $wanted + $late / 2.0 || $driver eq "" || $net eq $present} {
      continue
    }
    lassign [pin_location $driver] driver_x driver_y
    lappend ranked [list [expr {abs($arrival - $wanted) + 0.5 * [ord::dbu_to_microns [expr {abs($driver_x - $pin_x) + abs($driver_y - $pin_y)}]]}] $net]
  }
  set best $present
  set best_late $late
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 11] {
    $clock_input connect [lindex $entry 1]
    estimate_parasitics -placement
    set tried [group_late $pins $mean_slow]
    if {abs($tried) < abs($best_late)} {
      set best [lindex $entry 1]
      set best_late $tried
    }
  }
  $clock_input connect $best
  estimate_parasitics -placement
  if {$best ne $present} {
    incr moved_groups
  }
  puts [format "clock tree: %d port registers behind %s %.1f ps after the mean at the slow corner, its clock on %s, now %.1f" \
    [llength $pins] [[$clock_input getInst] getName] $late [$best getName] $best_late]
}
puts "clock tree: $moved_groups groups of late port registers moved"

# early register groups
# Registers behind a clock gate with no buffer under it, such as the
# one-bit last slices of the input queues, came up to 50 ps before the
# mean (run 105), past the 5% of the period that sign-off allows port
# registers. A tree net whose registers come more than CTS_EARLY_GROUP
# before the top's mean at the slow corner gets a buffer in front of them.
set mean_slow [register_mean slow]
set groups [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set inst [get_property $pin instance]
  if {[get_property $inst is_macro] || [get_property $inst is_memory] || [string match spare_* [get_full_name $inst]]} {
    continue
  }
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
}
set delayed 0
dict for {net pins} $groups {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin slow]}]
  }
  set early [expr {$mean_slow - $sum / [llength $pins]}]
  # Sign-off sets a port register's early arrival against the mean, and
  # a weight distributor register 52.7 ps early by it, 20 ps less on the
  # mean of its arrivals, missed the port skew (run 129).
  set port_sum 0.0
  set port_count 0
  foreach pin $pins {
    if {[dict exists $port_registers [get_full_name [get_property $pin instance]]]} {
      with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
      if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> first last]} {
        error "clock tree: no rising clock arrival at [get_full_name $pin]"
      }
      set port_sum [expr {$port_sum + $first}]
      incr port_count
    }
  }
  set port_early [expr {$port_count > 0 ? $mean_slow - $port_sum / $port_count : 0.0}]
  if {$early <= $::env(CTS_EARLY_GROUP) && $port_early <= $::env(CTS_EARLY_PORT_GROUP)} {
    continue
  }
  insert_buffer -buffer_cell $::env(CTS_GROUP_BUFFER) -load_pins $pins -buffer_name group_clock_delay -net_name group_clock
  incr delayed
  puts [format "clock tree: %d registers on %s %.1f ps before the mean at the slow corner, buffered" [llength $pins] $net $early]
}
estimate_parasitics -placement
puts "clock tree: $delayed register groups buffered"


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
repair_timing_helper

detailed_placement
check_placement
estimate_parasitics -placement

# clock tree reports
# A partition's registers see its clock pin's arrival plus their mean
# arrival behind the pin, and the latest of them the insertion delay of
# its slow timing view (max_clock_tree_path at the sharpest edge), which
# the report sets against the top's own mean register.
set handle [open $::env(CTS_PARTITION_VIEW)]
set view [read $handle]
close $handle
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $view -> insertion]} {
  error "clock tree: no max_clock_tree_path in $::env(CTS_PARTITION_VIEW)"
}
set report $::env(REPORTS_DIR)/4_cts_clock.txt
report_clock_latency -digits 1 > $report
report_clock_skew -digits 1 >> $report
report_clock_skew -hold -digits 1 >> $report
set handle [open $report a]
foreach scene {slow fast} {
  puts $handle [format "mean register arrival %s %.1f" $scene [register_mean $scene]]
}
# An SRAM whose clock comes less than half the intended lead before the
# mean register at the fast corner stops the stage.
set mean_fast_built [register_mean fast]
set late_srams {}
foreach iterm $::sram_clock_pins {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set fast [clock_arrival $pin fast]
  puts $handle [format "%s arrival slow %.1f fast %.1f" [get_full_name $pin] [clock_arrival $pin slow] $fast]
  if {$fast > $mean_fast_built - 0.5 * [sram_lead $iterm]} {
    lappend late_srams [get_full_name $pin]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CTS_PARTITION_MASTER)} {
    continue
  }
  set pin [get_pins [$inst getName]/core_clk]
  set slow [clock_arrival $pin slow]
  puts $handle [format "%s arrival slow %.1f fast %.1f, registers inside %.1f on the mean and %.1f at the latest at slow" \
    [get_full_name $pin] $slow [clock_arrival $pin fast] [expr {$slow + $partition_mean}] [expr {$slow + $insertion}]]
}
close $handle
if {[llength $late_srams] > 0} {
  error "clock tree: [llength $late_srams] SRAM clock pins arrive less than half their lead before the mean register at the fast corner: $late_srams"
}
