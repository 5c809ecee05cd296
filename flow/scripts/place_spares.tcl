# Spare cells for metal-only ECOs are added after the scan chains are
# stitched, in SPARE_GROUPS groups of the masters in SPARE_GROUP_CELLS.
# Each group is placed at the centre of the cells in one bin of the
# global placement, on bins whose cell density shows logic, spread evenly
# over them. SPARE_AREAS, boxes in um, can limit the bins.
# Every input, the flops' clock pins included, is on the group's tie cell,
# so that the spare flops stay off the running clock tree.

set block [ord::get_db_block]
set db [ord::get_db]
set group_count $::env(SPARE_GROUPS)
set bin [ord::microns_to_dbu $::env(SPARE_BIN)]
set min_density [expr {[info exists ::env(SPARE_MIN_DENSITY)] ? $::env(SPARE_MIN_DENSITY) : 0.3}]
set areas [expr {[info exists ::env(SPARE_AREAS)] ? $::env(SPARE_AREAS) : ""}]

foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    error "spare cells: [$inst getName] is already in the design"
  }
}

# masters
set masters {}
set tie_master ""
foreach name $::env(SPARE_GROUP_CELLS) {
  set master [$db findMaster $name]
  if {$master eq "NULL"} {
    error "spare cells: no master $name"
  }
  if {[$master getType] in {CORE_TIELOW CORE_TIEHIGH}} {
    if {$tie_master ne ""} {
      error "spare cells: SPARE_GROUP_CELLS names two tie cells"
    }
    set tie_master $master
    continue
  }
  lappend masters $master
}
if {$tie_master eq ""} {
  error "spare cells: SPARE_GROUP_CELLS has no tie cell"
}

# cell density by bin
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set columns [expr {int(ceil(double([$core xMax] - $core_x) / $bin))}]
set rows [expr {int(ceil(double([$core yMax] - $core_y) / $bin))}]

proc add_overlap {array_name box core_x core_y bin columns rows} {
  upvar $array_name blocked
  set first_column [expr {max(0, ([$box xMin] - $core_x) / $bin)}]
  set last_column [expr {min($columns - 1, ([$box xMax] - $core_x) / $bin)}]
  set first_row [expr {max(0, ([$box yMin] - $core_y) / $bin)}]
  set last_row [expr {min($rows - 1, ([$box yMax] - $core_y) / $bin)}]
  for {set column $first_column} {$column <= $last_column} {incr column} {
    for {set row $first_row} {$row <= $last_row} {incr row} {
      set x0 [expr {max([$box xMin], $core_x + $column * $bin)}]
      set x1 [expr {min([$box xMax], $core_x + ($column + 1) * $bin)}]
      set y0 [expr {max([$box yMin], $core_y + $row * $bin)}]
      set y1 [expr {min([$box yMax], $core_y + ($row + 1) * $bin)}]
      if {$x1 > $x0 && $y1 > $y0} {
        set key $column,$row
        set blocked($key) [expr {[get blocked $key] + double($x1 - $x0) * ($y1 - $y0)}]
      }
    }
  }
}

proc get {array_name key} {
  upvar $array_name values
  expr {[info exists values($key)] ? $values($key) : 0.0}
}

array set blocked {}
array set cell_area {}
array set moment_x {}
array set moment_y {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  set box [$inst getBBox]
  if {$type eq "BLOCK"} {
    add_overlap blocked $box $core_x $core_y $bin $columns $rows
    continue
  }
  if {$type eq "CORE_WELLTAP" || ![$inst isPlaced]} {
    continue
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set column [expr {($x - $core_x) / $bin}]
  set row [expr {($y - $core_y) / $bin}]
  if {$column < 0 || $row < 0 || $column >= $columns || $row >= $rows} {
    continue
  }
  set area [expr {double([$box getDX]) * [$box getDY]}]
  set key $column,$row
  set cell_area($key) [expr {[get cell_area $key] + $area}]
  set moment_x($key) [expr {[get moment_x $key] + $area * $x}]
  set moment_y($key) [expr {[get moment_y $key] + $area * $y}]
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    add_overlap blocked [$blockage getBBox] $core_x $core_y $bin $columns $rows
  }
}

# bins that hold logic, in rows that turn at each end
set bin_area [expr {double($bin) * $bin}]
set candidates {}
for {set row 0} {$row < $rows} {incr row} {
  for {set step 0} {$step < $columns} {incr step} {
    set column [expr {$row % 2 ? $columns - 1 - $step : $step}]
    set key $column,$row
    set free [expr {$bin_area - [get blocked $key]}]
    if {$free < 0.5 * $bin_area || [get cell_area $key] < $min_density * $free} {
      continue
    }
    set x [expr {[get moment_x $key] / [get cell_area $key]}]
    set y [expr {[get moment_y $key] / [get cell_area $key]}]
    if {[llength $areas] > 0} {
      set inside 0
      foreach {x0 y0 x1 y1} $areas {
        if {$x >= [ord::microns_to_dbu $x0] && $x <= [ord::microns_to_dbu $x1] && $y >= [ord::microns_to_dbu $y0] && $y <= [ord::microns_to_dbu $y1]} {
          set inside 1
        }
      }
      if {!$inside} {
        continue
      }
    }
    lappend candidates [list [expr {round($x)}] [expr {round($y)}]]
  }
}
set found [llength $candidates]
if {$found < $group_count} {
  error "spare cells: $found bins hold logic, fewer than $group_count groups"
}

# groups
set site_rows [$block getRows]
set width [$tie_master getWidth]
foreach master $masters {
  incr width [$master getWidth]
}
set spares 0
for {set group 0} {$group < $group_count} {incr group} {
  lassign [lindex $candidates [expr {int(($group + 0.5) * $found / $group_count)}]] x y

  # The group sits on the nearest row that takes it, side by side from its
  # west end, and detailed placement legalises it with the rest.
  set site_row ""
  set nearest ""
  foreach candidate $site_rows {
    set box [$candidate getBBox]
    if {[$box getDX] < $width} {
      continue
    }
    set distance [expr {max(0, [$box xMin] - $x, $x - [$box xMax]) + max(0, [$box yMin] - $y, $y - [$box yMax])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set site_row $candidate
    }
  }
  set row_box [$site_row getBBox]
  set site_width [[$site_row getSite] getWidth]
  set cursor [expr {$x - $width / 2}]
  set cursor [expr {max([$row_box xMin], min([$row_box xMax] - $width, $cursor))}]
  set cursor [expr {[$row_box xMin] + (($cursor - [$row_box xMin]) / $site_width) * $site_width}]

  set tie_name [string tolower [regsub {x[0-9].*$} [$tie_master getName] ""]]
  set tie [odb::dbInst_create $block $tie_master "spare_g${group}_${tie_name}_0"]
  set tie_net [odb::dbNet_create $block "spare_g${group}_tie"]
  foreach pin [$tie getITerms] {
    if {[$pin isOutputSignal]} {
      $pin connect $tie_net
    }
  }
  set placed [list $tie]
  array unset used
  array set used {}
  foreach master $masters {
    set function [string tolower [regsub {x[0-9].*$} [$master getName] ""]]
    set index [expr {[info exists used($function)] ? $used($function) : 0}]
    set used($function) [expr {$index + 1}]
    set inst [odb::dbInst_create $block $master "spare_g${group}_${function}_${index}"]
    set flop 0
    foreach pin [$inst getITerms] {
      set term [$pin getMTerm]
      if {[$term getSigType] eq "CLOCK"} {
        set flop 1
      }
      if {[$term getSigType] in {CLOCK SIGNAL} && [$term getIoType] eq "INPUT"} {
        $pin connect $tie_net
      }
    }
    # Only the gates are kept from the optimizer. The flops are left as
    # they were on the clock tree, whose builder stops at a dont_touch flop.
    if {!$flop} {
      $inst setDoNotTouch 1
    }
    lappend placed $inst
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1

  foreach inst $placed {
    $inst setOrient [$site_row getOrient]
    $inst setLocation $cursor [$row_box yMin]
    $inst setPlacementStatus PLACED
    incr cursor [[$inst getMaster] getWidth]
    incr spares
  }
  puts [format "spare group %d at (%.2f, %.2f) um" $group [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

global_connect

puts "spare cells: $spares cells in $group_count groups of [expr {[llength $masters] + 1}], on $group_count of $found bins that hold logic"
