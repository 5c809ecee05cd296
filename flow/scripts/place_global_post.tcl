source $::env(PROJECT_DIR)/flow/scripts/place_scan_stitch.tcl
if {[info exists ::env(SPARE_GROUP_CELLS)]} { source $::env(PROJECT_DIR)/flow/scripts/place_spares.tcl }

# Timing-driven global placement adds its buffers after the last spreading,
# and some land inside a hard placement blockage such as the keep-out.
# They are moved to the blockage's west edge here, and detailed placement
# legalises them with the rest.
set block [ord::get_db_block]
set moved 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || ![$inst isPlaced]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax] || [$cell yMax] <= [$box yMin] || [$cell yMin] >= [$box yMax]} {
      continue
    }
    $inst setLocation [expr {[$box xMin] - [$cell getDX]}] [$cell yMin]
    incr moved
  }
}
puts "placement blockages: $moved cells moved out"

source $::env(PROJECT_DIR)/flow/scripts/place_checks.tcl
