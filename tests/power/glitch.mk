# Glitch power at full load, from timed and zero-delay runs of one window on each routed layout

GLITCH_DIR ?= build/glitch
# The layouts name the release folders, so the top Makefile includes this file
# after the releases' own make includes.
# Layouts in order; each after the first must draw less cell power than the first
GLITCH_LAYOUTS ?= 1.3 1.4
GLITCH_LAYOUT_1.3 ?= netlist=$(ECO13_DIR)/6_final.v def=$(ECO13_DIR)/6_final.def sdc=constraints/seaboard_gmp.sdc
GLITCH_LAYOUT_1.4 ?= netlist=$(LP_FINAL)/6_final.v def=$(LP_FINAL)/6_final.def sdc=constraints/seaboard_gmp.sdc
# Earlier layouts, which try the comparison out before release 1.4 exists
GLITCH_LAYOUT_1.0 ?= netlist=$(FLOW_DIR)/6_final.v def=$(FLOW_DIR)/6_final.def sdc=constraints/seaboard_gmp.sdc
GLITCH_LAYOUT_2.0 ?= netlist=$(G130_FINAL)/6_final.v def=$(G130_FINAL)/6_final.def sdc=constraints/seaboard_gmp_130.sdc
# Cycles of the workload run, the same for every layout
GLITCH_FIRST_CYCLE ?= 4352
GLITCH_CYCLES ?= 1792
GLITCH_THREADS ?= 4

ifndef SIMULATE_TIMED
include tools/simulator.mk
endif

GLITCH_FILES = $(foreach layout,$(GLITCH_LAYOUTS),$(patsubst netlist=%,%,$(filter netlist=%,$(GLITCH_LAYOUT_$(layout)))) \
	$(patsubst def=%,%,$(filter def=%,$(GLITCH_LAYOUT_$(layout)))))
GLITCH_FIRST := $(word 1,$(GLITCH_LAYOUTS))
GLITCH_SECOND := $(word 2,$(GLITCH_LAYOUTS))

# The runs and the delays come from the simulator and the place-and-route tool
# (SIMULATE_* and PNR, from the tools' make includes)
GLITCH_POWER = python3 scripts/glitch_power.py --simulate="$(call SIMULATE,power_tb)" \
	--zero-delay="$(SIMULATE_NETLIST)" --timed="$(SIMULATE_TIMED)" --activity-options="$(SIMULATE_ACTIVITY)" \
	--annotated='$(SIMULATE_TIMED_ANNOTATED)' --layout-tool="$(PNR)" --threads $(GLITCH_THREADS) \
	--first-cycle $(GLITCH_FIRST_CYCLE) --cycles $(GLITCH_CYCLES)
glitch_layout = --layout $(1) $(GLITCH_LAYOUT_$(1))
glitch_activity = --timed-activity $(1)=$(GLITCH_DIR)/$(2)/timed.saif --zero-activity $(1)=$(GLITCH_DIR)/$(2)/zero.saif

.PHONY: glitch-power glitch-power-bad

glitch-power: $(GLITCH_FILES)
	$(GLITCH_POWER) $(foreach layout,$(GLITCH_LAYOUTS),$(call glitch_layout,$(layout))) --out $(GLITCH_DIR)

# Four planted cases, each of which must fail for its own reason. All but the
# last reuse the activity of the last glitch-power run.
#  swapped: each of the first two layouts is given the other's activity
#  reversed: the first two layouts in the other order
#  runs: the first layout's timed and zero-delay activity exchanged
#  start: a window in the first dwell, while the back end is idle
define glitch_planted
	@mkdir -p $(GLITCH_DIR)/bad/$(1)
	@if $(GLITCH_POWER) $(2) --out $(GLITCH_DIR)/bad/$(1) > $(GLITCH_DIR)/bad/$(1).txt 2>&1; then \
		tail -n 20 $(GLITCH_DIR)/bad/$(1).txt; echo "$(1): the check passed"; exit 1; fi
	@grep -q "$(3)" $(GLITCH_DIR)/bad/$(1).txt \
		|| { tail -n 20 $(GLITCH_DIR)/bad/$(1).txt; echo "$(1): the check failed, but not as planted"; exit 1; }
	@echo "$(1): the check failed as expected:"
	@grep -m 3 "$(3)" $(GLITCH_DIR)/bad/$(1).txt
endef

glitch-power-bad: $(GLITCH_FILES)
	@test -n "$(GLITCH_SECOND)" || { echo "GLITCH_LAYOUTS names fewer than two layouts"; exit 1; }
	@for layout in $(GLITCH_FIRST) $(GLITCH_SECOND); do for run in timed zero; do \
		test -f $(GLITCH_DIR)/$$layout/$$run.saif || { echo "$(GLITCH_DIR)/$$layout/$$run.saif is missing; make glitch-power first"; exit 1; }; \
	done; done
	$(call glitch_planted,swapped,$(call glitch_layout,$(GLITCH_FIRST)) $(call glitch_layout,$(GLITCH_SECOND)) \
		$(call glitch_activity,$(GLITCH_FIRST),$(GLITCH_SECOND)) $(call glitch_activity,$(GLITCH_SECOND),$(GLITCH_FIRST)),^FAIL .*activity lacks\|^FAIL .*below)
	$(call glitch_planted,reversed,$(call glitch_layout,$(GLITCH_SECOND)) $(call glitch_layout,$(GLITCH_FIRST)) \
		$(call glitch_activity,$(GLITCH_FIRST),$(GLITCH_FIRST)) $(call glitch_activity,$(GLITCH_SECOND),$(GLITCH_SECOND)),^FAIL .*below)
	$(call glitch_planted,runs,$(call glitch_layout,$(GLITCH_FIRST)) \
		--timed-activity $(GLITCH_FIRST)=$(GLITCH_DIR)/$(GLITCH_FIRST)/zero.saif \
		--zero-activity $(GLITCH_FIRST)=$(GLITCH_DIR)/$(GLITCH_FIRST)/timed.saif,^FAIL .*switch less often)
	$(call glitch_planted,start,$(call glitch_layout,$(GLITCH_FIRST)) --first-cycle 200,WINDOW FAIL.*first dwell)
