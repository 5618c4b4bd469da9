# The project's own checks on the 130 MHz grade, included by flow/grade_130.mk
# The grade's layout is read, never rebuilt from here (make g130-fill builds
# it), so its files are checked for and not named as prerequisites.

G130_PERIOD_NS := 7.692
G130_FLOORPLAN := $(G130_FLOW)/2_1_floorplan.def
G130_LIMITS := signoff/seaboard_gmp_130.limits.toml

# $(call g130_layout,FILES) fails on the first of the grade's files that is missing
define g130_layout
	@for file in $(1); do \
		test -f $$file || { echo "$$file is missing: make g130-fill first"; exit 1; }; done
endef

# Equivalence of the routed netlist with release 1.3's patched RTL
-include tools/g130.mk

# Four-state reset check and scan shift
.PHONY: g130-fourstate g130-fourstate-netlist g130-scan-sim g130-scan-sim-bad
g130-fourstate: $(ECO13_SRC)/patched
	@$(MAKE) --no-print-directory fourstate FOURSTATE_RTL="$(ECO13_RTL_FILES)" FOURSTATE_DIR=$(G130_DIR)/fourstate

g130-fourstate-netlist:
	$(call g130_layout,$(G130_FINAL)/6_final.v)
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$(G130_FINAL)/6_final.v FOURSTATE_DIR=$(G130_DIR)/fourstate

G130_SCAN = SCAN_NETLIST=$(G130_FINAL)/6_final.v SCAN_REPORT=$(G130_FINAL)/6_final.scan SCAN_DIR=$(G130_DIR)/scan

g130-scan-sim g130-scan-sim-bad: g130-%:
	$(call g130_layout,$(G130_FINAL)/6_final.v $(G130_FINAL)/6_final.scan)
	@$(MAKE) --no-print-directory $* $(G130_SCAN)

# Floorplan and scan targets, against the grade's own floorplan
.PHONY: g130-check-floorplan
g130-check-floorplan:
	$(call g130_layout,$(G130_FLOORPLAN) $(G130_FINAL)/6_final.def)
	python3 scripts/check_floorplan.py --floorplan $(G130_FLOORPLAN) --placed $(G130_FINAL)/6_final.def --limits $(G130_LIMITS)

# Utilization, clock trees and clock gating
# The SRAM clocks are judged by the grade's read-skew plan, which the check
# takes from the grade's settings.
G130_CLOCKS = CLOCKS_DEF=$(G130_FINAL)/6_final.def CLOCKS_SPEF=$(G130_FINAL)/6_final.spef \
	CLOCKS_FLOORPLAN_DEF=$(G130_FLOORPLAN) CLOCKS_DIR=$(G130_DIR)/clocks \
	FLOW_SDC=$(G130_SDC) FLOW_SETTINGS="$(G130_SETTINGS)"

# No flop is clocked 10 ns after a macro's read clock, so the tight bounds
# fail the read ports as well as the write-only ones.
G130_CLOCKS_BAD = CLOCKS_TIGHT="$(CLOCKS_TIGHT) CLOCKS_SRAM_READ_SKEW=10" CLOCKS_KINDS="$(CLOCKS_KINDS) sram-read"

.PHONY: g130-check-clocks g130-check-clocks-bad
g130-check-clocks:
	$(call g130_layout,$(G130_FINAL)/6_final.def $(G130_FINAL)/6_final.spef $(G130_FLOORPLAN))
	@$(MAKE) --no-print-directory check-clocks $(G130_CLOCKS)

g130-check-clocks-bad:
	$(call g130_layout,$(G130_FINAL)/6_final.def $(G130_FINAL)/6_final.spef $(G130_FLOORPLAN))
	@$(MAKE) --no-print-directory check-clocks-bad $(G130_CLOCKS) $(G130_CLOCKS_BAD)

# Power at the three loads, with the bench and the analysis at the grade's period
G130_POWER = POWER_NETLIST=$(G130_FINAL)/6_final.v POWER_DEF=$(G130_FINAL)/6_final.def POWER_DIR=$(G130_DIR)/power \
	POWER_SDC=$(G130_SDC) POWER_PERIOD_NS=$(G130_PERIOD_NS)

.PHONY: g130-power-loads g130-power-loads-bad
g130-power-loads g130-power-loads-bad: g130-%:
	$(call g130_layout,$(G130_FINAL)/6_final.v $(G130_FINAL)/6_final.def)
	@$(MAKE) --no-print-directory $* $(G130_POWER)

# Hand-off analyses
.PHONY: g130-shift-power g130-shift-power-bad g130-fill-coupling g130-fill-coupling-bad
g130-shift-power g130-shift-power-bad: g130-%:
	$(call g130_layout,$(addprefix $(G130_FINAL)/,6_final.v 6_final.def 6_final.spef 6_final.scan))
	@$(MAKE) --no-print-directory $* SHIFT_FLOW_DIR=$(G130_FINAL) SHIFT_DIR=$(G130_DIR)/shift

G130_FILL = FILL_LAYOUT=$(G130_FINAL) FILL_DIR=$(G130_DIR)/fillcoupling FILL_BOUND_DIR=$(G130_DIR)/fillcoupling/bound \
	FLOW_SDC=$(G130_SDC)

g130-fill-coupling g130-fill-coupling-bad: g130-%:
	@$(MAKE) --no-print-directory $* $(G130_FILL)

# Current density at full load and the fast corner, where the block draws the most
G130_CURRENT = CURRENT_LAYOUT=$(G130_FINAL) CURRENT_SIGNOFF_CONFIG=$(G130_CONFIG) \
	CURRENT_SIGNOFF_OUT=$(SIGNOFF_OUT)/g130_current_fast CURRENT_CORNER=fast_1p32V_m40C \
	CURRENT_DIR=$(G130_DIR)/current CURRENT_PROC_PERIOD_NS=$(G130_PERIOD_NS)

.PHONY: g130-current-ir g130-current-density g130-current-wires g130-current-density-bad
g130-current-ir: $(G130_DIR)/design.json
	$(call g130_layout,$(G130_FINAL)/6_final.def $(G130_FINAL)/6_final_filled.gds)
	@$(MAKE) --no-print-directory current-ir $(G130_CURRENT)

g130-current-density g130-current-wires g130-current-density-bad: g130-%:
	@$(MAKE) --no-print-directory $* $(G130_CURRENT)

# Worst paths, from the parasitics of the grade's sign-off run
G130_PATHS_SPEF_DIR ?= $(SIGNOFF_OUT)/g130/parasitics
G130_PATHS = PATHS_NETLIST=$(G130_FINAL)/6_final.v PATHS_SPEF_DIR=$(G130_PATHS_SPEF_DIR) \
	PATHS_DIR=$(G130_DIR)/paths PATHS_BAD_NETLIST=$(G130_FLOW)/3_place.v FLOW_SDC=$(G130_SDC)

.PHONY: g130-worst-paths g130-worst-paths-bad
g130-worst-paths g130-worst-paths-bad: g130-%:
	@$(MAKE) --no-print-directory $* $(G130_PATHS)

# Steps of make signoff
# The worst paths need the parasitics of the grade's sign-off run, so they
# follow it.
G130_LAYOUT_STEPS := g130-fill g130-design g130-views
G130_SIGNOFF_STEPS := g130-spare-check g130-spare-check-bad g130-equivalence \
	g130-fourstate g130-fourstate-netlist g130-scan-sim g130-scan-sim-bad g130-check-floorplan \
	g130-check-clocks g130-check-clocks-bad g130-power-loads g130-power-loads-bad \
	g130-shift-power g130-shift-power-bad g130-fill-coupling g130-fill-coupling-bad \
	g130-current-ir g130-current-density g130-current-wires g130-current-density-bad \
	g130-worst-paths g130-worst-paths-bad
