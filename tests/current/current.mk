# Current density of the supply grid at full load, and an estimate for signal and clock wires

CURRENT_DIR ?= build/current
CURRENT_LAYOUT ?= build/eco
CURRENT_DEF ?= $(CURRENT_LAYOUT)/6_final.def
CURRENT_SIGNOFF_CONFIG ?= signoff/seaboard_gmp_eco.toml
CURRENT_CORNER ?= fast_1p32V_m40C
CURRENT_SIGNOFF_OUT ?= build/signoff/current_fast
CURRENT_IR_DIR ?= $(CURRENT_SIGNOFF_OUT)/ir
CURRENT_RUN_REPORT ?= $(CURRENT_SIGNOFF_OUT)/report.json
CURRENT_SPEF ?= $(CURRENT_SIGNOFF_OUT)/parasitics/$(CURRENT_CORNER).spef
CURRENT_ACTIVITY ?= $(CURRENT_SIGNOFF_OUT)/activity/activity.tcl
CURRENT_REPORT ?= $(CURRENT_DIR)/$(notdir $(CURRENT_SIGNOFF_OUT))

# Supply of the corner, from its name (fast_1p32V_m40C is 1.32 V)
CURRENT_SUPPLY = $(word 1,$(subst _, ,$(CURRENT_CORNER)))_$(word 2,$(subst _, ,$(CURRENT_CORNER)))
CURRENT_VOLTS ?= $(subst p,.,$(patsubst %V,%,$(word 2,$(subst _, ,$(CURRENT_CORNER)))))

CURRENT_KIT ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref
CURRENT_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
CURRENT_LEFS = $(CURRENT_KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef $(CURRENT_KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(CURRENT_MACROS),$(CURRENT_KIT)/sg13g2_sram/lef/$(macro).lef)
# The kit's fast SRAM models are at -55 C, not -40 C; only their pin capacitance is read.
CURRENT_LIBS = $(CURRENT_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_$(CURRENT_CORNER).lib \
	$(foreach macro,$(CURRENT_MACROS),$(firstword $(wildcard $(CURRENT_KIT)/sg13g2_sram/lib/$(macro)_$(CURRENT_SUPPLY)_*.lib)))
CURRENT_PROC_PERIOD_NS ?= 8.695
CURRENT_CLOCKS = --clock proc_clk=$(CURRENT_PROC_PERIOD_NS) --clock hclk=20.0

CURRENT_GRID = python3 scripts/current_density.py grid --def $(CURRENT_DEF) --lef $(CURRENT_LEFS) \
	--run-report $(CURRENT_RUN_REPORT)

.PHONY: current-ir current-density current-wires current-density-bad

# Power and drop analysis at the corner, on the layout that the configuration names
current-ir:
	signoff run $(CURRENT_SIGNOFF_CONFIG) -D power_corner=$(CURRENT_CORNER) --only power,ir -j 4 --out $(CURRENT_SIGNOFF_OUT)

current-density:
	$(CURRENT_GRID) --ir-dir $(CURRENT_IR_DIR) --summary $(CURRENT_REPORT)/grid.txt

current-wires:
	python3 scripts/current_density.py wires --def $(CURRENT_DEF) --lef $(CURRENT_LEFS) --run-report $(CURRENT_RUN_REPORT) \
		--spef $(CURRENT_SPEF) --lib $(CURRENT_LIBS) --volts $(CURRENT_VOLTS) $(CURRENT_CLOCKS) \
		--activity $(CURRENT_ACTIVITY) --summary $(CURRENT_REPORT)/wires.txt

# Planted faults
# Each copy of the analysis output carries one fault, made here from the real
# output: the strongest current of a wire segment on VDD raised a thousandfold,
# and a VSS segment moved off the die. The check must fail on that fault alone.
CURRENT_BAD = $(CURRENT_DIR)/bad

# $(call current_bad_run,CASE,KIND) runs the check on the case's folder and
# passes only if the one failure is of KIND and names the changed segment.
define current_bad_run
	@if $(CURRENT_GRID) --ir-dir $(CURRENT_BAD)/$(1) > $(CURRENT_BAD)/$(1)/result.txt 2>&1; then \
		cat $(CURRENT_BAD)/$(1)/result.txt; echo "the check passed with the $(1) fault"; exit 1; fi
	@grep "^FAIL $(2) " $(CURRENT_BAD)/$(1)/result.txt | grep -qF "$$(cat $(CURRENT_BAD)/$(1)/segment.txt)" \
		&& test "$$(grep -c '^FAIL ' $(CURRENT_BAD)/$(1)/result.txt)" -eq 2 \
		|| { cat $(CURRENT_BAD)/$(1)/result.txt; echo "the check did not fail on the $(1) fault alone"; exit 1; }
	@echo "the check failed on the $(1) fault as expected:"
	@grep "^FAIL $(2) " $(CURRENT_BAD)/$(1)/result.txt
endef

current-density-bad:
	@for net in VDD VSS; do test -s $(CURRENT_IR_DIR)/$$net.current.csv \
		|| { echo "$(CURRENT_IR_DIR)/$$net.current.csv is missing; make current-ir first"; exit 1; }; done
	@rm -rf $(CURRENT_BAD) && mkdir -p $(CURRENT_BAD)/scaled $(CURRENT_BAD)/moved
	@line=$$(awk -F, 'NR > 1 && $$1 == $$4 && $$7 + 0 > most { most = $$7 + 0; line = NR } END { print line }' \
		$(CURRENT_IR_DIR)/VDD.current.csv); \
	awk -F, -v line=$$line 'NR == line { printf "VDD %s (%s %s) %s (%s %s)", $$1, $$2, $$3, $$4, $$5, $$6 }' \
		$(CURRENT_IR_DIR)/VDD.current.csv > $(CURRENT_BAD)/scaled/segment.txt; \
	awk -F, -v OFS=, -v line=$$line 'NR == line { $$7 = sprintf("%.3e", $$7 * 1000) } 1' \
		$(CURRENT_IR_DIR)/VDD.current.csv > $(CURRENT_BAD)/scaled/VDD.current.csv
	@ln -s $(abspath $(CURRENT_IR_DIR))/VSS.current.csv $(CURRENT_BAD)/scaled/VSS.current.csv
	@line=$$(awk -F, 'NR > 1 && $$1 == "Metal5" && $$4 == "Metal5" { print NR; exit }' $(CURRENT_IR_DIR)/VSS.current.csv); \
	awk -F, -v line=$$line 'NR == line { printf "VSS %s (%s 2000.0000) %s (%s 2000.0000)", $$1, $$2, $$4, $$5 }' \
		$(CURRENT_IR_DIR)/VSS.current.csv > $(CURRENT_BAD)/moved/segment.txt; \
	awk -F, -v OFS=, -v line=$$line 'NR == line { $$3 = "2000.0000"; $$6 = "2000.0000" } 1' \
		$(CURRENT_IR_DIR)/VSS.current.csv > $(CURRENT_BAD)/moved/VSS.current.csv
	@ln -s $(abspath $(CURRENT_IR_DIR))/VDD.current.csv $(CURRENT_BAD)/moved/VDD.current.csv
	$(call current_bad_run,scaled,over)
	$(call current_bad_run,moved,unmatched)
