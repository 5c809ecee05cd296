export PLATFORM = asap7
export DESIGN_NAME = aspp
export DESIGN_NICKNAME = aspp

include $(KIT_MK)

# netlist from synthesis, with the partitions as blocks
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/aspp/synth.v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)

# libraries and corners
# The partition's views come from its own placed database, one corner a
# session. The SRAMs have one typical view, which serves every corner.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
PARTITION_VIEWS = $(BUILD_DIR)/aspp_branch/views
MACRO_LIBS = $(KIT_LIB_fakeram7_256x32) $(KIT_LIB_fakeram7_64x256)
export SLOW_LIB_FILES = $(KIT_SLOW_LIB_FILES) $(MACRO_LIBS) $(PARTITION_VIEWS)/aspp_branch_slow.lib
export TYPICAL_LIB_FILES = $(KIT_TYPICAL_LIB_FILES) $(MACRO_LIBS) $(PARTITION_VIEWS)/aspp_branch_typical.lib
export FAST_LIB_FILES = $(KIT_FAST_LIB_FILES) $(MACRO_LIBS) $(PARTITION_VIEWS)/aspp_branch_fast.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS) $(PARTITION_VIEWS)/aspp_branch_typical.lib
export ADDITIONAL_LEFS = $(KIT_LEF_fakeram7_256x32) $(KIT_LEF_fakeram7_64x256) $(PARTITION_VIEWS)/aspp_branch.lef

# layers
export MIN_ROUTING_LAYER = $(KIT_MIN_ROUTING_LAYER)
export MIN_CLK_ROUTING_LAYER = $(KIT_MIN_CLK_ROUTING_LAYER)
export MAX_ROUTING_LAYER = $(KIT_TOP_MAX_ROUTING_LAYER)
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
# The die is 325.9 by 271.6 um (1.2:1), with a core of 5,998 sites by 998
# rows that holds both levels' cells, taps and SRAMs at 52% measured flat.
# The partitions, at 140 by 97 um, fill the south-west of the core. The
# band above them is 64 um high and the east column 31 um wide, with the
# keep-out flush with the core's east edge at the column's south end.
export DIE_AREA = 0 0 325.944 271.62
export CORE_AREA = 1.026 1.08 324.918 270.54
export KEEP_OUT = 294.918 10.0 324.918 40.0
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/scripts/floorplan_macros_aspp.tcl
export BANK_MASTER = fakeram7_256x32
# Bank places (flow/scripts/floorplan_macros_aspp.tcl): four facing pairs
# in the column and four in the band at a 28.5 um pitch from 20 um east of
# the core's west edge, as in release 1.1. The floorplans that release 2.0
# tried set these otherwise (runs 081 to 090).
export COLUMN_BANK_PAIRS ?= 4
export COLUMN_PAIR_FILL ?= 0
export COLUMN_WEST_GAP ?= 1.0
export BAND_PAIR_PITCH ?= 28.5
export BAND_FIRST_GAP ?= 20.0
export PDN_TCL = $(PROJECT_DIR)/flow/scripts/floorplan_pdn_aspp.tcl
# The top's hook also keeps the revision field's tie cells.
export PRE_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/floorplan_pre_aspp.tcl
# The stock floorplan's setup repair sizes an unplaced netlist on wire-load models. At the top it
# resized 2,897 cells, so the top drops the synthesis buffers there instead and leaves sizing to
# placement.
export REMOVE_ABC_BUFFERS = 1
export SKIP_VT_SWAP = 1
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scripts/floorplan_post_aspp.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

# The stock 10 um halo around each macro is a soft placement blockage,
# which here would close both channels, the strip between the partitions
# and the banks, and the channel inside each bank pair. The bank address
# registers belong at the pins in that channel, and the channels carry
# the repeaters to the lower partitions.
export MACRO_PLACE_HALO = 1 1

# scan
# Reset synchroniser stages stay plain flops. The top's own sixteen chains
# take scan ports 40 to 55, fixed under the east part of the vertical
# channel between the partition pairs (141.0 to 152.9 um). The upper
# partitions' chain ports take its west part.
export SCAN_EXCLUDE = *_sync.stage1* *_sync.stage2*
export SCAN_CHAINS = 16
export SCAN_FIRST_PORT = 40
export SCAN_PORT_REGION = 147.2 152.6

# placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/aspp/place_global_post.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/scripts/place_resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/scripts/place_repair.tcl
export PLACE_DENSITY = 0.60

# Moving the bank pin registers beside their SRAM pins after global
# placement (flow/scripts/place_pin_registers_aspp.tcl) overflowed global
# routing in the pair channels (runs 084 and 090), so it stays off.
export PLACE_PIN_REGISTERS ?= 0

# Setup repair on the legal placement keeps 150 ps in hand. The later
# stages took up to 139.1 ps from its 500 worst endpoints (run 097), on the
# packer's result registers and the crossbar's east half, whose clock the
# tree delivers up to 130 ps after the mean while placement sees it at the
# mean. Repair reaches about 90 ps and stops there, so the higher margin
# costs few cells: 47,190 against 47,140 with 100 ps (runs 093 and 097).
export PLACE_SETUP_MARGIN = 150

# Placement sees the clock that the tree will build: the SRAMs ahead of
# the registers by twice their tree leads (the slow corner's share), and
# each partition's clock pin ahead by its view's insertion delay.
export PLACE_CLOCK_PLAN = $(PROJECT_DIR)/flow/aspp/place_clock_plan.tcl
export PRE_GLOBAL_PLACE_TCL = $(PLACE_CLOCK_PLAN)
export PRE_RESIZE_TCL = $(PLACE_CLOCK_PLAN)
export PRE_DETAIL_PLACE_TCL = $(PLACE_CLOCK_PLAN)
export CTS_EARLY_MACROS = fakeram7_256x32 fakeram7_64x256
export CTS_PARTITION_MASTER = aspp_branch
export PLACE_SRAM_LEAD = 80
export PLACE_SRAM_LEAD_fakeram7_64x256 = 70
export PLACE_PARTITION_VIEW = $(PARTITION_VIEWS)/aspp_branch_slow.lib
export SKIP_REPORT_METRICS = 1

# spare cells
# Fifty groups, about 1% of the top's cells, are spread by cell density
# over its own logic, which lies in the band above the partitions, between
# the banks, and in the east column.
export SPARE_GROUPS = 50
export SPARE_GROUP_CELLS = TIELOx1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
  OAI22x1_ASAP7_75t_R INVx2_ASAP7_75t_R BUFx2_ASAP7_75t_R SDFHx1_ASAP7_75t_R
export SPARE_BIN = 8
