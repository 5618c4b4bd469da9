# Utilization, clock skew, insertion delay and clock gating of the routed layout

FLOW_DIR ?= build/flow
CLOCKS_DIR ?= build/clocks
CLOCKS_THREADS ?= 4
CLOCKS_DEF ?= $(FLOW_DIR)/6_final.def
CLOCKS_SPEF ?= $(FLOW_DIR)/6_final.spef
CLOCKS_FLOORPLAN_DEF ?= $(FLOW_DIR)/2_1_floorplan.def
CLOCKS_SCRIPT := scripts/check_clocks.tcl
# The open timer runs this check. The place-and-route tool keeps each clock
# pin's arrivals for the slow corner alone, so the fast-corner figures would
# be missing.
CLOCKS_TIMER := openroad -no_splash -exit

# Bounds that no layout meets, one for each kind of figure
CLOCKS_TIGHT := CLOCKS_UTILIZATION_TARGET=60 CLOCKS_SKEW_LIMIT=0.001 \
	CLOCKS_SRAM_LATE_LIMIT=0.001 CLOCKS_SRAM_EARLY_LIMIT=0.001 \
	CLOCKS_PORT_PERCENT=0 CLOCKS_PORT_LIMIT=0.001 CLOCKS_UNGATED_PERCENT=1
CLOCKS_KINDS := floorplan-utilization skew sram ports ungated

# $(call clocks_run,LOG,BOUNDS) leaves the figures in LOG and returns the
# check's exit status.
define clocks_run
FLOW_THREADS=$(CLOCKS_THREADS) CLOCKS_DEF=$(CLOCKS_DEF) CLOCKS_SPEF=$(CLOCKS_SPEF) \
	CLOCKS_FLOORPLAN_DEF=$(CLOCKS_FLOORPLAN_DEF) $(2) \
	$(CLOCKS_TIMER) $(CLOCKS_SCRIPT) > $(1) 2>&1
endef

clocks_figures = grep -h "^\(PASS\|FAIL\|INFO\) \|^[0-9]* passed, [0-9]* failed$$" $(1) || tail -n 20 $(1)

.PHONY: check-clocks check-clocks-bad

check-clocks: $(CLOCKS_DEF) $(CLOCKS_FLOORPLAN_DEF)
	@mkdir -p $(CLOCKS_DIR)
	@$(call clocks_run,$(CLOCKS_DIR)/check.log); status=$$?; \
		$(call clocks_figures,$(CLOCKS_DIR)/check.log); \
		test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed$$" $(CLOCKS_DIR)/check.log

# The same layout with the tight bounds must fail every kind of figure, and
# each failure must come from a bound, not from a figure left uncomputed.
check-clocks-bad: $(CLOCKS_DEF) $(CLOCKS_FLOORPLAN_DEF)
	@mkdir -p $(CLOCKS_DIR)
	@if $(call clocks_run,$(CLOCKS_DIR)/bad.log,$(CLOCKS_TIGHT)); then \
		$(call clocks_figures,$(CLOCKS_DIR)/bad.log); echo "the check passed with bounds that no layout meets"; exit 1; fi
	@if grep "not computed\|not read" $(CLOCKS_DIR)/bad.log; then \
		echo "the check failed, but on figures that it could not compute"; exit 1; fi
	@for kind in $(CLOCKS_KINDS); do \
		grep -q "^FAIL $$kind[ :]" $(CLOCKS_DIR)/bad.log \
			|| { $(call clocks_figures,$(CLOCKS_DIR)/bad.log); echo "the tight bounds did not fail $$kind"; exit 1; }; \
	done
	@echo "the check failed as expected: $$(grep -c '^FAIL' $(CLOCKS_DIR)/bad.log) figures over the tight bounds," \
		"$$(grep -h '^[0-9]* passed, [0-9]* failed$$' $(CLOCKS_DIR)/bad.log)"
