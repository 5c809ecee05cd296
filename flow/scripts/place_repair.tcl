# setup repair on the legal placement
# The stock flow repairs setup only after the clock tree. Repairing here
# keeps placed timing close to what the later stages can hold. Repair
# keeps the threshold voltages that synthesis chose, because free swaps
# took SLVT past the specification's share of the cells.
# The stock detailed placement step sets no dont-use list, and without
# it this repair sized cells down to the barred weak (xp) ones.
# A level sets its own margin in PLACE_SETUP_MARGIN, and 20 ps serves where
# none has been measured.
set placement_margin 20
if {[info exists ::env(PLACE_SETUP_MARGIN)]} {
  set placement_margin $::env(PLACE_SETUP_MARGIN)
}
set_dont_use $::env(DONT_USE_CELLS)

# The stock step loads the platform's table over the level's own.
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
}
estimate_parasitics -placement
set_opt_config -keep_sizing_vt 1
repair_timing -setup -setup_margin $placement_margin -repair_tns 100 -skip_vt_swap -verbose
detailed_placement
optimize_mirroring
estimate_parasitics -placement
