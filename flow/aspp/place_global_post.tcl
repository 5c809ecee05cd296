# crossbar select copies
# Each half of the crossbar has its own copy of the granted banks, to sit
# beside that half's select logic. Global placement leaves the copies next
# to the arbiter that feeds them, and the east half's select logic lies
# about 140 um away in the east column (run 051). Each copy is moved to the
# middle of its loads, because its input has over 200 ps of slack.
set block [ord::get_db_block]
set moved 0
foreach inst [$block getInsts] {
  if {![string match u_tap_fetch.u_crossbar.read_bank_* [$inst getName]]} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal] || [$load getInst] eq $inst} {
        continue
      }
      set box [[$load getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    error "crossbar copies: [$inst getName] drives nothing"
  }
  set box [$inst getBBox]
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [$box getDX] / 2}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys] - [$box getDY] / 2}]
  $inst setLocation $x $y
  incr moved
}
if {$moved != 32} {
  error "crossbar copies: expected 32 registers, found $moved"
}
puts "crossbar copies: $moved registers moved to their loads"

source $::env(PROJECT_DIR)/flow/scripts/place_pin_registers_aspp.tcl

# Scan chains are stitched once the registers above have moved, so that
# no chain runs from a pin register back to its old place.
source $::env(PROJECT_DIR)/flow/scripts/place_global_post.tcl
source $::env(PROJECT_DIR)/flow/aspp/place_revision.tcl
