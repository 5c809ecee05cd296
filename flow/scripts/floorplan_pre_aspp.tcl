source $::env(PROJECT_DIR)/flow/scripts/floorplan_vt.tcl

# revision tie cells
# The stock floorplan gives each load of a tie cell a tie cell of its own,
# and repair may resize, buffer or remove cells. The revision field's cells
# and the nets that they drive are kept as synthesis wrote them, so that
# every bit stays on its named cell for a metal-only change.
set block [ord::get_db_block]
set kept 0
foreach inst [$block getInsts] {
  if {![regexp {^u_revision\.bit[0-7]_(high|low)$} [$inst getName]]} {
    continue
  }
  $inst setDoNotTouch 1
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
      [$pin getNet] setDoNotTouch 1
    }
  }
  incr kept
}
if {$kept != 16} {
  error "revision cells: expected 16, found $kept"
}
puts "revision cells: $kept kept"
