read_db $::env(DATABASE)
write_def $::env(DEF)

# The netlist leaves out the tap cells, which have no function.
if {[info exists ::env(NETLIST)]} {
  write_verilog -remove_cells TAPCELL* $::env(NETLIST)
}
