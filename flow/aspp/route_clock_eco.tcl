# clock ECO on late port registers
# The tree stage judges the port registers on its placement estimate, but
# the routed clock to the east column reads slower: the first flop of a
# scan chain down the column came 64.8 ps after the mean at sign-off,
# where the tree stage had read it under 15 ps late (run 139). On the
# extracted layout, a port register whose clock comes more than
# CLOCK_ECO_LATE after the mean register moves its clock pin up its own
# branch of the tree onto the net that brings it nearest the mean, or, at
# the top of the branch, moves its clock gate, and the changed nets are
# routed again. Arrivals are taken midway between early and late, which
# sign-off's port skew reads within about 6 ps.
proc eco_arrival {pin} {
  with_output_to_variable text [list report_arrival -scene slow -digits 2 $pin]
  if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return ""
  }
  list $early $late
}

# clock pins of the registers on core_clk alone, not behind the ctl_clk gate
proc eco_core_pins {} {
  set control [dict create]
  foreach pin [all_registers -clock [get_clocks ctl_clk] -clock_pins -edge_triggered] {
    dict set control [get_full_name $pin] 1
  }
  set pins {}
  foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
    if {![dict exists $control [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc eco_mean {} {
  set sum 0.0
  set count 0
  foreach pin [eco_core_pins] {
    set inst [get_property $pin instance]
    if {[get_property $inst is_macro] || [get_property $inst is_memory] || [string match spare_* [get_full_name $inst]]} {
      continue
    }
    set found [eco_arrival $pin]
    if {$found eq ""} {
      continue
    }
    lassign $found early late
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  expr {$sum / $count}
}

# registers whose data pin or output a top port reaches through buffers
# and inverters alone
proc eco_port_registers {block} {
  set registers [dict create]
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getNet] ne "NULL" && [[$bterm getNet] getSigType] eq "SIGNAL"} {
      lappend queue [list [$bterm getNet] 0]
    }
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net depth
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[$master isSequential]} {
        if {[[$iterm getMTerm] getName] in {D SI Q QN}} {
          dict set registers [$inst getName] $inst
        }
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]] && $depth < 12} {
        foreach other [$inst getITerms] {
          if {[$other getNet] ne "NULL" && [$other getNet] ne $net && [[$other getNet] getSigType] eq "SIGNAL"} {
            lappend queue [list [$other getNet] [expr {$depth + 1}]]
          }
        }
      }
    }
  }
  dict values $registers
}

# nets above $net on its branch of the tree, through buffers only, up to
# and including the output of a clock gate
proc eco_branch {net} {
  set nets {}
  for {set step 0} {$step < 12} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^BUF} [$master getName]]} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || [$input getSigType] ne "CLOCK"} {
      break
    }
    lappend nets $input
    set net $input
  }
  return $nets
}

set block [ord::get_db_block]
set_propagated_clock [all_clocks]

# extraction, read back for the slow corner
# Extracted in a session with both corners, the slow corner's arrivals
# read 260 ps on the mean where sign-off reads 420; read back from SPEF
# for that corner, they agree.
proc eco_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/clock_eco.spef
  write_spef $spef
  read_spef -corner slow $spef
}
eco_extract
set mean [eco_mean]
set core_pins [dict create]
foreach pin [eco_core_pins] {
  dict set core_pins [get_full_name $pin] 1
}
set registers {}
foreach inst [eco_port_registers $block] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  if {[dict exists $core_pins [get_full_name [get_pins [$inst getName]/CLK]]]} {
    lappend registers $inst
  }
}

# late arrival of a register's clock against the mean, midway between
# early and late
proc eco_late {inst mean} {
  set found [eco_arrival [get_pins [$inst getName]/CLK]]
  if {$found eq ""} {
    return -1000.0
  }
  expr {([lindex $found 0] + [lindex $found 1]) / 2.0 - $mean}
}

# The first round picks the net by its driver's arrival and 0.5 ps a
# micron of new wire, which reads short for the long wires down the
# column. A register still late after it goes one net further up its
# branch in each of two more rounds.
set total 0
for {set round 1} {$round <= 3} {incr round} {
  set moves {}
  foreach inst $registers {
    set clock [$inst findITerm CLK]
    set late [eco_late $inst $mean]
    if {$late <= $::env(CLOCK_ECO_LATE)} {
      continue
    }
    set mover $clock
    set driver [[$clock getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match clock_eco* [[$driver getInst] getName]]} {
      foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal]} {
          set mover $iterm
        }
      }
    }
    set branch [eco_branch [$mover getNet]]
    set best ""
    if {$round == 1} {
      lassign [$inst getLocation] x y
      set best_error 1e9
      foreach net $branch {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set driven [eco_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
        if {$driven eq ""} {
          continue
        }
        lassign [[$driver getInst] getLocation] driver_x driver_y
        set distance [ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]]
        set predicted [expr {([lindex $driven 0] + [lindex $driven 1]) / 2.0 + 0.5 * $distance - $mean \
          + ($distance > $::env(CLOCK_ECO_REACH) ? 15.0 : 0.0)}]
        if {abs($predicted) < $best_error && $predicted < $late} {
          set best $net
          set best_error [expr {abs($predicted)}]
        }
      }
    } elseif {[llength $branch] > 0} {
      set best [lindex $branch 0]
    }
    if {$best eq ""} {
      # A register at the top of its branch moves its clock gate, with the
      # gate's other registers, one net further up the gate's own branch.
      set top [expr {[llength $branch] > 0 ? [lindex $branch end] : [$mover getNet]}]
      set driver [$top getFirstOutput]
      if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate_clock [[$driver getInst] findITerm CLK]
        set gate_branch [eco_branch [$gate_clock getNet]]
        if {[llength $gate_branch] > 0 && [lsearch -exact [lmap move $moves {lindex $move 0}] $gate_clock] < 0} {
          set mover $gate_clock
          set best [lindex $gate_branch 0]
        }
      }
    }
    if {$best eq ""} {
      puts [format "clock ECO: round %d, %s %.1f ps late, no earlier net on its branch" $round [$inst getName] $late]
      continue
    }
    if {[string match ICG* [[[$mover getInst] getMaster] getName]]} {
      puts [format "clock ECO: round %d, %s %.1f ps late at the top of its branch, its gate %s moved" $round [$inst getName] $late [[$mover getInst] getName]]
    }
    lappend moves [list $mover $best]
    puts [format "clock ECO: round %d, %s %.1f ps late, %s moved from %s to %s" \
      $round [$inst getName] $late [[$mover getInst] getName] [[$mover getNet] getName] [$best getName]]
  }
  if {[llength $moves] == 0} {
    break
  }
  global_route -start_incremental
  foreach move $moves {
    lassign $move clock net
    $clock connect $net
    # A register far from its new net's driver gets a buffer of its own
    # beside it: joined bare, a crossbar word register down the column
    # read 117.9 ps of clock slew at sign-off (run 142). So does one joined
    # to a clock gate's output, which the gate drives weakly beside the
    # root buffer of its branch: a packer register 32 um from its gate read
    # 98 to 105 ps at the typical corner (runs 150 and 156).
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] driver_x driver_y
    lassign [[$clock getInst] getLocation] x y
    if {[[[$clock getInst] getMaster] isSequential] && \
      ([ord::dbu_to_microns [expr {abs($driver_x - $x) + abs($driver_y - $y)}]] > $::env(CLOCK_ECO_REACH) || \
       [string match ICG* [[$driver getMaster] getName]])} {
      set pin [get_pins [[$clock getInst] getName]/[[$clock getMTerm] getName]]
      insert_buffer -buffer_cell $::env(CLOCK_ECO_BUFFER) -load_pins $pin -buffer_name clock_eco -net_name clock_eco \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      [[[$clock getNet] getFirstOutput] getInst] setPlacementStatus PLACED
      [$clock getNet] setSigType CLOCK
    }
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  eco_extract
  set mean [eco_mean]
  incr total [llength $moves]
}
set still 0
foreach inst $registers {
  if {[eco_late $inst $mean] > $::env(CLOCK_ECO_LATE)} {
    incr still
  }
}
puts "clock ECO: $total moves, $still port registers still more than $::env(CLOCK_ECO_LATE) ps late"
