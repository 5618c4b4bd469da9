# Scan shift simulation through every chain of the placed netlist

FLOW_DIR ?= build/flow
SCAN_DIR ?= build/scan
SCAN_NETLIST ?= $(FLOW_DIR)/3_place.v
SCAN_REPORT ?= $(FLOW_DIR)/3_place.scan

ifndef SIMULATE
include tools/simulator.mk
endif

SCAN_LIBRARY := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SCAN_MODELS := -DFUNCTIONAL \
	-v $(SCAN_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(SCAN_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(SCAN_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(SCAN_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(SCAN_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SCAN_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
SCAN_BENCH := tests/scan/scan_tb.sv
SCAN_CHAINS := python3 tests/scan/scan_chains.py

# The broken copy has the scan input of one flop in the middle of chain 5 tied low
SCAN_CUT_CHAIN := 5
SCAN_CUT_POSITION := 500

# $(call scan_shift,NETLIST,PLUSARGS,LOG)
define scan_shift
$(call SIMULATE,scan_tb,$(SIMULATE_NETLIST) $(SCAN_MODELS) $(1) $(SCAN_BENCH) -f $(2)) > $(3) 2>&1
endef

.PHONY: scan-sim scan-sim-bad

# The chains are traced in the netlist first. Their lengths must match the
# flow's report, and the shift bench then expects each pattern after exactly
# that many flops.
scan-sim: $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(SCAN_DIR)
	@$(SCAN_CHAINS) trace $(SCAN_NETLIST) --report $(SCAN_REPORT) --plusargs $(SCAN_DIR)/chains.args \
		> $(SCAN_DIR)/chains.txt; status=$$?; cat $(SCAN_DIR)/chains.txt; exit $$status
	@$(call scan_shift,$(SCAN_NETLIST),$(SCAN_DIR)/chains.args,$(SCAN_DIR)/shift.log); status=$$?; \
		grep -h "^chain \|^ERROR\|^SCAN" $(SCAN_DIR)/shift.log; \
		grep -q "^SCAN PASS" $(SCAN_DIR)/shift.log || { tail -n 20 $(SCAN_DIR)/shift.log; exit 1; }; \
		exit $$status

# Expected to fail twice on the cut copy: the trace must find the break, and
# the shift with the intact chain lengths must lose the pattern of that chain
# alone. The target passes only then.
scan-sim-bad: $(SCAN_NETLIST) $(SCAN_REPORT)
	@mkdir -p $(SCAN_DIR)/bad
	$(SCAN_CHAINS) trace $(SCAN_NETLIST) --plusargs $(SCAN_DIR)/bad/intact.args > $(SCAN_DIR)/bad/intact.txt
	$(SCAN_CHAINS) cut $(SCAN_NETLIST) $(SCAN_DIR)/bad/cut.v --chain $(SCAN_CUT_CHAIN) --position $(SCAN_CUT_POSITION)
	@if $(SCAN_CHAINS) trace $(SCAN_DIR)/bad/cut.v --report $(SCAN_REPORT) > $(SCAN_DIR)/bad/trace.txt; then \
		cat $(SCAN_DIR)/bad/trace.txt; echo "the trace missed the cut"; exit 1; fi
	@grep "^FAIL chain $(SCAN_CUT_CHAIN) breaks" $(SCAN_DIR)/bad/trace.txt \
		|| { cat $(SCAN_DIR)/bad/trace.txt; echo "the trace failed, but not at the cut"; exit 1; }
	@if $(call scan_shift,$(SCAN_DIR)/bad/cut.v,$(SCAN_DIR)/bad/intact.args,$(SCAN_DIR)/bad/shift.log); then \
		tail -n 20 $(SCAN_DIR)/bad/shift.log; echo "the shift passed on the cut netlist"; exit 1; fi
	@grep -h "^ERROR\|^SCAN" $(SCAN_DIR)/bad/shift.log
	@test "$$(grep -c '^ERROR: .*: chain ' $(SCAN_DIR)/bad/shift.log)" = 1 \
		&& grep -q "^ERROR: .*: chain $(SCAN_CUT_CHAIN): " $(SCAN_DIR)/bad/shift.log \
		|| { echo "the shift failed, but not on chain $(SCAN_CUT_CHAIN) alone"; exit 1; }
	@echo "the cut netlist failed as expected"
