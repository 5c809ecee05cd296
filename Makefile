BUILD := build
NUM_CORES ?= 8
export NUM_CORES

ifeq ($(FLOW_HOME),)
$(error FLOW_HOME must name the flow folder of OpenROAD-flow-scripts)
endif
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PROJECT_DIR := $(CURDIR)
BUILD_DIR := $(abspath $(BUILD))

.PHONY: all kit synth floorplan place abstract ci-place place-branch FORCE
all: place

# kit set-up
KIT := $(BUILD)/kit/kit.mk

$(KIT): flow/kit/kit.tcl $(PLATFORM_DIR)/config.mk
	tclsh flow/kit/kit.tcl $(PLATFORM_DIR) $(BUILD)/kit

include $(KIT)

kit: $(KIT)

include tools/tools.mk

# stage signatures
# A signature file holds the hashes of a stage's inputs and its settings,
# and is rewritten only when they change, so a stage is redone when the
# content of its inputs changes rather than their dates.
# $(1) signature, $(2) input files, $(3) settings
define signature
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ printf '%s\n' $(3); sha256sum $(2) | cut -d' ' -f1; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "changed: $$@"; fi
endef

# levels
# A level's stages depend on the shared flow scripts and on its own, not
# on those named for the other level.
LEVELS := aspp_branch aspp
OTHER_LEVEL_aspp_branch := aspp
OTHER_LEVEL_aspp := aspp_branch
RTL := $(sort $(wildcard rtl/*.v))

# The partition synthesizes from the files of its design file alone, so
# that a change to the top's units leaves its netlist and layout alone.
SYNTH_RTL_aspp_branch := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/aspp_branch.json"))["files"]))')
SYNTH_RTL_aspp := $(RTL)
SYNTH_BLACKBOXES_aspp := aspp_branch
SYNTH_MACRO_LIBS_aspp_branch := $(KIT_LIB_fakeram_256x128) $(KIT_LIB_fakeram7_64x256)
SYNTH_MACRO_LIBS_aspp := $(KIT_LIB_fakeram7_256x32) $(KIT_LIB_fakeram7_64x256)

SDC_aspp_branch ?= constraints/aspp_branch.sdc
SDC_aspp ?= constraints/func.sdc

# flow settings shared by the levels
# The platform overwrites DONT_USE_CELLS, so it is given on the command line.
FLOW_SETTINGS = PROJECT_DIR=$(PROJECT_DIR) BUILD_DIR=$(BUILD_DIR) KIT_MK=$(abspath $(KIT)) \
  DONT_USE_CELLS="$(KIT_DONT_USE_CELLS)" SIGNOFF_HOME=$(SIGNOFF_HOME)

# $(1) level
define flow_level

$(1)_DIR := $(BUILD)/$(1)
$(1)_WORK := $(BUILD)/$(1)/work
$(1)_RESULTS := $$($(1)_WORK)/results
$(1)_FLOW = $$(FLOW_MAKE) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk $$(FLOW_SETTINGS) \
  WORK_HOME=$(BUILD_DIR)/$(1)/work RESULTS_DIR=$(BUILD_DIR)/$(1)/work/results \
  LOG_DIR=$(BUILD_DIR)/$(1)/work/logs REPORTS_DIR=$(BUILD_DIR)/$(1)/work/reports \
  OBJECTS_DIR=$(BUILD_DIR)/$(1)/work/objects SDC_FILE=$(abspath $(SDC_$(1)))

# synthesis
$$(eval $$(call signature,$$($(1)_DIR)/sig/synth,tools/synth.tcl $$(KIT) $$(SYNTH_RTL_$(1)) $$(SDC_$(1)),$(1) $$(SYNTH_BLACKBOXES_$(1))))

$$($(1)_DIR)/synth.v: $$($(1)_DIR)/sig/synth
	@mkdir -p $$($(1)_DIR)/synth
	$$(call synthesize,$(1),$$@,$$($(1)_DIR)/synth,$$(SDC_$(1)))

# floorplan: netlist into the flow, outline, macros, taps, grid and scan flops
$$(eval $$(call signature,$$($(1)_DIR)/sig/floorplan,$$($(1)_DIR)/synth.v $$(SDC_$(1)) $$(KIT) flow/$(1)/config.mk $$(filter-out %_$$(OTHER_LEVEL_$(1)).tcl,$$(wildcard flow/scripts/floorplan_*.tcl)) doc/views_release_1.1.tsv $$(ABSTRACT_FILES_$(1)),$(1)))

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_DIR)/sig/floorplan
	@mkdir -p $$($(1)_RESULTS)
	cp $$($(1)_DIR)/synth.v $$($(1)_RESULTS)/1_2_yosys.v
	cp $$(SDC_$(1)) $$($(1)_RESULTS)/1_2_yosys.sdc
	$$($(1)_FLOW) do-1_synth do-floorplan

# global placement: scan stitching and pins
# Placement times the partitions through their views, and plans their clock pins from the slow
# view's insertion delay, so the views count among its inputs.
$$(eval $$(call signature,$$($(1)_DIR)/sig/global_place,$$($(1)_RESULTS)/2_floorplan.odb flow/$(1)/config.mk flow/kit/layer_rc.tcl $$(filter-out %_$$(OTHER_LEVEL_$(1)).tcl,$$(wildcard flow/scripts/place_*.tcl)) $$(wildcard flow/$(1)/place_*.tcl) $$(ABSTRACT_FILES_$(1)),$(1)))

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_DIR)/sig/global_place
	$$($(1)_FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@! grep -E "WARNING STA-[0-9]+\] .* not found" $$($(1)_WORK)/logs/1_synth.log || { echo "constraints name objects that do not exist"; exit 1; }

# placed layout and netlist, scan chains stitched
$$($(1)_DIR)/placed.def $$($(1)_DIR)/placed.v &: $$($(1)_RESULTS)/3_3_place_gp.odb flow/scripts/write_def.tcl
	env DATABASE=$$< DEF=$$($(1)_DIR)/placed.def NETLIST=$$($(1)_DIR)/placed.v $$(LAYOUT_SHELL) flow/scripts/write_def.tcl

# repair and legal placement, then placed timing at the slow corner
$$(eval $$(call signature,$$($(1)_DIR)/sig/place,$$($(1)_RESULTS)/3_3_place_gp.odb flow/$(1)/config.mk $$(filter-out %_$$(OTHER_LEVEL_$(1)).tcl,$$(wildcard flow/scripts/place_*.tcl)) $$(wildcard flow/$(1)/place_*.tcl) flow/scripts/report_placed.tcl tools/layout_hooks.tcl $$(ABSTRACT_FILES_$(1)),$(1)))

$$($(1)_RESULTS)/3_place.odb: $$($(1)_DIR)/sig/place
	$$($(1)_FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$$($(1)_FLOW) --eval 'report-placed: ; $$$$(OPENROAD_CMD) $(PROJECT_DIR)/flow/scripts/report_placed.tcl' report-placed

# legal placement and its picture
$$($(1)_DIR)/legal.def: $$($(1)_RESULTS)/3_place.odb flow/scripts/write_def.tcl
	env DATABASE=$$< DEF=$$@ $$(LAYOUT_SHELL) flow/scripts/write_def.tcl

$$($(1)_DIR)/layout.png: $$($(1)_DIR)/legal.def flow/scripts/picture.tcl
	env DEF=$$< PICTURE=$$(abspath $$@) PICTURE_WIDTH=$$(PICTURE_WIDTH_$(1)) LEFS="$$(KIT_TECH_LEF) $$(KIT_CELL_LEFS) $$(PICTURE_LEFS_$(1))" \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -threads $$(NUM_CORES) -exit flow/scripts/picture.tcl \
	  > $$($(1)_DIR)/picture.log 2>&1 || { tail -5 $$($(1)_DIR)/picture.log; exit 1; }

$(1)-synth: $$($(1)_DIR)/synth.v
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-global-place: $$($(1)_DIR)/placed.def
$(1)-place: $$($(1)_DIR)/placed.def $$($(1)_DIR)/legal.def
.PHONY: $(1)-synth $(1)-floorplan $(1)-global-place $(1)-place

endef

# The viewer draws no cell under about a pixel high, so the top needs
# more than four pixels a micron.
PICTURE_WIDTH_aspp_branch = 900
PICTURE_WIDTH_aspp = 1500
PICTURE_LEFS_aspp_branch = $(KIT_LEF_fakeram_256x128) $(KIT_LEF_fakeram7_64x256)
PICTURE_LEFS_aspp = $(KIT_LEF_fakeram7_256x32) $(KIT_LEF_fakeram7_64x256) $(VIEWS)/aspp_branch.lef

# partition views
# The top is built on the routed partition's LEF and Liberty views, which
# aspp_branch-views writes one corner a session.
ABSTRACT_CORNERS := slow typical fast
VIEWS := $(BUILD)/aspp_branch/views
ABSTRACT_FILES_aspp := $(VIEWS)/aspp_branch.lef $(foreach corner,$(ABSTRACT_CORNERS),$(VIEWS)/aspp_branch_$(corner).lib)

$(foreach level,$(LEVELS),$(eval $(call flow_level,$(level))))

PARTITION_CLOCK_FILES := $(foreach corner,$(ABSTRACT_CORNERS),$(VIEWS)/aspp_branch_$(corner)_clock.txt)
$(ABSTRACT_FILES_aspp) $(PARTITION_CLOCK_FILES): $(BUILD)/aspp_branch/views.done ;

abstract: aspp_branch-views
pictures: $(foreach level,$(LEVELS),$(BUILD)/$(level)/layout.png)

# stage groups, partition first
synth: aspp_branch-synth aspp-synth
floorplan: aspp_branch-floorplan aspp-floorplan
place: aspp_branch-place aspp-place

# continuous integration
# The partition goes through global placement and its netlist is proved
# against the RTL. The top is synthesized and judged with the sign-off's
# early checks.

# final layouts
# The hand-off views and the project's own sign-off scripts read each
# level's routed database and its sign-off run.
$(foreach level,$(LEVELS),$(eval FINAL_DIR_$(level) := $(BUILD)/$(level)))
$(foreach level,$(LEVELS),$(eval FINAL_RESULTS_$(level) := $(BUILD)/$(level)/work/results))
$(foreach level,$(LEVELS),$(eval SIGNOFF_CONFIG_$(level) := signoff/$(level).toml))
$(foreach level,$(LEVELS),$(eval SIGNOFF_OUT_$(level) := $(BUILD)/signoff/$(level)))
FINAL_VIEWS := $(VIEWS)

include scripts/checks.mk

ci-place: aspp_branch-global-place
place-branch: ci-place

equivalence-branch: $(BUILD)/aspp_branch/placed.v $(BUILD)/aspp_branch/synth.v
	$(call equivalence,aspp_branch,$(BUILD)/aspp_branch/placed.v,$(BUILD)/aspp_branch/equivalence,core_clk,scan_out)

ci: signoff-sources ci-place equivalence-branch aspp-synth early floorplan-check check-cases utilization

.PHONY: ci equivalence-branch pictures
include flow/backend.mk
include flow/handoff.mk
include scripts/handoff_check.mk

# sign-off of every level
# The partition and then the top are built to GDS and signed off, each run
# in its own folder, and the project's own scripts and the hand-off views
# follow. Every step runs even after another has failed, and the target
# fails if any did.
SIGNOFF_SCRIPT_STEPS := scan-shift-branch scan-shift-top reset-outputs flat-timing \
  rc-correlation-branch rc-correlation-top setup-margins-branch setup-margins-top \
  floorplan-final-branch floorplan-final-top utilization-final cell-accounting handoff handoff-check \
  views-against-1.1 spare-check revision-check
SIGNOFF_BUILD_STEPS := aspp_branch-final aspp_branch-views signoff-run-branch aspp-final signoff-run-top

signoff:
	@failed=""; \
	for step in $(SIGNOFF_BUILD_STEPS) $(SIGNOFF_SCRIPT_STEPS); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and script passed"

# SIGNOFF_RUN_ARGS=--record writes a run's figures to runs/signoff.csv.
SIGNOFF_RUN_ARGS ?=

signoff-run-branch:
	$(SIGNOFF) run $(SIGNOFF_CONFIG_aspp_branch) -j $(NUM_CORES) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT_aspp_branch)

signoff-run-top:
	$(SIGNOFF) run $(SIGNOFF_CONFIG_aspp) -j $(NUM_CORES) $(SIGNOFF_RUN_ARGS) --out $(SIGNOFF_OUT_aspp)

.PHONY: signoff signoff-run-branch signoff-run-top
