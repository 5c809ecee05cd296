# sign-off runs and the project's own checks, included by the Makefile

BUILD ?= build
SIGNOFF ?= signoff
PYTHON ?= python3 -B

.PHONY: signoff-sources early early-branch early-top floorplan-check floorplan-check-top utilization check-cases

# sources at both levels, with coverage from the RTL freeze on
SOURCE_CHECKS := lock,design,bench,mutants,coverage

signoff-sources:
	$(SIGNOFF) run signoff/aspp_branch.toml --only $(SOURCE_CHECKS) --out $(BUILD)/signoff-sources-branch
	$(SIGNOFF) run signoff/aspp.toml --only $(SOURCE_CHECKS) --out $(BUILD)/signoff-sources-top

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

# A routed top's final DEF carries no routing blockage, since the stock final report deletes them.
# These cases take the good top without its blockages and with one routed M4 wire, outside the
# keep-out and across it.
# $(1) name, $(2) and $(3) the wire's ends in DEF units
define routed_case
sed -e '/- LAYER M[1-7] RECT/d' -e 's/^BLOCKAGES 8 ;/BLOCKAGES 1 ;/' \
  -e 's/^\(    - scan_in_0 .*\) + USE SIGNAL ;/\1 + ROUTED M4 ( $(2) ) ( $(3) ) + USE SIGNAL ;/' \
  $(CASES)/floorplan/top_good.def > $(CASE_LOGS)/$(1).def
endef

check-cases:
	$(PYTHON) scripts/floorplan_check.py partition $(CASES)/floorplan/partition_good.def --settings $(CASES)/floorplan/partition.mk $(CASE_LEFS)
	$(call fails,partition_bad,$(PYTHON) scripts/floorplan_check.py partition $(CASES)/floorplan/partition_bad.def --settings $(CASES)/floorplan/top.mk $(CASE_LEFS))
	$(PYTHON) scripts/floorplan_check.py top $(CASES)/floorplan/top_good.def --settings $(CASES)/floorplan/top.mk $(CASE_LEFS) $(CASE_PARTITION)
	$(call fails,top_bad,$(PYTHON) scripts/floorplan_check.py top $(CASES)/floorplan/top_bad.def --settings $(CASES)/floorplan/partition.mk $(CASE_LEFS) $(CASE_PARTITION))
	@mkdir -p $(CASE_LOGS)
	$(call routed_case,top_routed_good,20000 40000,60000 *)
	$(PYTHON) scripts/floorplan_check.py top $(CASE_LOGS)/top_routed_good.def --settings $(CASES)/floorplan/top.mk $(CASE_LEFS) $(CASE_PARTITION)
	printf 'include $(CASES)/floorplan/top.mk\nexport BANK_MASTER = fakeram7_256x32\nexport BANK_ORIENTATIONS = R90 R270\n' > $(CASE_LOGS)/top_turned.mk
	$(call fails,top_banks_upright,$(PYTHON) scripts/floorplan_check.py top $(CASES)/floorplan/top_good.def --settings $(CASE_LOGS)/top_turned.mk $(CASE_LEFS) $(CASE_PARTITION))
	$(call routed_case,top_routed_bad,100000 20000,150000 *)
	$(call fails,top_routed_bad,$(PYTHON) scripts/floorplan_check.py top $(CASE_LOGS)/top_routed_bad.def --settings $(CASES)/floorplan/top.mk $(CASE_LEFS) $(CASE_PARTITION))
	$(PYTHON) scripts/utilization.py --netlist $(CASES)/utilization/top_synth.v --settings $(CASES)/utilization/top.mk $(CASE_LEFS) $(CASE_PARTITION)
	$(call fails,utilization_shrunk,$(PYTHON) scripts/utilization.py --netlist $(CASES)/utilization/top_synth.v --settings $(CASES)/utilization/top_shrunk.mk $(CASE_LEFS) $(CASE_PARTITION))
	$(call fails,cell_lists_positional,$(PYTHON) scripts/cell_lists.py $(CASES)/cell_lists/positional.v --run 000 --vt $(KIT_VT_LIST) \
	  --liberty $(CELL_LISTS_LIBERTY) --lef $(CELL_LISTS_LEFS) --output $(CASE_LOGS)/cell_lists.rst)

# the project's own sign-off scripts
# They read what the flow and sign-off have written, build nothing, and fail on a missing input.
FINAL_NETLIST_aspp_branch = $(FINAL_RESULTS_aspp_branch)/6_final.v
FINAL_NETLIST_aspp = $(FINAL_RESULTS_aspp)/6_final.v
EXTRACTED_SPEF_aspp_branch = $(SIGNOFF_OUT_aspp_branch)/parasitics/SS.spef
EXTRACTED_SPEF_aspp = $(SIGNOFF_OUT_aspp)/parasitics/SS.spef

FINAL_RTL = $(RTL_FILES)

include tools/checks.mk

# flat timing of the top with the partitions' own netlists and extraction
# The SPEF of each corner is sign-off's, and the partition's is read under each of its instances.
# Setup is judged at the slow corner and hold at the fast one, each in every mode, with the
# constraints and case values that sign-off gives the mode.
FLAT_INSTANCES := u_branch0 u_branch1 u_branch2 u_branch3
FLAT_MACRO_LIBS := $(KIT_LIB_fakeram7_256x32) $(KIT_LIB_fakeram7_64x256) $(KIT_LIB_fakeram_256x128)
FLAT_LIBS_slow = $(KIT_SLOW_LIB_FILES)
FLAT_LIBS_fast = $(KIT_FAST_LIB_FILES)
FLAT_SPEF_slow := SS
FLAT_SPEF_fast := FF
FLAT_CHECK_slow := setup
FLAT_CHECK_fast := hold
FLAT_MODE_func := FLAT_SDC=constraints/func.sdc SCAN_EN_VALUE=0
FLAT_MODE_shift := FLAT_SDC=constraints/shift.sdc

# Scan capture must time paths from scan_en, which the other modes hold constant.
FLAT_MODE_capture := FLAT_SDC=constraints/shift.sdc SCAN_CAPTURE=1 FLAT_TIMED_FROM=scan_en

# $(1) corner, $(2) mode, $(3) instances whose extraction is read, $(4) report
define flat_timing_command
env -u SCAN_EN_VALUE -u SCAN_CAPTURE FLAT_TOP=aspp FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_CHECK=$(FLAT_CHECK_$(1)) \
  FLAT_LIBERTY="$(FLAT_LIBS_$(1)) $(FLAT_MACRO_LIBS)" \
  FLAT_NETLISTS="$(SIGNOFF_OUT_aspp)/layout/final.v $(SIGNOFF_OUT_aspp_branch)/layout/final.v" \
  FLAT_SPEF=$(SIGNOFF_OUT_aspp)/parasitics/$(FLAT_SPEF_$(1)).spef \
  FLAT_PARTITIONS="$(foreach instance,$(3),$(instance)=$(SIGNOFF_OUT_aspp_branch)/parasitics/$(FLAT_SPEF_$(1)).spef)" \
  $(FLAT_MODE_$(2)) FLAT_REPORT=$(4) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl
endef

# $(1) corner, $(2) mode
define flat_timing
	@mkdir -p $(CHECKS_DIR)/flat
	@$(call flat_timing_command,$(1),$(2),$(FLAT_INSTANCES),$(CHECKS_DIR)/flat/$(1)-$(2).rpt) \
	  > $(CHECKS_DIR)/flat/$(1)-$(2).log 2>&1; \
	  status=$$?; grep -E "^(unannotated|flat timing|PASS|FAIL)" $(CHECKS_DIR)/flat/$(1)-$(2).log; exit $$status
endef

FLAT_RUNS := flat-timing-slow-func flat-timing-slow-shift flat-timing-slow-capture \
  flat-timing-fast-func flat-timing-fast-shift flat-timing-fast-capture

flat-timing:
	@failed=""; \
	for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "flat timing failed:$$failed"; exit 1; fi

flat-timing-slow-func:
	$(call flat_timing,slow,func)

flat-timing-slow-shift:
	$(call flat_timing,slow,shift)

flat-timing-slow-capture:
	$(call flat_timing,slow,capture)

flat-timing-fast-func:
	$(call flat_timing,fast,func)

flat-timing-fast-shift:
	$(call flat_timing,fast,shift)

flat-timing-fast-capture:
	$(call flat_timing,fast,capture)

# clock arrival at every register of the block, flat on both levels' netlists and extraction
# The partition's views record the mean arrival behind its pin at each corner, which the report
# sets beside the flat figure. CLOCK_VIEW_RECORDS= leaves them out for a build without them.
CLOCK_CORNERS := slow typical fast
FLAT_LIBS_typical = $(KIT_TYPICAL_LIB_FILES)
FLAT_SPEF_typical := TT
CLOCK_VIEW_RECORDS ?= yes
ARRIVALS_MACRO_LEFS = $(KIT_LEF_fakeram7_256x32) $(KIT_LEF_fakeram7_64x256) $(KIT_LEF_fakeram_256x128)

# $(1) corner, $(2) instances whose extraction is read, $(3) report
define clock_arrivals_command
env ARRIVALS_TOP=aspp ARRIVALS_CORNER=$(1) ARRIVALS_LIBERTY="$(FLAT_LIBS_$(1)) $(FLAT_MACRO_LIBS)" \
  ARRIVALS_NETLISTS="$(SIGNOFF_OUT_aspp)/layout/final.v $(SIGNOFF_OUT_aspp_branch)/layout/final.v" \
  ARRIVALS_SPEF=$(SIGNOFF_OUT_aspp)/parasitics/$(FLAT_SPEF_$(1)).spef \
  ARRIVALS_PARTITIONS="$(foreach instance,$(2),$(instance)=$(SIGNOFF_OUT_aspp_branch)/parasitics/$(FLAT_SPEF_$(1)).spef)" \
  ARRIVALS_SDC=constraints/func.sdc SCAN_EN_VALUE=0 ARRIVALS_DEF=$(SIGNOFF_OUT_aspp)/layout/final.def \
  ARRIVALS_LEFS="$(KIT_CELL_LEFS) $(ARRIVALS_MACRO_LEFS)" ARRIVALS_PARTITION_LEF=$(FINAL_VIEWS)/aspp_branch.lef \
  ARRIVALS_PARTITION_DEF=$(SIGNOFF_OUT_aspp_branch)/layout/final.def \
  ARRIVALS_VIEW_RECORD=$(if $(CLOCK_VIEW_RECORDS),$(FINAL_VIEWS)/aspp_branch_$(1)_clock.txt) \
  ARRIVALS_REPORT=$(3) sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/clock_arrivals.tcl
endef

CLOCK_RUNS := $(addprefix clock-arrivals-,$(CLOCK_CORNERS))

clock-arrivals:
	@failed=""; \
	for run in $(CLOCK_RUNS); do \
	  $(MAKE) --no-print-directory $$run || failed="$$failed $$run"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock arrivals failed:$$failed"; exit 1; fi

$(CLOCK_RUNS): clock-arrivals-%:
	@mkdir -p $(CHECKS_DIR)/clock
	@$(call clock_arrivals_command,$*,$(FLAT_INSTANCES),$(CHECKS_DIR)/clock/$*.rpt) > $(CHECKS_DIR)/clock/$*.log 2>&1; \
	  status=$$?; grep -E "^(clock arrivals|PASS|FAIL)" $(CHECKS_DIR)/clock/$*.log; exit $$status

# A register that the layout does not place must stop the report.
CLOCK_CASE = env ARRIVALS_TOP=clock_case ARRIVALS_CORNER=slow ARRIVALS_LIBERTY="$(KIT_SLOW_LIB_FILES)" \
  ARRIVALS_NETLISTS=$(CASES)/clock/clock_case.v ARRIVALS_SPEF=$(CASES)/clock/clock_case.spef \
  ARRIVALS_SDC=$(CASES)/clock/clock_case.sdc ARRIVALS_DEF=$(1) ARRIVALS_LEFS="$(KIT_CELL_LEFS)" ARRIVALS_REPORT=$(CASE_LOGS)/$(2).rpt \
  sta -no_init -no_splash -threads 1 -exit scripts/clock_arrivals.tcl

check-cases: clock-arrivals-cases

clock-arrivals-cases:
	@mkdir -p $(CASE_LOGS)
	$(call CLOCK_CASE,$(CASES)/clock/clock_case.def,clock_placed) | grep -E "^(clock arrivals|PASS)"
	sed '/gated_flop/d' $(CASES)/clock/clock_case.def > $(CASE_LOGS)/clock_unplaced.def
	$(call fails,clock_unplaced,$(call CLOCK_CASE,$(CASE_LOGS)/clock_unplaced.def,clock_unplaced))

# register arrivals of the slow corner on the floorplan, from the last clock-arrivals run
# CLOCK_PICTURE_RUN names the run of the final layouts, for the title. The colour scale is fixed,
# so that pictures of different runs compare.
CLOCK_PICTURE ?= runs/pictures/clock_arrival.png
CLOCK_PICTURE_SCALE ?= 350 600

# $(1) table and report without their endings, $(2) run, $(3) scale, $(4) picture
define clock_picture_command
$(PYTHON) -B scripts/clock_picture.py $(1).registers.tsv --outlines $(1).outlines.tsv --report $(1).rpt \
  --run $(2) --scale $(3) --output $(4)
endef

clock-picture:
	@[ -n "$(CLOCK_PICTURE_RUN)" ] || { echo "FAIL clock picture: CLOCK_PICTURE_RUN must give the run of the final layouts"; exit 1; }
	@mkdir -p $(dir $(CLOCK_PICTURE))
	$(call clock_picture_command,$(CHECKS_DIR)/clock/slow,$(CLOCK_PICTURE_RUN),$(CLOCK_PICTURE_SCALE),$(CLOCK_PICTURE))

# The picture of the placed case must fail on a missing table and on a line that does not parse.
check-cases: clock-picture-cases

clock-picture-cases: clock-arrivals-cases
	$(call clock_picture_command,$(CASE_LOGS)/clock_placed,case,0 100,$(CASE_LOGS)/clock_picture.png)
	cp $(CASE_LOGS)/clock_placed.outlines.tsv $(CASE_LOGS)/clock_unparsed.outlines.tsv
	cp $(CASE_LOGS)/clock_placed.rpt $(CASE_LOGS)/clock_unparsed.rpt
	sed '2s/\t[^\t]*$$/\tlate/' $(CASE_LOGS)/clock_placed.registers.tsv > $(CASE_LOGS)/clock_unparsed.registers.tsv
	$(call fails,clock_picture_unparsed,$(call clock_picture_command,$(CASE_LOGS)/clock_unparsed,case,0 100,$(CASE_LOGS)/clock_unparsed.png))
	$(call fails,clock_picture_missing,$(call clock_picture_command,$(CASE_LOGS)/clock_absent,case,0 100,$(CASE_LOGS)/clock_absent.png))

.PHONY: clock-arrivals $(CLOCK_RUNS) clock-arrivals-cases clock-picture clock-picture-cases

# The partition alone at a clock that it cannot meet must fail, so must the top with one
# partition's extraction left out, and so must the shift constraints, which hold scan_en, where
# paths from scan_en are asked for. All need the sign-off runs.
flat-timing-case:
	$(call fails,flat_timing_tight,env FLAT_TOP=aspp_branch FLAT_CORNER=slow FLAT_MODE=func FLAT_CHECK=setup \
	  FLAT_LIBERTY="$(KIT_SLOW_LIB_FILES) $(FLAT_MACRO_LIBS)" FLAT_NETLISTS=$(SIGNOFF_OUT_aspp_branch)/layout/final.v \
	  FLAT_SPEF=$(SIGNOFF_OUT_aspp_branch)/parasitics/SS.spef FLAT_SDC=$(CASES)/flat_timing/tight.sdc \
	  FLAT_REPORT=$(CASE_LOGS)/flat_timing_tight.rpt sta -no_init -no_splash -threads $(CHECK_THREADS) -exit scripts/flat_timing.tcl)
	$(call fails,flat_timing_partition_missing,$(call flat_timing_command,slow,func,$(filter-out u_branch3,$(FLAT_INSTANCES)),$(CASE_LOGS)/flat_timing_partition_missing.rpt))
	$(call fails,flat_timing_scan_en_held,env FLAT_TIMED_FROM=scan_en $(call flat_timing_command,slow,shift,$(FLAT_INSTANCES),$(CASE_LOGS)/flat_timing_scan_en_held.rpt))

# slack that the later stages take from each stage's 500 worst endpoints, against its margin
# $(1) level, $(2) level as the document names it
define setup_margins
	$(PYTHON) -B scripts/setup_margins.py $($(1)_WORK)/reports $(SIGNOFF_OUT_$(1))/timing/func/SS/sta.tsv --level $(2) \
	  --settings $(wildcard flow/$(1)/config.mk flow/$(1)/backend.mk) --hooks flow/scripts/place_repair.tcl \
	  --document doc/implementation.rst
endef

setup-margins-branch:
	$(call setup_margins,aspp_branch,partition)

setup-margins-top:
	$(call setup_margins,aspp,top)

setup-margins: setup-margins-branch setup-margins-top

# the bad inputs of the sign-off scripts, which check-cases runs too
check-cases: script-cases

script-cases: tools-check-cases
	$(PYTHON) -B scripts/rc_compare.py $(CASES)/rc/capacitance_good.tsv --def $(CASES)/rc/routed.def
	$(call fails,rc_estimate_off,$(PYTHON) -B scripts/rc_compare.py $(CASES)/rc/capacitance_bad.tsv --def $(CASES)/rc/routed.def)
	$(PYTHON) -B scripts/setup_margins.py $(CASES)/margins/reports $(CASES)/margins/signoff.tsv --level partition --settings $(CASES)/margins/margins_good.mk
	$(call fails,margins_short,$(PYTHON) -B scripts/setup_margins.py $(CASES)/margins/reports_short $(CASES)/margins/signoff.tsv --level partition --settings $(CASES)/margins/margins_good.mk)
	$(call fails,margins_below_loss,$(PYTHON) -B scripts/setup_margins.py $(CASES)/margins/reports $(CASES)/margins/signoff.tsv --level partition --settings $(CASES)/margins/margins_bad.mk)

.PHONY: script-cases flat-timing $(FLAT_RUNS) flat-timing-case setup-margins setup-margins-branch setup-margins-top

# floorplan, scan and cell-mix targets on the final layouts, and the flat utilization
FLOORPLAN_LEFS = --lef $(KIT_TECH_LEF) $(addprefix --lef ,$(KIT_CELL_LEFS) $(KIT_LEF_fakeram7_256x32) $(KIT_LEF_fakeram7_64x256) \
  $(KIT_LEF_fakeram_256x128) $(FINAL_VIEWS)/aspp_branch.lef)

floorplan-final-branch:
	KIT_MK=$(BUILD)/kit/kit.mk $(PYTHON) -B scripts/floorplan_check.py partition $(FINAL_DIR_aspp_branch)/final.def \
	  --settings flow/aspp_branch/config.mk $(FLOORPLAN_LEFS)

floorplan-final-top:
	@[ -f $(FINAL_DIR_aspp)/final.def ] || { echo "FAIL floorplan: missing $(FINAL_DIR_aspp)/final.def"; exit 1; }
	KIT_MK=$(BUILD)/kit/kit.mk $(PYTHON) -B scripts/floorplan_check.py top $(FINAL_DIR_aspp)/final.def \
	  --settings flow/aspp/config.mk $(FLOORPLAN_LEFS) --partition aspp_branch=$(FINAL_DIR_aspp_branch)/final.def

# The routed flat utilization is a recorded figure. The specification sets utilization only where
# the outline is fixed, from the netlists (make utilization).
utilization-final:
	@[ -f $(FINAL_DIR_aspp)/final.def ] || { echo "FAIL utilization: missing $(FINAL_DIR_aspp)/final.def"; exit 1; }
	KIT_MK=$(BUILD)/kit/kit.mk $(PYTHON) -B scripts/utilization.py $(FINAL_DIR_aspp)/final.def $(FLOORPLAN_LEFS) \
	  --partition aspp_branch=$(FINAL_DIR_aspp_branch)/final.def --record

.PHONY: floorplan-final-branch floorplan-final-top utilization-final

# cells and cell area by kind on the routed layouts, with every hold buffer's path class
# $(1) level
define cell_accounting
	@mkdir -p $(CHECKS_DIR)/cells
	@[ -f $(FINAL_DIR_$(1))/final.def ] || { echo "FAIL cell accounting: missing $(FINAL_DIR_$(1))/final.def"; exit 1; }
	$(PYTHON) -B scripts/cell_accounting.py $(FINAL_DIR_$(1))/final.def --netlist $(FINAL_NETLIST_$(1)) \
	  --synthesis $(BUILD)/$(1)/synth.v $(FLOORPLAN_LEFS) --partition aspp_branch \
	  --hold-paths $(CHECKS_DIR)/cells/$(1)_hold.tsv > $(CHECKS_DIR)/cells/$(1).txt; \
	  status=$$?; cat $(CHECKS_DIR)/cells/$(1).txt; exit $$status
endef

cell-accounting-branch:
	$(call cell_accounting,aspp_branch)

cell-accounting-top:
	$(call cell_accounting,aspp)

cell-accounting: cell-accounting-branch cell-accounting-top

# A cell named by no step of the flow must stop the accounting.
CELL_CASE = $(PYTHON) -B scripts/cell_accounting.py $(1).def --netlist $(1).v --synthesis $(CASES)/cells/synth.v $(CASE_LEFS)

check-cases: cell-accounting-cases

cell-accounting-cases:
	$(call CELL_CASE,$(CASES)/cells/tiny)
	@mkdir -p $(CASE_LOGS)
	sed 's/rebuffer4/spare4/' $(CASES)/cells/tiny.def > $(CASE_LOGS)/cells_unnamed.def
	sed 's/rebuffer4/spare4/' $(CASES)/cells/tiny.v > $(CASE_LOGS)/cells_unnamed.v
	$(call fails,cells_unnamed,$(call CELL_CASE,$(CASE_LOGS)/cells_unnamed))

.PHONY: cell-accounting cell-accounting-branch cell-accounting-top cell-accounting-cases

# spare cells of the routed layouts, against the level's settings
# $(1) level
define spare_check
	@[ -f $(FINAL_DIR_$(1))/final.def ] || { echo "FAIL spare cells: missing $(FINAL_DIR_$(1))/final.def"; exit 1; }
	KIT_MK=$(BUILD)/kit/kit.mk $(PYTHON) -B scripts/spare_check.py $(FINAL_DIR_$(1))/final.def $(FLOORPLAN_LEFS) \
	  --settings flow/$(1)/config.mk
endef

spare-check-branch:
	$(call spare_check,aspp_branch)

spare-check-top:
	$(call spare_check,aspp)

spare-check: spare-check-branch spare-check-top

# groups and their places at both levels, written into the document
spare-table:
	$(PYTHON) -B scripts/spare_table.py --level Partition $(FINAL_DIR_aspp_branch)/final.def \
	  --level Top $(FINAL_DIR_aspp)/final.def $(FLOORPLAN_LEFS) --output doc/spare_cells.rst

# A spare with a loaded output or an open or driven input must fail, and so must a spare flop
# on the running clock or in a scan chain, while one outside the chains passes.
check-cases: spare-cases

spare-cases:
	$(PYTHON) -B scripts/spare_check.py $(CASES)/spares/good.def $(CASE_LEFS) --settings $(CASES)/spares/spares.mk
	$(call fails,spares_bad,$(PYTHON) -B scripts/spare_check.py $(CASES)/spares/bad.def $(CASE_LEFS) --settings $(CASES)/spares/spares.mk)
	$(call fails,spares_clocked,$(PYTHON) -B scripts/spare_check.py $(CASES)/spares/clocked.def $(CASE_LEFS) --settings $(CASES)/spares/spares.mk)
	@mkdir -p $(CASE_LOGS)
	sed '/^COMPONENTS/a\    - spare_g0_sdfh_0 SDFHx1_ASAP7_75t_R + PLACED ( 5000 2160 ) N ;' \
	  $(CASES)/floorplan/partition_good.def > $(CASE_LOGS)/spare_apart.def
	$(PYTHON) scripts/floorplan_check.py partition $(CASE_LOGS)/spare_apart.def --settings $(CASES)/floorplan/partition.mk $(CASE_LEFS)
	sed 's/u_mac0\.accumulator_reg\[1\]/spare_g0_sdfh_0/' $(CASES)/floorplan/partition_good.def > $(CASE_LOGS)/spare_chained.def
	$(call fails,spare_chained,$(PYTHON) scripts/floorplan_check.py partition $(CASE_LOGS)/spare_chained.def \
	  --settings $(CASES)/floorplan/partition.mk $(CASE_LEFS))
	sed 's/\bflop1\b/spare_g0_sdfh_0/g' $(CASES)/scan/chains_good.v > $(CASE_LOGS)/spare_chained.v
	$(call fails,spare_chained_netlist,$(PYTHON) -B scripts/scan_chains.py $(CASE_LOGS)/spare_chained.v --top scan_case \
	  --bench $(CASE_LOGS)/spare_chained_tb.v)
	sed 's/rebuffer4/spare_g0_buf_0/' $(CASES)/cells/tiny.def > $(CASE_LOGS)/cells_spare.def
	sed 's/rebuffer4/spare_g0_buf_0/' $(CASES)/cells/tiny.v > $(CASE_LOGS)/cells_spare.v
	$(call CELL_CASE,$(CASE_LOGS)/cells_spare) | grep '^spare cells *1 '

.PHONY: spare-check spare-check-branch spare-check-top spare-table spare-cases

# revision field of the top's final layout against the RTL's value
REVISION_LEFS = --lef $(KIT_TECH_LEF) $(addprefix --lef ,$(KIT_CELL_LEFS))

revision-check:
	$(PYTHON) -B scripts/revision_check.py $(FINAL_DIR_aspp)/final.def $(REVISION_LEFS) --rtl rtl/aspp.v

# A bit moved to its other cell, as a metal-only change does, passes with the new value and fails
# with the old one, and so does a cell set apart from its pair or a missing cell.
check-cases: revision-cases

revision-cases:
	$(PYTHON) -B scripts/revision_check.py $(CASES)/revision/good.def $(REVISION_LEFS) --revision 1
	@mkdir -p $(CASE_LOGS)
	sed -e 's/( u_revision.bit3_low L ) ( read3 B )/( u_revision.bit3_low L )/' \
	  -e 's/( u_revision.bit3_high H )/( u_revision.bit3_high H ) ( read3 B )/' $(CASES)/revision/good.def > $(CASE_LOGS)/revision_moved.def
	$(PYTHON) -B scripts/revision_check.py $(CASE_LOGS)/revision_moved.def $(REVISION_LEFS) --revision 9
	$(call fails,revision_moved,$(PYTHON) -B scripts/revision_check.py $(CASE_LOGS)/revision_moved.def $(REVISION_LEFS) --revision 1)
	sed 's/\(u_revision.bit5_high .*\)( 2160 270 )/\1( 3240 810 )/' $(CASES)/revision/good.def > $(CASE_LOGS)/revision_apart.def
	$(call fails,revision_apart,$(PYTHON) -B scripts/revision_check.py $(CASE_LOGS)/revision_apart.def $(REVISION_LEFS) --revision 1)
	sed '/u_revision.bit6_low /d' $(CASES)/revision/good.def > $(CASE_LOGS)/revision_missing.def
	$(call fails,revision_missing,$(PYTHON) -B scripts/revision_check.py $(CASE_LOGS)/revision_missing.def $(REVISION_LEFS) --revision 1)

.PHONY: revision-check revision-cases

# cell masters of each level's final netlist by family and threshold voltage, written into the document
# CELL_LISTS_RUN names the run that made the netlists, for the file's first line.
CELL_LISTS_LIBERTY = $(KIT_SLOW_LIB_FILES) $(KIT_LIB_fakeram7_256x32) $(KIT_LIB_fakeram7_64x256) $(KIT_LIB_fakeram_256x128)
CELL_LISTS_LEFS = $(KIT_CELL_LEFS) $(KIT_LEF_fakeram7_256x32) $(KIT_LEF_fakeram7_64x256) $(KIT_LEF_fakeram_256x128)

cell-lists:
	@[ -n "$(CELL_LISTS_RUN)" ] || { echo "FAIL cell lists: CELL_LISTS_RUN must give the run of the final netlists"; exit 1; }
	$(PYTHON) -B scripts/cell_lists.py $(FINAL_NETLIST_aspp_branch) $(FINAL_NETLIST_aspp) --run $(CELL_LISTS_RUN) \
	  --vt $(KIT_VT_LIST) --liberty $(CELL_LISTS_LIBERTY) --lef $(CELL_LISTS_LEFS) --output doc/cell_lists.rst

.PHONY: cell-lists

# static drop of the top with a coarser bump array
# The copy of the top's settings differs only in its [power] sources and stays in the build
# folder. Sign-off takes its paths from the repository's root, so it need not sit in signoff/.
IR_PITCH ?= 86.4
IR_SENSITIVITY ?= $(BUILD)/ir-sensitivity

ir-sensitivity:
	@[ -f $(BUILD)/aspp/final.def ] || { echo "FAIL ir-sensitivity: missing $(BUILD)/aspp/final.def"; exit 1; }
	@mkdir -p $(IR_SENSITIVITY)
	$(PYTHON) scripts/bump_sources.py --pitch $(IR_PITCH) $(BUILD)/aspp/final.def > $(IR_SENSITIVITY)/sources.toml
	awk -v sources=$(IR_SENSITIVITY)/sources.toml \
	  '/^sources\.VDD = \[/ { while ((getline line < sources) > 0) print line; skip = 2 } skip && /^\]$$/ { skip--; next } !skip' \
	  signoff/aspp.settings.toml > $(IR_SENSITIVITY)/aspp.settings.toml
	sed 's|"signoff/aspp.settings.toml"|"$(IR_SENSITIVITY)/aspp.settings.toml"|' signoff/aspp.toml > $(IR_SENSITIVITY)/aspp.toml
	@grep -q '"$(IR_SENSITIVITY)/aspp.settings.toml"' $(IR_SENSITIVITY)/aspp.toml || \
	  { echo "FAIL ir-sensitivity: the copy does not include the changed settings"; exit 1; }
	@[ $$(grep -c '"M9"' $(IR_SENSITIVITY)/aspp.settings.toml) -eq $$(grep -c '"M9"' $(IR_SENSITIVITY)/sources.toml) ] || \
	  { echo "FAIL ir-sensitivity: the copy's sources are not the $(IR_PITCH) um array"; exit 1; }
	$(SIGNOFF) run $(IR_SENSITIVITY)/aspp.toml --only ir --out $(IR_SENSITIVITY)/signoff

.PHONY: ir-sensitivity
