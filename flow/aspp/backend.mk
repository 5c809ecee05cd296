# clock tree
# One tree from core_clk. The control clock gate hangs on it, so ctl_clk
# is balanced with the core registers. The tree balances each partition's
# clock pin against the latest register of its timing view, and the hook
# then delays the pin until the mean of the partition's registers (207 ps
# behind the pin at the slow corner) meets the top's own. Timing is
# repaired in the hook, after the constraints are read again on the built
# tree. Register clock pins aim at 45 ps of slew at the slow corner, which
# keeps the typical corner inside the specification's 60 ps.
# The 17 SRAMs hang on tree nets that the fast corner reaches 40 ps ahead
# of the mean register, toward their 50 ps of hold and the 8 ps of hold
# uncertainty, each behind a buffer of its own, and hold repair pads the
# rest. The slow corner takes them about twice as early, which the bank
# inputs from the issue register pay in setup; at a 70 ps lead, 160 of
# them missed after routing (run 045).
BACKEND_aspp := SKIP_CTS_REPAIR_TIMING=1
BACKEND_aspp += PRE_CTS_TCL=$(PROJECT_DIR)/flow/aspp/cts_pre.tcl
BACKEND_aspp += POST_CTS_TCL=$(PROJECT_DIR)/flow/aspp/cts_post.tcl
BACKEND_aspp += CTS_SDC_FILE=$(abspath $(SDC_aspp))
# The project's tree arguments replace the stock ones, which had left out
# sink clustering. With clusters of at most 50 um, the tree builder takes
# 570 buffers against 649, and the top's registers come 38.6 ps earlier
# on the mean at the slow corner (414.4 against 453.0 ps at the tree
# stage, on run 116's placement).
# The root and the buffers above the sink clusters are named. Left to pick
# them, the tree builder took a BUFx16f root and BUFx16f and BUFx24 below
# it for release 2.0, and a BUFx12 root and a BUFx12 west trunk for 2.1,
# whose first three stages then took 60 to 80 ps each against 46 to 60,
# and the whole tree is balanced to its latest branch: the top's registers
# came 69.6 ps later on the mean at the tree stage (519.2 against 449.6 ps
# on placement estimates). Named BUFx24 and BUFx16f cells take them to
# 423.9 ps on 2.1's placement (run 150). The root alone named BUFx24 gave
# 442.2 ps, and SLVT trunk cells 424.8 ps (runs 149 and 151).
BACKEND_aspp += CTS_ARGS="-root_buf BUFx24_ASAP7_75t_R -tree_buf {BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R} -sink_clustering_enable -sink_clustering_max_diameter 50 -repair_clock_nets -max_slew 45 -max_skew 40"
BACKEND_aspp += CTS_EARLY_PIN_COUNT=17
BACKEND_aspp += CTS_SRAM_LEAD=40
# The pool SRAM's lead is smaller. Its clock reached it about twice as
# early at the slow corner as at the fast one, and its address and write
# data paths missed setup by up to 57 ps after the tree (run 034). Hold
# repair pads its 264 inputs for the rest of their hold.
BACKEND_aspp += CTS_SRAM_LEAD_fakeram7_64x256=35
BACKEND_aspp += CTS_SRAM_BUFFER=BUFx8_ASAP7_75t_L
BACKEND_aspp += CTS_PARTITION_VIEW=$(abspath $(VIEWS))/aspp_branch_slow.lib
BACKEND_aspp += CTS_PARTITION_CLOCK=$(abspath $(VIEWS))/aspp_branch_slow_clock.txt
BACKEND_aspp += CTS_PARTITION_BUFFER=BUFx12f_ASAP7_75t_R
BACKEND_aspp += CTS_EARLY_GROUP=35
BACKEND_aspp += CTS_EARLY_PORT_GROUP=35
BACKEND_aspp += CTS_LATE_GROUP=30
BACKEND_aspp += CTS_LATE_BUFFER=BUFx12f_ASAP7_75t_R
BACKEND_aspp += CTS_GROUP_BUFFER=BUFx10_ASAP7_75t_R

# repair margins
# Setup keeps 112 ps after the clock tree: the worst loss of the tree
# named above, 105.1 ps on the packer's result registers (run 157), and a
# guard of 6 ps, as in the partition. On that tree the repair with 80 ps
# leaves those paths, from the pool's mean multiplexers 160 um west of the
# result registers, with over 130 ps at the tree stage, and routing then
# takes about 100 ps from them. With 112 ps the loss was 111.4 ps and
# sign-off's setup +22.6 against +12.2 ps (run 158). Hold keeps 6 ps at the
# fast corner, and repair on extracted wires keeps 5 ps of setup.
BACKEND_aspp += SETUP_SLACK_MARGIN=112

# From the clock tree on, repair may swap a cell on a failing path to a
# faster threshold voltage. The top's cells are about 6% SLVT against the
# specification's 32%, and with sizing and buffers alone the crossbar's
# paths from the banks in the east column still missed by 50 to 60 ps
# after routing (run 040).
BACKEND_aspp += SKIP_VT_SWAP=0
BACKEND_aspp += HOLD_SLACK_MARGIN=6
BACKEND_aspp += ROUTE_SETUP_MARGIN=5
BACKEND_aspp += SLEW_ECO_BUFFER=BUFx4f_ASAP7_75t_R
# After routing, a port register whose clock comes more than 30 ps after
# the mean on extracted wires moves up its branch of the tree
# (flow/aspp/route_clock_eco.tcl), which leaves 15 ps of sign-off's
# 45.45 ps port skew for the 6 ps by which its reading differs.
BACKEND_aspp += CLOCK_ECO_LATE=30
BACKEND_aspp += CLOCK_ECO_REACH=40
BACKEND_aspp += CLOCK_ECO_BUFFER=BUFx4f_ASAP7_75t_R

# Flat timing counts the input budgets from the mean clock arrival of
# the partitions' registers too, which at the fast corner lies about
# 10 ps before the top's own mean, so a reset input that the top timed
# at +9 ps missed hold by 1.0 ps flat in scan shift (run 071). Repair on
# extracted wires keeps 10 ps of hold.
BACKEND_aspp += ROUTE_HOLD_MARGIN=10

# routing
# Signals route on M2 to M7 (config.mk), with M1 only inside the cells.
# M8 and M9 carry the supply mesh alone. Global routing may end with
# overflow so that its map can be read, and the stage summary reports it.
# Timing is repaired on the global routes. While the band overflowed (runs
# 030 to 035), that repair read the detours as long wires, once put in
# 137,000 buffers, and later made no progress in ten minutes, so it was
# left out until the floorplan gave the band room. Detailed routing runs
# at most 20 iterations, since a route that has not closed by then does
# not close.
BACKEND_aspp += GLOBAL_ROUTE_ARGS="-congestion_iterations 30 -allow_congestion -verbose"

BACKEND_aspp += DETAILED_ROUTE_END_ITERATION=20
# Global routing does not repair. Its estimates read up to 70 ps worse than
# extraction on the top's long wires, and its repair put in about 6,500
# cells that the repair on extracted wires after detailed routing does not
# need: 47,140 cells against 53,635 with it, and setup +6.9 against -2.1 ps
# at sign-off (runs 091 and 093). The port budgets are still read again
# before it, for its reports.
BACKEND_aspp += SKIP_INCREMENTAL_REPAIR=1
BACKEND_aspp += PRE_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/scripts/route_global_pre.tcl
BACKEND_aspp += POST_GLOBAL_ROUTE_TCL=$(PROJECT_DIR)/flow/scripts/route_global_post.tcl
BACKEND_aspp += POST_DETAIL_ROUTE_TCL=$(PROJECT_DIR)/flow/aspp/route_detail_post.tcl

# filler
# Plain fillers only. Decap cells placed after routing can break the
# spacing to wires.
BACKEND_aspp += FILL_CELLS="FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL"

# final report
# The static drop is judged at sign-off from the chip's bumps. The flow's
# own analysis would feed every top strap and stops on M8 and M9, which
# the platform gives no resistance.
BACKEND_aspp += PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES=

# layout
# The routed partitions' GDS is merged in. The kit ships no layout of its
# SRAMs, so they stay empty cells, here and inside each partition.
BACKEND_aspp += ADDITIONAL_GDS=$(abspath $(BUILD))/aspp_branch/final.gds
BACKEND_aspp += GDS_ALLOW_EMPTY="fakeram.*"
