# The project's own checks on release 1.5, included by flow/release_1v5.mk
# The release's layout is read, never rebuilt from here (make r15-place and
# make r15-fill build it), so its files are checked for and not named as
# prerequisites.

R15_PERIOD_NS := 8.695
R15_FLOORPLAN := $(R15_FLOW)/2_1_floorplan.def
R15_LIMITS := signoff/seaboard_gmp_lp.limits.toml

# $(call r15_layout,FILES,STEP) fails on the first of the release's files that is missing
define r15_layout
	@for file in $(1); do \
		test -f $$file || { echo "$$file is missing: make $(or $(2),r15-fill) first"; exit 1; }; done
endef

# Equivalence of the placed and routed netlists with the release's patched RTL
-include tools/r15.mk

# Four-state reset check and scan shift
.PHONY: r15-fourstate r15-fourstate-bad r15-fourstate-netlist r15-scan-sim r15-scan-sim-bad
r15-fourstate r15-fourstate-bad: r15-%: $(R15_SRC)/patched
	@$(MAKE) --no-print-directory $* FOURSTATE_RTL="$(R15_RTL_FILES)" FOURSTATE_DIR=$(R15_DIR)/fourstate

r15-fourstate-netlist:
	$(call r15_layout,$(R15_FINAL)/6_final.v)
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(R15_FINAL)/6_final.v FOURSTATE_DIR=$(R15_DIR)/fourstate

R15_SCAN = SCAN_NETLIST=$(R15_FINAL)/6_final.v SCAN_REPORT=$(R15_FINAL)/6_final.scan SCAN_DIR=$(R15_DIR)/scan

r15-scan-sim r15-scan-sim-bad: r15-%:
	$(call r15_layout,$(R15_FINAL)/6_final.v $(R15_FINAL)/6_final.scan)
	@$(MAKE) --no-print-directory $* $(R15_SCAN)

# Floorplan and scan targets, against the release's own floorplan
.PHONY: r15-check-floorplan
r15-check-floorplan:
	$(call r15_layout,$(R15_FLOORPLAN) $(R15_FINAL)/6_final.def)
	python3 scripts/check_floorplan.py --floorplan $(R15_FLOORPLAN) --placed $(R15_FINAL)/6_final.def --limits $(R15_LIMITS)

# Placement checks
# Continuous integration stops the release at global placement and runs
# these on the placed files.
R15_PLACED_SCAN = SCAN_NETLIST=$(R15_FLOW)/3_place.v SCAN_REPORT=$(R15_FLOW)/3_place.scan SCAN_DIR=$(R15_DIR)/scan_placed

.PHONY: r15-placed-check-floorplan r15-placed-scan-sim r15-placed-scan-sim-bad
r15-placed-check-floorplan:
	$(call r15_layout,$(R15_FLOORPLAN) $(R15_FLOW)/3_place.def,r15-place)
	python3 scripts/check_floorplan.py --floorplan $(R15_FLOORPLAN) --placed $(R15_FLOW)/3_place.def --limits $(R15_LIMITS)

r15-placed-scan-sim r15-placed-scan-sim-bad: r15-placed-%:
	$(call r15_layout,$(R15_FLOW)/3_place.v $(R15_FLOW)/3_place.scan,r15-place)
	@$(MAKE) --no-print-directory $* $(R15_PLACED_SCAN)

# Planted faults of the floorplan check and the feed-point generator
# The generator runs through the release's own layout rules, so that the
# floorplan it reads is taken as built.
.PHONY: r15-check-floorplan-bad r15-feed-points-bad
r15-check-floorplan-bad:
	@$(MAKE) --no-print-directory check-floorplan-bad FLOW_DIR=$(R15_FLOW)

r15-feed-points-bad:
	$(call r15_layout,$(R15_FLOORPLAN),r15-place)
	@$(R15_MAKE) feed-points-bad

# Utilization, clock trees and clock gating
# The SRAM clocks are judged by the early-tap plan, which the check takes
# from the release's settings.
R15_CLOCKS = CLOCKS_DEF=$(R15_FINAL)/6_final.def CLOCKS_SPEF=$(R15_FINAL)/6_final.spef \
	CLOCKS_FLOORPLAN_DEF=$(R15_FLOORPLAN) CLOCKS_DIR=$(R15_DIR)/clocks \
	FLOW_SDC=$(R15_SDC) FLOW_SETTINGS="$(R15_SETTINGS)"

# Every macro pin is judged by the early-tap rule, so no figure of the plain
# SRAM kind is made. No macro is clocked 10 ns ahead of its launch flops,
# which fails the rule at the fast corner, and the tight tolerance fails it
# at the slow one.
R15_CLOCKS_BAD = CLOCKS_TIGHT="$(CLOCKS_TIGHT) CLOCKS_SRAM_TAP_TOLERANCE=0.001 CLOCKS_SRAM_TAP_EARLY_TOLERANCE=0.001 CLOCKS_SRAM_TAP_LEAD=10" \
	CLOCKS_KINDS="$(filter-out sram,$(CLOCKS_KINDS)) sram-tap"

.PHONY: r15-check-clocks r15-check-clocks-bad
r15-check-clocks:
	$(call r15_layout,$(R15_FINAL)/6_final.def $(R15_FINAL)/6_final.spef $(R15_FLOORPLAN))
	@$(MAKE) --no-print-directory check-clocks $(R15_CLOCKS)

r15-check-clocks-bad:
	$(call r15_layout,$(R15_FINAL)/6_final.def $(R15_FINAL)/6_final.spef $(R15_FLOORPLAN))
	@$(MAKE) --no-print-directory check-clocks-bad $(R15_CLOCKS) $(R15_CLOCKS_BAD)

# Power at the three loads, with the bench and the analysis at the release's period
R15_POWER = POWER_NETLIST=$(R15_FINAL)/6_final.v POWER_DEF=$(R15_FINAL)/6_final.def POWER_DIR=$(R15_DIR)/power \
	POWER_SDC=$(R15_SDC) POWER_PERIOD_NS=$(R15_PERIOD_NS)

.PHONY: r15-power-loads r15-power-loads-bad
r15-power-loads r15-power-loads-bad: r15-%:
	$(call r15_layout,$(R15_FINAL)/6_final.v $(R15_FINAL)/6_final.def)
	@$(MAKE) --no-print-directory $* $(R15_POWER)

# Hand-off analyses
.PHONY: r15-shift-power r15-shift-power-bad r15-fill-coupling r15-fill-coupling-bad
r15-shift-power r15-shift-power-bad: r15-%:
	$(call r15_layout,$(addprefix $(R15_FINAL)/,6_final.v 6_final.def 6_final.spef 6_final.scan))
	@$(MAKE) --no-print-directory $* SHIFT_FLOW_DIR=$(R15_FINAL) SHIFT_DIR=$(R15_DIR)/shift

R15_FILL = FILL_LAYOUT=$(R15_FINAL) FILL_DIR=$(R15_DIR)/fillcoupling FILL_BOUND_DIR=$(R15_DIR)/fillcoupling/bound \
	FLOW_SDC=$(R15_SDC)

r15-fill-coupling r15-fill-coupling-bad: r15-%:
	@$(MAKE) --no-print-directory $* $(R15_FILL)

# Current density at full load and the fast corner, where the block draws the most
R15_CURRENT = CURRENT_LAYOUT=$(R15_FINAL) CURRENT_SIGNOFF_CONFIG=$(R15_CONFIG) \
	CURRENT_SIGNOFF_OUT=$(SIGNOFF_OUT)/r15_current_fast CURRENT_CORNER=fast_1p32V_m40C \
	CURRENT_DIR=$(R15_DIR)/current CURRENT_PROC_PERIOD_NS=$(R15_PERIOD_NS)

.PHONY: r15-current-ir r15-current-density r15-current-wires r15-current-density-bad
r15-current-ir: $(R15_DIR)/design.json
	$(call r15_layout,$(R15_FINAL)/6_final.def $(R15_FINAL)/6_final_filled.gds)
	@$(MAKE) --no-print-directory current-ir $(R15_CURRENT)

r15-current-density r15-current-wires r15-current-density-bad: r15-%:
	@$(MAKE) --no-print-directory $* $(R15_CURRENT)

# Worst paths, from the parasitics of the release's sign-off run
R15_PATHS_SPEF_DIR ?= $(SIGNOFF_OUT)/r15_full/parasitics
R15_PATHS = PATHS_NETLIST=$(R15_FINAL)/6_final.v PATHS_SPEF_DIR=$(R15_PATHS_SPEF_DIR) \
	PATHS_DIR=$(R15_DIR)/paths PATHS_BAD_NETLIST=$(R15_FLOW)/3_place.v FLOW_SDC=$(R15_SDC)

.PHONY: r15-worst-paths r15-worst-paths-bad
r15-worst-paths r15-worst-paths-bad: r15-%:
	@$(MAKE) --no-print-directory $* $(R15_PATHS)

# Reset reach
# No flop that a reset clears asynchronously may feed a flop of the other
# domain or one that the other reset alone clears. Release 1.3's copy has such
# flops, so the check must find them there (exit status 1, not a failure to run).
.PHONY: r15-reset-reach r15-reset-reach-bad
r15-reset-reach: $(R15_DIR)/design.json
	python3 scripts/reset_reach.py $(R15_SRC)/design.json --config $(R15_CONFIG) --out $(R15_DIR)/reset_reach

r15-reset-reach-bad: $(ECO13_DIR)/design.json
	@mkdir -p $(R15_DIR)
	@python3 scripts/reset_reach.py $(ECO13_SRC)/design.json --config $(ECO13_CONFIG) --out $(R15_DIR)/reset_reach_1v3 \
		> $(R15_DIR)/reset_reach_1v3.txt 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then tail -n 20 $(R15_DIR)/reset_reach_1v3.txt; \
		echo "the check gave exit status $$status on release 1.3's copy, not 1"; exit 1; fi
	@echo "the check failed on release 1.3's copy, as it must:"
	@tail -n 1 $(R15_DIR)/reset_reach_1v3.txt

# Steps of make signoff
# Release 1.4's layout is built only for the frozen table. The worst paths
# need the parasitics of the release's sign-off run, so they follow it.
R15_LAYOUT_STEPS := r15-design r15-views lp-fill
R15_SIGNOFF_STEPS := r15-spare-check r15-spare-check-bad r15-equivalence r15-reset-reach r15-reset-reach-bad \
	r15-fourstate r15-fourstate-bad r15-fourstate-netlist r15-scan-sim r15-scan-sim-bad r15-check-floorplan \
	r15-check-clocks r15-check-clocks-bad r15-power-loads r15-power-loads-bad \
	r15-shift-power r15-shift-power-bad r15-fill-coupling r15-fill-coupling-bad \
	r15-current-ir r15-current-density r15-current-wires r15-current-density-bad \
	r15-worst-paths r15-worst-paths-bad

# Steps of make ci, after make r15-place
R15_CI_CHECKS := r15-placed-check-floorplan r15-placed-equivalence r15-early \
	r15-placed-scan-sim r15-placed-scan-sim-bad r15-feed-points-bad
R15_CI_STEPS := r15-bench r15-fourstate r15-fourstate-bad r15-reset-reach r15-reset-reach-bad r15-model-test \
	r15-check-floorplan-bad
