# The project's own checks on release 1.4, included by flow/low_power.mk
# The release's layout is read, never rebuilt from here (make lp-fill builds
# it), so its files are checked for and not named as prerequisites.

LP_PERIOD_NS := 8.695
LP_FLOORPLAN := $(LP_FLOW)/2_1_floorplan.def
LP_LIMITS := signoff/seaboard_gmp_lp.limits.toml

# $(call lp_layout,FILES) fails on the first of the release's files that is missing
define lp_layout
	@for file in $(1); do \
		test -f $$file || { echo "$$file is missing: make lp-fill first"; exit 1; }; done
endef

# Equivalence of the routed netlist with the release's patched RTL
-include tools/lp.mk

# Four-state reset check and scan shift
.PHONY: lp-fourstate lp-fourstate-netlist lp-scan-sim lp-scan-sim-bad
lp-fourstate: $(LP_SRC)/patched
	@$(MAKE) --no-print-directory fourstate FOURSTATE_RTL="$(LP_RTL_FILES)" FOURSTATE_DIR=$(LP_DIR)/fourstate

lp-fourstate-netlist:
	$(call lp_layout,$(LP_FINAL)/6_final.v)
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(LP_FINAL)/6_final.v FOURSTATE_DIR=$(LP_DIR)/fourstate

LP_SCAN = SCAN_NETLIST=$(LP_FINAL)/6_final.v SCAN_REPORT=$(LP_FINAL)/6_final.scan SCAN_DIR=$(LP_DIR)/scan

lp-scan-sim lp-scan-sim-bad: lp-%:
	$(call lp_layout,$(LP_FINAL)/6_final.v $(LP_FINAL)/6_final.scan)
	@$(MAKE) --no-print-directory $* $(LP_SCAN)

# Floorplan and scan targets, against the release's own floorplan
.PHONY: lp-check-floorplan
lp-check-floorplan:
	$(call lp_layout,$(LP_FLOORPLAN) $(LP_FINAL)/6_final.def)
	python3 scripts/check_floorplan.py --floorplan $(LP_FLOORPLAN) --placed $(LP_FINAL)/6_final.def --limits $(LP_LIMITS)

# Utilization, clock trees and clock gating
# The SRAM clocks are judged by the release's early-tap plan, which the check
# takes from the release's settings.
LP_CLOCKS = CLOCKS_DEF=$(LP_FINAL)/6_final.def CLOCKS_SPEF=$(LP_FINAL)/6_final.spef \
	CLOCKS_FLOORPLAN_DEF=$(LP_FLOORPLAN) CLOCKS_DIR=$(LP_DIR)/clocks \
	FLOW_SDC=$(LP_SDC) FLOW_SETTINGS="$(LP_SETTINGS)"

# Every macro pin is judged by the early-tap rule, so no figure of the plain
# SRAM kind is made. No macro is clocked 10 ns ahead of its launch flops,
# which fails the rule at the fast corner, and the tight tolerance fails it
# at the slow one.
LP_CLOCKS_BAD = CLOCKS_TIGHT="$(CLOCKS_TIGHT) CLOCKS_SRAM_TAP_TOLERANCE=0.001 CLOCKS_SRAM_TAP_EARLY_TOLERANCE=0.001 CLOCKS_SRAM_TAP_LEAD=10" \
	CLOCKS_KINDS="$(filter-out sram,$(CLOCKS_KINDS)) sram-tap"

.PHONY: lp-check-clocks lp-check-clocks-bad
lp-check-clocks:
	$(call lp_layout,$(LP_FINAL)/6_final.def $(LP_FINAL)/6_final.spef $(LP_FLOORPLAN))
	@$(MAKE) --no-print-directory check-clocks $(LP_CLOCKS)

lp-check-clocks-bad:
	$(call lp_layout,$(LP_FINAL)/6_final.def $(LP_FINAL)/6_final.spef $(LP_FLOORPLAN))
	@$(MAKE) --no-print-directory check-clocks-bad $(LP_CLOCKS) $(LP_CLOCKS_BAD)

# Power at the three loads, with the bench and the analysis at the release's period
LP_POWER = POWER_NETLIST=$(LP_FINAL)/6_final.v POWER_DEF=$(LP_FINAL)/6_final.def POWER_DIR=$(LP_DIR)/power \
	POWER_SDC=$(LP_SDC) POWER_PERIOD_NS=$(LP_PERIOD_NS)

.PHONY: lp-power-loads lp-power-loads-bad
lp-power-loads lp-power-loads-bad: lp-%:
	$(call lp_layout,$(LP_FINAL)/6_final.v $(LP_FINAL)/6_final.def)
	@$(MAKE) --no-print-directory $* $(LP_POWER)

# Hand-off analyses
.PHONY: lp-shift-power lp-shift-power-bad lp-fill-coupling lp-fill-coupling-bad
lp-shift-power lp-shift-power-bad: lp-%:
	$(call lp_layout,$(addprefix $(LP_FINAL)/,6_final.v 6_final.def 6_final.spef 6_final.scan))
	@$(MAKE) --no-print-directory $* SHIFT_FLOW_DIR=$(LP_FINAL) SHIFT_DIR=$(LP_DIR)/shift

LP_FILL = FILL_LAYOUT=$(LP_FINAL) FILL_DIR=$(LP_DIR)/fillcoupling FILL_BOUND_DIR=$(LP_DIR)/fillcoupling/bound \
	FLOW_SDC=$(LP_SDC)

lp-fill-coupling lp-fill-coupling-bad: lp-%:
	@$(MAKE) --no-print-directory $* $(LP_FILL)

# Current density at full load and the fast corner, where the block draws the most
LP_CURRENT = CURRENT_LAYOUT=$(LP_FINAL) CURRENT_SIGNOFF_CONFIG=$(LP_CONFIG) \
	CURRENT_SIGNOFF_OUT=$(SIGNOFF_OUT)/lp_current_fast CURRENT_CORNER=fast_1p32V_m40C \
	CURRENT_DIR=$(LP_DIR)/current CURRENT_PROC_PERIOD_NS=$(LP_PERIOD_NS)

.PHONY: lp-current-ir lp-current-density lp-current-wires lp-current-density-bad
lp-current-ir: $(LP_DIR)/design.json
	$(call lp_layout,$(LP_FINAL)/6_final.def $(LP_FINAL)/6_final_filled.gds)
	@$(MAKE) --no-print-directory current-ir $(LP_CURRENT)

lp-current-density lp-current-wires lp-current-density-bad: lp-%:
	@$(MAKE) --no-print-directory $* $(LP_CURRENT)

# Worst paths, from the parasitics of the release's sign-off run
LP_PATHS_SPEF_DIR ?= $(SIGNOFF_OUT)/lp/parasitics
LP_PATHS = PATHS_NETLIST=$(LP_FINAL)/6_final.v PATHS_SPEF_DIR=$(LP_PATHS_SPEF_DIR) \
	PATHS_DIR=$(LP_DIR)/paths PATHS_BAD_NETLIST=$(LP_FLOW)/3_place.v FLOW_SDC=$(LP_SDC)

.PHONY: lp-worst-paths lp-worst-paths-bad
lp-worst-paths lp-worst-paths-bad: lp-%:
	@$(MAKE) --no-print-directory $* $(LP_PATHS)

# Steps of make signoff
# The worst paths need the parasitics of the release's sign-off run, so they
# follow it. The glitch run times releases 1.3 and 1.4 on one window of the
# workload run (tests/power/glitch.mk).
LP_LAYOUT_STEPS := lp-fill lp-design lp-views
LP_SIGNOFF_STEPS := lp-spare-check lp-spare-check-bad lp-equivalence \
	lp-fourstate lp-fourstate-netlist lp-scan-sim lp-scan-sim-bad lp-check-floorplan \
	lp-check-clocks lp-check-clocks-bad lp-power-loads lp-power-loads-bad \
	lp-shift-power lp-shift-power-bad lp-fill-coupling lp-fill-coupling-bad \
	lp-current-ir lp-current-density lp-current-wires lp-current-density-bad \
	lp-worst-paths lp-worst-paths-bad lp-power-recovery lp-power-recovery-bad \
	glitch-power glitch-power-bad
