# Release 1.1, the map saturation flag, as an ECO on the routed database of
# release 1.0. The patches in eco/map_saturation/ are applied to a copy of the
# sources, so that the committed RTL keeps rebuilding release 1.0.

ifeq ($(ECO_SYNTHESIS)$(ECO_VIEWS),)

ECO_NAME := map_saturation
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := rtl model tb tests design.json
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_SRC)/design.json"))["files"]))'))

# Patched copy
$(ECO_DIR)/stamps/src.sha: $(ECO_PATCHES) $(shell git ls-files $(ECO_SOURCES) 2>/dev/null) FORCE
	$(content_stamp)

# The copy is patched beside the old one and then put in its place, so that a
# run that reads the old copy never sees it half written.
$(ECO_SRC)/patched: $(ECO_DIR)/stamps/src.sha
	rm -rf $(ECO_SRC).new $(ECO_SRC).old
	mkdir -p $(ECO_SRC).new
	cp -r $(ECO_SOURCES) $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
		patch -p1 -s -d $(ECO_SRC).new --no-backup-if-mismatch < $$patch \
			|| { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $(ECO_SRC).new/patched
	@if [ -d $(ECO_SRC) ]; then mv $(ECO_SRC) $(ECO_SRC).old; fi
	mv $(ECO_SRC).new $(ECO_SRC)
	@echo "patched copy: $(notdir $(ECO_PATCHES))"

# Design file of the patched copy, for the sign-off configuration
$(ECO_DIR)/design.json: $(ECO_SRC)/patched eco/prefix_design.py
	python3 eco/prefix_design.py $(ECO_SRC)/design.json $(ECO_SRC) --output $@

# Synthesis of the patched copy, with the same script as release 1.0
# The inner make leaves these rules out, since its FLOW_DIR is this folder.
# So does the one that writes the ECO's views below.
$(ECO_DIR)/flow/1_synth.v: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory synth ECO_SYNTHESIS=1 FLOW_DIR=$(ECO_DIR)/flow RTL_FILES="$(ECO_RTL_FILES)"

.PHONY: eco-src eco-synth
eco-src: $(ECO_DIR)/design.json
eco-synth: $(ECO_DIR)/flow/1_synth.v

# The layout ECO, and the equivalence of its netlist with the patched RTL
-include eco/layout.mk
-include tools/eco.mk

# Hand-off views of release 1.1
# The release's view rules run on the ECO's folder, and the text views are
# kept in views_1v1/.
ECO_VIEW_FILES := $(addprefix $(ECO_DIR)/views/,$(notdir $(VIEW_TEXT)))

.PHONY: eco-views eco-views-commit
eco-views: $(ECO_DIR)/6_final.odb $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final_filled.gds
	@$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_DIR) ECO_VIEWS=1

eco-views-commit: eco-views
	@mkdir -p views_1v1
	cp $(ECO_VIEW_FILES) views_1v1/

# Sign-off of release 1.1 and the project's own checks on its layout
ECO_SIGNOFF_CONFIG := signoff/seaboard_gmp_eco.toml
ECO_LAYOUT_STEPS := eco-fill eco-src eco-views
ECO_SIGNOFF_STEPS := eco-bench-extra eco-checks eco-checks-bad eco-equivalence eco-fourstate \
	eco-fourstate-netlist eco-scan-sim eco-check-floorplan eco-check-clocks eco-power-loads

# A release run leaves the extra bench entry out. The coverage check runs it
# with the design's own runs, and fails if any of them fails.
.PHONY: eco-bench-extra
eco-bench-extra: $(ECO_DIR)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage --out $(SIGNOFF_OUT)/eco_bench

# Internal checks of the patched bench
# The sign-off bench may not reach inside the design, so the checker modules
# that the bench patch binds into gmp_regs and gmp_tile_drain are built beside
# it here, and every run of the design file and of the extra entry runs with them.
ECO_CHECKS_DIR := $(ECO_DIR)/checks
ECO_CHECKS_RUNS = $(shell python3 -c 'import json; print(" ".join(a.split("=", 1)[1] for a in json.load(open("$(ECO_SRC)/design.json"))["bench"]["plusargs"]))') \
	unsaturated saturation_edges saturation_resets
ECO_CHECKS_PERIOD := 8.695

# $(call eco_checks_build,SOURCE,FOLDER) builds the bench with the checks from a copy of the sources
define eco_checks_build
	@rm -rf $(2) && mkdir -p $(2)
	cd $(1) && $(SIMULATE_MODEL) --top-module seaboard_gmp_tb -Mdir $(abspath $(2))/obj -o sim \
		-f tb/files.f tb/seaboard_gmp_checks.sv > $(abspath $(2))/build.log 2>&1 \
		|| { tail -n 20 $(abspath $(2))/build.log; exit 1; }
endef

.PHONY: eco-checks eco-checks-bad
eco-checks: $(ECO_SRC)/patched
	$(call eco_checks_build,$(ECO_SRC),$(ECO_CHECKS_DIR))
	@failed=0; for run in $(ECO_CHECKS_RUNS); do \
		(cd $(ECO_SRC) && $(abspath $(ECO_CHECKS_DIR))/obj/sim +test=$$run +period_ns=$(ECO_CHECKS_PERIOD)) \
			> $(ECO_CHECKS_DIR)/$$run.log 2>&1; status=$$?; \
		if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(ECO_CHECKS_DIR)/$$run.log \
			&& ! grep -q "Assertion failed\|%Error" $(ECO_CHECKS_DIR)/$$run.log; then echo "pass $$run"; \
		else echo "FAIL $$run"; tail -n 5 $(ECO_CHECKS_DIR)/$$run.log; failed=$$((failed + 1)); fi; \
	done; echo "internal checks: $$failed runs failed"; [ $$failed -eq 0 ]

# A copy whose processing-reset flag is held one hclk cycle too long must fire
# the first assertion in the resets run.
eco-checks-bad: $(ECO_SRC)/patched
	@rm -rf $(ECO_CHECKS_DIR)_bad/src && mkdir -p $(ECO_CHECKS_DIR)_bad && cp -r $(ECO_SRC) $(ECO_CHECKS_DIR)_bad/src
	sed -i 's/assign proc_in_reset = proc_down;/assign proc_in_reset = proc_down || proc_down_seen;/' \
		$(ECO_CHECKS_DIR)_bad/src/rtl/gmp_cdc.v
	@grep -q "proc_down || proc_down_seen" $(ECO_CHECKS_DIR)_bad/src/rtl/gmp_cdc.v || { echo "the fault was not planted"; exit 1; }
	$(call eco_checks_build,$(ECO_CHECKS_DIR)_bad/src,$(ECO_CHECKS_DIR)_bad/sim)
	@if (cd $(ECO_CHECKS_DIR)_bad/src && $(abspath $(ECO_CHECKS_DIR))_bad/sim/obj/sim +test=resets +period_ns=$(ECO_CHECKS_PERIOD)) \
		> $(ECO_CHECKS_DIR)_bad/resets.log 2>&1 && ! grep -q "Assertion failed" $(ECO_CHECKS_DIR)_bad/resets.log; then \
		echo "the resets run passed with the fault"; exit 1; fi
	@grep -q "Assertion failed.*u_regs.u_checks" $(ECO_CHECKS_DIR)_bad/resets.log \
		|| { tail -n 5 $(ECO_CHECKS_DIR)_bad/resets.log; echo "the run failed, but not on the assertion"; exit 1; }
	@echo "the check fired as expected:"
	@grep -A1 "Assertion failed" $(ECO_CHECKS_DIR)_bad/resets.log | head -n 2

.PHONY: signoff-run-eco eco-fourstate eco-fourstate-netlist eco-scan-sim eco-check-floorplan eco-check-clocks eco-power-loads
signoff-run-eco: $(ECO_DIR)/6_final_filled.gds $(ECO_DIR)/design.json
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/eco

eco-fourstate: $(ECO_SRC)/patched
	@$(MAKE) --no-print-directory fourstate FOURSTATE_RTL="$(ECO_RTL_FILES)" FOURSTATE_DIR=$(ECO_DIR)/fourstate

eco-fourstate-netlist: $(ECO_DIR)/6_final.v
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$< FOURSTATE_DIR=$(ECO_DIR)/fourstate

eco-scan-sim: $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.scan
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$< SCAN_REPORT=$(ECO_DIR)/6_final.scan SCAN_DIR=$(ECO_DIR)/scan

eco-check-floorplan: $(FLOW_DIR)/2_1_floorplan.def $(ECO_DIR)/6_final.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_1_floorplan.def --placed $(ECO_DIR)/6_final.def

eco-check-clocks: $(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.spef
	@$(MAKE) --no-print-directory check-clocks CLOCKS_DEF=$(ECO_DIR)/6_final.def CLOCKS_SPEF=$(ECO_DIR)/6_final.spef \
		CLOCKS_DIR=$(ECO_DIR)/clocks

eco-power-loads: $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.def
	@$(MAKE) --no-print-directory power-loads POWER_NETLIST=$(ECO_DIR)/6_final.v POWER_DEF=$(ECO_DIR)/6_final.def \
		POWER_DIR=$(ECO_DIR)/power

endif
