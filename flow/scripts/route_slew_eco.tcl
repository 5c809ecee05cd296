# slew ECO on the routed layout
# Repair on extracted wires takes back a round that costs setup, and a
# few long nets can keep their slew misses: the enables of the crossbar's
# east-half word gates, driven by OAI21x1 gates in the band across to the
# east column, read up to 0.61 ns against 0.32 ns at sign-off (run 127).
# Each net that still misses its slew limit gets a buffer
# beside its driver, and the changed nets are routed again.
estimate_parasitics -placement
extract_parasitics -ext_model_file $::env(RCX_RULES)
with_output_to_variable text {report_check_types -max_slew -violators -no_line_splits}
set block [ord::get_db_block]
set nets {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] == 0} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] == 0} {
    continue
  }
  set name [get_full_name $net]
  set db_net [$block findNet $name]
  if {$db_net eq "NULL" || [$db_net getSigType] ne "SIGNAL" || $name in $nets} {
    continue
  }
  lappend nets $name
}
puts "slew ECO: [llength $nets] nets over their slew limit"
if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach name $nets {
    set driver ""
    foreach iterm [[$block findNet $name] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set location [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    insert_buffer -net [get_nets $name] -buffer_cell $::env(SLEW_ECO_BUFFER) -location $location -buffer_name slew_eco -net_name slew_eco
    puts "slew ECO: $name buffered beside [[$driver getInst] getName]"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  with_output_to_variable text {report_check_types -max_slew -violators -no_line_splits}
  puts "slew ECO: [regexp -all {\(VIOLATED\)} $text] pins over their slew limit after it"
}
