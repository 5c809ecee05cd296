# pool means
# The eight assembly slots take the same two mean bytes, so one patch for
# each byte feeds bit 0 of all eight.
foreach {half offset} {low 0 high 8} {
  set byte {}
  for {set bit 0} {$bit < 8} {incr bit} {
    lappend byte "u_pool.assembly_slot\[0\].value\[[expr {$offset + $bit}]\]\$_DFF_P_"
  }
  set targets {}
  for {set slot 0} {$slot < 8} {incr slot} {
    lappend targets "u_pool.assembly_slot\[$slot\].value\[$offset\]\$_DFF_P_"
  }
  eco_symmetric_byte eco_mean_$half $byte $targets
}
