export PLATFORM = asap7
export DESIGN_NAME = aspp_branch
export DESIGN_NICKNAME = aspp_branch

include $(KIT_MK)

# netlist from synthesis
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/aspp_branch/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# libraries and corners
# The SRAMs have one typical view, which serves every corner; the constraints derate it.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
MACRO_LIBS = $(KIT_LIB_fakeram_256x128) $(KIT_LIB_fakeram7_64x256)
export SLOW_LIB_FILES = $(KIT_SLOW_LIB_FILES) $(MACRO_LIBS)
export TYPICAL_LIB_FILES = $(KIT_TYPICAL_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(KIT_FAST_LIB_FILES) $(MACRO_LIBS)
export ADDITIONAL_LIBS = $(MACRO_LIBS)
export ADDITIONAL_LEFS = $(KIT_LEF_fakeram_256x128) $(KIT_LEF_fakeram7_64x256)

# layers
export MIN_ROUTING_LAYER = $(KIT_MIN_ROUTING_LAYER)
export MIN_CLK_ROUTING_LAYER = $(KIT_MIN_CLK_ROUTING_LAYER)
export MAX_ROUTING_LAYER = $(KIT_PARTITION_MAX_ROUTING_LAYER)
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# pins
# Every signal pin takes the place, layer and shape that release 1.1's
# views gave it, from the committed table, as soon as the floorplan has
# its tracks (flow/scripts/floorplan_pins_release.tcl). The pin placer and
# the placement without pins are then skipped.
export PIN_TABLE = $(PROJECT_DIR)/doc/views_release_1.1.tsv
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/scripts/floorplan_pins_release.tcl

# wire estimates
# Placement, repair, the clock tree and global routing estimate wires from
# the per-layer table fitted to both levels' extraction. The platform's
# table read about 15% above it.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/kit/layer_rc.tcl

# floorplan
# 140 by 97 um, 2,593 sites by 360 rows, with a core four rows in from the
# edge. The first synthesis gave 8,430 um2 of cells and SRAMs, so the core
# starts at 64% utilization.
export DIE_AREA = 0 0 140.022 97.2
export CORE_AREA = 0.756 1.08 139.266 96.12
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/floorplan_macros_aspp_branch.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/floorplan_pdn_aspp_branch.tcl
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/floorplan_vt.tcl
export SKIP_VT_SWAP = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/floorplan_scan_swap.tcl
# The stock floorplan's setup repair times the unplaced netlist on
# wire-load models. On release 2.0's netlist it found one clock gate
# enable 16 ps short and resized 675 cells and replaced 258 buffers
# before placement (run 131), so the partition drops the synthesis
# buffers there instead, as the top does, and leaves sizing to placement.
export REMOVE_ABC_BUFFERS = 1

# scan
# Ten chains of about 400 flops, with their ports on the south edge at
# the partition's inner corner.
export SCAN_CHAINS = 10
export SCAN_PORT_REGION = 1 30

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/place_global_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
export PLACE_DENSITY = 0.62
# Setup repair on the legal placement keeps 52 ps in hand, the worst loss
# of the 500 worst placed endpoints to sign-off (46.1 ps, run 131) and a
# 6 ps guard, because the loss moves by about that from one build to the
# next.
export PLACE_SETUP_MARGIN = 52
export SKIP_REPORT_METRICS = 1

# spare cells
# Groups of one tie cell and seven spares go where global placement put
# the logic, 42 of them, about 1% of the placed cells.
export SPARE_GROUPS = 42
export SPARE_GROUP_CELLS = TIELOx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
  OAI22x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_BIN = 8
