# pins as release 1.1 placed them
# Release 2.0 keeps every signal pin of both levels where release 1.1's
# views put it, because the chip has floorplanned round them, so each pin
# takes the layer and shape that the committed table of those views gives.
# Left to the pin placer, 97 of the top's pins and 377 of the partition's
# moved (run 099).
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set handle [open $::env(PIN_TABLE)]
set seen [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "pin" || [lindex $fields 1] ne $level || [lindex $fields 4] ne "SIGNAL"} {
    continue
  }
  lassign [lrange $fields 2 end] name direction use layer x0 y0 x1 y1
  if {[dict exists $seen $name]} {
    error "pins: $name has more than one shape in $::env(PIN_TABLE)"
  }
  if {[$block findBTerm $name] eq "NULL"} {
    error "pins: $name of $::env(PIN_TABLE) is no port of $level"
  }
  dict set seen $name 1
  place_pin -pin_name $name -layer $layer \
    -location [list [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]] \
    -pin_size [list [expr {$x1 - $x0}] [expr {$y1 - $y0}]] -force_to_die_boundary
}
close $handle

foreach port [$block getBTerms] {
  if {[[$port getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $seen [$port getName]]} {
    error "pins: [$port getName] has no place in $::env(PIN_TABLE)"
  }
}
puts "pins: [dict size $seen] signal pins placed as in release 1.1"
