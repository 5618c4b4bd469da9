# Release 1.4: release 1.3's function at 115 MHz, laid out again from
# synthesis for lower power, in release 1.0's outline and release 1.3's pins

ifeq ($(ECO_SYNTHESIS)$(ECO_VIEWS),)

LP_DIR := build/lp
LP_FLOW := $(LP_DIR)/flow
LP_FINAL := $(LP_DIR)/final
LP_SDC := constraints/seaboard_gmp.sdc
LP_SETTINGS := $(LAYOUT_SCRIPTS)/low_power.tcl
LP_CONFIG := signoff/seaboard_gmp_lp.toml
# Read by the settings, and hashed into the stage stamps with them
LP_INPUTS := views_1v3/seaboard_gmp.lef $(LAYOUT_SCRIPTS)/layer_rc_130.tcl

# Patched copy
# The patches in eco/low_power/ go on a copy of release 1.3's patched copy,
# so that neither the committed sources nor the earlier copies change.
LP_SRC := $(LP_DIR)/src
LP_PATCHES := $(sort $(wildcard eco/low_power/*.patch))
LP_RTL_FILES = $(addprefix $(LP_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(LP_SRC)/design.json"))["files"]))'))

$(LP_DIR)/stamps/src.sha: $(LP_PATCHES) $(ECO13_DIR)/stamps/src.sha FORCE
	$(content_stamp)

$(LP_SRC)/patched: $(LP_DIR)/stamps/src.sha $(ECO13_SRC)/patched
	rm -rf $(LP_SRC).new
	mkdir -p $(LP_SRC).new
	cp -r $(ECO13_SRC)/. $(LP_SRC).new/
	rm -f $(LP_SRC).new/patched
	@for patch in $(LP_PATCHES); do \
		patch -p1 -s -d $(LP_SRC).new --no-backup-if-mismatch < $$patch \
			|| { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $(LP_SRC).new/patched
	rm -rf $(LP_SRC)
	mv $(LP_SRC).new $(LP_SRC)
	@echo "patched copy: $(or $(notdir $(LP_PATCHES)),no patches) on $(ECO13_SRC)"

# Design file of the patched copy, for the sign-off configuration
$(LP_DIR)/design.json: $(LP_SRC)/patched eco/prefix_design.py
	python3 eco/prefix_design.py $(LP_SRC)/design.json $(LP_SRC) --output $@

.PHONY: lp-src lp-design
lp-src: $(LP_SRC)/patched
lp-design: $(LP_DIR)/design.json

# The layout rules of the top Makefile, run on the release's folder
LP_MAKE = $(MAKE) --no-print-directory ECO_SYNTHESIS=1 FLOW_DIR=$(LP_FLOW) RTL_FILES="$(LP_RTL_FILES)" \
	SYNTH_SDC=$(LP_SDC) SYNTH_POWER_WEIGHT=1 FLOW_SDC=$(LP_SDC) FLOW_SETTINGS="$(LP_SETTINGS)" FLOW_INPUTS="$(LP_INPUTS)"

.PHONY: lp-synth lp-place lp-cts lp-route lp-final
lp-synth: $(LP_SRC)/patched
	@$(LP_MAKE) synth

lp-place: lp-synth
	@$(LP_MAKE) place

lp-cts: lp-place
	@$(LP_MAKE) cts

lp-route: lp-cts
	@$(LP_MAKE) route

lp-final: lp-route
	@$(LP_MAKE) final
	@cmp -s $(LP_FLOW)/3_place.scan $(LP_FLOW)/6_final.scan 2>/dev/null || cp $(LP_FLOW)/3_place.scan $(LP_FLOW)/6_final.scan

# Spare clusters, GDS and fill
# Release 1.2's spare stage, with its plan and check, on the release's routed
# layout after its post-route fixes. Synthesis for power leaves less logic,
# so the plan's greedy cover on 10 um bins came to 3.09% of the logic area,
# over the check's 3%, and it plans on 5 um bins.
LP_SPARES = $(MAKE) --no-print-directory SPARE_DIR=$(LP_FINAL) SPARE_START=$(LP_FLOW) \
	SPARE_PLAN_OPTIONS="--radius 170 --bin 5" \
	FLOW_SDC=$(LP_SDC) FLOW_SETTINGS="$(LP_SETTINGS)" FLOW_INPUTS="$(LP_INPUTS)"

.PHONY: lp-fill lp-spare-check lp-spare-check-bad
lp-fill: lp-final
	@$(LP_SPARES) spare-fill

lp-spare-check lp-spare-check-bad: lp-%:
	@$(LP_SPARES) $*

# Hand-off views of release 1.4, kept in views_1v4/
LP_VIEW_FILES := $(addprefix $(LP_FINAL)/views/,$(notdir $(VIEW_TEXT)))

.PHONY: lp-views lp-views-commit
lp-views: lp-fill
	@$(MAKE) --no-print-directory views FLOW_DIR=$(LP_FINAL) ECO_VIEWS=1 VIEW_FUNC_SDC=$(LP_SDC) \
		FLOW_SDC=$(LP_SDC) FLOW_SETTINGS="$(LP_SETTINGS)" FLOW_INPUTS="$(LP_INPUTS)"

lp-views-commit: lp-views
	@mkdir -p views_1v4
	cp $(LP_VIEW_FILES) views_1v4/

# Layout picture for the release's record
$(LP_DIR)/stamps/picture.sha: $(LP_FINAL)/6_final.def flow/picture.tcl FORCE
	$(content_stamp)

runs/low_power.png: $(LP_DIR)/stamps/picture.sha
	@mkdir -p $(LP_DIR)/logs
	PICTURE_DEF=$(LP_FINAL)/6_final.def PICTURE_FILE=$(LP_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(LP_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(LP_DIR)/logs/picture.log; exit 1; }
	magick $(LP_DIR)/layout.png +dither -colors 32 $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: lp-picture
lp-picture: runs/low_power.png

# Power recovery against release 1.3
# Both releases are measured in this one target: the same bench runs,
# simulator, power analysis, Liberty files and extraction, at the same
# period. Release 1.3 is measured again here rather than quoted. The layouts
# are read, never rebuilt from here.
LP_RECOVERY := $(LP_DIR)/power_recovery
LP_RECOVERY_LAYOUTS := 1v3:$(ECO13_DIR) 1v4:$(LP_FINAL)
POWER_COMPARE = python3 scripts/power_compare.py --base-name 1.3 --new-name 1.4

.PHONY: lp-power-recovery lp-power-recovery-bad
lp-power-recovery:
	@for layout in $(LP_RECOVERY_LAYOUTS); do \
		folder=$${layout#*:}; for file in 6_final.v 6_final.def; do \
			test -f $$folder/$$file || { echo "$$folder/$$file is missing"; exit 1; }; done; \
	done
	@rm -rf $(LP_RECOVERY)
	@mkdir -p $(LP_RECOVERY)
	@for layout in $(LP_RECOVERY_LAYOUTS); do \
		name=$${layout%%:*}; folder=$${layout#*:}; \
		$(MAKE) --no-print-directory power-loads POWER_NETLIST=$$folder/6_final.v POWER_DEF=$$folder/6_final.def \
			POWER_DIR=$(LP_RECOVERY)/$$name > $(LP_RECOVERY)/$$name.log 2>&1 \
			|| { tail -n 20 $(LP_RECOVERY)/$$name.log; exit 1; }; \
	done
	$(POWER_COMPARE) --base $(LP_RECOVERY)/1v3 --new $(LP_RECOVERY)/1v4 --output $(LP_RECOVERY)/recovery.json

# With the two releases swapped the comparison must fail on the cells
lp-power-recovery-bad:
	@test -f $(LP_RECOVERY)/recovery.json || { echo "make lp-power-recovery first"; exit 1; }
	@if $(POWER_COMPARE) --base $(LP_RECOVERY)/1v4 --new $(LP_RECOVERY)/1v3 > $(LP_RECOVERY)/swapped.txt 2>&1; then \
		cat $(LP_RECOVERY)/swapped.txt; echo "the comparison passed with the releases swapped"; exit 1; fi
	@grep -q "^FAIL full-load cells" $(LP_RECOVERY)/swapped.txt \
		|| { cat $(LP_RECOVERY)/swapped.txt; echo "the comparison failed, but not on the cells"; exit 1; }
	@echo "the comparison failed with the releases swapped, as it must:"
	@grep "^FAIL" $(LP_RECOVERY)/swapped.txt

# Early sign-off run on the placement, for continuous integration
.PHONY: lp-early
lp-early: lp-place $(LP_DIR)/design.json
	signoff run $(LP_CONFIG) -j $(SIGNOFF_CORES) --early $(LP_FLOW)/3_place.def --out $(SIGNOFF_OUT)/lp_early


# The project's own checks on the release
-include flow/low_power_checks.mk

endif
