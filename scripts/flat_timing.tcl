set_cmd_units -time ps -capacitance fF

proc stop {message} {
    puts "FAIL flat timing: $message"
    exit 1
}

foreach name {FLAT_TOP FLAT_CORNER FLAT_MODE FLAT_CHECK FLAT_LIBERTY FLAT_NETLISTS FLAT_SPEF FLAT_SDC FLAT_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set check $::env(FLAT_CHECK)
if {$check ni {setup hold}} {
    stop "FLAT_CHECK is $check, not setup or hold"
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
# A net that crosses into a partition is read from both files, and the two halves join at the
# instance's pin, so the top's driver sees the loads inside the partition through both.
read_spef $::env(FLAT_SPEF)
foreach partition $partitions {
    lassign [split $partition =] instance spef
    if {[llength [get_cells -quiet $instance]] != 1} {
        stop "no instance $instance in $::env(FLAT_TOP)"
    }
    read_spef -path $instance $spef
}

# mode, on the built clock tree
# The mode's case values come from its constraints and, in the functional mode, SCAN_EN_VALUE.
set ::clock_tree_built 1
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

# annotation report
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set section ""
foreach line [split [string trimright $annotation \n] \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> unannotated_count]} {
        set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> partial_count]} {
        set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        lappend unannotated $name
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    } elseif {$section eq "partial" && [regexp {^  \S+$} $line]} {
        continue
    } else {
        stop "unparsed annotation line: $line"
    }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || [llength $unannotated] != $unannotated_count || [llength $partial] != $partial_count} {
    stop "the parasitic annotation report is incomplete"
}

# unannotated drivers by kind
# A driver without a load has no wire to annotate: a cell output that the netlist leaves open (the
# full adders' unused CON and SN), a tie cell with nothing on it and a top input that nothing reads.
# These pass, and so does a tie cell with loads, which is held constant. Every other driver must
# reach each of its loads through its parasitics.
set allowed_kinds {"tie cell" "open output" "unread input"}
set kinds [dict create]
foreach kind $allowed_kinds {
    dict set kinds $kind {}
}
dict set kinds "loaded without parasitics" {}
foreach name $unannotated {
    set port [get_ports -quiet $name]
    set pin [get_pins -quiet $name]
    if {[llength $port] == 1} {
        set net [get_nets -quiet $name]
        if {[get_property $port direction] eq "input" && [llength $net] == 1
            && [llength [sta::net_load_pins $net]] == 0} {
            dict lappend kinds "unread input" $name
        } else {
            dict lappend kinds "loaded without parasitics" $name
        }
    } elseif {[llength $pin] == 1} {
        set library_port [sta::Pin_liberty_port $pin]
        set function [expr {$library_port eq "NULL" ? "" : [sta::LibertyPort_function $library_port]}]
        set net [sta::Pin_net $pin]
        if {$function in {0 1}} {
            dict lappend kinds "tie cell" $name
        } elseif {$net eq "NULL" || [llength [sta::net_load_pins $net]] == 0} {
            dict lappend kinds "open output" $name
        } else {
            dict lappend kinds "loaded without parasitics" $name
        }
    } else {
        stop "unannotated driver $name is neither a port nor a pin"
    }
}
dict set kinds "partly annotated" $partial

foreach kind $allowed_kinds {
    puts "unannotated $kind: [llength [dict get $kinds $kind]]"
}
set failed 0
foreach kind {"loaded without parasitics" "partly annotated"} {
    set names [dict get $kinds $kind]
    if {[llength $names]} {
        puts "FAIL flat timing: [llength $names] drivers $kind, among them [join [lrange [lsort $names] 0 4] {, }]"
        set failed 1
    }
}

# slack
set min_max [expr {$check eq "setup" ? "max" : "min"}]
set worst [sta::worst_slack_cmd $min_max]
if {$worst > 1e20} {
    stop "no path is timed for $check"
}
set violations [sta::endpoint_violation_count $min_max]
set report [open $::env(FLAT_REPORT) w]
puts $report "$::env(FLAT_CORNER) corner, $::env(FLAT_MODE) mode, $check"
puts $report $annotation
close $report
report_checks -path_delay $min_max -group_path_count 10 -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
report_tns -$min_max -digits 1 >> $::env(FLAT_REPORT)

# ports whose paths the mode must time
# A port that a case value holds starts no path, so its loads would pass unseen.
set timed_from [expr {[info exists ::env(FLAT_TIMED_FROM)] ? $::env(FLAT_TIMED_FROM) : {}}]
set timed_summary {}
foreach name $timed_from {
    set port [get_ports -quiet $name]
    if {[llength $port] != 1} {
        stop "no port $name"
    }
    set path_ends [find_timing_paths -from $port -path_delay $min_max -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $path_ends]} {
        puts "FAIL flat timing: no $check path from $name in $::env(FLAT_MODE) mode"
        set failed 1
        continue
    }
    set gates 0
    set from_worst 1e30
    foreach path_end $path_ends {
        set from_worst [expr {min($from_worst, [get_property $path_end slack])}]
        set cell [get_cells -of_objects [get_property $path_end endpoint]]
        foreach output [get_pins -of_objects $cell -filter "direction==output"] {
            if {[sta::is_clock $output]} {
                incr gates
                break
            }
        }
    }
    lappend timed_summary "from $name [llength $path_ends] endpoints ($gates on clock gates), worst [format %.1f $from_worst] ps"
    report_checks -from $port -path_delay $min_max -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT)
}

# summary
set worst_ps [format %.1f [sta::time_sta_ui $worst]]
set counts {}
foreach kind [dict keys $kinds] {
    lappend counts "$kind [llength [dict get $kinds $kind]]"
}
puts "flat timing $::env(FLAT_TOP), $::env(FLAT_CORNER) corner, $::env(FLAT_MODE) mode: $check WNS $worst_ps ps,\
 [sta::endpoint_count] endpoints, $violations violating, unannotated drivers: [join $counts {, }]"
foreach line $timed_summary {
    puts "flat timing $::env(FLAT_TOP), $::env(FLAT_CORNER) corner, $::env(FLAT_MODE) mode: $check $line"
}
if {$worst < 0} {
    puts "FAIL flat timing: negative $check slack at the $::env(FLAT_CORNER) corner in $::env(FLAT_MODE) mode"
    set failed 1
}
if {$failed} {
    exit 1
}
puts "PASS flat timing: $::env(FLAT_CORNER) corner, $::env(FLAT_MODE) mode"
