# Full-load power by class of cell, in the project's analysis and in sign-off's

CLASSES_NETLIST ?= $(FLOW_DIR)/6_final.v
CLASSES_DEF ?= $(FLOW_DIR)/6_final.def
# Folder of the power-loads run on the same layout, and of a sign-off run with its power check
CLASSES_POWER ?= $(POWER_DIR)
CLASSES_SIGNOFF ?= $(SIGNOFF_OUT)/full
CLASSES_DIR ?= $(FLOW_DIR)/power_classes
CLASSES_THREADS ?= 4

# The analysis runs in the place-and-route tool (PNR, from the tools' make include).
# The targets read what the power runs and sign-off left and never remake the
# layout. Outputs of another layout fail the script's own comparison with the
# DEF and netlist.
POWER_CLASSES = python3 scripts/power_classes.py --netlist $(CLASSES_NETLIST) --def $(CLASSES_DEF) \
	--power $(CLASSES_POWER) --sdc $(POWER_SDC) --period-ns $(POWER_PERIOD_NS) --layout-tool "$(PNR)" \
	--threads $(CLASSES_THREADS)

.PHONY: power-classes power-classes-bad

power-classes:
	$(POWER_CLASSES) --signoff $(CLASSES_SIGNOFF) --out $(CLASSES_DIR)

# Five planted inputs, each of which must be refused: the partial load's
# activity in place of the full load's, the full load's with one pin's count
# changed, sign-off's instance table cut short, the same table with one SRAM's
# power removed, and a sign-off run without that table.
CLASSES_BAD = $(CLASSES_DIR)/bad

define classes_refuse
	@if $(POWER_CLASSES) $(2) --out $(CLASSES_BAD)/$(1) > $(CLASSES_BAD)/$(1).txt 2>&1; then \
		cat $(CLASSES_BAD)/$(1).txt; echo "the table took the planted input ($(1))"; exit 1; fi
	@grep -q "^CLASSES FAIL: .*$(3)" $(CLASSES_BAD)/$(1).txt \
		|| { tail -n 5 $(CLASSES_BAD)/$(1).txt; echo "the table failed, but not on the planted input ($(1))"; exit 1; }
	@grep -h "^CLASSES FAIL" $(CLASSES_BAD)/$(1).txt
endef

power-classes-bad:
	@for file in $(CLASSES_POWER)/workload.saif $(CLASSES_POWER)/partial.saif $(CLASSES_SIGNOFF)/power/instances.tsv; do \
		test -f $$file || { echo "$$file is missing; run the power loads and sign-off's power check first"; exit 1; }; \
	done
	@rm -rf $(CLASSES_BAD)
	@mkdir -p $(CLASSES_BAD)/short/power $(CLASSES_BAD)/sram/power $(CLASSES_BAD)/absent
	@sed '0,/ (TC \([0-9]*\)))$$/s// (TC 1\1))/' $(CLASSES_POWER)/workload.saif > $(CLASSES_BAD)/one_pin.saif
	@for folder in short sram absent; do \
		ln -s $(abspath $(CLASSES_SIGNOFF))/report.json $(abspath $(CLASSES_SIGNOFF))/activity $(CLASSES_BAD)/$$folder/; \
	done
	@head -n -5000 $(CLASSES_SIGNOFF)/power/instances.tsv > $(CLASSES_BAD)/short/power/instances.tsv
	@awk -F '\t' -v OFS='\t' '$$2 ~ /^RM_IHPSG13_2P/ && !done { $$3 = 0; $$6 = $$4 + $$5; done = 1 } { print }' \
		$(CLASSES_SIGNOFF)/power/instances.tsv > $(CLASSES_BAD)/sram/power/instances.tsv
	$(call classes_refuse,activity,--signoff $(CLASSES_SIGNOFF) --saif $(CLASSES_POWER)/partial.saif,is not this layout's full-load activity)
	$(call classes_refuse,one_pin,--signoff $(CLASSES_SIGNOFF) --saif $(CLASSES_BAD)/one_pin.saif,differ from the counted run on 1 of)
	$(call classes_refuse,table,--signoff $(CLASSES_BAD)/short,sign-off's instance table does not list)
	$(call classes_refuse,sram,--signoff $(CLASSES_BAD)/sram,typical add up to)
	$(call classes_refuse,missing,--signoff $(CLASSES_BAD)/absent,missing sign-off instance table)
	@echo "the table refused all five planted inputs"

# Release 1.3
# The power runs and sign-off's power check are made only when their outputs
# are missing.
ECO13_CLASSES_SIGNOFF = $(SIGNOFF_OUT)/eco13_power
ECO13_CLASSES = CLASSES_NETLIST=$(ECO13_DIR)/6_final.v CLASSES_DEF=$(ECO13_DIR)/6_final.def \
	CLASSES_POWER=$(ECO13_DIR)/power CLASSES_SIGNOFF=$(ECO13_CLASSES_SIGNOFF) CLASSES_DIR=$(ECO13_DIR)/power_classes

.PHONY: eco13-signoff-power eco13-power-classes eco13-power-classes-bad

eco13-signoff-power:
	signoff run $(ECO13_SIGNOFF_CONFIG) --only power -j $(CLASSES_THREADS) --out $(ECO13_CLASSES_SIGNOFF)

eco13-power-classes:
	@test -f $(ECO13_DIR)/power/workload.saif || $(MAKE) --no-print-directory eco13-power-loads
	@test -f $(ECO13_CLASSES_SIGNOFF)/power/instances.tsv || $(MAKE) --no-print-directory eco13-signoff-power
	@$(MAKE) --no-print-directory power-classes $(ECO13_CLASSES)

eco13-power-classes-bad:
	@$(MAKE) --no-print-directory power-classes-bad $(ECO13_CLASSES)
