# release 1.1's bench on release 1.0's RTL
# The released RTL saturates at -128, so the patched bench must fail on it
# in the bound case. The target passes only when results and means differ
# from the patched model, -128 is seen on res_, and nothing else fails.
# With ECO_BENCH_RTL_ROOT=$(ECO_SRC)/ the patched RTL goes in instead, the
# bench passes and the target fails.
ECO_BENCH_RTL_ROOT ?=
ECO_BENCH_DIR ?= $(BUILD)/eco-bench-on-1.0
ECO_BENCH_RTL := $(addprefix $(ECO_BENCH_RTL_ROOT),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
ECO_BENCH_MODELS := $(wildcard sim/*.v)
ECO_BENCH_BINARY := $(ECO_BENCH_DIR)/obj/Vaspp_tb
ECO_BENCH_LOG := $(ECO_BENCH_DIR)/bound.log
SIM_THREADS ?= 4
PERIOD_NS ?= 0.909

# The patched files come with the copy, and the signature rebuilds the bench
# when the RTL root or the content of any file changes.
$(ECO_SRC)/tb/aspp_tb.sv $(filter $(ECO_SRC)/%,$(ECO_BENCH_RTL)): $(ECO_SRC)/sources.done ;

$(eval $(call signature,$(ECO_BENCH_DIR)/files.sig,$(ECO_BENCH_MODELS) $(ECO_BENCH_RTL) $(ECO_SRC)/tb/aspp_tb.sv,$(ECO_BENCH_RTL_ROOT)))

$(ECO_BENCH_BINARY): $(ECO_BENCH_DIR)/files.sig
	rm -rf $(ECO_BENCH_DIR)/obj
	printf '%s\n' $(ECO_BENCH_MODELS) $(ECO_BENCH_RTL) $(ECO_SRC)/tb/aspp_tb.sv > $(ECO_BENCH_DIR)/files.f
	verilator --binary --timing -Wno-fatal -j $(SIM_THREADS) --top aspp_tb --timescale 1ns/1ps \
	  -Mdir $(ECO_BENCH_DIR)/obj -f $(ECO_BENCH_DIR)/files.f > $(ECO_BENCH_DIR)/build.log 2>&1 \
	  || { tail -20 $(ECO_BENCH_DIR)/build.log; exit 1; }

# The error limit is raised so that the means, which leave last, are reached.
eco-bench-on-1.0: $(ECO_BENCH_BINARY)
	$(ECO_BENCH_BINARY) +test=bound +max_errors=1000 +period_ns=$(PERIOD_NS) > $(ECO_BENCH_LOG) 2>&1 || true
	@fail() { echo "eco-bench-on-1.0: $$1 ($(ECO_BENCH_LOG))"; exit 1; }; \
	grep -q '^BENCH FAIL bound: results beat .*pixel .*expected data' $(ECO_BENCH_LOG) || fail "no results beat differs"; \
	grep -q '^BENCH FAIL bound: results beat .*pooled means beat .*expected data' $(ECO_BENCH_LOG) || fail "no means beat differs"; \
	grep -q '^BENCH FAIL bound: -128 in byte .*pixel ' $(ECO_BENCH_LOG) || fail "no -128 seen in a results beat"; \
	grep -q '^BENCH FAIL bound: -128 in byte .*pooled means beat' $(ECO_BENCH_LOG) || fail "no -128 seen in a means beat"; \
	other=$$(grep '^BENCH FAIL' $(ECO_BENCH_LOG) | grep -v -e '^BENCH FAIL bound: results beat [0-9]* (case bound, .*expected data' \
	  -e '^BENCH FAIL bound: -128 in byte [0-9]* of beat [0-9]* (case bound, ' -e '^BENCH FAIL bound: [0-9]* errors$$'); \
	[ -z "$$other" ] || { echo "$$other" | head -5; fail "failures of another kind"; }; \
	echo "eco-bench-on-1.0: the bench fails on release 1.0's RTL at the bound alone, $$(grep -c '^BENCH FAIL bound: results beat' $(ECO_BENCH_LOG)) beats differ and $$(grep -c '^BENCH FAIL bound: -128' $(ECO_BENCH_LOG)) carry -128"

.PHONY: eco-bench-on-1.0
