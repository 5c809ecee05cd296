# process monitor and thermal sensor keep-out
# 30 by 30 um at the south end of the east column: no cells, and no
# signal routing on M1 to M7.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign $::env(KEEP_OUT) left bottom right top
set box [list [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]]
odb::dbBlockage_create $block {*}$box
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box
}
puts "keep-out at $left $bottom $right $top, M1 to M7"

# Rows are cut at the keep-out, so that no tap cell lands inside it, and
# below it down to the core's edge. The keep-out's obstructions on M5 to
# M7 cut the straps that would feed rows there, and in the first routed
# top those rows, fed along their rails alone, dropped 6.9% of VDD.
set keep_left [lindex $box 0]
set keep_bottom [lindex $box 1]
set keep_right [lindex $box 2]
set keep_top [lindex $box 3]
foreach row [$block getRows] {
  set row_box [$row getBBox]
  if {[$row_box yMin] >= $keep_top} {
    continue
  }
  if {[$row_box xMax] <= $keep_left || [$row_box xMin] >= $keep_right} {
    continue
  }
  set site [$row getSite]
  set pitch [$row getSpacing]
  set name [$row getName]
  set orientation [$row getOrient]
  lassign [$row getOrigin] origin_x origin_y
  set row_right [$row_box xMax]
  odb::dbRow_destroy $row
  set west_sites [expr {($keep_left - $origin_x) / $pitch}]
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site $origin_x $origin_y $orientation HORIZONTAL $west_sites $pitch
  }
  set east_x [expr {$origin_x + int(ceil(double($keep_right - $origin_x) / $pitch)) * $pitch}]
  set east_sites [expr {($row_right - $east_x) / $pitch}]
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_x $origin_y $orientation HORIZONTAL $east_sites $pitch
  }
}
