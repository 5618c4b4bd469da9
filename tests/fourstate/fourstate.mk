# Four-state reset check on the RTL and on a netlist

FLOW_DIR ?= build/flow
FOURSTATE_DIR ?= build/fourstate
FOURSTATE_NETLIST ?= $(FLOW_DIR)/3_place.v

ifndef SIMULATE
include tools/simulator.mk
endif

# Kit models
FOURSTATE_LIBRARY := $(PDK_ROOT)/ihp-sg13g2/libs.ref
FOURSTATE_MODELS := -DFUNCTIONAL \
	-v $(FOURSTATE_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_udp.v \
	-v $(FOURSTATE_LIBRARY)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(FOURSTATE_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	$(FOURSTATE_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
	$(FOURSTATE_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(FOURSTATE_LIBRARY)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v

FOURSTATE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FOURSTATE_BENCH := tests/fourstate/fourstate_tb.sv
FOURSTATE_FAULTS := $(sort $(wildcard tests/fourstate/faults/*.patch))

# $(call fourstate_run,NAME,ARGUMENTS) leaves the log in NAME.log and its exit
# status in NAME.status.
define fourstate_run
	@mkdir -p $(FOURSTATE_DIR)
	@$(call SIMULATE,fourstate_tb,$(FOURSTATE_MODELS) $(2) $(FOURSTATE_BENCH)) > $(FOURSTATE_DIR)/$(1).log 2>&1; \
		echo $$? > $(FOURSTATE_DIR)/$(1).status
endef

define fourstate_verdict
	@grep -h -m 5 "unknown control output\|ID read\|STATUS read" $(FOURSTATE_DIR)/$(1).log || true
	@grep -h "^FOURSTATE" $(FOURSTATE_DIR)/$(1).log || { tail -n 20 $(FOURSTATE_DIR)/$(1).log; echo "FOURSTATE $(1): the run did not finish"; }
	@test "$$(cat $(FOURSTATE_DIR)/$(1).status)" = 0 && grep -q "^FOURSTATE PASS" $(FOURSTATE_DIR)/$(1).log
endef

.PHONY: fourstate fourstate-netlist fourstate-bad

fourstate:
	$(call fourstate_run,rtl,$(FOURSTATE_RTL))
	$(call fourstate_verdict,rtl)

fourstate-netlist: $(FOURSTATE_NETLIST)
	$(call fourstate_run,netlist,$(SIMULATE_NETLIST) $(FOURSTATE_NETLIST))
	$(call fourstate_verdict,netlist)

# Each patch under faults/ plants a reset bug in a copy of the RTL. The target
# passes only if the check fails on every copy and names an unknown output.
# The copy holds the files flat in rtl/, where the patches expect them, even
# when FOURSTATE_RTL names a patched copy under build/.
fourstate-bad:
	@for fault in $(FOURSTATE_FAULTS); do \
		name=$$(basename $$fault .patch); \
		copy=$(FOURSTATE_DIR)/faults/$$name; \
		rm -rf $$copy && mkdir -p $$copy/rtl && cp $(FOURSTATE_RTL) $$copy/rtl/ || exit 1; \
		patch -s -p1 -d $$copy < $$fault || { echo "$$fault does not apply"; exit 1; }; \
		$(call SIMULATE,fourstate_tb,$(FOURSTATE_MODELS) $(addprefix $$copy/rtl/,$(notdir $(FOURSTATE_RTL))) $(FOURSTATE_BENCH)) \
			> $$copy/run.log 2>&1; \
		status=$$?; \
		if [ $$status -ne 0 ] && grep -q "^FOURSTATE FAIL" $$copy/run.log && grep -q "unknown control output" $$copy/run.log; then \
			echo "$$name: the check failed as expected"; \
			grep -h -m 1 "unknown control output" $$copy/run.log; \
		else \
			tail -n 20 $$copy/run.log; echo "$$name: the check did not catch the planted bug"; exit 1; \
		fi; \
	done
