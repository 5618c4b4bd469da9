# The project's own checks on release 1.6, included by flow/release_1v6.mk
# The release's layout is read, never rebuilt from here (make r16-place and
# make r16-fill build it), so its files are checked for and not named as
# prerequisites.

R16_PERIOD_NS := 8.695
R16_FLOORPLAN := $(R16_FLOW)/2_1_floorplan.def
R16_LIMITS := signoff/seaboard_gmp_lp.limits.toml

# $(call r16_layout,FILES,STEP) fails on the first of the release's files that is missing
define r16_layout
	@for file in $(1); do \
		test -f $$file || { echo "$$file is missing: make $(or $(2),r16-fill) first"; exit 1; }; done
endef

# Equivalence of the placed and routed netlists with the release's patched RTL
-include tools/r16.mk

# Four-state reset check and scan shift
.PHONY: r16-fourstate r16-fourstate-bad r16-fourstate-netlist r16-scan-sim r16-scan-sim-bad
r16-fourstate r16-fourstate-bad: r16-%: $(R16_SRC)/patched
	@$(MAKE) --no-print-directory $* FOURSTATE_RTL="$(R16_RTL_FILES)" FOURSTATE_DIR=$(R16_DIR)/fourstate

r16-fourstate-netlist:
	$(call r16_layout,$(R16_FINAL)/6_final.v)
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(R16_FINAL)/6_final.v FOURSTATE_DIR=$(R16_DIR)/fourstate

R16_SCAN = SCAN_NETLIST=$(R16_FINAL)/6_final.v SCAN_REPORT=$(R16_FINAL)/6_final.scan SCAN_DIR=$(R16_DIR)/scan

r16-scan-sim r16-scan-sim-bad: r16-%:
	$(call r16_layout,$(R16_FINAL)/6_final.v $(R16_FINAL)/6_final.scan)
	@$(MAKE) --no-print-directory $* $(R16_SCAN)

# Floorplan and scan targets, against the release's own floorplan
.PHONY: r16-check-floorplan
r16-check-floorplan:
	$(call r16_layout,$(R16_FLOORPLAN) $(R16_FINAL)/6_final.def)
	python3 scripts/check_floorplan.py --floorplan $(R16_FLOORPLAN) --placed $(R16_FINAL)/6_final.def --limits $(R16_LIMITS)

# Placement checks
# Continuous integration stops the release at global placement and runs
# these on the placed files.
R16_PLACED_SCAN = SCAN_NETLIST=$(R16_FLOW)/3_place.v SCAN_REPORT=$(R16_FLOW)/3_place.scan SCAN_DIR=$(R16_DIR)/scan_placed

.PHONY: r16-placed-check-floorplan r16-placed-scan-sim r16-placed-scan-sim-bad
r16-placed-check-floorplan:
	$(call r16_layout,$(R16_FLOORPLAN) $(R16_FLOW)/3_place.def,r16-place)
	python3 scripts/check_floorplan.py --floorplan $(R16_FLOORPLAN) --placed $(R16_FLOW)/3_place.def --limits $(R16_LIMITS)

r16-placed-scan-sim r16-placed-scan-sim-bad: r16-placed-%:
	$(call r16_layout,$(R16_FLOW)/3_place.v $(R16_FLOW)/3_place.scan,r16-place)
	@$(MAKE) --no-print-directory $* $(R16_PLACED_SCAN)

# Planted faults of the floorplan check and the feed-point generator
# The generator runs through the release's own layout rules, so that the
# floorplan it reads is taken as built.
.PHONY: r16-check-floorplan-bad r16-feed-points-bad
r16-check-floorplan-bad:
	@$(MAKE) --no-print-directory check-floorplan-bad FLOW_DIR=$(R16_FLOW)

r16-feed-points-bad:
	$(call r16_layout,$(R16_FLOORPLAN),r16-place)
	@$(R16_MAKE) feed-points-bad

# Utilization, clock trees and clock gating
# The SRAM clocks are judged by the early-tap plan, which the check takes
# from the release's settings.
R16_CLOCKS = CLOCKS_DEF=$(R16_FINAL)/6_final.def CLOCKS_SPEF=$(R16_FINAL)/6_final.spef \
	CLOCKS_FLOORPLAN_DEF=$(R16_FLOORPLAN) CLOCKS_DIR=$(R16_DIR)/clocks \
	FLOW_SDC=$(R16_SDC) FLOW_SETTINGS="$(R16_SETTINGS)"

# Every macro pin is judged by the early-tap rule, so no figure of the plain
# SRAM kind is made. No macro is clocked 10 ns ahead of its launch flops,
# which fails the rule at the fast corner, and the tight tolerance fails it
# at the slow one.
R16_CLOCKS_BAD = CLOCKS_TIGHT="$(CLOCKS_TIGHT) CLOCKS_SRAM_TAP_TOLERANCE=0.001 CLOCKS_SRAM_TAP_EARLY_TOLERANCE=0.001 CLOCKS_SRAM_TAP_LEAD=10" \
	CLOCKS_KINDS="$(filter-out sram,$(CLOCKS_KINDS)) sram-tap"

.PHONY: r16-check-clocks r16-check-clocks-bad
r16-check-clocks:
	$(call r16_layout,$(R16_FINAL)/6_final.def $(R16_FINAL)/6_final.spef $(R16_FLOORPLAN))
	@$(MAKE) --no-print-directory check-clocks $(R16_CLOCKS)

r16-check-clocks-bad:
	$(call r16_layout,$(R16_FINAL)/6_final.def $(R16_FINAL)/6_final.spef $(R16_FLOORPLAN))
	@$(MAKE) --no-print-directory check-clocks-bad $(R16_CLOCKS) $(R16_CLOCKS_BAD)

# Power at the three loads, with the bench and the analysis at the release's period
R16_POWER = POWER_NETLIST=$(R16_FINAL)/6_final.v POWER_DEF=$(R16_FINAL)/6_final.def POWER_DIR=$(R16_DIR)/power \
	POWER_SDC=$(R16_SDC) POWER_PERIOD_NS=$(R16_PERIOD_NS)

.PHONY: r16-power-loads r16-power-loads-bad
r16-power-loads r16-power-loads-bad: r16-%:
	$(call r16_layout,$(R16_FINAL)/6_final.v $(R16_FINAL)/6_final.def)
	@$(MAKE) --no-print-directory $* $(R16_POWER)

# Hand-off analyses
.PHONY: r16-shift-power r16-shift-power-bad r16-fill-coupling r16-fill-coupling-bad
r16-shift-power r16-shift-power-bad: r16-%:
	$(call r16_layout,$(addprefix $(R16_FINAL)/,6_final.v 6_final.def 6_final.spef 6_final.scan))
	@$(MAKE) --no-print-directory $* SHIFT_FLOW_DIR=$(R16_FINAL) SHIFT_DIR=$(R16_DIR)/shift

R16_FILL = FILL_LAYOUT=$(R16_FINAL) FILL_DIR=$(R16_DIR)/fillcoupling FILL_BOUND_DIR=$(R16_DIR)/fillcoupling/bound \
	FLOW_SDC=$(R16_SDC)

r16-fill-coupling r16-fill-coupling-bad: r16-%:
	@$(MAKE) --no-print-directory $* $(R16_FILL)

# Current density at full load and the fast corner, where the block draws the most
R16_CURRENT = CURRENT_LAYOUT=$(R16_FINAL) CURRENT_SIGNOFF_CONFIG=$(R16_CONFIG) \
	CURRENT_SIGNOFF_OUT=$(SIGNOFF_OUT)/r16_current_fast CURRENT_CORNER=fast_1p32V_m40C \
	CURRENT_DIR=$(R16_DIR)/current CURRENT_PROC_PERIOD_NS=$(R16_PERIOD_NS)

.PHONY: r16-current-ir r16-current-density r16-current-wires r16-current-density-bad
r16-current-ir: $(R16_DIR)/design.json
	$(call r16_layout,$(R16_FINAL)/6_final.def $(R16_FINAL)/6_final_filled.gds)
	@$(MAKE) --no-print-directory current-ir $(R16_CURRENT)

r16-current-density r16-current-wires r16-current-density-bad: r16-%:
	@$(MAKE) --no-print-directory $* $(R16_CURRENT)

# Worst paths, from the parasitics of the release's sign-off run
R16_PATHS_SPEF_DIR ?= $(SIGNOFF_OUT)/r16_full/parasitics
R16_PATHS = PATHS_NETLIST=$(R16_FINAL)/6_final.v PATHS_SPEF_DIR=$(R16_PATHS_SPEF_DIR) \
	PATHS_DIR=$(R16_DIR)/paths PATHS_BAD_NETLIST=$(R16_FLOW)/3_place.v FLOW_SDC=$(R16_SDC)

.PHONY: r16-worst-paths r16-worst-paths-bad
r16-worst-paths r16-worst-paths-bad: r16-%:
	@$(MAKE) --no-print-directory $* $(R16_PATHS)

# Reset reach
# No flop that a reset clears asynchronously may feed a flop of the other
# domain or one that the other reset alone clears. Release 1.3's copy has such
# flops, so the check must find them there (exit status 1, not a failure to run).
.PHONY: r16-reset-reach r16-reset-reach-bad
r16-reset-reach: $(R16_DIR)/design.json
	python3 scripts/reset_reach.py $(R16_SRC)/design.json --config $(R16_CONFIG) --out $(R16_DIR)/reset_reach

r16-reset-reach-bad: $(ECO13_DIR)/design.json
	@mkdir -p $(R16_DIR)
	@python3 scripts/reset_reach.py $(ECO13_SRC)/design.json --config $(ECO13_CONFIG) --out $(R16_DIR)/reset_reach_1v3 \
		> $(R16_DIR)/reset_reach_1v3.txt 2>&1; status=$$?; \
	if [ $$status -ne 1 ]; then tail -n 20 $(R16_DIR)/reset_reach_1v3.txt; \
		echo "the check gave exit status $$status on release 1.3's copy, not 1"; exit 1; fi
	@echo "the check failed on release 1.3's copy, as it must:"
	@tail -n 1 $(R16_DIR)/reset_reach_1v3.txt

# Steps of make signoff
# Release 1.5's layout is built only for the frozen table. The worst paths
# need the parasitics of the release's sign-off run, so they follow it.
R16_LAYOUT_STEPS := r16-design r16-views r15-fill
R16_SIGNOFF_STEPS := r16-spare-check r16-spare-check-bad r16-equivalence r16-reset-reach r16-reset-reach-bad \
	r16-fourstate r16-fourstate-bad r16-fourstate-netlist r16-scan-sim r16-scan-sim-bad r16-check-floorplan \
	r16-check-clocks r16-check-clocks-bad r16-power-loads r16-power-loads-bad \
	r16-shift-power r16-shift-power-bad r16-fill-coupling r16-fill-coupling-bad \
	r16-current-ir r16-current-density r16-current-wires r16-current-density-bad \
	r16-worst-paths r16-worst-paths-bad r16-flush-order-1v5

# Steps of make ci, after make r16-place
R16_CI_CHECKS := r16-placed-check-floorplan r16-placed-equivalence r16-early \
	r16-placed-scan-sim r16-placed-scan-sim-bad r16-feed-points-bad
R16_CI_STEPS := r16-bench r16-flush-order-1v5 r16-fourstate r16-fourstate-bad r16-reset-reach r16-reset-reach-bad \
	r16-model-test r16-check-floorplan-bad
