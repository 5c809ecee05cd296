# Sizing keeps each cell's threshold voltage from synthesis on, so that
# SLVT stays within the specification's share of the cells.
set_opt_config -keep_sizing_vt 1
