set_cmd_units -time ps -capacitance fF

proc stop {message} {
    puts "FAIL clock arrivals: $message"
    exit 1
}

set partitions [expr {[info exists ::env(ARRIVALS_PARTITIONS)] ? $::env(ARRIVALS_PARTITIONS) : {}}]
set view_record [expr {[info exists ::env(ARRIVALS_VIEW_RECORD)] ? $::env(ARRIVALS_VIEW_RECORD) : {}}]
set required {ARRIVALS_TOP ARRIVALS_CORNER ARRIVALS_LIBERTY ARRIVALS_NETLISTS ARRIVALS_SPEF ARRIVALS_SDC ARRIVALS_DEF
    ARRIVALS_LEFS ARRIVALS_REPORT}
if {[llength $partitions]} {
    lappend required ARRIVALS_PARTITION_LEF ARRIVALS_PARTITION_DEF
}
foreach name $required {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set inputs [concat $::env(ARRIVALS_LIBERTY) $::env(ARRIVALS_NETLISTS) $::env(ARRIVALS_SPEF) $::env(ARRIVALS_SDC) \
    $::env(ARRIVALS_DEF) $::env(ARRIVALS_LEFS) $view_record]
if {[llength $partitions]} {
    lappend inputs $::env(ARRIVALS_PARTITION_LEF) $::env(ARRIVALS_PARTITION_DEF)
}
foreach partition $partitions {
    lappend inputs [lindex [split $partition =] 1]
}
foreach path $inputs {
    if {![file readable $path]} {
        stop "missing input $path"
    }
}

# design, every level, on extracted wires
foreach library $::env(ARRIVALS_LIBERTY) {
    read_liberty $library
}
foreach netlist $::env(ARRIVALS_NETLISTS) {
    read_verilog $netlist
}
link_design $::env(ARRIVALS_TOP)
read_spef $::env(ARRIVALS_SPEF)
set instances {}
foreach partition $partitions {
    lassign [split $partition =] instance spef
    if {[llength [get_cells -quiet $instance]] != 1} {
        stop "no instance $instance in $::env(ARRIVALS_TOP)"
    }
    read_spef -path $instance $spef
    lappend instances $instance
}
set ::clock_tree_built 1
foreach sdc $::env(ARRIVALS_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max

# partition outline
if {[llength $partitions]} {
    set handle [open $::env(ARRIVALS_PARTITION_LEF)]
    set lef [read $handle]
    close $handle
    if {![regexp {SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $lef -> partition_width partition_height]} {
        stop "no SIZE in $::env(ARRIVALS_PARTITION_LEF)"
    }
}

# cell and SRAM sizes
set sizes [dict create]
foreach path $::env(ARRIVALS_LEFS) {
    set handle [open $path]
    set macro ""
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*MACRO\s+(\S+)} $line -> macro]} {
            continue
        }
        if {$macro ne "" && [regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> width height]} {
            dict set sizes $macro [list $width $height]
            set macro ""
        }
    }
    close $handle
}
if {![dict size $sizes]} {
    stop "no cell sizes in $::env(ARRIVALS_LEFS)"
}

# outline of a placed cell
proc extent {master x y orient} {
    lassign [dict get $::sizes $master] width height
    if {$orient in {W E FW FE}} {
        lassign [list $height $width] width height
    }
    list $x $y [expr {$x + $width}] [expr {$y + $height}]
}

# places of the top's cells
# The DEF escapes brackets in names, which the netlist reader does not keep.
set handle [open $::env(ARRIVALS_DEF)]
set places [dict create]
set extents [dict create]
set placements [dict create]
set boxes [dict create]
set section ""
set units ""
while {[gets $handle line] >= 0} {
    if {$section eq ""} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
            continue
        }
        if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
            set die [list $x0 $y0 $x1 $y1]
        } elseif {[regexp {^COMPONENTS \d+} $line]} {
            set section components
        }
        continue
    }
    if {[string match "END COMPONENTS*" $line]} {
        break
    }
    if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]} {
        set name [string map {\\ {}} $name]
        dict set places $name [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        if {[dict exists $sizes $master]} {
            dict set extents $name [extent $master {*}[dict get $places $name] $orient]
        }
        if {$name in $instances} {
            if {$orient ni {N S FN FS}} {
                stop "$name is turned ($orient), which the regions do not cover"
            }
            dict set boxes $name [list [expr {double($x) / $units}] [expr {double($y) / $units}] \
                [expr {double($x) / $units + $partition_width}] [expr {double($y) / $units + $partition_height}]]
            dict set placements $name [concat [dict get $places $name] $orient]
        }
    }
}
close $handle
if {$units eq "" || ![info exists die] || $section ne "components"} {
    stop "no units, die area or components in $::env(ARRIVALS_DEF)"
}
foreach instance $instances {
    if {![dict exists $boxes $instance]} {
        stop "$instance is not placed in $::env(ARRIVALS_DEF)"
    }
}
lassign [lmap value $die { expr {double($value) / $units} }] die_x0 die_y0 die_x1 die_y1

# places of the partition's cells, from its own die corner
if {[llength $partitions]} {
    set handle [open $::env(ARRIVALS_PARTITION_DEF)]
    set partition_extents [dict create]
    set section ""
    set partition_units ""
    while {[gets $handle line] >= 0} {
        if {$section eq ""} {
            if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> partition_units]} {
                continue
            }
            if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
                set partition_die [list $x0 $y0 $x1 $y1]
            } elseif {[regexp {^COMPONENTS \d+} $line]} {
                set section components
            }
            continue
        }
        if {[string match "END COMPONENTS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient]
            && [dict exists $sizes $master]} {
            dict set partition_extents [string map {\\ {}} $name] [extent $master \
                [expr {double($x - [lindex $partition_die 0]) / $partition_units}] \
                [expr {double($y - [lindex $partition_die 1]) / $partition_units}] $orient]
        }
    }
    close $handle
    if {$partition_units eq "" || ![info exists partition_die] || $section ne "components"} {
        stop "no units, die area or components in $::env(ARRIVALS_PARTITION_DEF)"
    }
    lassign $partition_die x0 y0 x1 y1
    set width [expr {double($x1 - $x0) / $partition_units}]
    set height [expr {double($y1 - $y0) / $partition_units}]
    if {abs($width - $partition_width) > 0.001 || abs($height - $partition_height) > 0.001} {
        stop "the partition's layout is $width by $height um and its abstract $partition_width by $partition_height"
    }
}

# a point of a partition in the top's coordinates
proc to_top {instance x y} {
    global partition_width partition_height
    lassign [dict get $::placements $instance] origin_x origin_y orient
    switch -- $orient {
        N { list [expr {$origin_x + $x}] [expr {$origin_y + $y}] }
        S { list [expr {$origin_x + $partition_width - $x}] [expr {$origin_y + $partition_height - $y}] }
        FN { list [expr {$origin_x + $partition_width - $x}] [expr {$origin_y + $y}] }
        FS { list [expr {$origin_x + $x}] [expr {$origin_y + $partition_height - $y}] }
    }
}

# outline of a cell of either level in the top's coordinates
proc box_of {name level} {
    if {$level eq "top"} {
        set extents $::extents
        set key $name
    } else {
        set extents $::partition_extents
        set key [string range $name [string length $level/] end]
    }
    if {![dict exists $extents $key]} {
        stop "$name has no place in the layout or its master no size"
    }
    lassign [dict get $extents $key] x0 y0 x1 y1
    if {$level eq "top"} {
        return [list $x0 $y0 $x1 $y1]
    }
    lassign [to_top $level $x0 $y0] first_x first_y
    lassign [to_top $level $x1 $y1] second_x second_y
    list [expr {min($first_x, $second_x)}] [expr {min($first_y, $second_y)}] \
        [expr {max($first_x, $second_x)}] [expr {max($first_y, $second_y)}]
}

# regions of the top
# The band lies above the partition rows and the east column east of them. What lies between and
# around the partitions below the band counts as the channels.
set rows_top $die_y0
set rows_east $die_x0
dict for {instance box} $boxes {
    set rows_top [expr {max($rows_top, [lindex $box 3])}]
    set rows_east [expr {max($rows_east, [lindex $box 2])}]
}
set band_middle [expr {($die_x0 + $rows_east) / 2.0}]

proc region {name clock} {
    global places rows_top rows_east band_middle
    if {$clock ne "core_clk"} {
        return "control ($clock)"
    }
    if {![dict exists $places $name]} {
        stop "$name has no place in the layout"
    }
    lassign [dict get $places $name] x y
    if {$y >= $rows_top} {
        return [expr {$x < $band_middle ? "band west" : "band east"}]
    }
    if {$x >= $rows_east} {
        return "east column"
    }
    return channels
}

# arrival midway between early and late, as sign-off counts it
proc arrival {pin} {
    set early ""
    set late ""
    set clock ""
    # A pin behind an inverting tree cell sees the rising clock edge as a falling transition.
    foreach vertex [$pin vertices] {
        foreach side {min max} {
            foreach transition {rise fall} {
                set paths [$vertex path_iterator $transition $side]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> clock]} {
                        continue
                    }
                    set time [expr {[$path arrival] * 1e12}]
                    if {$side eq "min"} {
                        set early [expr {$early eq "" ? $time : min($early, $time)}]
                    } else {
                        set late [expr {$late eq "" ? $time : max($late, $time)}]
                    }
                }
                $paths finish
            }
        }
    }
    if {$early eq "" || $late eq ""} {
        return {}
    }
    list $clock [expr {($early + $late) / 2.0}]
}

# the tree above a pin, nearest cell first
# Each step follows the pin's driver and then the cell's clock input. A chain is kept for the
# driver pin, since every sink of a net shares it.
set chains [dict create]
proc driver_of {pin} {
    set found ""
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            set edge [$edges next]
            if {[$edge role] ni {wire combinational "Reg Clk to Q" "Latch En to Q"}} {
                continue
            }
            set from [$edge from_pin]
            if {$found eq "" || [sta::is_clock $from]} {
                set found $from
            }
        }
        $edges finish
    }
    return $found
}

proc chain {pin {depth 0}} {
    global chains
    if {$depth > 60} {
        stop "the tree above [get_full_name $pin] is more than 60 cells deep"
    }
    set driver [driver_of $pin]
    if {$driver eq ""} {
        return {}
    }
    set key [get_full_name $driver]
    if {[dict exists $chains $key]} {
        return [dict get $chains $key]
    }
    set instance [$driver instance]
    if {[$driver is_top_level_port]} {
        set found {}
    } else {
        set input [driver_of $driver]
        set found [list [list [get_full_name $instance] [get_property $instance ref_name] $driver $input]]
        if {$input ne ""} {
            set found [concat $found [chain $input [expr {$depth + 1}]]]
        }
    }
    dict set chains $key $found
    return $found
}

proc kind {master} {
    if {[string match ICG* $master]} {
        return gate
    }
    if {[regexp {^(INV|CKINV)} $master]} {
        return inverter
    }
    if {[regexp {^(BUF|CKBUF|HB)} $master]} {
        return buffer
    }
    return other
}

# sinks
set sinks {}
set srams {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    # spare flops are off the running clock, their clock pins tied
    if {[string match spare_* $name] || [string match */spare_* $name]} {
        continue
    }
    set found [arrival $pin]
    if {$found eq ""} {
        stop "no rising clock arrival at [get_full_name $pin]"
    }
    lassign $found clock time
    set level top
    foreach instance $instances {
        if {[string match $instance/* $name]} {
            set level $instance
        }
    }
    # SRAMs, by their masters outside the cell library
    if {![string match *_ASAP7_75t_* [get_property $cell ref_name]]} {
        lappend srams [list $name $level $clock $time]
        continue
    }
    set gated 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $output]} {
            set gated 1
        }
    }
    if {$gated} {
        continue
    }
    set cells [chain $pin]
    set gate ""
    set counts [dict create buffer 0 inverter 0 gate 0 other 0]
    set inside 0
    foreach entry $cells {
        lassign $entry cell_name master
        dict incr counts [kind $master]
        if {$gate eq "" && [kind $master] eq "gate"} {
            set gate $cell_name
        }
        if {$level ne "top" && [string match $level/* $cell_name]} {
            incr inside
        }
    }
    set region [expr {$level eq "top" ? [region $name $clock] : $level}]
    lappend sinks [dict create name $name level $level region $region clock $clock time $time cells $cells \
        counts $counts inside $inside gate $gate]
}
if {![llength $sinks]} {
    stop "no register has a clock"
}

proc mean {values} {
    expr {[llength $values] ? [tcl::mathop::+ {*}$values] / double([llength $values]) : 0.0}
}

proc describe {sink} {
    set counts [dict get $sink counts]
    format "%d levels (%d buffers, %d inverters, %d gates)" [llength [dict get $sink cells]] \
        [dict get $counts buffer] [dict get $counts inverter] [dict get $counts gate]
}

set report [open $::env(ARRIVALS_REPORT) w]
set corner $::env(ARRIVALS_CORNER)
puts $report "$::env(ARRIVALS_TOP) at the $corner corner, flat on extracted wires, times in ps"

# block mean
set core {}
set top_core {}
set partition_core {}
foreach sink $sinks {
    if {[dict get $sink clock] ne "core_clk"} {
        continue
    }
    lappend core [dict get $sink time]
    if {[dict get $sink level] eq "top"} {
        lappend top_core [dict get $sink time]
    } else {
        lappend partition_core [dict get $sink time]
    }
}
if {![llength $top_core]} {
    stop "no top register on core_clk"
}
set block_mean [mean $core]
set lines [list [format "block mean %.1f over %d core_clk registers, top %.1f over %d, partitions %.1f over %d" \
    $block_mean [llength $core] [mean $top_core] [llength $top_core] [mean $partition_core] [llength $partition_core]]]
puts $report "\n[lindex $lines 0]"

# by region
puts $report "\nregion                     registers   mean  earliest  latest  mean levels  max levels"
set regions [dict create]
foreach sink $sinks {
    dict lappend regions [dict get $sink region] $sink
}
set names [lsort [lsearch -all -inline -not [dict keys $regions] u_*]]
lappend names {*}[lsort [lsearch -all -inline [dict keys $regions] u_*]]
set extremes {}
foreach region $names {
    set members [lsort -real -command {apply {{a b} {expr {[dict get $a time] < [dict get $b time] ? -1 : 1}}}} \
        [dict get $regions $region]]
    set times [lmap sink $members { dict get $sink time }]
    set levels [lmap sink $members { llength [dict get $sink cells] }]
    puts $report [format "%-26s %9d %6.1f %9.1f %7.1f %12.1f %11d" $region [llength $members] [mean $times] \
        [lindex $times 0] [lindex $times end] [mean $levels] [tcl::mathfunc::max {*}$levels]]
    lappend extremes [list $region [lindex $members 0] [lindex $members end]]
}
puts $report "\nregion                     earliest and latest register"
foreach entry $extremes {
    lassign $entry region first last
    puts $report [format "%-26s %6.1f %s" $region [dict get $first time] [dict get $first name]]
    puts $report [format "%-26s %6.1f %s, %s" "" [dict get $last time] [dict get $last name] [describe $last]]
}

# units of the top, by the name above the register
set units [dict create]
foreach sink $sinks {
    if {[dict get $sink level] eq "top"} {
        set unit [regsub {\.[^.]+$} [dict get $sink name] {}]
        if {$unit eq [dict get $sink name]} {
            set unit "(top)"
        }
        dict lappend units $unit [dict get $sink time]
    }
}
set rows [lmap {unit times} $units { list $unit [llength $times] [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] }]
set handle [open [file rootname $::env(ARRIVALS_REPORT)].units.tsv w]
puts $handle "unit\tregisters\tmean\tearliest\tlatest"
foreach row [lsort -real -decreasing -index 2 $rows] {
    puts $handle [format "%s\t%d\t%.1f\t%.1f\t%.1f" {*}$row]
}
close $handle

# every register at its centre, and the outlines around them
set handle [open [file rootname $::env(ARRIVALS_REPORT)].registers.tsv w]
puts $handle "register\tclock\tregion\tx\ty\tarrival"
foreach sink $sinks {
    lassign [box_of [dict get $sink name] [dict get $sink level]] x0 y0 x1 y1
    puts $handle [format "%s\t%s\t%s\t%.3f\t%.3f\t%.2f" [dict get $sink name] [dict get $sink clock] [dict get $sink region] \
        [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}] [dict get $sink time]]
}
close $handle
set handle [open [file rootname $::env(ARRIVALS_REPORT)].outlines.tsv w]
puts $handle "kind\tname\tx0\ty0\tx1\ty1"
puts $handle [format "die\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $::env(ARRIVALS_TOP) $die_x0 $die_y0 $die_x1 $die_y1]
foreach instance $instances {
    puts $handle [format "partition\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $instance {*}[dict get $boxes $instance]]
}
foreach sram $srams {
    lassign $sram name level
    puts $handle [format "sram\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $name {*}[box_of $name $level]]
}
close $handle

# partition pins
# The pin's arrival is taken at the input of the partition's first tree cell.
foreach instance $instances {
    set sink [lindex [dict get $regions $instance] 0]
    set inside [lsearch -all -inline -glob -index 0 [dict get $sink cells] $instance/*]
    if {![llength $inside]} {
        stop "no tree cell inside $instance"
    }
    set found [arrival [lindex $inside end 3]]
    if {$found eq ""} {
        stop "no clock arrival at the first tree cell of $instance"
    }
    set pin_time [lindex $found 1]
    set times [lmap sink [dict get $regions $instance] { dict get $sink time }]
    set levels [lmap sink [dict get $regions $instance] { llength [dict get $sink cells] }]
    set line [format "%s pin %.1f, registers %.1f behind it, %d top levels above the pin and %d to %d below" \
        $instance $pin_time [expr {[mean $times] - $pin_time}] \
        [expr {[llength [dict get $sink cells]] - [llength $inside]}] \
        [expr {[tcl::mathfunc::min {*}$levels] - [llength [dict get $sink cells]] + [llength $inside]}] \
        [expr {[tcl::mathfunc::max {*}$levels] - [llength [dict get $sink cells]] + [llength $inside]}]]
    if {$view_record ne ""} {
        set handle [open $view_record]
        set text [read $handle]
        close $handle
        if {![regexp {mean_register_arrival ([0-9.]+)} $text -> recorded]} {
            stop "no mean register arrival in $view_record"
        }
        append line [format ", the view records %.1f" $recorded]
    }
    lappend lines $line
    puts $report "\n$line"
}

# SRAM clock pins by region
puts $report "\nSRAM clock pins             count   mean  earliest  latest  lead on the region's registers"
set by_region [dict create]
foreach sram $srams {
    lassign $sram name level clock time
    set region [expr {$level eq "top" ? [region $name $clock] : $level}]
    dict lappend by_region $region $time
}
foreach region [lsort [dict keys $by_region]] {
    set times [lsort -real [dict get $by_region $region]]
    set lead ""
    if {[dict exists $regions $region]} {
        set lead [format %.1f [expr {[mean [lmap sink [dict get $regions $region] { dict get $sink time }]] - [mean $times]}]]
    }
    puts $report [format "%-26s %6d %6.1f %9.1f %7.1f  %s" $region [llength $times] [mean $times] [lindex $times 0] \
        [lindex $times end] $lead]
}

# depth of the top's tree
puts $report "\ntop levels    registers   mean arrival  regions"
set depths [dict create]
foreach sink $sinks {
    if {[dict get $sink level] eq "top"} {
        dict lappend depths [llength [dict get $sink cells]] $sink
    }
}
foreach depth [lsort -integer [dict keys $depths]] {
    set members [dict get $depths $depth]
    set count [dict create]
    foreach sink $members {
        dict incr count [dict get $sink region]
    }
    set shares [lmap {region number} [lsort -stride 2 -integer -index 1 -decreasing $count] { format "%s %d" $region $number }]
    puts $report [format "%10d %12d %14.1f  %s" $depth [llength $members] \
        [mean [lmap sink $members { dict get $sink time }]] [join $shares {, }]]
}

# longest branches
# The latest registers of the top and of each partition, with the arrival at each cell's output.
proc branch {report sink} {
    puts $report [format "\n%.1f %s (%s), %s" [dict get $sink time] [dict get $sink name] [dict get $sink region] [describe $sink]]
    foreach entry [lreverse [dict get $sink cells]] {
        lassign $entry name master driver input
        set found [arrival $driver]
        set place [expr {[dict exists $::places $name] ? [format "(%.1f, %.1f)" {*}[dict get $::places $name]] : ""}]
        puts $report [format "  %7s  %-18s %s %s" [expr {$found eq "" ? "" : [format %.1f [lindex $found 1]]}] $master $name $place]
    }
}
set latest_top {}
foreach sink $sinks {
    if {[dict get $sink level] eq "top" && [dict get $sink clock] eq "core_clk"} {
        lappend latest_top $sink
    }
}
set latest_top [lsort -command {apply {{a b} {expr {[dict get $a time] > [dict get $b time] ? -1 : 1}}}} $latest_top]

# stages of the top's tree
# Each register's path splits at its nearest clock gate: the trunk up to the gate's input, the gate,
# and the branch below it. A register without a gate counts its whole path as trunk.
set driver_times [dict create]
proc driver_time {pin} {
    global driver_times
    set key [get_full_name $pin]
    if {![dict exists $driver_times $key]} {
        set found [arrival $pin]
        if {$found eq ""} {
            stop "no clock arrival at $key"
        }
        dict set driver_times $key [lindex $found 1]
    }
    dict get $driver_times $key
}
set stages [dict create root {} trunk {} gate {} register {}]
set by_level [dict create]
foreach sink $latest_top {
    set cells [lreverse [dict get $sink cells]]
    if {![llength $cells]} {
        continue
    }
    dict lappend stages root [driver_time [lindex $cells 0 2]]
    set index [lsearch -exact -index 0 $cells [dict get $sink gate]]
    if {$index > 0} {
        dict lappend stages trunk [driver_time [lindex $cells [expr {$index - 1}] 2]]
        dict lappend stages gate [driver_time [lindex $cells $index 2]]
    } else {
        dict lappend stages trunk [dict get $sink time]
        dict lappend stages gate [dict get $sink time]
    }
    dict lappend stages register [dict get $sink time]
    set level 0
    foreach entry $cells {
        incr level
        dict lappend by_level $level [driver_time [lindex $entry 2]]
    }
}
set line "top stages: root output [format %.1f [mean [dict get $stages root]]],\
 gate input [format %.1f [mean [dict get $stages trunk]]], gate output [format %.1f [mean [dict get $stages gate]]],\
 register [format %.1f [mean [dict get $stages register]]]"
puts $report "\n$line"
lappend lines $line
puts $report "\ntop level   cells reached   mean arrival at its output"
foreach level [lsort -integer [dict keys $by_level]] {
    puts $report [format "%9d %15d %14.1f" $level [llength [dict get $by_level $level]] [mean [dict get $by_level $level]]]
}

puts $report "\nlongest branches"
foreach sink [lrange $latest_top 0 2] {
    branch $report $sink
}
foreach instance $instances {
    set members [dict get $regions $instance]
    set latest [lindex $members 0]
    foreach sink $members {
        if {[dict get $sink time] > [dict get $latest time]} {
            set latest $sink
        }
    }
    branch $report $latest
}

# clock gates against their registers
# Each register counts behind the gate nearest above it. The distance is from the gate to the
# centre of its registers, and the spread the farthest register from that centre.
set gates [dict create]
foreach sink $sinks {
    if {[dict get $sink level] ne "top" || [dict get $sink gate] eq ""} {
        continue
    }
    dict lappend gates [dict get $sink gate] $sink
}
set rows {}
foreach gate [dict keys $gates] {
    set members [dict get $gates $gate]
    if {![dict exists $places $gate]} {
        stop "clock gate $gate has no place in the layout"
    }
    set xs [lmap sink $members { lindex [dict get $places [dict get $sink name]] 0 }]
    set ys [lmap sink $members { lindex [dict get $places [dict get $sink name]] 1 }]
    set centre_x [mean $xs]
    set centre_y [mean $ys]
    lassign [dict get $places $gate] gate_x gate_y
    set distance [expr {abs($gate_x - $centre_x) + abs($gate_y - $centre_y)}]
    set spread [tcl::mathfunc::max {*}[lmap x $xs y $ys { expr {abs($x - $centre_x) + abs($y - $centre_y)} }]]
    set below [tcl::mathfunc::max {*}[lmap sink $members {
        lsearch -exact -index 0 [dict get $sink cells] $gate
    }]]
    set gate_time [lindex [arrival [get_pins $gate/GCLK]] 1]
    lappend rows [list $distance $gate [llength $members] $spread $below $gate_time \
        [mean [lmap sink $members { dict get $sink time }]] [region $gate core_clk]]
}
set rows [lsort -real -decreasing -index 0 $rows]
set distances [lmap row $rows { lindex $row 0 }]
set counts [dict create]
foreach row $rows {
    dict incr counts [lindex $row 4]
}
puts $report [format "\nclock gates of the top: %d, gate to its registers' centre %.1f um on the mean, %d over 20 um" \
    [llength $rows] [mean $distances] [llength [lmap d $distances { if {$d > 20.0} { set d } else continue }]]]
puts $report "gates by levels between gate and register: [join [lmap {levels number} [lsort -stride 2 -integer -index 0 $counts] { format "%d: %d" $levels $number }] {, }]"
puts $report "\ndistance  spread  registers  levels below  gate arrival  registers' mean  region  gate"
foreach row [lrange $rows 0 19] {
    lassign $row distance gate count spread below gate_time register_time region
    puts $report [format "%8.1f %7.1f %10d %13d %13.1f %16.1f  %s  %s" $distance $spread $count $below $gate_time \
        $register_time $region $gate]
}
close $report

foreach line $lines {
    puts "clock arrivals $::env(ARRIVALS_TOP), $corner corner: $line"
}
puts "PASS clock arrivals: $corner corner"
