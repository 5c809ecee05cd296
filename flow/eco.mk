# release 1.1: functional ECO on release 1.0's routed databases
# The patched RTL is synthesized as the reference for equivalence and for
# the patch's gates. The ECO stage of each level then reads 1.0's final
# database, adds the patch, repairs and routes incrementally, and writes
# the final database, DEF, GDS and views under build/eco/LEVEL.
ECO_ROOT := $(BUILD)/eco
ECO_RTL_aspp_branch := $(addprefix $(ECO_SRC)/,$(SYNTH_RTL_aspp_branch))
ECO_RTL_aspp := $(addprefix $(ECO_SRC)/,$(SYNTH_RTL_aspp))

# synthesis of the patched RTL
# $(1) level
define eco_synthesis
$(eval $(call signature,$(ECO_ROOT)/$(1)/sig/synth,tools/synth.tcl $(KIT) $(SYNTH_RTL_$(1)) eco/rtl.patch $(SDC_$(1)),$(1) $(SYNTH_BLACKBOXES_$(1))))

$(ECO_ROOT)/$(1)/synth.v: SYNTH_RTL_$(1) = $(ECO_RTL_$(1))
$(ECO_ROOT)/$(1)/synth.v: $(ECO_ROOT)/$(1)/sig/synth | $(ECO_SRC)/sources.done
	@mkdir -p $(ECO_ROOT)/$(1)/synth
	$$(call synthesize,$(1),$$@,$(ECO_ROOT)/$(1)/synth,$(SDC_$(1)))

eco-synth-$(1): $(ECO_ROOT)/$(1)/synth.v
.PHONY: eco-synth-$(1)
endef

$(foreach level,$(LEVELS),$(eval $(call eco_synthesis,$(level))))

# ECO stage of one level
# $(1) level, $(2) further inputs
# The stage runs in the stock flow's set-up of the level, in a work
# folder of its own, from copies of 1.0's final database and constraints.
# The stock final stages then write the final database, DEF and GDS.
define eco_stage
$(1)_ECO_DIR := $(ECO_ROOT)/$(1)
$(1)_ECO_WORK := $(ECO_ROOT)/$(1)/work
$(1)_ECO_RESULTS := $(ECO_ROOT)/$(1)/work/results
$(1)_ECO_FLOW = $$(FLOW_MAKE) DESIGN_CONFIG=$(PROJECT_DIR)/flow/$(1)/config.mk $$(FLOW_SETTINGS) \
  WORK_HOME=$(BUILD_DIR)/eco/$(1)/work RESULTS_DIR=$(BUILD_DIR)/eco/$(1)/work/results \
  LOG_DIR=$(BUILD_DIR)/eco/$(1)/work/logs REPORTS_DIR=$(BUILD_DIR)/eco/$(1)/work/reports \
  OBJECTS_DIR=$(BUILD_DIR)/eco/$(1)/work/objects SDC_FILE=$(abspath $(SDC_$(1))) \
  $$(BACKEND_$(1)) $$(ECO_$(1))

$$(eval $$(call signature,$(ECO_ROOT)/$(1)/sig/eco,$$($(1)_DIR)/final.def $$(BACKEND_SETTINGS_$(1)) flow/eco.mk flow/scripts/eco_stage.tcl flow/scripts/eco_patch.tcl flow/$(1)/eco_patch.tcl tools/eco_hooks.tcl $(2),$(1) $$(ECO_$(1))))

$$($(1)_ECO_RESULTS)/6_1_fill.odb: $(ECO_ROOT)/$(1)/sig/eco
	rm -rf $$($(1)_ECO_WORK)
	mkdir -p $$($(1)_ECO_RESULTS) $$($(1)_ECO_WORK)/logs $$($(1)_ECO_WORK)/reports
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_ECO_RESULTS)/6_0_release.odb
	cp $$($(1)_RESULTS)/5_route.sdc $$($(1)_ECO_RESULTS)/5_route.sdc
	$$($(1)_ECO_FLOW) --eval 'eco-stage: ; $$$$(OPENROAD_CMD) $(PROJECT_DIR)/flow/scripts/eco_stage.tcl' eco-stage \
	  > $$($(1)_ECO_WORK)/logs/6_0_eco.log 2>&1 || { tail -30 $$($(1)_ECO_WORK)/logs/6_0_eco.log; exit 1; }
	grep "^eco:" $$($(1)_ECO_WORK)/logs/6_0_eco.log

$$($(1)_ECO_DIR)/final.def $$($(1)_ECO_DIR)/final.gds &: $$($(1)_ECO_RESULTS)/6_1_fill.odb
	$$($(1)_ECO_FLOW) do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds $(3)
	$$($(1)_ECO_FLOW) --eval 'backend-script: ; $$$$(OPENROAD_CMD) $(abspath flow/scripts/final_summary.tcl)' backend-script SUMMARY_STAGE=6_final
	cp $$($(1)_ECO_RESULTS)/6_final.def $$($(1)_ECO_DIR)/final.def
	cp $$($(1)_ECO_RESULTS)/6_final.gds $$($(1)_ECO_DIR)/final.gds

eco-$(1): $$($(1)_ECO_DIR)/final.def $$($(1)_ECO_DIR)/final.gds
.PHONY: eco-$(1)
endef

# settings
# The patch's gates take SLVT, since they lengthen paths that end with
# little slack. Paths through the patch aim at 5 ps of setup, and hold
# repair keeps each level's hold margin of its routed stage. Supply nets
# are named as the grid names them.
ECO_SETTINGS := ECO_NOR3=NOR3x1_ASAP7_75t_SL ECO_AO31=AO31x2_ASAP7_75t_SL ECO_POWER_NET=VDD ECO_GROUND_NET=VSS \
  ECO_HOOKS=$(ECO_HOOKS)
BACKEND_SETTINGS_aspp_branch = $(BACKEND_SETTINGS)
BACKEND_SETTINGS_aspp = $(TOP_BACKEND_SETTINGS)
ECO_aspp_branch = $(ECO_SETTINGS) ECO_PATCH_TCL=$(PROJECT_DIR)/flow/aspp_branch/eco_patch.tcl \
  ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=6
# The top is built on the partition's ECO views and GDS.
ECO_aspp = $(ECO_SETTINGS) ECO_PATCH_TCL=$(PROJECT_DIR)/flow/aspp/eco_patch.tcl \
  ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=10 ECO_SCAN_MODE_HOLD=1 \
  PARTITION_VIEWS=$(BUILD_DIR)/eco/aspp_branch/views ADDITIONAL_GDS=$(BUILD_DIR)/eco/aspp_branch/final.gds

$(eval $(call eco_stage,aspp_branch,))
$(eval $(call eco_stage,aspp,$(ECO_ROOT)/aspp_branch/views.done $(ECO_ROOT)/aspp_branch/final.gds,RCX_RULES=))

# partition views for the top, one corner a session as in 1.0
$(eval $(call signature,$(ECO_ROOT)/aspp_branch/sig/views,$(ECO_ROOT)/aspp_branch/final.def $(SDC_aspp_branch) flow/scripts/final_views.tcl,$(ABSTRACT_CORNERS)))

$(ECO_ROOT)/aspp_branch/views.done: $(ECO_ROOT)/aspp_branch/sig/views
	@mkdir -p $(ECO_ROOT)/aspp_branch/views
	$(foreach corner,$(ABSTRACT_CORNERS),$(aspp_branch_ECO_FLOW) CORNERS=$(corner) TIMING_MODEL=1 VIEWS_DIR=$(abspath $(ECO_ROOT)/aspp_branch/views) \
	  --eval 'backend-script: ; $$(OPENROAD_CMD) $(abspath flow/scripts/final_views.tcl)' backend-script &&) true
	touch $@

eco-views: $(ECO_ROOT)/aspp_branch/views.done
.PHONY: eco-views

# equivalence of each level's ECO netlist with the patched RTL, scan held off
$(ECO_ROOT)/%/equivalence/report.json: SYNTH_RTL_aspp_branch = $(ECO_RTL_aspp_branch)
$(ECO_ROOT)/%/equivalence/report.json: SYNTH_RTL_aspp = $(ECO_RTL_aspp)

$(ECO_ROOT)/aspp_branch/equivalence/report.json: $(ECO_ROOT)/aspp_branch/final.def $(ECO_ROOT)/aspp_branch/synth.v
	$(call equivalence,aspp_branch,$(aspp_branch_ECO_RESULTS)/6_final.v,$(ECO_ROOT)/aspp_branch/equivalence,core_clk,scan_out,$(ECO_ROOT)/aspp_branch/synth)

$(ECO_ROOT)/aspp/equivalence/report.json: $(ECO_ROOT)/aspp/final.def $(ECO_ROOT)/aspp/synth.v
	$(call equivalence,aspp,$(aspp_ECO_RESULTS)/6_final.v,$(ECO_ROOT)/aspp/equivalence,core_clk,scan_out,$(ECO_ROOT)/aspp/synth)

eco-equivalence-branch: $(ECO_ROOT)/aspp_branch/equivalence/report.json
eco-equivalence-top: $(ECO_ROOT)/aspp/equivalence/report.json
eco-equivalence: eco-equivalence-branch eco-equivalence-top
.PHONY: eco-equivalence eco-equivalence-branch eco-equivalence-top
