# Runs in the flow's set-up of a stage, so the database takes the flow's own
# wire estimates (the platform's or LAYER_PARASITICS_FILE). RC_TABLE, where
# set, is read over them.
source $::env(SCRIPTS_DIR)/load.tcl

proc stop {message} {
  puts "FAIL rc correlation: $message"
  exit 1
}

foreach name {RC_DATABASE RC_SPEF RC_OUTPUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
foreach path [list $::env(RESULTS_DIR)/$::env(RC_DATABASE) $::env(RC_SPEF)] {
  if {![file readable $path]} {
    stop "missing input $path"
  }
}

load_design $::env(RC_DATABASE) [file rootname $::env(RC_DATABASE)].sdc
if {[info exists ::env(RC_TABLE)] && $::env(RC_TABLE) ne ""} {
  source $::env(RC_TABLE)
}
if {![grt::have_routes]} {
  stop "$::env(RC_DATABASE) holds no global routes"
}

# nets with routing guides
set nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK} || [llength [$net getGuides]] == 0} {
    continue
  }
  lappend nets [$net getName]
}

# global-route estimate
estimate_parasitics -global_routing
set corner [sta::cmd_corner]
set estimated {}
foreach name $nets {
  dict set estimated $name [[get_nets $name] wire_capacitance $corner max]
}

# guide length of each net a layer, as the estimate of a unit capacitance on that layer alone
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [regexp {^M[1-7]$} [$layer getName]]} {
    lappend layers [$layer getName]
  }
}
set guides {}
foreach layer $layers {
  foreach other $layers {
    set_layer_rc -layer $other -capacitance [expr {$other eq $layer ? 1.0 : 1e-10}]
  }
  estimate_parasitics -global_routing
  foreach name $nets {
    dict lappend guides $name [format %.3f [expr {[[get_nets $name] wire_capacitance $corner max] * 1e15}]]
  }
}

# extraction, which must be of this database
read_spef $::env(RC_SPEF)
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "cannot read the parasitic annotation report"
}
# the drivers listed under the first count, up to the second
set listed {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^\s+(\S+)\s*$} $line -> name]} {
    lappend listed $name
  }
}
if {[llength $listed] != $unannotated} {
  stop "the annotation report lists [llength $listed] drivers where it counts $unannotated"
}
# A net that extraction gives only some of its pins is another net's wire.
if {$partial > 0.01 * [llength $nets]} {
  stop "$partial drivers are annotated only in part: $::env(RC_SPEF) is not of $::env(RC_DATABASE)"
}
# Extraction covers nets with a load. Outputs on no net (the second outputs
# of adders that the logic leaves unused, 476 on release 2.0's partition)
# and nets without a load (the spare cells' outputs) are set apart; any
# other driver without extracted wire counts against the SPEF.
set block [ord::get_db_block]
set apart 0
set missing {}
foreach name $listed {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set port [get_ports -quiet $name]
    if {$port eq ""} {
      stop "the annotation report names $name, which is neither a pin nor a port"
    }
    set net [$block findNet [get_full_name $port]]
  } else {
    set net [[sta::sta_to_db_pin $pin] getNet]
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    incr apart
  } else {
    lappend missing $name
  }
}
puts "rc correlation: $unannotated drivers without extracted wire, $apart of them on no net or a net without a load"
if {[llength $missing] > 0.01 * [llength $nets]} {
  stop "[llength $missing] drivers of loaded nets have no extracted wire, first [lrange $missing 0 4]: $::env(RC_SPEF) is not of $::env(RC_DATABASE)"
}
set output [open $::env(RC_OUTPUT) w]
puts $output [join [concat net estimated_ff extracted_ff [lmap layer $layers { string cat guide_ $layer _um }]] \t]
foreach name $nets {
  set extracted [[get_nets $name] wire_capacitance $corner max]
  set row [format "%s\t%.4f\t%.4f" $name [expr {[dict get $estimated $name] * 1e15}] [expr {$extracted * 1e15}]]
  puts $output [join [concat [list $row] [dict get $guides $name]] \t]
}
close $output
puts "rc correlation: [llength $nets] nets written to $::env(RC_OUTPUT)"
