SIM_DIR ?= build/sim
SIM_THREADS ?= 4
SIM_SEED ?= 1
PERIOD_NS ?= 0.909
PYTHON ?= python3

design_list = $(shell $(PYTHON) -c 'import json; d = json.load(open("design.json")); print(" ".join($(1)))')

RTL_FILES := $(call design_list,d["files"])
BENCH_FILES := $(call design_list,d["bench"]["files"])
BENCH_TOP := $(call design_list,[d["bench"]["top"]])
MODEL_FILES := $(wildcard sim/*.v)
CASE_FILES := $(wildcard tests/cases/*/*.hex)

VERILATOR_DIR := $(SIM_DIR)/verilator
SIMULATOR_DIR := $(SIM_DIR)/simulator
BENCH_BINARY := $(VERILATOR_DIR)/V$(BENCH_TOP)
FILE_LIST := $(SIM_DIR)/files.f

.PHONY: bench-verilator bench-sim bench-sim-random cases

# reference model and cases
cases:
	$(PYTHON) model/make_cases.py

$(FILE_LIST): design.json $(MODEL_FILES)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(MODEL_FILES) $(RTL_FILES) $(BENCH_FILES) > $@

# Verilator
$(BENCH_BINARY): $(FILE_LIST) $(RTL_FILES) $(BENCH_FILES)
	mkdir -p $(VERILATOR_DIR)
	verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --top $(BENCH_TOP) -Mdir $(VERILATOR_DIR) \
		-f $(FILE_LIST) > $(VERILATOR_DIR)/build.log 2>&1 || (tail -20 $(VERILATOR_DIR)/build.log; exit 1)

# The runs are those of design.json, each with the clock period appended as sign-off does.
bench-verilator: $(BENCH_BINARY) $(CASE_FILES)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | { \
	failed=0; while read -r arguments; do \
		name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
		log=$(VERILATOR_DIR)/$$name.log; \
		start=$$(date +%s%N); \
		$(BENCH_BINARY) $$arguments +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		seconds=$$(awk "BEGIN { print ($$(date +%s%N) - $$start) / 1e9 }"); \
		last=$$(grep -v '^- ' $$log | tail -1); \
		if [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-4s %6.2f s  %s\n' $$result $$seconds "$$name"; \
		grep -h '^FIGURE' $$log | sed 's/^/          /'; \
	done; \
	test $$failed -eq 0; }

# the simulator, four-state from X
bench-sim: $(FILE_LIST) $(CASE_FILES)
	mkdir -p $(SIMULATOR_DIR)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' | { \
	failed=0; while read -r arguments; do \
		name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
		log=$(SIMULATOR_DIR)/$$name.log; \
		poppy sim -f $(FILE_LIST) --top $(BENCH_TOP) --seed $(SIM_SEED) --threads $(SIM_THREADS) \
			--cache $(SIMULATOR_DIR)/cache $$arguments +period_ns=$(PERIOD_NS) > $$log 2>&1; \
		status=$$?; \
		last=$$(tail -1 $$log); \
		if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then result=pass; \
		else result=FAIL; failed=$$((failed + 1)); fi; \
		printf '%-4s %s\n' $$result "$$name"; \
	done; \
	test $$failed -eq 0; }

# the simulator from a random two-state start of the design, through the reset runs
bench-sim-random: $(FILE_LIST) $(CASE_FILES)
	mkdir -p $(SIMULATOR_DIR)
	@failed=0; for seed in 11 12 13; do \
		for test in resets resets_done; do \
			log=$(SIMULATOR_DIR)/random_start_$${test}_$$seed.log; \
			poppy sim -f $(FILE_LIST) --top $(BENCH_TOP) --seed $$seed --threads $(SIM_THREADS) \
				--cache $(SIMULATOR_DIR)/cache --two-state=random:$$seed --two-state-module aspp \
				+test=$$test +seed=$$seed +period_ns=$(PERIOD_NS) > $$log 2>&1; \
			status=$$?; \
			if [ $$status -eq 0 ] && [ "$$(tail -1 $$log)" = "BENCH PASS" ]; then result=pass; \
			else result=FAIL; failed=$$((failed + 1)); fi; \
			printf '%-4s test=%s seed %s, random start\n' $$result $$test $$seed; \
		done; \
	done; \
	test $$failed -eq 0
