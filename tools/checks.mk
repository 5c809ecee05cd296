# the project's own checks that run on the simulator or on the router's databases
# The checks themselves are in scripts/; here they get their tools.

CHECK_THREADS ?= 4
CHECKS_DIR ?= $(BUILD)/checks
KIT_CELL_MODELS := $(KIT_PLATFORM_DIR)/verilog/stdcell

.PHONY: scan-shift scan-shift-branch scan-shift-top reset-outputs rc-correlation-branch rc-correlation-top rc-table tools-check-cases

# scan shift through every chain
# $(1) level, $(2) netlists, level first, $(3) memory models
define scan_shift
	@mkdir -p $(CHECKS_DIR)/scan-$(1)
	@for netlist in $(2); do [ -f $$netlist ] || { echo "FAIL scan: missing netlist $$netlist"; exit 1; }; done
	$(PYTHON) -B scripts/cell_models.py $(KIT_CELL_MODELS) $(CHECKS_DIR)/scan-$(1)/cells.v
	$(PYTHON) -B scripts/scan_chains.py $(2) --top $(1) --bench $(CHECKS_DIR)/scan-$(1)/scan_shift_tb.v
	printf '%s\n' $(abspath $(CHECKS_DIR)/scan-$(1)/cells.v $(3) $(2) $(CHECKS_DIR)/scan-$(1)/scan_shift_tb.v) > $(CHECKS_DIR)/scan-$(1)/files.f
	poppy sim -f $(CHECKS_DIR)/scan-$(1)/files.f --top scan_shift_tb -nospecify --threads $(CHECK_THREADS) \
	  --cache $(CHECKS_DIR)/scan-$(1)/cache > $(CHECKS_DIR)/scan-$(1)/shift.log 2>&1; status=$$?; \
	  grep -v '^chain' $(CHECKS_DIR)/scan-$(1)/shift.log | tail -5; \
	  [ $$status -eq 0 ] && [ "$$(tail -1 $(CHECKS_DIR)/scan-$(1)/shift.log)" = "SCAN PASS" ] \
	  || { echo "FAIL scan shift: $(1)"; exit 1; }
endef

scan-shift: scan-shift-branch scan-shift-top

scan-shift-branch:
	$(call scan_shift,aspp_branch,$(FINAL_NETLIST_aspp_branch),sim/fakeram_256x128.v sim/fakeram7_64x256.v)

scan-shift-top:
	$(call scan_shift,aspp,$(FINAL_NETLIST_aspp) $(FINAL_NETLIST_aspp_branch),sim/fakeram7_256x32.v sim/fakeram7_64x256.v sim/fakeram_256x128.v)

# no unknown control output after the resets, from an unknown start
# Each run holds the resets for their minimum lengths, together and one after the other.
RESET_RUNS := +order=0 +order=1 +order=2

reset-outputs:
	@mkdir -p $(CHECKS_DIR)/reset
	@for file in $(FINAL_RTL); do [ -f $$file ] || { echo "FAIL reset outputs: missing $$file"; exit 1; }; done
	printf '%s\n' $(abspath $(wildcard sim/*.v) $(FINAL_RTL) scripts/reset_outputs_tb.v) > $(CHECKS_DIR)/reset/files.f
	@failed=0; for run in $(RESET_RUNS); do \
	  log=$(CHECKS_DIR)/reset/run$${run#+order=}.log; \
	  poppy sim -f $(CHECKS_DIR)/reset/files.f --top reset_outputs_tb --threads $(CHECK_THREADS) \
	    --cache $(CHECKS_DIR)/reset/cache $$run $(RESET_ARGUMENTS) > $$log 2>&1 \
	    || { failed=$$((failed + 1)); echo "FAIL reset outputs: $$run $(RESET_ARGUMENTS)"; }; \
	  grep -E "^(RESET|cycle|ERROR)" $$log | head -4; \
	done; test $$failed -eq 0

# global-route estimate against extraction, on the routed database
# The session loads the release's final database, and the top the partition views that it was
# built on.
# $(1) level, $(2) extracted SPEF, $(3) output folder, $(4) RC table or nothing
define rc_correlation
	@mkdir -p $(3)
	@[ -f $(2) ] || { echo "FAIL rc correlation: missing extraction $(2)"; exit 1; }
	@[ -f $(FINAL_RESULTS_$(1))/6_final.odb ] || { echo "FAIL rc correlation: missing $(FINAL_RESULTS_$(1))/6_final.odb"; exit 1; }
	$(call backend_script,$(1),scripts/rc_correlation.tcl,RESULTS_DIR=$(abspath $(FINAL_RESULTS_$(1))) \
	  PARTITION_VIEWS=$(abspath $(FINAL_VIEWS)) RC_DATABASE=6_final.odb RC_SPEF=$(abspath $(2)) \
	  RC_OUTPUT=$(abspath $(3))/capacitance.tsv RC_TABLE=$(abspath $(4))) > $(3)/correlation.log 2>&1 \
	  || { tail -5 $(3)/correlation.log; exit 1; }
	@! grep -q "STA-1654" $(3)/correlation.log || { echo "FAIL rc correlation: $(2) has nets that $(1)'s database does not"; exit 1; }
endef

rc-correlation-branch:
	$(call rc_correlation,aspp_branch,$(EXTRACTED_SPEF_aspp_branch),$(CHECKS_DIR)/rc-aspp_branch,$(RC_TABLE))
	$(PYTHON) -B scripts/rc_compare.py $(CHECKS_DIR)/rc-aspp_branch/capacitance.tsv --def $(FINAL_DIR_aspp_branch)/final.def

rc-correlation-top:
	$(call rc_correlation,aspp,$(EXTRACTED_SPEF_aspp),$(CHECKS_DIR)/rc-aspp,$(RC_TABLE))
	$(PYTHON) -B scripts/rc_compare.py $(CHECKS_DIR)/rc-aspp/capacitance.tsv --def $(FINAL_DIR_aspp)/final.def

# the bad inputs of these checks must fail
tools-check-cases:
	$(call scan_shift,scan_case,$(CASES)/scan/chains_good.v,)
	$(call fails,scan_broken,$(MAKE) --no-print-directory scan-shift-case-bad)
	$(call fails,reset_short,$(MAKE) --no-print-directory reset-outputs RESET_RUNS=+order=0 RESET_ARGUMENTS="+core_cycles=3 +ctl_cycles=3")

.PHONY: scan-shift-case-bad
scan-shift-case-bad:
	$(call scan_shift,scan_case,$(CASES)/scan/chains_bad.v,)

# per-layer RC table fitted to both levels' extraction
# Each net's guide lengths a layer come from the routed database, and the
# table is fitted to them, so it is independent of the table in use.
RC_TABLE_SOURCE ?= the routed aspp_branch and aspp and their extraction

rc-table:
	$(call rc_correlation,aspp_branch,$(EXTRACTED_SPEF_aspp_branch),$(CHECKS_DIR)/rc-table-aspp_branch,)
	$(call rc_correlation,aspp,$(EXTRACTED_SPEF_aspp),$(CHECKS_DIR)/rc-table-aspp,)
	-$(PYTHON) -B scripts/rc_compare.py $(CHECKS_DIR)/rc-table-aspp_branch/capacitance.tsv $(CHECKS_DIR)/rc-table-aspp/capacitance.tsv \
	  --def $(FINAL_DIR_aspp_branch)/final.def $(FINAL_DIR_aspp)/final.def \
	  --spef $(EXTRACTED_SPEF_aspp_branch) $(EXTRACTED_SPEF_aspp) --fit flow/kit/layer_rc.tcl --source "$(RC_TABLE_SOURCE)"
	@[ -f flow/kit/layer_rc.tcl ]
