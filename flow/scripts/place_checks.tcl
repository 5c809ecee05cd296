# The placed partition must have every endpoint constrained, every macro
# fixed inside the core without overlap, and every supply pin connected.
set block [ord::get_db_block]
set faults 0

# endpoints
set report $::env(REPORTS_DIR)/3_checks_setup.txt
check_setup -verbose -unconstrained_endpoints > $report
set handle [open $report]
set text [read $handle]
close $handle
if {[regexp -nocase {unconstrained endpoint} $text]} {
  puts "check: unconstrained endpoints, see $report"
  incr faults
}

# macros
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    puts "check: macro [$inst getName] is not fixed"
    incr faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "check: macro [$inst getName] lies outside the core"
    incr faults
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "check: macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
  lappend macros $inst
}

# supplies
set unconnected 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  puts "check: $unconnected supply pins unconnected"
  incr faults
}

if {$faults > 0} {
  error "placement checks: $faults faults"
}
puts "placement checks: pass ([llength $macros] macros)"
