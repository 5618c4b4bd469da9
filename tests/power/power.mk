# Power at full load, partial load and idle, from the testbench's runs on the final netlist, at two corners

FLOW_DIR ?= build/flow
POWER_DIR ?= build/power
POWER_NETLIST ?= $(FLOW_DIR)/6_final.v
POWER_DEF ?= $(FLOW_DIR)/6_final.def
# Parasitics are extracted from the DEF at each corner, unless a SPEF of the
# same layout is given for it (slow=FILE typical=FILE)
POWER_SPEF ?=
POWER_JOBS ?= 2
# proc_clk period of the bench runs, and the constraints that clock the analysis
POWER_PERIOD_NS ?= 8.695
POWER_SDC ?= constraints/seaboard_gmp.sdc

ifndef SIMULATE_MODEL
include tools/simulator.mk
endif

# The power analysis runs in the place-and-route tool (PNR, from the tools' make include)
POWER_LOADS = python3 scripts/power_loads.py --netlist $(POWER_NETLIST) --def $(POWER_DEF) \
	$(foreach item,$(POWER_SPEF),--spef $(item)) --compile "$(SIMULATE_MODEL)" --layout-tool "$(PNR)" \
	--jobs $(POWER_JOBS) --period-ns $(POWER_PERIOD_NS) --sdc $(POWER_SDC)

.PHONY: power-loads power-loads-bad

power-loads: $(POWER_NETLIST) $(POWER_DEF)
	$(POWER_LOADS) --out $(POWER_DIR)

# The idle activity is replaced by the full load's, which puts idle power at
# the full load's level. The target passes only if the check then fails on the
# idle ratio. It reuses the activity of the last power-loads run.
power-loads-bad: $(POWER_NETLIST) $(POWER_DEF)
	@for load in workload partial; do \
		test -f $(POWER_DIR)/$$load.saif || { echo "$(POWER_DIR)/$$load.saif is missing; make power-loads first"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)/bad
	@if $(POWER_LOADS) --out $(POWER_DIR)/bad --activity workload=$(POWER_DIR)/workload.saif \
		--activity partial=$(POWER_DIR)/partial.saif --activity idle=$(POWER_DIR)/workload.saif \
		> $(POWER_DIR)/bad/result.txt 2>&1; then \
		cat $(POWER_DIR)/bad/result.txt; echo "the check passed with the full load's activity as idle"; exit 1; fi
	@grep -q "^FAIL idle" $(POWER_DIR)/bad/result.txt \
		|| { cat $(POWER_DIR)/bad/result.txt; echo "the check failed, but not on the idle ratio"; exit 1; }
	@echo "the check failed as expected:"
	@grep "^FAIL\|^POWER" $(POWER_DIR)/bad/result.txt
