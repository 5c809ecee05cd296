# Every port but scan sits on the north edge at the partition's inner
# corner, its west end, which faces the vertical channel of the top (the
# west copies are mirrored). The scan ports take the south edge at the
# same end, where the chain stitching after global placement fixes each
# chain's ports and scan_en.
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set north_end [expr {round($die_width * 0.6)}]
lassign $::env(SCAN_PORT_REGION) scan_left scan_right

set scan_ports {}
set other_ports {}
foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[string match scan_* [$port getName]]} {
    lappend scan_ports [$port getName]
  } else {
    lappend other_ports [$port getName]
  }
}
set_io_pin_constraint -pin_names $other_ports -region top:1-$north_end
set_io_pin_constraint -pin_names $scan_ports -region bottom:[expr {round($scan_left)}]-[expr {round($scan_right)}]
