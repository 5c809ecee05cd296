foreach library $::env(HANDOFF_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
link_design $::env(DESIGN_NAME)

# The partitions are timed from their routed netlists and extraction, as flat timing
# times them. Through the partition's own model, whose clock pin is one lumped load and
# whose earliest arcs already read up to 4.9 ps late at the slow corner, the top's
# arcs added that to their own lateness and read up to 12.7 ps late against flat
# timing (run 107).
read_spef $::env(HANDOFF_SPEF)
foreach instance $::env(HANDOFF_INSTANCES) {
  read_spef -path $instance $::env(HANDOFF_PARTITION_SPEF)
}

# The model is timed on the built tree without driving cells, which
# write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

write_timing_model $::env(HANDOFF_LIBERTY_OUT)

# The model's check arcs carry the constraints' derates, and its delay arcs are written without
# them. A second model with no derates at all lets the hand-off check see that each arc carries
# them once (scripts/model_arcs.py).
unset_timing_derate
write_timing_model $::env(HANDOFF_PLAIN_OUT)
