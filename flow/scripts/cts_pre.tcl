# clock wires on M5
# The platform estimates clock wires at 51 ohm/um. The tree's long wires
# run on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The SRAM inputs need 50 ps of hold at every corner. Their clock pins are
# taken off the clock here, so that the tree balances only the registers
# and clock gates, and cts_post.tcl hangs them on the tree ahead of the
# registers that drive them.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off"
if {[llength $::sram_clock_pins] == 0} {
  error "clock tree: no SRAM clock pin found"
}
