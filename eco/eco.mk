# Release 1.1, the map saturation flag, as an ECO on the routed database of
# release 1.0. The patches in eco/map_saturation/ are applied to a copy of the
# sources, so that the committed RTL keeps rebuilding release 1.0.

ifndef ECO_SYNTHESIS

ECO_NAME := map_saturation
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := rtl model tb tests design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))

# Patched copy
$(ECO_DIR)/stamps/src.sha: $(ECO_PATCHES) $(shell git ls-files $(ECO_SOURCES) 2>/dev/null) FORCE
	$(content_stamp)

$(ECO_SRC)/patched: $(ECO_DIR)/stamps/src.sha
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SRC) --no-backup-if-mismatch < $$patch \
			|| { echo "$$patch does not apply"; exit 1; }; \
	done
	@echo "patched copy: $(notdir $(ECO_PATCHES))"
	@touch $@

# Design file of the patched copy, for the sign-off configuration
$(ECO_DIR)/design.json: $(ECO_SRC)/patched eco/prefix_design.py
	python3 eco/prefix_design.py $(ECO_SRC)/design.json $(ECO_SRC) --output $@

# Synthesis of the patched copy, with the same script as release 1.0
# The inner make leaves these rules out, since its FLOW_DIR is this folder.
$(ECO_DIR)/flow/1_synth.v: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory synth ECO_SYNTHESIS=1 FLOW_DIR=$(ECO_DIR)/flow RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-src eco-synth
eco-src: $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/flow/1_synth.v

# The layout ECO and its views
-include eco/layout.mk

endif
