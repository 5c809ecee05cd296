# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# The partition keeps its grid at or below M6, and its M6 straps are the
# supply pins that the top reaches through M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAMs
# Their supply rails run on M4 across the whole macro. Closer M5 straps
# over each SRAM take them up to the M6 straps of the core grid.
set sram_masters {}
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK"} continue
  lappend srams $inst
  if {[lsearch $sram_masters [$master getName]] < 0} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# row ends beside the SRAMs
# Rows stop 2 um short of a macro, and the core straps at their 5.4 um
# pitch can miss that last stretch. Rails there hung on one strap for up to
# 5 um, and the root clock buffers beside the weight SRAM dropped twice the
# partition's share of the IR budget. Each row end beside an SRAM gets a
# strap pair just inside it, unless a core pair already lies within its
# last micron.
set core_left [ord::dbu_to_microns [[[ord::get_db_block] getCoreArea] xMin]]
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
set pair_width [expr {2 * $strap_width + $strap_spacing}]
set end_inset 0.1
set reach 1.0

set row_ends {}
foreach inst $srams {
  set macro [$inst getBBox]
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [$macro yMin] || [$row_box yMin] >= [$macro yMax]} continue
    set gap_west [ord::dbu_to_microns [expr {[$macro xMin] - [$row_box xMax]}]]
    set gap_east [ord::dbu_to_microns [expr {[$row_box xMin] - [$macro xMax]}]]
    if {$gap_west >= 0 && $gap_west < 3.0} {
      dict set row_ends [ord::dbu_to_microns [$row_box xMax]] east
    }
    if {$gap_east >= 0 && $gap_east < 3.0} {
      dict set row_ends [ord::dbu_to_microns [$row_box xMin]] west
    }
  }
}

dict for {row_end side} $row_ends {
  if {$side eq "east"} {
    set pair_left [expr {$row_end - $end_inset - $pair_width}]
    set reach_left [expr {$row_end - $reach}]
    set reach_right $row_end
  } else {
    set pair_left [expr {$row_end + $end_inset}]
    set reach_left $row_end
    set reach_right [expr {$row_end + $reach}]
  }
  set covered 0
  set nearest [expr {round(($pair_left - $core_left - $strap_offset + $strap_width / 2) / $strap_pitch)}]
  foreach index [list [expr {$nearest - 1}] $nearest [expr {$nearest + 1}]] {
    set core_pair_left [expr {$core_left + $strap_offset - $strap_width / 2 + $index * $strap_pitch}]
    set core_pair_right [expr {$core_pair_left + $pair_width}]
    if {$core_pair_left >= $reach_left && $core_pair_right <= $reach_right} {
      set covered 1
    } elseif {$core_pair_right > $pair_left - 0.1 && $core_pair_left < $pair_left + $pair_width + 0.1} {
      error "row end at $row_end um: its straps would touch the core pair at $core_pair_left um"
    }
  }
  if {$covered} continue
  add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing -pitch $strap_pitch \
    -offset [expr {$pair_left + $strap_width / 2 - $core_left}] -number_of_straps 1
  puts "row end at $row_end um ($side): strap pair from $pair_left um"
}
