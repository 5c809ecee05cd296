# clock reconvergence credit of each input budget
# A port budget counts from a reference register's clock pin, and the block's own timing credits
# the clock path that this register shares with each register that the port reaches (clock
# reconvergence pessimism removal). A budget moved to the block's clock pin as a number loses
# that credit. For each input port and each of its endpoints the session times the port's paths
# with the credit and without it; the port's credit is the smallest difference over its endpoints,
# so that a budget that takes it is never looser than the block's timing of any endpoint.
# Hold (min) credits go to CREDIT_OUT_MIN and setup (max) credits to CREDIT_OUT_MAX, one line a
# port: name and credit (ps).
set_cmd_units -time ps -capacitance fF

proc stop {message} {
    puts "FAIL handoff credit: $message"
    exit 1
}

foreach name {CREDIT_LIBERTY CREDIT_NETLISTS CREDIT_TOP CREDIT_SPEF CREDIT_SDC CREDIT_OUT_MIN CREDIT_OUT_MAX} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}

foreach library $::env(CREDIT_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(CREDIT_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(CREDIT_TOP)
read_spef $::env(CREDIT_SPEF)
foreach entry [expr {[info exists ::env(CREDIT_PARTITIONS)] ? $::env(CREDIT_PARTITIONS) : {}}] {
    lassign [split $entry =] instance spef
    read_spef -path $instance $spef
}
set ::clock_tree_built 1
read_sdc $::env(CREDIT_SDC)
set_propagated_clock [all_clocks]
set typical_only [get_lib_cells -quiet */fakeram_256x128]
if {[llength $typical_only]} {
    set_timing_derate -early -cell_delay 0.90 $typical_only
    set_timing_derate -late -cell_delay 1.10 $typical_only
}

# worst slack of each endpoint that the port reaches
proc endpoint_slacks {port kind} {
    set slacks [dict create]
    foreach path_end [find_timing_paths -from $port -path_delay $kind -group_path_count 100000 -endpoint_path_count 1] {
        set endpoint [get_full_name [get_property $path_end endpoint]]
        set slack [get_property $path_end slack]
        if {![timed $slack]} {
            continue
        }
        if {![dict exists $slacks $endpoint] || $slack < [dict get $slacks $endpoint]} {
            dict set slacks $endpoint $slack
        }
    }
    return $slacks
}

# a finite slack; a port with no path reads infinite
proc timed {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e9}
}

proc write_credits {kind path} {
    # A port whose worst slack is the same with and without the credit has an endpoint without
    # any, so its credit is 0; only the others are timed endpoint by endpoint.
    set property [expr {$kind eq "min" ? "slack_min" : "slack_max"}]
    set ports [all_inputs -no_clocks]
    set port_slack [dict create]
    sta::set_crpr_enabled 0
    foreach port $ports {
        dict set port_slack [get_full_name $port] [get_property $port $property]
    }
    sta::set_crpr_enabled 1
    set with [dict create]
    foreach port $ports {
        set name [get_full_name $port]
        set slack [get_property $port $property]
        if {[timed $slack] && [timed [dict get $port_slack $name]] && $slack - [dict get $port_slack $name] > 0.05} {
            dict set with $name [endpoint_slacks $port $kind]
        }
    }
    sta::set_crpr_enabled 0
    set handle [open $path w]
    set credited 0
    foreach port $ports {
        set name [get_full_name $port]
        if {![dict exists $with $name]} {
            puts $handle [format "%s %.1f" $name 0.0]
            continue
        }
        set without [endpoint_slacks $port $kind]
        set credit ""
        dict for {endpoint slack} [dict get $with $name] {
            if {![dict exists $without $endpoint]} {
                stop "$name reaches $endpoint only with the credit"
            }
            set difference [expr {$slack - [dict get $without $endpoint]}]
            if {$difference < -0.05} {
                stop "$name to $endpoint: the credit lowers the slack by [format %.2f [expr {-$difference}]] ps"
            }
            if {$credit eq "" || $difference < $credit} {
                set credit $difference
            }
        }
        if {$credit eq ""} {
            stop "$name: no endpoint"
        }
        set credit [expr {max(0.0, $credit)}]
        if {$credit > 0.05} {
            incr credited
        }
        puts $handle [format "%s %.1f" $name $credit]
    }
    close $handle
    sta::set_crpr_enabled 1
    puts "handoff credit: $kind, [llength $ports] inputs, $credited with a credit"
}

write_credits min $::env(CREDIT_OUT_MIN)
write_credits max $::env(CREDIT_OUT_MAX)
