# Sizing keeps each cell's threshold voltage from synthesis on, so that
# SLVT stays within the specification's share of the cells.
set_opt_config -keep_sizing_vt 1

# The stock floorplan repairs setup before any stage sets the dont-use list, and at the top that
# repair sized cells into barred ones (2,273 xp cells in run 069).
set_dont_use $::env(DONT_USE_CELLS)
