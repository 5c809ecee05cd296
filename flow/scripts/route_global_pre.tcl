# hold repair on global routes
# The stock repair after global routing also pads ends that already meet
# the hold margin. It put about 360 hold buffers on SRAM read nets with
# over 100 ps of hold slack, so here it repairs only the ends that miss.
rename repair_timing_helper stock_repair_timing_helper
proc repair_timing_helper {args} {
  stock_repair_timing_helper -hold_missed_only {*}$args
}
