# The four partitions form a 2x2 block in the south-west corner of the
# core, with channels under 12 um both ways. The west pair is mirrored
# (MY), so that every partition's pins sit at its north edge, mirrored
# about the vertical channel. Half the tile banks stand along the north
# edge and half in the east column, with the pool SRAM at the band's
# east end.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width 0.054
set row_height 0.27

proc snap {value origin pitch} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc place {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# partitions
set partitions [instances_of aspp_branch]
if {[llength $partitions] != 4} {
  error "top macros: expected four aspp_branch instances"
}
lassign [size_of [lindex $partitions 0]] partition_width partition_height
set channel_x [expr {220 * $site_width}]
set channel_y [expr {44 * $row_height}]
set west_x $core_left
set east_x [expr {$west_x + $partition_width + $channel_x}]
set south_y $core_bottom
set north_y [expr {$south_y + $partition_height + $channel_y}]
foreach inst $partitions {
  switch -glob [$inst getName] {
    *branch0 { place $inst $west_x $north_y MY }
    *branch1 { place $inst $east_x $north_y R0 }
    *branch2 { place $inst $west_x $south_y MY }
    *branch3 { place $inst $east_x $south_y R0 }
  }
}

# place_macro puts each copy on the routing tracks, which can widen a
# channel by a few nanometres, so the placed channels are measured.
set boxes [lmap inst $partitions {$inst getBBox}]
foreach box $boxes {
  foreach other $boxes {
    set gap_x [expr {[$other xMin] - [$box xMax]}]
    set gap_y [expr {[$other yMin] - [$box yMax]}]
    set overlap_y [expr {min([$box yMax], [$other yMax]) > max([$box yMin], [$other yMin])}]
    set overlap_x [expr {min([$box xMax], [$other xMax]) > max([$box xMin], [$other xMin])}]
    if {($overlap_y && $gap_x > 0 && $gap_x > [ord::microns_to_dbu 12.0]) || ($overlap_x && $gap_y > 0 && $gap_y > [ord::microns_to_dbu 12.0])} {
      error "top macros: a channel between the partitions is wider than 12 um"
    }
  }
}

# Only the band and the east column take logic, and the channels are soft
# placement blockages, which global placement keeps clear and in which
# repair may still put repeaters. Logic that the placer had put there,
# midway between the band and the partitions' pins, turned paths of the
# band into two long wires.
set block [ord::get_db_block]
set channel_bottom [expr {$south_y + $partition_height}]
set partition_right [expr {$east_x + $partition_width}]
set band_bottom [expr {$north_y + $partition_height}]
foreach box [list \
  [list $core_left $channel_bottom $partition_right $north_y] \
  [list [expr {$west_x + $partition_width}] $core_bottom $east_x $band_bottom]] {
  set blockage [odb::dbBlockage_create $block {*}[lmap value $box {ord::microns_to_dbu $value}]]
  $blockage setSoft
  puts "soft placement blockage at $box"
}

# tile banks
# Half the banks stand in four facing pairs at the band's west end, and
# the other half in four facing pairs stacked in the east column, above
# the keep-out. With all sixteen along the band, the band's east-west
# wires had a 21 um strip of full routing layers under the banks and only
# M6 over them, and global routing ran 42 to 45% over capacity in the
# band's middle (runs 030 to 035). The middle and east of the band now
# keep every layer. In each pair the west bank is mirrored (MY) and the
# east one is R0, so that their pins face the channel that holds the
# banks' address and data registers. A bank turned on its side would
# leave its pins on a horizontal M4 edge, where the router finds no
# access point (run 036).
# How many pairs stand in the column, and whether they fill its width,
# are settings. Release 2.0 tried a 14.2 um channel (run 082), a 10.65 um
# one (run 088), and three column pairs with five in the band (runs 083
# and 087). Each moved the congestion into the band or to the column's
# mouth and lost more setup at global routing than release 1.1's places
# (run 089), which stay: four pairs at a 6 um channel, centred.
set banks [instances_of $::env(BANK_MASTER)]
if {[llength $banks] != 16} {
  error "top macros: expected sixteen $::env(BANK_MASTER)"
}
lassign [size_of [lindex $banks 0]] bank_width bank_height
set pair_channel 6.0
set pair_width [expr {2 * $bank_width + $pair_channel}]
set band_pair_pitch $::env(BAND_PAIR_PITCH)
set band_first_x [expr {$core_left + $::env(BAND_FIRST_GAP)}]
set band_bank_y [snap [expr {$core_top - $bank_height}] $core_bottom $row_height]
set column_pairs $::env(COLUMN_BANK_PAIRS)
set band_pairs [expr {8 - $column_pairs}]
if {$::env(COLUMN_PAIR_FILL)} {
  set column_west_x [expr {$partition_right + $::env(COLUMN_WEST_GAP)}]
  set column_east_x [expr {$core_right - $bank_width}]
} else {
  set column_west_x [expr {$partition_right + ($core_right - $partition_right - $pair_width) / 2}]
  set column_east_x ""
}
set column_first_y [snap [expr {[lindex $::env(KEEP_OUT) 3] + 1.5}] $core_bottom $row_height]
set slots {}
for {set pair 0} {$pair < $band_pairs} {incr pair} {
  lappend slots [list [expr {$band_first_x + $pair * $band_pair_pitch}] $band_bank_y]
}
for {set pair 0} {$pair < $column_pairs} {incr pair} {
  lappend slots [list $column_west_x [expr {$column_first_y + $pair * ($bank_height + 0.27)}] $column_east_x]
}
foreach slot $slots pair {0 1 2 3 4 5 6 7} {
  lassign $slot x y east_x
  set left_x [snap $x $core_left $site_width]
  if {$east_x eq ""} {
    set right_x [snap [expr {$left_x + $bank_width + $pair_channel}] $core_left $site_width]
  } else {
    set right_x [snap $east_x $core_left $site_width]
  }
  set y [snap $y $core_bottom $row_height]
  place [lindex $banks [expr {2 * $pair}]] $left_x $y MY
  place [lindex $banks [expr {2 * $pair + 1}]] $right_x $y R0
}

# pool SRAM
# It stands flush with the core's east edge, pins facing west. The pool
# and the packer then sit between it and the last bank pair, where the
# SRAM's 520 signal pins reach them without passing round its south side,
# which in the first routed top was the most crowded area of the die.
set pool [instances_of fakeram7_64x256]
if {[llength $pool] != 1} {
  error "top macros: expected one fakeram7_64x256"
}
lassign [size_of [lindex $pool 0]] pool_width pool_height
set pool_x [snap [expr {$core_right - $pool_width}] $core_left $site_width]
set pool_y [snap [expr {$core_top - $pool_height}] $core_bottom $row_height]
place [lindex $pool 0] $pool_x $pool_y R0

foreach inst [concat $partitions $banks $pool] {
  puts "macro [$inst getName] at [$inst getLocation] [$inst getOrient]"
}
