# Release 1.6: release 1.5 with the flush order repair, laid out again from
# synthesis with release 1.5's settings, in its outline and pins

ifeq ($(ECO_SYNTHESIS)$(ECO_VIEWS),)

R16_DIR := build/r16
R16_FLOW := $(R16_DIR)/flow
R16_FINAL := $(R16_DIR)/final
R16_SDC := constraints/seaboard_gmp.sdc
R16_SETTINGS := $(R15_SETTINGS)
R16_CONFIG := signoff/seaboard_gmp_1v6.toml
R16_INPUTS := $(R15_INPUTS)

# New runs of the release's bench
# They stand in the extra bench entry of the sign-off configuration after
# release 1.5's runs, and the two lists must name the same runs.
R16_RUNS := $(R15_RUNS) queue_flush_order

# Patched copy
# The patches in eco/flush_order/ go on a copy of release 1.5's patched copy.
R16_SRC := $(R16_DIR)/src
R16_PATCHES := $(sort $(wildcard eco/flush_order/*.patch))
R16_RTL_FILES = $(addprefix $(R16_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(R16_SRC)/design.json"))["files"]))'))

$(R16_DIR)/stamps/src.sha: $(R16_PATCHES) $(R15_DIR)/stamps/src.sha FORCE
	$(content_stamp)

$(R16_SRC)/patched: $(R16_DIR)/stamps/src.sha $(R15_SRC)/patched
	rm -rf $(R16_SRC).new
	mkdir -p $(R16_SRC).new
	cp -r $(R15_SRC)/. $(R16_SRC).new/
	rm -f $(R16_SRC).new/patched
	@for patch in $(R16_PATCHES); do \
		patch -p1 -s -d $(R16_SRC).new --no-backup-if-mismatch < $$patch \
			|| { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $(R16_SRC).new/patched
	rm -rf $(R16_SRC)
	mv $(R16_SRC).new $(R16_SRC)
	@echo "patched copy: $(or $(notdir $(R16_PATCHES)),no patches) on $(R15_SRC)"

# Design file of the patched copy, for the sign-off configuration
$(R16_DIR)/design.json: $(R16_SRC)/patched eco/prefix_design.py
	python3 eco/prefix_design.py $(R16_SRC)/design.json $(R16_SRC) --output $@

# Cases of the new runs, written into tests/cases by the patched generator and model
.PHONY: r16-src r16-design r16-cases
r16-src: $(R16_SRC)/patched
r16-design: $(R16_DIR)/design.json

r16-cases: $(R16_SRC)/patched
	python3 $(R16_SRC)/tests/gen_cases.py --out tests/cases $(R16_RUNS)

# The layout rules of the top Makefile, run on the release's folder
R16_MAKE = $(MAKE) --no-print-directory ECO_SYNTHESIS=1 FLOW_DIR=$(R16_FLOW) RTL_FILES="$(R16_RTL_FILES)" \
	SYNTH_SDC=$(R16_SDC) SYNTH_POWER_WEIGHT=1 FLOW_SDC=$(R16_SDC) FLOW_SETTINGS="$(R16_SETTINGS)" FLOW_INPUTS="$(R16_INPUTS)"

.PHONY: r16-synth r16-place r16-cts r16-route r16-final
r16-synth: $(R16_SRC)/patched
	@$(R16_MAKE) synth

r16-place: r16-synth
	@$(R16_MAKE) place

r16-cts: r16-place
	@$(R16_MAKE) cts

r16-route: r16-cts
	@$(R16_MAKE) route

r16-final: r16-route
	@$(R16_MAKE) final
	@cmp -s $(R16_FLOW)/3_place.scan $(R16_FLOW)/6_final.scan 2>/dev/null || cp $(R16_FLOW)/3_place.scan $(R16_FLOW)/6_final.scan

# Spare clusters, GDS and fill, with release 1.5's spare plan
R16_SPARES = $(MAKE) --no-print-directory SPARE_DIR=$(R16_FINAL) SPARE_START=$(R16_FLOW) \
	SPARE_PLAN_OPTIONS="--radius 170 --bin 5 --prune" \
	FLOW_SDC=$(R16_SDC) FLOW_SETTINGS="$(R16_SETTINGS)" FLOW_INPUTS="$(R16_INPUTS)"

.PHONY: r16-fill r16-spare-check r16-spare-check-bad
r16-fill: r16-final
	@$(R16_SPARES) spare-fill

r16-spare-check r16-spare-check-bad: r16-%:
	@$(R16_SPARES) $*

# Hand-off views of release 1.6, kept in views_1v6/
R16_VIEW_FILES := $(addprefix $(R16_FINAL)/views/,$(notdir $(VIEW_TEXT)))

.PHONY: r16-views r16-views-commit
r16-views: r16-fill
	@$(MAKE) --no-print-directory views FLOW_DIR=$(R16_FINAL) ECO_VIEWS=1 VIEW_FUNC_SDC=$(R16_SDC) \
		FLOW_SDC=$(R16_SDC) FLOW_SETTINGS="$(R16_SETTINGS)" FLOW_INPUTS="$(R16_INPUTS)"

r16-views-commit: r16-views
	@mkdir -p views_1v6
	cp $(R16_VIEW_FILES) views_1v6/

# Layout picture for the release's record
$(R16_DIR)/stamps/picture.sha: $(R16_FINAL)/6_final.def flow/picture.tcl FORCE
	$(content_stamp)

runs/release_1v6.png: $(R16_DIR)/stamps/picture.sha
	@mkdir -p $(R16_DIR)/logs
	PICTURE_DEF=$(R16_FINAL)/6_final.def PICTURE_FILE=$(R16_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(R16_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(R16_DIR)/logs/picture.log; exit 1; }
	magick $(R16_DIR)/layout.png +dither -colors 32 $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: r16-picture
r16-picture: runs/release_1v6.png

# Bench and model tests of the patched copy
# The extra bench entry, with the earlier releases' runs and the new one, runs
# only under the coverage check, since a release run and the bench check leave it out.
.PHONY: r16-bench r16-bench-extra r16-mutants r16-model-test
r16-bench: $(R16_DIR)/design.json
	signoff run $(R16_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/r16_bench

# Mutants drawn from the modules that the repair touches
r16-mutants: $(R16_DIR)/design.json
	signoff run signoff/seaboard_gmp_1v6_changed.toml -j $(SIGNOFF_CORES) --only design,bench,mutants --out $(SIGNOFF_OUT)/r16_mutants

r16-bench-extra: $(R16_DIR)/design.json
	signoff run $(R16_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage --out $(SIGNOFF_OUT)/r16_coverage

r16-model-test: $(R16_SRC)/patched
	python3 -m pytest -q $(R16_SRC)/model/test_model.py

# Early sign-off run on the placement, for continuous integration
.PHONY: r16-early
r16-early: r16-place $(R16_DIR)/design.json
	signoff run $(R16_CONFIG) -j $(SIGNOFF_CORES) --early $(R16_FLOW)/3_place.def --out $(SIGNOFF_OUT)/r16_early

# Sign-off run
# The frozen table compares the layout with release 1.5's, which make r15-fill
# builds and this run only reads.
R16_FROZEN_START := $(R15_FINAL)/6_final.def

.PHONY: r16-signoff-run
r16-signoff-run: $(R16_DIR)/design.json
	@for file in $(R16_FINAL)/6_final.def $(R16_FINAL)/6_final_filled.gds $(R16_FROZEN_START); do \
		test -f $$file || { echo "$$file is missing: make r16-fill r15-fill first"; exit 1; }; done
	signoff run $(R16_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/r16_full

# The project's own checks on the release
-include flow/release_1v6_checks.mk

endif
