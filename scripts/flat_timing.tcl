set_cmd_units -time ps -capacitance fF

proc stop {message} {
    puts "FAIL flat timing: $message"
    exit 1
}

foreach name {FLAT_TOP FLAT_CORNER FLAT_LIBERTY FLAT_NETLISTS FLAT_SPEF FLAT_SDC FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set partitions [expr {[info exists ::env(FLAT_PARTITIONS)] ? $::env(FLAT_PARTITIONS) : {}}]
set inputs [concat $::env(FLAT_LIBERTY) $::env(FLAT_NETLISTS) $::env(FLAT_SPEF) $::env(FLAT_SDC)]
foreach partition $partitions {
    lappend inputs [lindex [split $partition =] 1]
}
foreach path $inputs {
    if {![file readable $path]} {
        stop "missing input $path"
    }
}

# design, every level
foreach library $::env(FLAT_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(FLAT_TOP)

# extracted wires, each partition's under its instance
read_spef $::env(FLAT_SPEF)
foreach partition $partitions {
    lassign [split $partition =] instance spef
    if {[llength [get_cells $instance]] != 1} {
        stop "no instance $instance in $::env(FLAT_TOP)"
    }
    read_spef -path $instance $spef
}

# functional mode on the built clock tree
set ::clock_tree_built 1
set ::env(SCAN_EN_VALUE) 0
foreach sdc $::env(FLAT_SDC) {
    read_sdc $sdc
}

# The partitions' weight SRAMs have a typical view only, like the top's, but the top's
# constraints name only its own SRAMs.
set typical_only [get_lib_cells -quiet */fakeram_256x128]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# unannotated nets
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    stop "cannot read the parasitic annotation report"
}

# slack
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set report [open $::env(FLAT_REPORT) w]
puts $report "corner $::env(FLAT_CORNER), unannotated drivers $unannotated"
close $report
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
report_tns -digits 1 >> $::env(FLAT_REPORT)

set setup_ps [format %.1f [sta::time_sta_ui $setup]]
set hold_ps [format %.1f [sta::time_sta_ui $hold]]
puts "flat timing $::env(FLAT_TOP), $::env(FLAT_CORNER) corner: setup WNS $setup_ps ps, hold WNS $hold_ps ps, $unannotated unannotated drivers"
if {$setup < 0 || $hold < 0} {
    puts "FAIL flat timing: negative slack at the $::env(FLAT_CORNER) corner"
    exit 1
}
puts "PASS flat timing: $::env(FLAT_CORNER) corner"
