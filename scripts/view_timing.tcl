# worst setup and hold slack at each port of a block, timed flat or through its timing model
set_cmd_units -time ps -capacitance fF

foreach library $::env(VIEW_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(VIEW_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(VIEW_TOP)

if {[info exists ::env(VIEW_SPEF)]} {
  read_spef $::env(VIEW_SPEF)
  foreach entry [split [string trim [expr {[info exists ::env(VIEW_PARTITIONS)] ? $::env(VIEW_PARTITIONS) : ""}]]] {
    if {$entry eq ""} continue
    lassign [split $entry =] instance spef
    read_spef -path $instance $spef
  }
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
if {$::env(VIEW_PROPAGATE)} {
  set_propagated_clock [all_clocks]
}

# The partition's own SRAMs take its constraints' double derate, as they do in flat timing.
set typical_only [get_lib_cells -quiet */fakeram_256x128]
if {[llength $typical_only]} {
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# ports held by a case value carry no timing in the mode
set handle [open $::env(VIEW_SDC)]
set constants [regexp -all -inline {set_case_analysis [01] \[get_ports \{([^\}]+)\}\]} [read $handle]]
close $handle
set constant_ports [dict values [dict create {*}$constants]]

# the clock port carries no budget
set report [open $::env(VIEW_REPORT) w]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name eq $::env(VIEW_CLOCK_PORT)} continue
  # an input that reaches no endpoint has no slack of its own
  set net [get_nets -quiet $name]
  if {$name in $constant_ports
      || ([get_property $port direction] eq "input" && (![llength $net] || ![llength [get_pins -quiet -of_objects $net]]))} {
    puts $report "$name inf inf"
    continue
  }
  puts $report [format "%s %s %s" $name [get_property $port slack_max] [get_property $port slack_min]]
}
close $report
