# Power and static drop in scan shift, from random data shifted through every chain of the routed netlist

SHIFT_FLOW_DIR ?= build/eco
SHIFT_DIR ?= build/shift
SHIFT_NETLIST ?= $(SHIFT_FLOW_DIR)/6_final.v
SHIFT_DEF ?= $(SHIFT_FLOW_DIR)/6_final.def
SHIFT_SPEF ?= $(SHIFT_FLOW_DIR)/6_final.spef
SHIFT_SCAN ?= $(SHIFT_FLOW_DIR)/6_final.scan
SHIFT_LIMIT_PCT ?= 1.0

ifndef SIMULATE_MODEL
include tools/simulator.mk
endif

# The analysis runs in the place-and-route tool (PNR, from the tools' make include).
# The layout is read, never rebuilt from here, so its files are no prerequisites:
# the script fails on a missing one.
SHIFT_POWER = python3 tests/shift/shift_power.py --netlist $(SHIFT_NETLIST) --def $(SHIFT_DEF) --spef $(SHIFT_SPEF) \
	--scan $(SHIFT_SCAN) --compile "$(SIMULATE_MODEL)" --layout-tool "$(PNR)" --threads 4

.PHONY: shift-power shift-power-bad

shift-power:
	$(SHIFT_POWER) --limit-pct $(SHIFT_LIMIT_PCT) --out $(SHIFT_DIR)

# No layout drops as little as 0.001% of its supply, so with that limit the
# check must fail on both supply nets at both corners, and on nothing else.
# The target passes only then. It reuses the activity of the last shift-power run.
SHIFT_BAD_LIMIT_PCT := 0.001

shift-power-bad:
	@test -f $(SHIFT_DIR)/shift.saif || { echo "$(SHIFT_DIR)/shift.saif is missing; make shift-power first"; exit 1; }
	@mkdir -p $(SHIFT_DIR)/bad
	@if $(SHIFT_POWER) --limit-pct $(SHIFT_BAD_LIMIT_PCT) --activity $(SHIFT_DIR)/shift.saif --out $(SHIFT_DIR)/bad \
		> $(SHIFT_DIR)/bad/result.txt 2>&1; then \
		cat $(SHIFT_DIR)/bad/result.txt; echo "the check passed with a limit of $(SHIFT_BAD_LIMIT_PCT)%"; exit 1; fi
	@test "$$(grep -c '^FAIL' $(SHIFT_DIR)/bad/result.txt)" = 4 \
		&& test "$$(grep -c '^FAIL V[DS][DS] drop' $(SHIFT_DIR)/bad/result.txt)" = 4 \
		|| { cat $(SHIFT_DIR)/bad/result.txt; echo "the check failed, but not on the four drops alone"; exit 1; }
	@echo "the check failed as expected:"
	@grep "^FAIL\|^SHIFT" $(SHIFT_DIR)/bad/result.txt
