# The weight SRAMs stand on both sides of the MAC array with their pin
# edges facing it: the west one is mirrored (MY), so that its pins, which
# the kit puts on the left edge, face east. The partial-sum SRAM takes
# the north-east corner, its pins facing the requantizers west of it.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.27

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc snap {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

set weights [macros_of fakeram_256x128]
set sums [macros_of fakeram7_64x256]
if {[llength $weights] != 2 || [llength $sums] != 1} {
  error "partition macros: expected two fakeram_256x128 and one fakeram7_64x256"
}

# weight SRAMs against the MAC array
set array_width 50.0
set weight_master [[lindex $weights 0] getMaster]
set weight_width [ord::dbu_to_microns [$weight_master getWidth]]
set weight_height [ord::dbu_to_microns [$weight_master getHeight]]
set weight_y [snap [expr {($core_bottom + $core_top - $weight_height) / 2}] $core_bottom $row_height]
set west_x $core_left
set east_x [snap [expr {$core_left + $weight_width + $array_width}] $core_left $site_width]
place_macro -macro_name [[lindex $weights 0] getName] -location [list $west_x $weight_y] -orientation MY
place_macro -macro_name [[lindex $weights 1] getName] -location [list $east_x $weight_y] -orientation R0

# partial sums in the north-east corner
set sum_master [[lindex $sums 0] getMaster]
set sum_width [ord::dbu_to_microns [$sum_master getWidth]]
set sum_height [ord::dbu_to_microns [$sum_master getHeight]]
set sum_x [snap [expr {$core_right - $sum_width}] $core_left $site_width]
set sum_y [snap [expr {$core_top - $sum_height}] $core_bottom $row_height]
place_macro -macro_name [[lindex $sums 0] getName] -location [list $sum_x $sum_y] -orientation R0

foreach inst [concat $weights $sums] {
  $inst setPlacementStatus FIRM
  puts "macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
}
