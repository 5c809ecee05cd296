# hand-off views
# The chip team's views of both levels, from the routed databases and
# sign-off's extraction of each corner, go to one folder. The top's Liberty is written one corner a
# session, as the partition's is, and its port constraints come from sessions of their own in each
# mode.

HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(HANDOFF)/work
HANDOFF_CORNERS := slow typical fast
SPEF_CORNER_slow := SS
SPEF_CORNER_typical := TT
SPEF_CORNER_fast := FF
SIGNOFF_SPEF = $(foreach corner,$(HANDOFF_CORNERS),$(SIGNOFF_OUT_$(1))/parasitics/$(SPEF_CORNER_$(corner)).spef)

# Each session reads the release's database of its level, and the top's sessions read the
# partition's views that the release's top was built on.
# $(1) level
HANDOFF_LAYOUT = RESULTS_DIR=$(abspath $(FINAL_RESULTS_$(1))) $(if $(filter aspp,$(1)),PARTITION_VIEWS=$(abspath $(FINAL_VIEWS)))

HANDOFF_TOP := $(HANDOFF)/aspp
HANDOFF_BRANCH := $(HANDOFF)/aspp_branch
HANDOFF_FILES := $(HANDOFF_TOP)/aspp.gds $(HANDOFF_TOP)/aspp.lef $(HANDOFF_TOP)/aspp.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOP)/aspp_$(corner).lib $(HANDOFF_TOP)/aspp_$(corner).spef) \
  $(HANDOFF_TOP)/aspp_func.sdc $(HANDOFF_TOP)/aspp_shift.sdc $(HANDOFF_TOP)/aspp_capture.sdc \
  $(HANDOFF_BRANCH)/aspp_branch.lef $(HANDOFF_BRANCH)/aspp_branch.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BRANCH)/aspp_branch_$(corner).lib $(HANDOFF_BRANCH)/aspp_branch_$(corner).spef)

.PHONY: handoff handoff-check
handoff: $(HANDOFF_FILES)

# top timing models and abstract
# The supply pins keep their M8 and M9 straps, and M1 to M7 are obstructed over the whole block
# except a window over the keep-out, where the chip places its process monitor and thermal sensor.
# The keep-out lies against the core's east edge, and the 1.026 um from there to the die edge
# holds nothing of the block, so the window runs on to the die edge and the chip can wire into it
# from the east on M1 to M7. The window is also left out of the outline for placement, and the
# layout must hold nothing of the block there on M1 to M7.
HANDOFF_SUPPLY_LAYERS := M8 M9
HANDOFF_OBSTRUCTED := M1 M2 M3 M4 M5 M6 M7
HANDOFF_KEEP_OUT := $(shell sed -n 's/^export KEEP_OUT = //p' flow/aspp/config.mk)
HANDOFF_DIE := $(shell sed -n 's/^export DIE_AREA = //p' flow/aspp/config.mk)
HANDOFF_WINDOW := $(wordlist 1,2,$(HANDOFF_KEEP_OUT)) $(word 3,$(HANDOFF_DIE)) $(word 4,$(HANDOFF_KEEP_OUT))

# The top's timing models are written from both levels' routed netlists and sign-off's extraction
# of the corner, one corner a session, and the abstract from the top's database.
HANDOFF_LIBERTY_slow = $(KIT_SLOW_LIB_FILES)
HANDOFF_LIBERTY_typical = $(KIT_TYPICAL_LIB_FILES)
HANDOFF_LIBERTY_fast = $(KIT_FAST_LIB_FILES)
HANDOFF_MACRO_LIBS = $(KIT_LIB_fakeram7_256x32) $(KIT_LIB_fakeram7_64x256) $(KIT_LIB_fakeram_256x128)
HANDOFF_NETLISTS = $(FINAL_NETLIST_aspp_branch) $(FINAL_NETLIST_aspp)

$(eval $(call signature,$(HANDOFF_WORK)/sig/views,$(FINAL_DIR_aspp)/final.def $(FINAL_DIR_aspp_branch)/final.def $(call SIGNOFF_SPEF,aspp) \
  $(call SIGNOFF_SPEF,aspp_branch) $(SDC_aspp) flow/scripts/handoff_views.tcl flow/scripts/handoff_model.tcl,$(HANDOFF_CORNERS) $(HANDOFF_WINDOW)))

$(HANDOFF_WORK)/views.done: $(HANDOFF_WORK)/sig/views
	@mkdir -p $(HANDOFF_WORK)/views
	$(call backend_script,aspp,flow/scripts/handoff_views.tcl,$(call HANDOFF_LAYOUT,aspp) CORNERS=slow \
	  HANDOFF_WINDOW="$(HANDOFF_WINDOW)" HANDOFF_OPEN_LAYERS="$(HANDOFF_OBSTRUCTED)" HANDOFF_DIR=$(abspath $(HANDOFF_WORK)/views))
	$(foreach corner,$(HANDOFF_CORNERS),env DESIGN_NAME=aspp HANDOFF_LIBERTY="$(HANDOFF_LIBERTY_$(corner)) $(HANDOFF_MACRO_LIBS)" \
	  HANDOFF_NETLISTS="$(abspath $(HANDOFF_NETLISTS))" HANDOFF_INSTANCES="$(FLAT_INSTANCES)" \
	  HANDOFF_SPEF=$(abspath $(SIGNOFF_OUT_aspp)/parasitics/$(SPEF_CORNER_$(corner)).spef) \
	  HANDOFF_PARTITION_SPEF=$(abspath $(SIGNOFF_OUT_aspp_branch)/parasitics/$(SPEF_CORNER_$(corner)).spef) \
	  SDC_FILE=$(abspath $(SDC_aspp)) TIMING_MODEL=1 HANDOFF_LIBERTY_OUT=$(abspath $(HANDOFF_WORK)/views/aspp_$(corner).lib) \
	  HANDOFF_PLAIN_OUT=$(abspath $(HANDOFF_WORK)/views/aspp_$(corner)_plain.lib) \
	  $(LAYOUT_SHELL) flow/scripts/handoff_model.tcl > $(HANDOFF_WORK)/views/aspp_$(corner).log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/views/aspp_$(corner).log; exit 1; } &&) true
	touch $@

$(HANDOFF_TOP)/aspp_%.lib: $(HANDOFF_WORK)/views.done
	@mkdir -p $(@D)
	cp $(HANDOFF_WORK)/views/aspp_$*.lib $@

$(HANDOFF_TOP)/aspp.lef: $(HANDOFF_WORK)/views.done scripts/handoff_lef.py flow/aspp/config.mk
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_lef.py $(HANDOFF_WORK)/views/aspp.lef $@ --supply-layers $(HANDOFF_SUPPLY_LAYERS) --obstruct $(HANDOFF_OBSTRUCTED) \
	  --window $(HANDOFF_WINDOW)

# constraints as each corner's timing writes them, with the clock arrival at every reference pin
# $(1) level, $(2) mode, $(3) corner, $(4) constraints, $(5) settings
HANDOFF_SDC_func := constraints/func.sdc
HANDOFF_SDC_shift := constraints/shift.sdc
HANDOFF_SDC_capture := constraints/shift.sdc
HANDOFF_MODE_func := SCAN_EN_VALUE=0
HANDOFF_MODE_capture := SCAN_CAPTURE=1
HANDOFF_SDC_branch := constraints/aspp_branch.sdc

define handoff_written
$$(eval $$(call signature,$(HANDOFF_WORK)/sig/$(1)_$(2)_$(3),$(FINAL_DIR_$(1))/final.def $(SIGNOFF_OUT_$(1))/parasitics/$(SPEF_CORNER_$(3)).spef $(4) flow/scripts/handoff_sdc.tcl,$(1) $(2) $(3) $(5)))

$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc $(HANDOFF_WORK)/$(1)_$(2)_$(3).arrivals &: $(HANDOFF_WORK)/sig/$(1)_$(2)_$(3)
	$$(call backend_script,$(1),flow/scripts/handoff_sdc.tcl,$$(call HANDOFF_LAYOUT,$(1)) CORNERS=$(3) $(5) SDC_FILE=$(abspath $(4)) HANDOFF_CLOCK_PORT=core_clk \
	  HANDOFF_SPEF=$(abspath $(SIGNOFF_OUT_$(1))/parasitics/$(SPEF_CORNER_$(3)).spef) \
	  HANDOFF_SDC=$(abspath $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc) HANDOFF_ARRIVALS=$(abspath $(HANDOFF_WORK)/$(1)_$(2)_$(3).arrivals))
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_written,aspp,func,$(corner),$(HANDOFF_SDC_func),$(HANDOFF_MODE_func))))
$(foreach corner,slow fast,$(eval $(call handoff_written,aspp,shift,$(corner),$(HANDOFF_SDC_shift),)))
$(foreach corner,slow fast,$(eval $(call handoff_written,aspp,capture,$(corner),$(HANDOFF_SDC_capture),$(HANDOFF_MODE_capture))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_written,aspp_branch,func,$(corner),$(HANDOFF_SDC_branch),)))

# clock reconvergence credit of the input budgets, as sign-off's timer gives it on the flat block
# under the constraints that each session above wrote (scripts/handoff_credit.tcl)
HANDOFF_CREDIT_NETLISTS_aspp = $(HANDOFF_NETLISTS)
HANDOFF_CREDIT_NETLISTS_aspp_branch = $(FINAL_NETLIST_aspp_branch)
HANDOFF_CREDIT_PARTITIONS_aspp = $(foreach instance,$(FLAT_INSTANCES),$(instance)=$(SIGNOFF_OUT_aspp_branch)/parasitics/$(SPEF_CORNER_$(1)).spef)
HANDOFF_CREDIT_PARTITIONS_aspp_branch =
HANDOFF_CREDIT_THREADS ?= 4

# $(1) level, $(2) mode, $(3) corner
define handoff_credit
$(HANDOFF_WORK)/$(1)_$(2)_$(3).credit_min $(HANDOFF_WORK)/$(1)_$(2)_$(3).credit_max &: $(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc scripts/handoff_credit.tcl
	env CREDIT_LIBERTY="$$(HANDOFF_LIBERTY_$(3)) $$(HANDOFF_MACRO_LIBS)" CREDIT_NETLISTS="$$(HANDOFF_CREDIT_NETLISTS_$(1))" \
	  CREDIT_TOP=$(1) CREDIT_SPEF=$(SIGNOFF_OUT_$(1))/parasitics/$(SPEF_CORNER_$(3)).spef \
	  CREDIT_PARTITIONS="$$(call HANDOFF_CREDIT_PARTITIONS_$(1),$(3))" CREDIT_SDC=$(HANDOFF_WORK)/$(1)_$(2)_$(3).sdc \
	  CREDIT_OUT_MIN=$(HANDOFF_WORK)/$(1)_$(2)_$(3).credit_min CREDIT_OUT_MAX=$(HANDOFF_WORK)/$(1)_$(2)_$(3).credit_max \
	  sta -no_init -no_splash -threads $(HANDOFF_CREDIT_THREADS) -exit scripts/handoff_credit.tcl \
	  > $(HANDOFF_WORK)/$(1)_$(2)_$(3).credit.log 2>&1 || { tail -5 $(HANDOFF_WORK)/$(1)_$(2)_$(3).credit.log; exit 1; }
	grep "^handoff credit" $(HANDOFF_WORK)/$(1)_$(2)_$(3).credit.log
endef

$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_credit,aspp,func,$(corner))))
$(foreach corner,slow fast,$(eval $(call handoff_credit,aspp,shift,$(corner))))
$(foreach corner,slow fast,$(eval $(call handoff_credit,aspp,capture,$(corner))))
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_credit,aspp_branch,func,$(corner))))

# The chip's constraints take each maximum budget at the slow corner and each minimum at the fast one.
$(HANDOFF_TOP)/aspp_%.sdc: $(HANDOFF_WORK)/aspp_%_slow.sdc $(HANDOFF_WORK)/aspp_%_fast.sdc \
  $(HANDOFF_WORK)/aspp_%_slow.credit_max $(HANDOFF_WORK)/aspp_%_fast.credit_min scripts/handoff_sdc.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/handoff_sdc.py --max $(HANDOFF_WORK)/aspp_$*_slow.sdc $(HANDOFF_WORK)/aspp_$*_slow.arrivals \
	  --max-credit $(HANDOFF_WORK)/aspp_$*_slow.credit_max \
	  --min $(HANDOFF_WORK)/aspp_$*_fast.sdc $(HANDOFF_WORK)/aspp_$*_fast.arrivals \
	  --min-credit $(HANDOFF_WORK)/aspp_$*_fast.credit_min \
	  --title "$* mode of aspp at its pins, maximum budgets at the slow corner and minimum at the fast one" --output $@

# netlist, layout and extraction
$(HANDOFF_TOP)/aspp.v: $(FINAL_DIR_aspp)/final.def $(FINAL_DIR_aspp_branch)/final.def
	@mkdir -p $(@D)
	cat $(FINAL_NETLIST_aspp_branch) $(FINAL_NETLIST_aspp) > $@

$(HANDOFF_TOP)/aspp.gds: $(FINAL_DIR_aspp)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_TOP)/aspp_%.spef: $(SIGNOFF_OUT_aspp)/report.json
	@mkdir -p $(@D)
	cp $(SIGNOFF_OUT_aspp)/parasitics/$(SPEF_CORNER_$*).spef $@

$(HANDOFF_BRANCH)/aspp_branch_%.spef: $(SIGNOFF_OUT_aspp_branch)/report.json
	@mkdir -p $(@D)
	cp $(SIGNOFF_OUT_aspp_branch)/parasitics/$(SPEF_CORNER_$*).spef $@

# the partition's views, as the top is built on them
$(HANDOFF_BRANCH)/aspp_branch.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_BRANCH)/aspp_branch_$(corner).lib) &: $(FINAL_DIR_aspp_branch)/views.done
	@mkdir -p $(HANDOFF_BRANCH)
	cp $(FINAL_VIEWS)/aspp_branch.lef $(foreach corner,$(HANDOFF_CORNERS),$(FINAL_VIEWS)/aspp_branch_$(corner).lib) $(HANDOFF_BRANCH)

$(HANDOFF_BRANCH)/aspp_branch.v: $(FINAL_DIR_aspp_branch)/final.def
	@mkdir -p $(@D)
	cp $(FINAL_NETLIST_aspp_branch) $@
