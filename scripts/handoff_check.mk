# own check of the hand-off views
# Each level's timing model is timed at its ports under the chip's constraints of the corner, and the
# routed block flat under its own, and the slacks of every port are compared. Each LEF is read into a
# fresh database and judged for its size, pin sides, supply pins and obstructions, and the top's for
# the keep-out left open.

VIEW_CHECK := $(BUILD)/checks/handoff
VIEW_CHECK_THREADS ?= 4
VIEW_OPTIMISM_PS := 10
VIEW_PESSIMISM_PS := 50
VIEW_LIBS_slow = $(KIT_SLOW_LIB_FILES)
VIEW_LIBS_typical = $(KIT_TYPICAL_LIB_FILES)
VIEW_LIBS_fast = $(KIT_FAST_LIB_FILES)
VIEW_MACRO_LIBS = $(KIT_LIB_fakeram7_256x32) $(KIT_LIB_fakeram7_64x256) $(KIT_LIB_fakeram_256x128)
VIEW_DIR_aspp := $(HANDOFF_TOP)
VIEW_DIR_aspp_branch := $(HANDOFF_BRANCH)
VIEW_PARTITIONS_aspp = $(foreach instance,$(FLAT_INSTANCES),$(instance)=$(HANDOFF_BRANCH)/aspp_branch_$(1).spef)
VIEW_PARTITIONS_aspp_branch =
VIEW_SIZE_aspp = $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' flow/aspp/config.mk))
VIEW_SIZE_aspp_branch = $(wordlist 3,4,$(shell sed -n 's/^export DIE_AREA = //p' flow/aspp_branch/config.mk))
VIEW_LEF_aspp := --supply-layers $(HANDOFF_SUPPLY_LAYERS) --obstruct $(HANDOFF_OBSTRUCTED) --open-supply --window $(HANDOFF_WINDOW)
VIEW_LEF_aspp_branch := --supply-layers $(KIT_PARTITION_SUPPLY_LAYER) --obstruct M1 M2 M3 M4 M5

# The kit's technology LEF has its overlap layer commented out, and a reader without that layer
# drops the top's outline for placement. The LEFs are read with the layer added, as the chip must.
VIEW_TECH_LEF := $(VIEW_CHECK)/technology.lef

$(VIEW_TECH_LEF): $(KIT_TECH_LEF)
	@mkdir -p $(@D)
	if grep -q '^ *TYPE OVERLAP' $<; then cp $< $@; \
	else awk '!added && /^LAYER /{print "LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP\n"; added = 1} {print}' $< > $@; fi

# $(1) level, $(2) corner
define view_timing
$(VIEW_CHECK)/$(1)_$(2).sdc: $(HANDOFF_WORK)/$(1)_func_$(2).sdc $(HANDOFF_WORK)/$(1)_func_$(2).credit_min scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/handoff_sdc.py --max $(HANDOFF_WORK)/$(1)_func_$(2).sdc $(HANDOFF_WORK)/$(1)_func_$(2).arrivals \
	  --max-credit $(HANDOFF_WORK)/$(1)_func_$(2).credit_max \
	  --min $(HANDOFF_WORK)/$(1)_func_$(2).sdc $(HANDOFF_WORK)/$(1)_func_$(2).arrivals \
	  --min-credit $(HANDOFF_WORK)/$(1)_func_$(2).credit_min --title "$(1) at its pins, $(2) corner" --output $$@

$(VIEW_CHECK)/$(1)_$(2)_model.txt: $(VIEW_CHECK)/$(1)_$(2).sdc $(VIEW_CHECK)/$(1)_view.v $(VIEW_DIR_$(1))/$(1)_$(2).lib scripts/view_timing.tcl
	env VIEW_LIBERTY="$$(VIEW_LIBS_$(2)) $(VIEW_DIR_$(1))/$(1)_$(2).lib" VIEW_NETLISTS=$(VIEW_CHECK)/$(1)_view.v VIEW_TOP=$(1)_view \
	  VIEW_SDC=$$< VIEW_PROPAGATE=1 VIEW_CLOCK_PORT=core_clk VIEW_REPORT=$$@ \
	  sta -no_init -no_splash -threads $(VIEW_CHECK_THREADS) -exit scripts/view_timing.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }

$(VIEW_CHECK)/$(1)_$(2)_flat.txt: $(HANDOFF_WORK)/$(1)_func_$(2).sdc $(VIEW_DIR_$(1))/$(1).v $(VIEW_DIR_$(1))/$(1)_$(2).spef $(HANDOFF_BRANCH)/aspp_branch_$(2).spef scripts/view_timing.tcl
	@mkdir -p $$(@D)
	env VIEW_LIBERTY="$$(VIEW_LIBS_$(2)) $$(VIEW_MACRO_LIBS)" VIEW_NETLISTS=$(VIEW_DIR_$(1))/$(1).v VIEW_TOP=$(1) \
	  VIEW_SPEF=$(VIEW_DIR_$(1))/$(1)_$(2).spef VIEW_PARTITIONS="$$(call VIEW_PARTITIONS_$(1),$(2))" \
	  VIEW_SDC=$$< VIEW_PROPAGATE=1 VIEW_CLOCK_PORT=core_clk VIEW_REPORT=$$@ \
	  sta -no_init -no_splash -threads $(VIEW_CHECK_THREADS) -exit scripts/view_timing.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
endef

# $(1) level
define view_abstract
$(VIEW_CHECK)/$(1)_view.v: $(VIEW_DIR_$(1))/$(1).v scripts/view_check.py
	@mkdir -p $$(@D)
	$$(PYTHON) scripts/view_check.py wrapper --netlist $$< --design $(1) --output $$@

$(VIEW_CHECK)/$(1)_lef.txt: $(VIEW_DIR_$(1))/$(1).lef $(VIEW_TECH_LEF) scripts/view_lef.tcl
	@mkdir -p $$(@D)
	env VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEF=$$< VIEW_DESIGN=$(1) VIEW_DUMP=$$@ \
	  $$(LAYOUT_SHELL) scripts/view_lef.tcl > $$@.log 2>&1 || { tail -5 $$@.log; exit 1; }
endef

$(foreach level,aspp aspp_branch,$(eval $(call view_abstract,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call view_timing,$(level),$(corner)))))

VIEW_REPORTS := $(foreach level,aspp aspp_branch,$(VIEW_CHECK)/$(level)_lef.txt \
  $(foreach corner,$(HANDOFF_CORNERS),$(VIEW_CHECK)/$(level)_$(corner)_model.txt $(VIEW_CHECK)/$(level)_$(corner)_flat.txt))

# $(1) level, $(2) corner, $(3) model report
view_compare = $(PYTHON) scripts/view_check.py compare --name $(1)/$(2) --model $(3) --flat $(VIEW_CHECK)/$(1)_$(2)_flat.txt \
  --optimism $(VIEW_OPTIMISM_PS) --pessimism $(VIEW_PESSIMISM_PS)
# Each model against the one that its session wrote with no derates: the delay arcs must equal it
# and the check arcs differ from it, so that each arc carries the block's derates once.
# $(1) level, $(2) corner
MODEL_PLAIN_aspp = $(HANDOFF_WORK)/views/aspp_$(1)_plain.lib
MODEL_PLAIN_aspp_branch = $(FINAL_VIEWS)/plain/aspp_branch_$(1).lib
model_arcs = $(PYTHON) scripts/model_arcs.py compare --name $(1)/$(2) --view $(VIEW_DIR_$(1))/$(1)_$(2).lib \
  --plain $(call MODEL_PLAIN_$(1),$(2))

# $(1) level, $(2) dump
view_lef = $(PYTHON) scripts/view_check.py lef --design $(1) --dump $(2) --width $(word 1,$(VIEW_SIZE_$(1))) \
  --height $(word 2,$(VIEW_SIZE_$(1))) $(VIEW_LEF_$(1))

handoff-check: $(VIEW_REPORTS) handoff-check-cases
	@failed=""; \
	$(foreach level,aspp aspp_branch,$(call view_lef,$(level),$(VIEW_CHECK)/$(level)_lef.txt) || failed="$$failed $(level)/lef"; \
	  $(foreach corner,$(HANDOFF_CORNERS),$(call view_compare,$(level),$(corner),$(VIEW_CHECK)/$(level)_$(corner)_model.txt) \
	    || failed="$$failed $(level)/$(corner)"; \
	    $(call model_arcs,$(level),$(corner)) || failed="$$failed $(level)/$(corner)/arcs";)) \
	if [ -n "$$failed" ]; then echo "handoff-check: failed:$$failed"; exit 1; fi; \
	echo "handoff-check: every view agrees with its block"

# bad views: the fast model against the slow corner, a pin moved to another side, the abstract as
# the writer gives it, whose supply pins hold every layer, an abstract with the keep-out obstructed,
# and a partition view whose delay arcs carry the derates
$(VIEW_CHECK)/aspp_wrong_corner_model.txt: $(VIEW_CHECK)/aspp_slow.sdc $(VIEW_CHECK)/aspp_view.v $(HANDOFF_TOP)/aspp_fast.lib scripts/view_timing.tcl
	env VIEW_LIBERTY="$(VIEW_LIBS_slow) $(HANDOFF_TOP)/aspp_fast.lib" VIEW_NETLISTS=$(VIEW_CHECK)/aspp_view.v VIEW_TOP=aspp_view \
	  VIEW_SDC=$< VIEW_PROPAGATE=1 VIEW_CLOCK_PORT=core_clk VIEW_REPORT=$@ \
	  sta -no_init -no_splash -threads $(VIEW_CHECK_THREADS) -exit scripts/view_timing.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(VIEW_CHECK)/aspp_moved_pin_lef.txt: $(HANDOFF_TOP)/aspp.lef $(VIEW_TECH_LEF) scripts/view_lef.tcl
	sed '/^  PIN core_clk$$/,/^  END core_clk$$/s/RECT .*/RECT  162.048 0 162.072 0.084 ;/' $< > $(VIEW_CHECK)/aspp_moved_pin.lef
	env VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEF=$(VIEW_CHECK)/aspp_moved_pin.lef VIEW_DESIGN=aspp VIEW_DUMP=$@ \
	  $(LAYOUT_SHELL) scripts/view_lef.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(VIEW_CHECK)/aspp_written_lef.txt: $(HANDOFF_WORK)/views.done $(VIEW_TECH_LEF) scripts/view_lef.tcl
	env VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEF=$(HANDOFF_WORK)/views/aspp.lef VIEW_DESIGN=aspp VIEW_DUMP=$@ \
	  $(LAYOUT_SHELL) scripts/view_lef.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

$(VIEW_CHECK)/aspp_window_obstructed_lef.txt: $(HANDOFF_WORK)/views.done $(VIEW_TECH_LEF) scripts/handoff_lef.py scripts/view_lef.tcl
	$(PYTHON) scripts/handoff_lef.py $(HANDOFF_WORK)/views/aspp.lef $(VIEW_CHECK)/aspp_window_obstructed.lef \
	  --supply-layers $(HANDOFF_SUPPLY_LAYERS) --obstruct $(HANDOFF_OBSTRUCTED)
	env VIEW_TECH_LEF=$(VIEW_TECH_LEF) VIEW_LEF=$(VIEW_CHECK)/aspp_window_obstructed.lef VIEW_DESIGN=aspp VIEW_DUMP=$@ \
	  $(LAYOUT_SHELL) scripts/view_lef.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }

# a partition view whose delay arcs are scaled by the late derate, as if written with it
$(VIEW_CHECK)/aspp_branch_derated_twice.lib: $(HANDOFF_BRANCH)/aspp_branch_slow.lib scripts/model_arcs.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/model_arcs.py scale --view $< --factor 1.05 --output $@

handoff-check-cases: $(VIEW_CHECK)/aspp_wrong_corner_model.txt $(VIEW_CHECK)/aspp_slow_flat.txt \
  $(VIEW_CHECK)/aspp_moved_pin_lef.txt $(VIEW_CHECK)/aspp_written_lef.txt $(VIEW_CHECK)/aspp_window_obstructed_lef.txt \
  $(VIEW_CHECK)/aspp_branch_derated_twice.lib
	$(call fails,view_wrong_corner,$(call view_compare,aspp,slow,$(VIEW_CHECK)/aspp_wrong_corner_model.txt))
	$(call fails,view_moved_pin,$(call view_lef,aspp,$(VIEW_CHECK)/aspp_moved_pin_lef.txt))
	$(call fails,view_written_abstract,$(call view_lef,aspp,$(VIEW_CHECK)/aspp_written_lef.txt))
	$(call fails,view_window_obstructed,$(call view_lef,aspp,$(VIEW_CHECK)/aspp_window_obstructed_lef.txt))
	$(call fails,model_derated_twice,$(PYTHON) scripts/model_arcs.py compare --name aspp_branch/slow \
	  --view $(VIEW_CHECK)/aspp_branch_derated_twice.lib --plain $(call MODEL_PLAIN_aspp_branch,slow))

.PHONY: handoff-check-cases

# views against release 1.1
# Release 2.0 must keep every pin, both outlines and the top's keep-out window exactly as release 1.1
# handed them off. The table is written from 1.1's views, whose folder is given on the command line
# (make release-views-table RELEASE_VIEWS_1_1=DIR), and is committed, so that the comparison does not
# depend on the old views being at hand.
RELEASE_VIEWS_TABLE := doc/views_release_1.1.tsv
RELEASE_VIEWS_1_1 ?=

release-views-table:
	@if [ -z "$(RELEASE_VIEWS_1_1)" ]; then echo "release-views-table: set RELEASE_VIEWS_1_1 to release 1.1's hand-off folder"; exit 1; fi
	$(PYTHON) scripts/view_table.py write --release 1.1 --table $(RELEASE_VIEWS_TABLE) \
	  $(RELEASE_VIEWS_1_1)/aspp/aspp.lef $(RELEASE_VIEWS_1_1)/aspp_branch/aspp_branch.lef

# $(1) top LEF
views_against_release = $(PYTHON) scripts/view_table.py compare --table $(RELEASE_VIEWS_TABLE) $(1) $(HANDOFF_BRANCH)/aspp_branch.lef

views-against-1.1: $(HANDOFF_TOP)/aspp.lef $(HANDOFF_BRANCH)/aspp_branch.lef scripts/view_table.py $(RELEASE_VIEWS_TABLE)
	$(call views_against_release,$(HANDOFF_TOP)/aspp.lef)

# bad view: the top's clock pin moved from the north edge to the south edge
views-against-1.1-case: $(HANDOFF_TOP)/aspp.lef $(HANDOFF_BRANCH)/aspp_branch.lef scripts/view_table.py $(RELEASE_VIEWS_TABLE)
	@mkdir -p $(VIEW_CHECK)
	sed '/^  PIN core_clk$$/,/^  END core_clk$$/s/RECT .*/RECT  162.048 0 162.072 0.084 ;/' $< > $(VIEW_CHECK)/aspp_moved_pin_release.lef
	$(call fails,views_against_1.1_moved_pin,$(call views_against_release,$(VIEW_CHECK)/aspp_moved_pin_release.lef))

handoff-check-cases: views-against-1.1-case

.PHONY: release-views-table views-against-1.1 views-against-1.1-case
