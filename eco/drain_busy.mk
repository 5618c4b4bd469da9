# Release 1.3, STATUS.DRAIN_BUSY, as patches on the patched copy of release 1.1
# The patches in eco/drain_busy/ are applied to a copy of build/eco/src, so that neither the
# committed sources nor release 1.1's copy change.

ifeq ($(ECO_SYNTHESIS)$(ECO_VIEWS),)

ECO13_DIR := build/eco13
ECO13_SRC := $(ECO13_DIR)/src
ECO13_PATCHES := $(sort $(wildcard eco/drain_busy/*.patch))
ECO13_CONFIG := signoff/seaboard_gmp_eco13.toml
ECO13_CHANGED_CONFIG := signoff/seaboard_gmp_eco13_changed.toml
ECO13_CORES ?= 4
ECO13_RUNS := drain_busy drain_busy_stall drain_busy_flush drain_busy_resets
ECO13_RTL_FILES = $(addprefix $(ECO13_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO13_SRC)/design.json"))["files"]))'))

# Patched copy
# Release 1.1's stamp stands for the copy that these patches apply to.
$(ECO13_DIR)/stamps/src.sha: $(ECO13_PATCHES) $(ECO_DIR)/stamps/src.sha FORCE
	$(content_stamp)

$(ECO13_SRC)/patched: $(ECO13_DIR)/stamps/src.sha $(ECO_SRC)/patched
	rm -rf $(ECO13_SRC).new $(ECO13_SRC).old
	mkdir -p $(ECO13_SRC).new
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_SOURCES)) $(ECO13_SRC).new/
	@for patch in $(ECO13_PATCHES); do \
		patch -p1 -s -d $(ECO13_SRC).new --no-backup-if-mismatch < $$patch \
			|| { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $(ECO13_SRC).new/patched
	@if [ -d $(ECO13_SRC) ]; then mv $(ECO13_SRC) $(ECO13_SRC).old; fi
	mv $(ECO13_SRC).new $(ECO13_SRC)
	@echo "patched copy: $(notdir $(ECO13_PATCHES)) on $(ECO_SRC)"

# Design file of the patched copy, for the sign-off configuration
$(ECO13_DIR)/design.json: $(ECO13_SRC)/patched eco/prefix_design.py
	python3 eco/prefix_design.py $(ECO13_SRC)/design.json $(ECO13_SRC) --output $@

# Cases of the release's runs, written into tests/cases by the patched generator and model
.PHONY: eco13-src eco13-cases
eco13-src: $(ECO13_DIR)/design.json

eco13-cases: $(ECO13_SRC)/patched
	python3 $(ECO13_SRC)/tests/gen_cases.py --out tests/cases $(ECO13_RUNS)

# Bench, coverage and mutants of the patched copy
# The configuration draws its mutants from the modules that the change touches.
.PHONY: eco13-bench eco13-mutants
eco13-bench: $(ECO13_DIR)/design.json
	signoff run $(ECO13_CONFIG) -j $(ECO13_CORES) --only design,bench,coverage --out $(SIGNOFF_OUT)/eco13_bench

eco13-mutants: $(ECO13_DIR)/design.json
	signoff run $(ECO13_CHANGED_CONFIG) -j $(ECO13_CORES) --only design,bench,mutants --out $(SIGNOFF_OUT)/eco13_mutants

# Synthesis of the patched copy, with the same script as the earlier releases
$(ECO13_DIR)/flow/1_synth.v: $(ECO13_SRC)/patched
	@$(MAKE) --no-print-directory synth ECO_SYNTHESIS=1 FLOW_DIR=$(ECO13_DIR)/flow RTL_FILES="$(ECO13_RTL_FILES)"

.PHONY: eco13-synth
eco13-synth: $(ECO13_DIR)/flow/1_synth.v

endif
