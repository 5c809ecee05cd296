foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# The display settings need the graphical mode, so the supply grid and
# pins, which would cover the cells, are taken out of the copy in memory
# instead.
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}
save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE)
