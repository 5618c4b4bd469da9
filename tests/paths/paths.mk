# Worst setup and hold paths of a routed layout, for the run records

FLOW_DIR ?= build/flow
PATHS_NETLIST ?= $(FLOW_DIR)/6_final.v
PATHS_SPEF_DIR ?= build/signoff/full/parasitics
PATHS_DIR ?= build/paths
PATHS_THREADS ?= 4
PATHS_SCRIPT := scripts/worst_paths.tcl
PATHS_SESSIONS := func_slow shift_slow func_fast shift_fast
# The open timer runs this excerpt. The place-and-route tool's timer read SRAM
# output slews and output budgets differently from sign-off (up to 15 ps on
# the SRAM read paths and 0.18 ns on output ports), and the excerpt must
# show sign-off's paths.
PATHS_TIMER := openroad -no_splash -exit

# The placed netlist lacks the tree, hold and port buffers of the routed one,
# so the routed layout's parasitics leave many of its nets bare
PATHS_BAD_NETLIST ?= $(FLOW_DIR)/3_place.v

# $(call paths_run,NETLIST,FOLDER,SESSION) runs one mode and corner, named
# as in PATHS_SESSIONS, and returns the session's exit status
define paths_run
PATHS_MODE=$${$(3)%_*} PATHS_CORNER=$${$(3)#*_} PATHS_NETLIST=$(1) PATHS_SPEF_DIR=$(PATHS_SPEF_DIR) \
	PATHS_DIR=$(2) FLOW_THREADS=$(PATHS_THREADS) $(PATHS_TIMER) $(PATHS_SCRIPT) > $(2)/$$$(3).log 2>&1
endef

.PHONY: worst-paths worst-paths-bad

# The layout is taken as it stands, with no rebuild, because the parasitics
# come from a sign-off run of that same layout
worst-paths:
	@mkdir -p $(PATHS_DIR)
	@start=$$(date +%s); \
	for session in $(PATHS_SESSIONS); do \
		rm -f $(PATHS_DIR)/$$session.txt $(PATHS_DIR)/$$session.rpt; \
		$(call paths_run,$(PATHS_NETLIST),$(PATHS_DIR),session) \
			|| { tail -n 20 $(PATHS_DIR)/$$session.log; exit 1; }; \
		test -s $(PATHS_DIR)/$$session.txt || { echo "$$session wrote no table"; exit 1; }; \
		echo "== $$session"; tail -n +4 $(PATHS_DIR)/$$session.txt; \
	done; \
	echo "worst paths: $$(( $$(date +%s) - start )) s, tables and reports in $(PATHS_DIR)"

worst-paths-bad:
	@mkdir -p $(PATHS_DIR)/bad
	@session=func_slow; if $(call paths_run,$(PATHS_BAD_NETLIST),$(PATHS_DIR)/bad,session); then \
		echo "the excerpt took $(PATHS_BAD_NETLIST) with the parasitics of another netlist"; exit 1; fi
	@grep -q "loaded nets have no parasitics" $(PATHS_DIR)/bad/func_slow.log \
		|| { tail -n 20 $(PATHS_DIR)/bad/func_slow.log; echo "the excerpt failed, but not on the parasitics"; exit 1; }
	@echo "the excerpt refused $(PATHS_BAD_NETLIST) as expected:"
	@grep -ho "flow stopped: .*" $(PATHS_DIR)/bad/func_slow.log
