# synthesis, layout and equivalence tools, and how the flow calls them

GATESYN ?= gatesyn
LAYPNR_EXE ?= $(shell command -v laypnr)
EQCHECK ?= eqcheck

ifeq ($(LAYPNR_EXE),)
$(error laypnr is not on PATH)
endif

# The constraints take the sign-off helper for port budgets from here.
SIGNOFF_HOME ?= $(abspath $(dir $(realpath $(shell command -v signoff)))/..)
export SIGNOFF_HOME

# synthesis
# $(1) level, $(2) netlist, $(3) report folder, $(4) SDC
# The level's settings come from its synthesis variables (SYNTH_RTL_level
# and so on) in the root Makefile.
define synthesize
env SYNTH_TOP=$(1) SYNTH_OUTPUT=$(abspath $(2)) SYNTH_REPORTS=$(abspath $(3)) \
  SYNTH_LIBS="$(KIT_SLOW_LIB_FILES) $(SYNTH_MACRO_LIBS_$(1))" \
  SYNTH_TECH_LEF="$(KIT_TECH_LEF)" SYNTH_LEFS="$(KIT_CELL_LEFS)" \
  SYNTH_DONT_USE="$(KIT_DONT_USE_CELLS)" SYNTH_SDC=$(abspath $(4)) \
  SYNTH_RTL="$(abspath $(SYNTH_RTL_$(1)))" SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$(1))" \
  SYNTH_KEEP_MODULES="$(SYNTH_KEEP_MODULES_$(1))" NUM_CORES=$(NUM_CORES) \
  $(GATESYN) --run-record $(abspath $(3))/run.json tools/synth.tcl > $(3)/synth.log 2>&1 \
  || { tail -20 $(3)/synth.log; exit 1; }
grep -E "FLOW-04[0-2]" $(3)/synth.log || true
! grep -E "SDC-002" $(3)/synth.log
endef

# layout
# The stock flow runs every stage on laypnr. Its databases are read only by
# laypnr, so every script of the flow, hooks and reports included, runs there.
# The hooks reach the layout tool's own repair commands through the
# procedures of layout_hooks.tcl.
LAYOUT_HOOKS := $(abspath tools/layout_hooks.tcl)
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  OPENROAD_EXE=$(LAYPNR_EXE) NUM_CORES=$(NUM_CORES) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
LAYOUT_SHELL = $(LAYPNR_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit

# equivalence
# $(1) level, $(2) netlist, $(3) folder, $(4) clocks, $(5) scan outputs,
# $(6) synthesis folder whose stages give the hints (default the level's)
# The reference is the RTL with the scan outputs taken off, which the RTL
# ties low and the stitched chains drive, and the netlist copy loses them
# too. scan_en is held low so that every scan flop takes its data input.
# eqcheck refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one folder below.
EQCHECK_BUDGET_S ?= 1200
EQCHECK_LIBS = $(realpath $(KIT_SLOW_LIB_FILES) $(SYNTH_MACRO_LIBS_$(1)))

define equivalence
rm -rf $(3) && mkdir -p $(3)/inputs
$(GATESYN) ref --top $(1) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$(1))) $(addprefix --remove-port ,$(5)) \
  --findings $(3)/reference.findings -o $(3)/inputs/reference.v $(SYNTH_RTL_$(1)) > $(3)/reference.log 2>&1 \
  || { tail -20 $(3)/reference.log; exit 1; }
python3 tools/remove_outputs.py $(2) $(3)/inputs/netlist.v $(5)
cp -r $(if $(6),$(6),$(BUILD)/$(1)/synth)/stages $(3)/inputs/stages
{ echo "input_paths:"; \
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
  echo "verilog_design1_top: '$(1)'"; \
  echo "verilog_design2_top: '$(1)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach library,$(EQCHECK_LIBS),'$(library)'))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$(foreach clock,$(4),'$(clock)'))]"; \
  echo "constants: {scan_en: 0}"; \
  echo "hints: ['inputs/stages']"; \
  echo "report_json: 'report.json'"; \
  echo "threads: $(NUM_CORES)"; \
  echo "budget_wall_s: $(EQCHECK_BUDGET_S)"; } > $(3)/job.yaml
cd "$$(realpath $(3))" && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; \
  [ $$status -eq 0 ] || { echo "equivalence of $(1): exit $$status (only 0 passes)"; exit 1; }
endef
comma := ,
space := $(subst x, ,x)

-include tools/sim.mk
include tools/backend.mk
