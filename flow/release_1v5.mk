# Release 1.5: release 1.3's function with the intake and reset repairs, laid
# out again from synthesis as release 1.4 is, in release 1.3's outline and pins

ifeq ($(ECO_SYNTHESIS)$(ECO_VIEWS),)

R15_DIR := build/r15
R15_FLOW := $(R15_DIR)/flow
R15_FINAL := $(R15_DIR)/final
R15_SDC := constraints/seaboard_gmp.sdc
R15_SETTINGS := $(LAYOUT_SCRIPTS)/low_power.tcl $(LAYOUT_SCRIPTS)/release_1v5.tcl
R15_CONFIG := signoff/seaboard_gmp_1v5.toml
# Read by the settings, and hashed into the stage stamps with them
R15_INPUTS := views_1v3/seaboard_gmp.lef $(LAYOUT_SCRIPTS)/layer_rc_130.tcl

# New runs of the release's bench
# They stand in the extra bench entry of the sign-off configuration after
# release 1.3's runs, and the two lists must name the same runs.
R15_RUNS := short_dwell_order short_dwell_status queue_full_intake

# Patched copy
# The patches in eco/intake_resets/ go on a copy of release 1.3's patched
# copy, so that neither the committed sources nor the earlier copies change.
R15_SRC := $(R15_DIR)/src
R15_PATCHES := $(sort $(wildcard eco/intake_resets/*.patch))
R15_RTL_FILES = $(addprefix $(R15_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(R15_SRC)/design.json"))["files"]))'))

$(R15_DIR)/stamps/src.sha: $(R15_PATCHES) $(ECO13_DIR)/stamps/src.sha FORCE
	$(content_stamp)

$(R15_SRC)/patched: $(R15_DIR)/stamps/src.sha $(ECO13_SRC)/patched
	rm -rf $(R15_SRC).new
	mkdir -p $(R15_SRC).new
	cp -r $(ECO13_SRC)/. $(R15_SRC).new/
	rm -f $(R15_SRC).new/patched
	@for patch in $(R15_PATCHES); do \
		patch -p1 -s -d $(R15_SRC).new --no-backup-if-mismatch < $$patch \
			|| { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $(R15_SRC).new/patched
	rm -rf $(R15_SRC)
	mv $(R15_SRC).new $(R15_SRC)
	@echo "patched copy: $(or $(notdir $(R15_PATCHES)),no patches) on $(ECO13_SRC)"

# Design file of the patched copy, for the sign-off configuration
$(R15_DIR)/design.json: $(R15_SRC)/patched eco/prefix_design.py
	python3 eco/prefix_design.py $(R15_SRC)/design.json $(R15_SRC) --output $@

# Cases of the new runs, written into tests/cases by the patched generator and model
.PHONY: r15-src r15-design r15-cases
r15-src: $(R15_SRC)/patched
r15-design: $(R15_DIR)/design.json

r15-cases: $(R15_SRC)/patched
	python3 $(R15_SRC)/tests/gen_cases.py --out tests/cases $(R15_RUNS)

# The layout rules of the top Makefile, run on the release's folder
R15_MAKE = $(MAKE) --no-print-directory ECO_SYNTHESIS=1 FLOW_DIR=$(R15_FLOW) RTL_FILES="$(R15_RTL_FILES)" \
	SYNTH_SDC=$(R15_SDC) SYNTH_POWER_WEIGHT=1 FLOW_SDC=$(R15_SDC) FLOW_SETTINGS="$(R15_SETTINGS)" FLOW_INPUTS="$(R15_INPUTS)"

.PHONY: r15-synth r15-place r15-cts r15-route r15-final
r15-synth: $(R15_SRC)/patched
	@$(R15_MAKE) synth

r15-place: r15-synth
	@$(R15_MAKE) place

r15-cts: r15-place
	@$(R15_MAKE) cts

r15-route: r15-cts
	@$(R15_MAKE) route

r15-final: r15-route
	@$(R15_MAKE) final
	@cmp -s $(R15_FLOW)/3_place.scan $(R15_FLOW)/6_final.scan 2>/dev/null || cp $(R15_FLOW)/3_place.scan $(R15_FLOW)/6_final.scan

# Spare clusters, GDS and fill
# Release 1.4's spare stage, with its plan of 170 um on 5 um bins, on the
# release's routed layout after its post-route fixes. That plan's greedy
# cover came to 82 clusters, 3.09% of the logic area, over the check's 3%, so
# the release's plan also drops the clusters that the others cover (77, 2.90%).
R15_SPARES = $(MAKE) --no-print-directory SPARE_DIR=$(R15_FINAL) SPARE_START=$(R15_FLOW) \
	SPARE_PLAN_OPTIONS="--radius 170 --bin 5 --prune" \
	FLOW_SDC=$(R15_SDC) FLOW_SETTINGS="$(R15_SETTINGS)" FLOW_INPUTS="$(R15_INPUTS)"

.PHONY: r15-fill r15-spare-check r15-spare-check-bad
r15-fill: r15-final
	@$(R15_SPARES) spare-fill

r15-spare-check r15-spare-check-bad: r15-%:
	@$(R15_SPARES) $*

# Hand-off views of release 1.5, kept in views_1v5/
R15_VIEW_FILES := $(addprefix $(R15_FINAL)/views/,$(notdir $(VIEW_TEXT)))

.PHONY: r15-views r15-views-commit
r15-views: r15-fill
	@$(MAKE) --no-print-directory views FLOW_DIR=$(R15_FINAL) ECO_VIEWS=1 VIEW_FUNC_SDC=$(R15_SDC) \
		FLOW_SDC=$(R15_SDC) FLOW_SETTINGS="$(R15_SETTINGS)" FLOW_INPUTS="$(R15_INPUTS)"

r15-views-commit: r15-views
	@mkdir -p views_1v5
	cp $(R15_VIEW_FILES) views_1v5/

# Layout picture for the release's record
$(R15_DIR)/stamps/picture.sha: $(R15_FINAL)/6_final.def flow/picture.tcl FORCE
	$(content_stamp)

runs/release_1v5.png: $(R15_DIR)/stamps/picture.sha
	@mkdir -p $(R15_DIR)/logs
	PICTURE_DEF=$(R15_FINAL)/6_final.def PICTURE_FILE=$(R15_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(R15_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(R15_DIR)/logs/picture.log; exit 1; }
	magick $(R15_DIR)/layout.png +dither -colors 32 $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: r15-picture
r15-picture: runs/release_1v5.png

# Bench and model tests of the patched copy
# The extra bench entry, with release 1.3's runs and the new ones, runs only
# under the coverage check, since a release run and the bench check leave it out.
.PHONY: r15-bench r15-bench-extra r15-mutants r15-model-test
r15-bench: $(R15_DIR)/design.json
	signoff run $(R15_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/r15_bench

# Mutants drawn from the modules that the repairs touch
r15-mutants: $(R15_DIR)/design.json
	signoff run signoff/seaboard_gmp_1v5_changed.toml -j $(SIGNOFF_CORES) --only design,bench,mutants --out $(SIGNOFF_OUT)/r15_mutants

r15-bench-extra: $(R15_DIR)/design.json
	signoff run $(R15_CONFIG) -j $(SIGNOFF_CORES) --only design,bench,coverage --out $(SIGNOFF_OUT)/r15_coverage

r15-model-test: $(R15_SRC)/patched
	python3 -m pytest -q $(R15_SRC)/model/test_model.py

# Early sign-off run on the placement, for continuous integration
.PHONY: r15-early
r15-early: r15-place $(R15_DIR)/design.json
	signoff run $(R15_CONFIG) -j $(SIGNOFF_CORES) --early $(R15_FLOW)/3_place.def --out $(SIGNOFF_OUT)/r15_early

# Sign-off run
# The frozen table compares the layout with release 1.4's, which make lp-fill
# builds and this run only reads.
R15_FROZEN_START := build/lp/final/6_final.def

.PHONY: r15-signoff-run
r15-signoff-run: $(R15_DIR)/design.json
	@for file in $(R15_FINAL)/6_final.def $(R15_FINAL)/6_final_filled.gds $(R15_FROZEN_START); do \
		test -f $$file || { echo "$$file is missing: make r15-fill lp-fill first"; exit 1; }; done
	signoff run $(R15_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(SIGNOFF_OUT)/r15_full

# The project's own checks on the release
-include flow/release_1v5_checks.mk

endif
