# Release 1.2: spare-cell clusters added to the routed database of release 1.1
# The release's database is read, never rebuilt from here: its files are
# hashed into the stamp rather than named as prerequisites. Its .odb differs
# from run to run in bytes alone, so the DEF, netlist and SPEF stand for it.

ifeq ($(ECO_SYNTHESIS)$(ECO_VIEWS),)

SPARE_DIR := build/spare
SPARE_START := build/eco
SPARE_START_FILES := $(addprefix $(SPARE_START)/,6_final.v 6_final.def 6_final.spef 6_final.scan)
SPARES := python3 scripts/spares.py
SPARE_LEF := $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef
# Planning radius, under the 200 um reach that the check holds, and bin size
SPARE_PLAN_OPTIONS ?= --radius 170

# Plan
$(SPARE_DIR)/stamps/plan.sha: scripts/spares.py FORCE
	@mkdir -p $(@D)
	@for file in $(SPARE_START)/6_final.odb $(SPARE_START_FILES); do \
		test -f $$file || { echo "$$file is missing: make eco-fill first"; exit 1; }; done
	@{ sha256sum $(filter-out FORCE,$^) $(SPARE_START)/6_final.def; echo "options $(SPARE_PLAN_OPTIONS)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_DIR)/spare_plan.tcl: $(SPARE_DIR)/stamps/plan.sha
	$(SPARES) plan $(SPARE_START)/6_final.def --lef $(SPARE_LEF) $(SPARE_PLAN_OPTIONS) --output $@ \
		--summary $(SPARE_DIR)/spare_plan.txt

# Layout stage
$(SPARE_DIR)/stamps/layout.sha: $(SPARE_DIR)/spare_plan.tcl $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/spare_cells.tcl FORCE
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) $(SPARE_START_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SPARE_DIR)/6_final.odb: $(SPARE_DIR)/stamps/layout.sha
	@test -n "$(PNR)" || { echo "PNR, the place-and-route command, is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(SPARE_DIR)/logs
	@rm -f $@
	@start=$$(date +%s); \
	FLOW_RESULTS=$(SPARE_DIR) SPARE_START=$(SPARE_START) SPARE_PLAN=$(SPARE_DIR)/spare_plan.tcl \
		$(PNR) $(LAYOUT_SCRIPTS)/spare_cells.tcl > $(SPARE_DIR)/logs/6_final.log 2>&1 \
		|| { tail -n 30 $(SPARE_DIR)/logs/6_final.log; exit 1; }; \
	echo "spare layout: $$(( $$(date +%s) - start )) s"
	@test -f $@ || { echo "the spare stage wrote no $@"; exit 1; }
	@grep -h "^spares:\|^route:" $(SPARE_DIR)/logs/6_final.log

$(SPARE_DIR)/6_final.def $(SPARE_DIR)/6_final.v $(SPARE_DIR)/6_final.spef $(SPARE_DIR)/6_final.spares: $(SPARE_DIR)/6_final.odb ;

# The scan chains are release 1.1's
$(SPARE_DIR)/6_final.scan: $(SPARE_DIR)/6_final.odb
	cp $(SPARE_START)/6_final.scan $@

# GDS and fill, with the release's arguments
$(SPARE_DIR)/stamps/gds.sha: $(SPARE_DIR)/6_final.def flow/gds.py FORCE
	$(content_stamp)

$(SPARE_DIR)/6_final.gds: $(SPARE_DIR)/stamps/gds.sha
	@mkdir -p $(SPARE_DIR)/logs
	@rm -f $@
	$(PYTHON_EXE) flow/gds.py $(SPARE_DIR)/6_final.def $@ $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(GDS_LIBRARIES)) --map $(KIT_PLATFORM)/sg13g2.map \
		--allow-empty '$(GDS_EMPTY_CELLS)' > $(SPARE_DIR)/logs/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(SPARE_DIR)/logs/6_final_gds.log; exit 1; }
	@grep -h "^gds:" $(SPARE_DIR)/logs/6_final_gds.log

$(SPARE_DIR)/stamps/fill.sha: $(SPARE_DIR)/6_final.gds flow/fill.py FORCE
	$(content_stamp)

$(SPARE_DIR)/6_final_filled.gds: $(SPARE_DIR)/stamps/fill.sha
	@mkdir -p $(SPARE_DIR)/logs
	@rm -f $@
	$(PYTHON_EXE) flow/fill.py $(SPARE_DIR)/6_final.gds --output $@ $(addprefix --macro ,$(KIT_MACROS)) --threads 4 \
		> $(SPARE_DIR)/logs/6_final_fill.log 2>&1 \
		|| { tail -n 20 $(SPARE_DIR)/logs/6_final_fill.log; rm -f $@; exit 1; }
	@grep -h "^fill:" $(SPARE_DIR)/logs/6_final_fill.log

.PHONY: spare-plan spare-layout spare-gds spare-fill
spare-plan: $(SPARE_DIR)/spare_plan.tcl
spare-layout: $(SPARE_DIR)/6_final.odb
spare-gds: $(SPARE_DIR)/6_final.gds
spare-fill: $(SPARE_DIR)/6_final_filled.gds $(SPARE_DIR)/6_final.scan

# Mix and reach of the clusters
# The second run takes cluster c00 out of the DEF and passes only if the
# check then finds it missing.
.PHONY: spare-check spare-check-bad
spare-check: $(SPARE_DIR)/6_final.def
	$(SPARES) check $< --lef $(SPARE_LEF) --plan $(SPARE_DIR)/spare_plan.tcl --summary $(SPARE_DIR)/spare_check.txt

spare-check-bad: $(SPARE_DIR)/6_final.def
	@mkdir -p $(SPARE_DIR)/bad
	@awk '/^COMPONENTS/ { inside = 1 } /^END COMPONENTS/ { inside = 0 } \
		inside && /^ *- spare_c00_/ { skip = 1 } !skip { print } skip && /;/ { skip = 0 }' $< \
		| sed -E 's/^COMPONENTS [0-9]+ ;/COMPONENTS 0 ;/' > $(SPARE_DIR)/bad/6_final.def
	@if $(SPARES) check $(SPARE_DIR)/bad/6_final.def --lef $(SPARE_LEF) --plan $(SPARE_DIR)/spare_plan.tcl \
		> $(SPARE_DIR)/bad/result.txt 2>&1; then \
		cat $(SPARE_DIR)/bad/result.txt; echo "the check passed without cluster c00"; exit 1; fi
	@grep -q "^FAIL cluster c00 of the plan is missing" $(SPARE_DIR)/bad/result.txt \
		|| { cat $(SPARE_DIR)/bad/result.txt; echo "the check failed, but did not find cluster c00 missing"; exit 1; }
	@echo "the check failed as expected without cluster c00:"
	@grep "^FAIL" $(SPARE_DIR)/bad/result.txt

# Picture of the spare clusters, kept in runs/
$(SPARE_DIR)/stamps/picture.sha: $(SPARE_DIR)/6_final.def flow/spare_picture.tcl FORCE
	$(content_stamp)

runs/spare_cells.png: $(SPARE_DIR)/stamps/picture.sha
	@mkdir -p $(SPARE_DIR)/logs
	PICTURE_DEF=$(SPARE_DIR)/6_final.def PICTURE_FILE=$(SPARE_DIR)/spare_cells.png FLOW_THREADS=4 QT_QPA_PLATFORM=offscreen \
		timeout 600 openroad -gui -exit flow/spare_picture.tcl > $(SPARE_DIR)/logs/spare_picture.log 2>&1 \
		|| { tail -n 20 $(SPARE_DIR)/logs/spare_picture.log; exit 1; }
	@grep -h "^picture:" $(SPARE_DIR)/logs/spare_picture.log
	magick $(SPARE_DIR)/spare_cells.png +dither -colors 32 $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: spare-picture
spare-picture: runs/spare_cells.png

# Equivalence of the netlist with release 1.1's patched RTL
-include tools/spares.mk

# Hand-off views of release 1.2, kept in views_1v2/
SPARE_VIEW_FILES := $(addprefix $(SPARE_DIR)/views/,$(notdir $(VIEW_TEXT)))

.PHONY: spare-views spare-views-commit
spare-views: $(SPARE_DIR)/6_final.odb $(SPARE_DIR)/6_final.spef $(SPARE_DIR)/6_final.v $(SPARE_DIR)/6_final_filled.gds
	@$(MAKE) --no-print-directory views FLOW_DIR=$(SPARE_DIR) ECO_VIEWS=1

spare-views-commit: spare-views
	@mkdir -p views_1v2
	cp $(SPARE_VIEW_FILES) views_1v2/

# Sign-off of release 1.2 and the project's own checks on its layout
SPARE_SIGNOFF_CONFIG := signoff/seaboard_gmp_spare.toml
SPARE_LAYOUT_STEPS := spare-fill spare-views
SPARE_SIGNOFF_STEPS := spare-check spare-check-bad spare-equivalence \
	spare-fourstate-netlist spare-scan-sim spare-check-floorplan spare-check-clocks spare-power-loads \
	spare-shift-power spare-shift-power-bad spare-fill-coupling spare-fill-coupling-bad \
	spare-current-ir spare-current-density spare-current-wires spare-current-density-bad

.PHONY: signoff-run-spare spare-fourstate-netlist spare-scan-sim spare-check-floorplan spare-check-clocks spare-power-loads
signoff-run-spare: $(SPARE_DIR)/6_final_filled.gds $(ECO_DIR)/design.json
	signoff run $(SPARE_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/spare

spare-fourstate-netlist: $(SPARE_DIR)/6_final.v
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$< FOURSTATE_DIR=$(SPARE_DIR)/fourstate

spare-scan-sim: $(SPARE_DIR)/6_final.v $(SPARE_DIR)/6_final.scan
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$< SCAN_REPORT=$(SPARE_DIR)/6_final.scan SCAN_DIR=$(SPARE_DIR)/scan

spare-check-floorplan: $(FLOW_DIR)/2_1_floorplan.def $(SPARE_DIR)/6_final.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_1_floorplan.def --placed $(SPARE_DIR)/6_final.def

spare-check-clocks: $(SPARE_DIR)/6_final.def $(SPARE_DIR)/6_final.spef
	@$(MAKE) --no-print-directory check-clocks CLOCKS_DEF=$(SPARE_DIR)/6_final.def CLOCKS_SPEF=$(SPARE_DIR)/6_final.spef \
		CLOCKS_DIR=$(SPARE_DIR)/clocks

spare-power-loads: $(SPARE_DIR)/6_final.v $(SPARE_DIR)/6_final.def
	@$(MAKE) --no-print-directory power-loads POWER_NETLIST=$(SPARE_DIR)/6_final.v POWER_DEF=$(SPARE_DIR)/6_final.def \
		POWER_DIR=$(SPARE_DIR)/power

# Hand-off analyses on release 1.2's layout
.PHONY: spare-shift-power spare-shift-power-bad spare-fill-coupling spare-fill-coupling-bad
spare-shift-power: $(SPARE_DIR)/6_final.v $(SPARE_DIR)/6_final.def $(SPARE_DIR)/6_final.spef $(SPARE_DIR)/6_final.scan
	@$(MAKE) --no-print-directory shift-power SHIFT_FLOW_DIR=$(SPARE_DIR) SHIFT_DIR=$(SPARE_DIR)/shift

spare-shift-power-bad:
	@$(MAKE) --no-print-directory shift-power-bad SHIFT_FLOW_DIR=$(SPARE_DIR) SHIFT_DIR=$(SPARE_DIR)/shift

spare-fill-coupling: $(SPARE_DIR)/6_final.odb $(SPARE_DIR)/6_final.spef $(SPARE_DIR)/6_final_filled.gds
	@$(MAKE) --no-print-directory fill-coupling FILL_LAYOUT=$(SPARE_DIR)

spare-fill-coupling-bad:
	@$(MAKE) --no-print-directory fill-coupling-bad FILL_LAYOUT=$(SPARE_DIR)

# Current density at full load and the fast corner, where the block draws the most
SPARE_CURRENT = CURRENT_LAYOUT=$(SPARE_DIR) CURRENT_SIGNOFF_CONFIG=$(SPARE_SIGNOFF_CONFIG) \
	CURRENT_SIGNOFF_OUT=$(SIGNOFF_OUT)/spare_current_fast CURRENT_CORNER=fast_1p32V_m40C

.PHONY: spare-current-ir spare-current-density spare-current-wires spare-current-density-bad
spare-current-ir: $(SPARE_DIR)/6_final_filled.gds $(ECO_DIR)/design.json
	@$(MAKE) --no-print-directory current-ir $(SPARE_CURRENT)

spare-current-density spare-current-wires spare-current-density-bad: spare-%:
	@$(MAKE) --no-print-directory $* $(SPARE_CURRENT)

endif
