# planned clock arrivals
# Placement times an ideal clock, but the tree clocks every SRAM ahead of
# the registers and each partition's clock pin ahead by the insertion
# delay of its timing view. Placement, its repairs and its report see
# those arrivals here as latencies at the slow corner. The clock tree
# stage reads the constraints without them.
proc planned_sram_lead {master} {
  if {[info exists ::env(PLACE_SRAM_LEAD_$master)]} {
    return $::env(PLACE_SRAM_LEAD_$master)
  }
  return $::env(PLACE_SRAM_LEAD)
}

set planned_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni $::env(CTS_EARLY_MACROS)} {
    continue
  }
  set_clock_latency -[planned_sram_lead $master] [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock"]
  incr planned_pins
}

# partition clock pins, by the slow view's insertion delay
set handle [open $::env(PLACE_PARTITION_VIEW)]
set view [read $handle]
close $handle
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([0-9.]+)} $view -> insertion]} {
  error "planned clock: no max_clock_tree_path in $::env(PLACE_PARTITION_VIEW)"
}
foreach inst [get_cells -filter "ref_name == $::env(CTS_PARTITION_MASTER)" *] {
  set_clock_latency -$insertion [get_pins [get_full_name $inst]/core_clk]
  incr planned_pins
}
puts [format "planned clock: %d pins, partitions %.1f ps early" $planned_pins $insertion]
