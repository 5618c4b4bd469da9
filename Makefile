# Seaboard-GMP build: synthesis, layout, checks and sign-off runs

SHELL := bash
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

FLOW_DIR ?= build/flow
FLOW_THREADS ?= 8
SIGNOFF_CORES ?= 8
SIGNOFF_CONFIG := signoff/seaboard_gmp.toml
SIGNOFF_OUT ?= build/signoff

-include tools/tools.mk
-include model/model.mk

# Content stamps
# A stamp is rewritten only when the digest of its inputs changes, so a fresh
# checkout with new file dates does not rebuild what it already has.
ifndef content_stamp
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef
endif

FORCE:
.PHONY: FORCE

# Layout
# Each stage is one session of the place-and-route tool (PNR, from the tools'
# make include) that reads the previous stage's database and writes its own
# as .odb, .def and netlist.
LAYOUT_SCRIPTS := flow/seaboard_gmp
# A grade names its own constraints and settings files
LAYOUT_COMMON := flow/lib/flow.tcl $(LAYOUT_SCRIPTS)/setup.tcl $(or $(FLOW_SDC),constraints/seaboard_gmp.sdc) $(FLOW_SETTINGS) \
	$(FLOW_INPUTS)
export FLOW_RESULTS := $(FLOW_DIR)
export FLOW_THREADS FLOW_SDC FLOW_SETTINGS

define run_layout
	@test -n "$(PNR)" || { echo "PNR, the place-and-route command, is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $@
	@start=$$(date +%s); \
	$(PNR) $(LAYOUT_SCRIPTS)/$(1).tcl > $(FLOW_DIR)/logs/$(2).log 2>&1 \
		|| { tail -n 30 $(FLOW_DIR)/logs/$(2).log; exit 1; }; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
	@test -f $@ || { echo "$(2) wrote no $@"; exit 1; }
endef

# A run of the view rules on the ECO's folder (ECO_VIEWS) leaves the stage
# rules out, so that it reads the ECO's database as it stands.
ifndef ECO_VIEWS

$(FLOW_DIR)/stamps/floorplan.sha: $(FLOW_DIR)/1_synth.v $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/floorplan.tcl FORCE
	$(content_stamp)

$(FLOW_DIR)/2_1_floorplan.odb: $(FLOW_DIR)/stamps/floorplan.sha
	$(call run_layout,floorplan,2_1_floorplan)
	@grep -h "^floorplan:" $(FLOW_DIR)/logs/2_1_floorplan.log

$(FLOW_DIR)/stamps/pdn.sha: $(FLOW_DIR)/2_1_floorplan.odb $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/pdn.tcl FORCE
	$(content_stamp)

$(FLOW_DIR)/2_2_pdn.odb: $(FLOW_DIR)/stamps/pdn.sha
	$(call run_layout,pdn,2_2_pdn)

$(FLOW_DIR)/stamps/place.sha: $(FLOW_DIR)/2_2_pdn.odb $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/place.tcl FORCE
	$(content_stamp)

$(FLOW_DIR)/3_place.odb: $(FLOW_DIR)/stamps/place.sha
	$(call run_layout,place,3_place)
	@grep -h "^scan:\|^timing:" $(FLOW_DIR)/logs/3_place.log

$(FLOW_DIR)/2_1_floorplan.def $(FLOW_DIR)/2_1_floorplan.v: $(FLOW_DIR)/2_1_floorplan.odb ;
$(FLOW_DIR)/3_place.def $(FLOW_DIR)/3_place.v $(FLOW_DIR)/3_place.scan: $(FLOW_DIR)/3_place.odb ;

.PHONY: floorplan place
floorplan: $(FLOW_DIR)/2_2_pdn.odb
place: $(FLOW_DIR)/3_place.odb

# Clock trees, routing, final views and GDS
-include flow/backend.mk

endif

-include flow/views.mk

# Layout picture for the README
$(FLOW_DIR)/stamps/picture.sha: $(FLOW_DIR)/6_final.def flow/picture.tcl FORCE
	$(content_stamp)

doc/layout.png: $(FLOW_DIR)/stamps/picture.sha
	@mkdir -p $(FLOW_DIR)/logs
	PICTURE_DEF=$(FLOW_DIR)/6_final.def QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/logs/picture.log; exit 1; }
	magick $(FLOW_DIR)/layout.png +dither -colors 32 $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: picture
picture: doc/layout.png

# Floorplan and scan targets
# The second run takes a small layout with planted faults, and passes only if
# the check finds each of them.
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_DIR)/2_1_floorplan.def $(FLOW_DIR)/3_place.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_1_floorplan.def --placed $(FLOW_DIR)/3_place.def

check-floorplan-bad:
	@mkdir -p $(FLOW_DIR)
	@for case in floorplan_bad floorplan_chain_end; do \
		if python3 scripts/check_floorplan.py --floorplan tests/cases/$$case.def \
			--placed tests/cases/$$case.def > $(FLOW_DIR)/check_$$case.txt 2>&1; then \
			cat $(FLOW_DIR)/check_$$case.txt; echo "$$case passed"; exit 1; fi; \
		for fault in $$(sed -n 's/^# fault: //p' tests/cases/$$case.def); do \
			grep -q "^FAIL $$fault" $(FLOW_DIR)/check_$$case.txt \
				|| { cat $(FLOW_DIR)/check_$$case.txt; echo "the check missed $$fault in $$case"; exit 1; }; \
		done; \
		echo "$$case failed as expected:"; \
		grep "^FAIL" $(FLOW_DIR)/check_$$case.txt; \
	done

# Project checks: four-state reset check and scan shift simulation
-include tests/fourstate/fourstate.mk
-include tests/scan/scan.mk
-include tests/clocks/clocks.mk
-include tests/power/power.mk
-include tests/power/classes.mk
-include tests/paths/paths.mk
-include tests/shift/shift.mk
-include tests/fill/fill.mk
-include tests/current/current.mk
-include tests/masks/masks.mk

# Release 1.1 as an ECO on release 1.0, and release 1.2's spare cells
-include eco/eco.mk
-include eco/spares.mk
-include eco/drain_busy.mk
-include eco/drain_busy_layout.mk

# The 130 MHz grade
-include flow/grade_130.mk

# Release 1.4, the low-power layout at 115 MHz
-include flow/low_power.mk

# Release 1.5, release 1.3's function with the intake and reset repairs
-include flow/release_1v5.mk

# Release 1.6, release 1.5 with the flush order repair
-include flow/release_1v6.mk

# Glitch power of releases 1.3 and 1.4, after the includes that name their folders
-include tests/power/glitch.mk

.PHONY: model-test
model-test:
	python3 -m pytest -q model/test_model.py

# Feed points of the drop analysis
# The generator must refuse a layout whose supply straps are missing; the
# floorplan, which has no grid yet, stands in for one.
.PHONY: feed-points feed-points-bad
feed-points: $(FLOW_DIR)/6_final.def
	python3 scripts/feed_points.py $< --output signoff/seaboard_gmp.feeds.toml

feed-points-bad: $(FLOW_DIR)/2_1_floorplan.def
	@if python3 scripts/feed_points.py $< --output $(FLOW_DIR)/feeds_bad.toml > $(FLOW_DIR)/feeds_bad.txt 2>&1; then \
		echo "the generator took a layout without straps"; exit 1; fi
	@echo "the generator refused a layout without straps:"
	@cat $(FLOW_DIR)/feeds_bad.txt

# Sign-off runs
# Each writes to a folder of its own, so that they can run side by side.
.PHONY: early bench
early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/early

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/bench

ifeq ($(wildcard model/model.mk),)
.PHONY: model
model:
	@echo "model/model.mk is missing"; exit 1
endif

# $(call run_steps,BUILD,CHECKS,OTHERS) makes BUILD, then each check of what
# it built, then the other steps, and goes on after a failure so that one run
# shows all that is broken. If BUILD fails, its checks are counted as failed
# without a run, because each would only rebuild the same broken layout.
define run_steps
	@passed=0; failed=0; broken=""; built=0; \
	for step in $(1) $(2) $(3); do \
		start=$$(date +%s); \
		echo "== $$step"; \
		if [ $$built -ne 0 ] && [[ " $(2) " == *" $$step "* ]]; then \
			echo "$$step: not run, $(1) failed"; status=1; \
		else \
			$(MAKE) --no-print-directory $$step; status=$$?; \
		fi; \
		[ $$step = $(1) ] && built=$$status; \
		if [ $$status -eq 0 ]; then passed=$$((passed + 1)); result=passed; \
		else failed=$$((failed + 1)); broken="$$broken $$step"; result=failed; fi; \
		echo "== $$step $$result, $$(( $$(date +%s) - start )) s"; \
	done; \
	[ -z "$$broken" ] || echo "failed:$$broken"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# Full sign-off
# Release 1.6 is rebuilt through GDS and its views, wherever its inputs
# changed, and release 1.5's layout as far as the frozen table reads it. The
# sign-off command and the project's own checks then judge release 1.6. The
# earlier releases keep their own targets, which this run leaves out.
.PHONY: signoff signoff-run signoff-fourstate-netlist signoff-scan-sim signoff-check-floorplan
# A release run holds every bar; set SIGNOFF_FLAGS=--record to renew runs/signoff.csv instead.
SIGNOFF_FLAGS ?= --release

signoff:
	$(call run_steps,r16-fill,$(R16_LAYOUT_STEPS) r16-signoff-run $(R16_SIGNOFF_STEPS),r16-bench-extra r16-mutants)

signoff-run: $(FLOW_DIR)/6_final_filled.gds
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/full

# The sign-off runs of every release go side by side once every layout is
# built. They call the sign-off command directly, so that no two of them
# remake the same build stamp at once. One run of this size peaks near 11 GB,
# so the runs take as many slots as the machine's memory holds (four in
# 48 GB), and each further run starts when one of them ends.
SIGNOFF_RUNS := lp:$(LP_CONFIG) g130:$(G130_CONFIG) full:$(SIGNOFF_CONFIG) eco:$(ECO_SIGNOFF_CONFIG) spare:$(SPARE_SIGNOFF_CONFIG) \
	eco13:$(ECO13_SIGNOFF_CONFIG)
SIGNOFF_SIDE_CORES ?= 4
SIGNOFF_RUN_GB ?= 11
SIGNOFF_SLOTS ?= $(shell awk '/^MemTotal:/ { slots = int($$2 / 1048576 / $(SIGNOFF_RUN_GB)); print (slots < 1 ? 1 : slots) }' /proc/meminfo)

.PHONY: signoff-runs
signoff-runs:
	@mkdir -p $(SIGNOFF_OUT)
	@echo "sign-off runs: $(words $(SIGNOFF_RUNS)) in $(SIGNOFF_SLOTS) slots"
	@running=0; for run in $(SIGNOFF_RUNS); do \
		if [ $$running -ge $(SIGNOFF_SLOTS) ]; then wait -n; running=$$((running - 1)); fi; \
		name=$${run%%:*}; config=$${run#*:}; rm -f $(SIGNOFF_OUT)/$$name.status; \
		echo "$$name: started $$(date +%H:%M)"; \
		( signoff run $$config $(SIGNOFF_FLAGS) -j $(SIGNOFF_SIDE_CORES) --out $(SIGNOFF_OUT)/$$name \
			> $(SIGNOFF_OUT)/$$name.log 2>&1; echo $$? > $(SIGNOFF_OUT)/$$name.status ) & \
		running=$$((running + 1)); \
	done; wait; \
	failed=0; for run in $(SIGNOFF_RUNS); do \
		name=$${run%%:*}; echo "$$name: $$(tail -n 1 $(SIGNOFF_OUT)/$$name.log)"; \
		[ "$$(cat $(SIGNOFF_OUT)/$$name.status 2>/dev/null)" = 0 ] || failed=1; \
	done; [ $$failed -eq 0 ]

signoff-fourstate-netlist: $(FLOW_DIR)/6_final.v
	@$(MAKE) --no-print-directory fourstate-netlist FOURSTATE_NETLIST=$<

signoff-scan-sim: $(FLOW_DIR)/6_final.v
	@$(MAKE) --no-print-directory scan-sim SCAN_NETLIST=$<

signoff-check-floorplan: $(FLOW_DIR)/2_1_floorplan.def $(FLOW_DIR)/6_final.def
	python3 scripts/check_floorplan.py --floorplan $(FLOW_DIR)/2_1_floorplan.def --placed $(FLOW_DIR)/6_final.def

# Continuous integration
# Release 1.6 alone: its bench, its synthesis and placement with their checks
# and its early sign-off run.
CI_CHECKS := $(R16_CI_CHECKS)
CI_STEPS := $(R16_CI_STEPS)

.PHONY: ci
ci:
	$(call run_steps,r16-place,$(CI_CHECKS),$(CI_STEPS))
