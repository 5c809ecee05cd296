source $::env(PROJECT_DIR)/flow/scripts/floorplan_keepout_aspp.tcl
source $::env(PROJECT_DIR)/flow/scripts/floorplan_scan_swap.tcl
