# clock tree
# Timing is repaired in the hook, after the constraints are read again on
# the built tree, so that port budgets count from the mean register.
# Register clock pins aim at 45 ps of slew at the slow corner, which keeps
# the typical corner well inside the specification's 60 ps. Skew is bounded
# at 40 ps, so that the registers on port paths stay close to the mean.
# The SRAMs hang on a tree net that the fast corner reaches 70 ps ahead of
# the mean register, for their 50 ps of hold and the 8 ps of hold
# uncertainty, behind a buffer of their own.
BACKEND_aspp_branch := SKIP_CTS_REPAIR_TIMING=1
BACKEND_aspp_branch += PRE_CTS_TCL=$(PROJECT_DIR)/flow/scripts/cts_pre.tcl
BACKEND_aspp_branch += POST_CTS_TCL=$(PROJECT_DIR)/flow/scripts/cts_post.tcl
BACKEND_aspp_branch += CTS_SDC_FILE=$(abspath $(SDC_aspp_branch))
BACKEND_aspp_branch += CTS_ARGS="-repair_clock_nets -max_slew 45 -max_skew 40"
BACKEND_aspp_branch += CTS_SRAM_LEAD=70
BACKEND_aspp_branch += CTS_SRAM_BUFFER=BUFx8_ASAP7_75t_L

# repair margins
# After the clock tree and after global routing, setup keeps 25 ps in hand,
# the worst loss of the tree stage's 500 worst endpoints to sign-off
# (18.4 ps, run 134) and the same 6 ps guard as placement. Global routing
# lost 0.5 ps there and shares the setting.
# Hold keeps 6 ps at the fast corner for the few
# picoseconds that flat timing at the top loses. The final extraction
# reads hold within 1 ps of sign-off, so no more is kept, because every
# picosecond costs hold buffers on about 4,000 scan paths and 600 inputs.
BACKEND_aspp_branch += SETUP_SLACK_MARGIN=25

# Once placed, a stage that finds a few endpoints short of its margin
# mends their paths alone. Sizing every cell for slack and area, the
# repair after global routing resized about 2,400 cells, 1.2% of the
# area, for one endpoint (run 133).
BACKEND_aspp_branch += REPAIR_FAILING_ONLY=1
BACKEND_aspp_branch += HOLD_SLACK_MARGIN=6

# routing
# Signals route on M2 to M6, with M1 only inside the cells. Hold repair on
# the global routes mends only the ends that miss the margin. After detailed
# routing, timing is repaired on extracted wires, with a 5 ps setup margin
# and the hold margin of the earlier stages.
BACKEND_aspp_branch += ROUTE_SETUP_MARGIN=5
BACKEND_aspp_branch += ROUTE_HOLD_MARGIN=6
BACKEND_aspp_branch += PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/scripts/route_global_pre.tcl
BACKEND_aspp_branch += POST_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/scripts/route_global_post.tcl
BACKEND_aspp_branch += POST_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/flow/scripts/route_detail_post.tcl

# filler
# Plain fillers only. Decap cells placed after routing can break the
# spacing to wires.
BACKEND_aspp_branch += FILL_CELLS="FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL"

# layout
# The kit ships no layout of its SRAMs, so they stay empty cells in the GDS.
BACKEND_aspp_branch += GDS_ALLOW_EMPTY="fakeram.*"
