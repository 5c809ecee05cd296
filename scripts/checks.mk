# sign-off runs and the project's own checks, included by the Makefile

BUILD ?= build
SIGNOFF ?= signoff
PYTHON ?= python3 -B

.PHONY: signoff-sources early early-branch early-top floorplan-check floorplan-check-top utilization check-cases

# sources at both levels
signoff-sources:
	$(SIGNOFF) run signoff/aspp_branch.toml --only lock,design,bench --out $(BUILD)/signoff-sources-branch
	$(SIGNOFF) run signoff/aspp.toml --only lock,design,bench --out $(BUILD)/signoff-sources-top

# constraints and taps before routing
# The partition is judged on its placed layout and the top on its netlist, which CI does not place.
early: early-branch early-top

early-branch: $(BUILD)/aspp_branch/placed.def
	$(SIGNOFF) run signoff/aspp_branch.toml --early $< --out $(BUILD)/signoff-early-branch

early-top: $(BUILD)/aspp/synth.v
	$(SIGNOFF) run signoff/aspp.toml --early $< --out $(BUILD)/signoff-early-top

# floorplan and scan targets
floorplan-check: $(BUILD)/aspp_branch/placed.def
	KIT_MK=$(BUILD)/kit/kit.mk $(PYTHON) scripts/floorplan_check.py partition $< --settings flow/aspp_branch/config.mk \
	  --lef $(KIT_TECH_LEF) $(addprefix --lef ,$(KIT_CELL_LEFS) $(KIT_LEF_fakeram_256x128) $(KIT_LEF_fakeram7_64x256))

# The top's check needs its placed layout and the partition's, so it runs outside CI.
floorplan-check-top: $(BUILD)/aspp/placed.def $(BUILD)/aspp_branch/placed.def $(BUILD)/aspp_branch/views/aspp_branch.lef
	KIT_MK=$(BUILD)/kit/kit.mk $(PYTHON) scripts/floorplan_check.py top $< --settings flow/aspp/config.mk \
	  --lef $(KIT_TECH_LEF) $(addprefix --lef ,$(KIT_CELL_LEFS) $(KIT_LEF_fakeram7_256x32) $(KIT_LEF_fakeram7_64x256) \
	  $(KIT_LEF_fakeram_256x128) $(BUILD)/aspp_branch/views/aspp_branch.lef) --partition aspp_branch=$(BUILD)/aspp_branch/placed.def

# flat utilization of the block, before the top is placed
utilization: $(BUILD)/aspp/synth.v $(BUILD)/aspp_branch/placed.def
	KIT_MK=$(BUILD)/kit/kit.mk $(PYTHON) scripts/utilization.py --netlist $(BUILD)/aspp/synth.v --settings flow/aspp/config.mk \
	  --partition aspp_branch=$(BUILD)/aspp_branch/placed.def

# the checks fail on the bad inputs in tests/cases
# A bad input's report goes to a log, so that its counts are not taken for those of the run.
CASES := tests/cases
CASE_LOGS := $(BUILD)/check-cases
CASE_LEFS := --lef $(KIT_TECH_LEF) $(addprefix --lef ,$(KIT_CELL_LEFS) $(KIT_LEF_fakeram7_256x32) $(CASES)/floorplan/aspp_branch.lef)
CASE_PARTITION := --partition aspp_branch=$(CASES)/floorplan/partition_good.def

# $(1) name, $(2) command
define fails
	@mkdir -p $(CASE_LOGS)
	@if $(2) > $(CASE_LOGS)/$(1).log 2>&1; then cat $(CASE_LOGS)/$(1).log; echo "$(1): no check failed"; exit 1; \
	  else echo "$(1): $$(grep -c '^FAIL' $(CASE_LOGS)/$(1).log) checks fail, as they should"; fi
endef

check-cases:
	$(PYTHON) scripts/floorplan_check.py partition $(CASES)/floorplan/partition_good.def --settings $(CASES)/floorplan/partition.mk $(CASE_LEFS)
	$(call fails,partition_bad,$(PYTHON) scripts/floorplan_check.py partition $(CASES)/floorplan/partition_bad.def --settings $(CASES)/floorplan/top.mk $(CASE_LEFS))
	$(PYTHON) scripts/floorplan_check.py top $(CASES)/floorplan/top_good.def --settings $(CASES)/floorplan/top.mk $(CASE_LEFS) $(CASE_PARTITION)
	$(call fails,top_bad,$(PYTHON) scripts/floorplan_check.py top $(CASES)/floorplan/top_bad.def --settings $(CASES)/floorplan/partition.mk $(CASE_LEFS) $(CASE_PARTITION))
	$(PYTHON) scripts/utilization.py --netlist $(CASES)/utilization/top_synth.v --settings $(CASES)/utilization/top.mk $(CASE_LEFS) $(CASE_PARTITION)
	$(call fails,utilization_shrunk,$(PYTHON) scripts/utilization.py --netlist $(CASES)/utilization/top_synth.v --settings $(CASES)/utilization/top_shrunk.mk $(CASE_LEFS) $(CASE_PARTITION))
