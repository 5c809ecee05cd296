# port budgets on the present clock tree
# The written constraints keep the register that stood nearest the mean
# clock arrival when the tree was built. Repair and hold buffers move the
# mean, and sign-off picks its register again on the routed layout, so the
# constraints are read again before each later repair. On run 078's final
# layout that moved the top's scan_out[54] budget by 11.4 ps.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_propagated_clock [all_clocks]
