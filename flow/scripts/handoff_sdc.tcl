# CORNERS names exactly one corner in each session of this script.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# constraints as read, and the clock arrival at each reference pin of a port budget
set written $::env(HANDOFF_SDC)
write_sdc -no_timestamp $written
set handle [open $written]
set text [read $handle]
close $handle

# The clock port's own arrival comes first, so that budgets can be taken from the clock at the pin.
set arrivals [open $::env(HANDOFF_ARRIVALS) w]
set pins [list [sta::get_port_pin [get_ports $::env(HANDOFF_CLOCK_PORT)]]]
foreach name [lsort -unique [regexp -all -inline -- {-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
  regexp {\{([^\}]+)\}} $name -> pin_name
  lappend pins [get_pins $pin_name]
}
foreach pin $pins {
  set pin_name [get_full_name $pin]
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  puts $arrivals [format "%s %.3f %.3f" $pin_name [expr {[$early arrival] * 1e12}] [expr {[$late arrival] * 1e12}]]
}
close $arrivals
