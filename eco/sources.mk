# patched sources of release 1.1
# The released RTL, bench and model stay as they are. Their copy under
# ECO_SRC gets the patches of eco/, and the patched model writes the
# bench's cases there.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(RTL) $(wildcard tb/*.sv) $(wildcard model/*.py)
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_DESIGN_BRANCH := $(ECO_SRC)/designs/aspp_branch.json

$(eval $(call signature,$(BUILD)/eco/sig/sources,$(ECO_COPIED) $(ECO_PATCHES) design.json designs/aspp_branch.json scripts/eco_design.py,$(ECO_SRC)))

# The copy is written beside the old one and then put in its place.
$(ECO_SRC)/sources.done: $(BUILD)/eco/sig/sources
	rm -rf $(ECO_SRC).new $(ECO_SRC).old
	mkdir -p $(ECO_SRC).new/designs $(ECO_SRC).new/tests/cases
	cp --parents $(ECO_COPIED) $(ECO_SRC).new
	$(foreach patch,$(ECO_PATCHES),patch --no-backup-if-mismatch -s -d $(ECO_SRC).new -p1 < $(patch) &&) true
	$(PYTHON) $(ECO_SRC).new/model/make_cases.py --out $(ECO_SRC).new/tests/cases > $(ECO_SRC).new/cases.log
	$(PYTHON) scripts/eco_design.py design.json $(ECO_SRC).new/design.json --root $(ECO_SRC)
	$(PYTHON) scripts/eco_design.py designs/aspp_branch.json $(ECO_SRC).new/designs/aspp_branch.json --root $(ECO_SRC)
	touch $(ECO_SRC).new/sources.done
	if [ -d $(ECO_SRC) ]; then mv $(ECO_SRC) $(ECO_SRC).old; fi
	mv $(ECO_SRC).new $(ECO_SRC)
	rm -rf $(ECO_SRC).old

eco-sources: $(ECO_SRC)/sources.done
.PHONY: eco-sources
