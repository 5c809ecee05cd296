# revision tie cells
# The sixteen cells stand in one row in bit order, each bit's cell of value
# one beside its cell of value zero, at the middle of the read logic that
# they drive. They are fixed on legal sites, so that detailed placement
# moves the other cells around them and every pair stays side by side.
set block [ord::get_db_block]
set cells {}
for {set bit 0} {$bit < 8} {incr bit} {
  foreach value {high low} {
    set inst [$block findInst u_revision.bit${bit}_${value}]
    if {$inst eq "NULL"} {
      error "revision cells: no u_revision.bit${bit}_${value}"
    }
    lappend cells $inst
  }
}

# middle of the loads
set xs {}
set ys {}
foreach inst $cells {
  foreach pin [$inst getITerms] {
    if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} {
      continue
    }
    foreach load [[$pin getNet] getITerms] {
      if {[$load getInst] eq $inst} {
        continue
      }
      set box [[$load getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
}
if {[llength $xs] == 0} {
  error "revision cells: they drive nothing"
}
set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

set width 0
foreach inst $cells {
  incr width [[$inst getMaster] getWidth]
}

# obstacles: fixed cells and macros with their halos, and placement blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $cells $inst] >= 0 || !([$inst isFixed] || [$inst getPlacementStatus] eq "FIRM")} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  if {$halo ne "NULL"} {
    lappend obstacles [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
      [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# The nearest free span is taken, row by row outwards from the middle, and
# in each row site by site outwards from it.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
}
set reach [ord::microns_to_dbu 20]
set best ""
foreach entry [lsort -real -index 0 $rows] {
  lassign $entry row_distance row
  if {$best ne "" && $row_distance >= [lindex $best 0]} {
    break
  }
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set in_row {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$y0 < [$box yMax] && $y1 > [$box yMin]} {
      lappend in_row $obstacle
    }
  }
  set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
  set found ""
  for {set step 0} {$step * $site <= $reach && $found eq ""} {incr step} {
    foreach left [list [expr {$start - $step * $site}] [expr {$start + $step * $site}]] {
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      set free 1
      foreach obstacle $in_row {
        lassign $obstacle x0 y0 x1 y1
        if {$x0 < $left + $width && $x1 > $left} {
          set free 0
          break
        }
      }
      if {$free} {
        set found $left
        break
      }
    }
  }
  if {$found ne ""} {
    set distance [expr {$row_distance + abs($found + $width / 2 - $x)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row $found]
    }
  }
}
if {$best eq ""} {
  error "revision cells: no free row within reach of the read logic"
}

lassign $best distance row cursor
foreach inst $cells {
  $inst setOrient [$row getOrient]
  $inst setLocation $cursor [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  incr cursor [[$inst getMaster] getWidth]
}
puts [format "revision cells: 16 fixed at (%.3f, %.3f) um, %.2f um from the middle of their loads" \
  [ord::dbu_to_microns [expr {$cursor - $width}]] [ord::dbu_to_microns [[$row getBBox] yMin]] [ord::dbu_to_microns $distance]]
