# a LEF abstract as a fresh database reads it: size, pin shapes and obstructions in microns
read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)

set master [[ord::get_db] findMaster $::env(VIEW_DESIGN)]
if {$master eq "NULL"} {
  puts stderr "view_lef: no macro $::env(VIEW_DESIGN) in $::env(VIEW_LEF)"
  exit 1
}
set scale [expr {double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]

proc microns {box} {
  global scale
  return [format "%.3f %.3f %.3f %.3f" [expr {[$box xMin] / $scale}] [expr {[$box yMin] / $scale}] \
    [expr {[$box xMax] / $scale}] [expr {[$box yMax] / $scale}]]
}

set dump [open $::env(VIEW_DUMP) w]
puts $dump [format "size %.3f %.3f" [expr {[$master getWidth] / $scale}] [expr {[$master getHeight] / $scale}]]
foreach term [$master getMTerms] {
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} continue
      puts $dump "pin [$term getName] [$term getSigType] [$layer getName] [microns $box]"
    }
  }
}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} continue
  puts $dump "obs [$layer getName] [microns $box]"
}
close $dump
