# clock wires on M5
# The platform estimates clock wires at 51 ohm/um. The tree's long wires
# run on M5, which has 19.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
# The bank and pool SRAM inputs need 50 ps of hold at every corner. Their
# clock pins are taken off the clock here, so that the tree balances the
# registers, the control clock gate and the partitions' clock pins only,
# and cts_post.tcl hangs them on the tree ahead of the registers.
# The partitions stay on the tree, which balances each one's clock pin
# against the insertion delay of its timing view.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ni $::env(CTS_EARLY_MACROS)} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    lappend ::sram_clock_pins $iterm
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off"
if {[llength $::sram_clock_pins] != $::env(CTS_EARLY_PIN_COUNT)} {
  error "clock tree: expected $::env(CTS_EARLY_PIN_COUNT) SRAM clock pins, found [llength $::sram_clock_pins]"
}
