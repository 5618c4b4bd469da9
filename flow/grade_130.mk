# 130 MHz grade: release 1.3's patched copy, laid out again from synthesis
# with proc_clk at 7.692 ns, in release 1.0's outline and pins

ifeq ($(ECO_SYNTHESIS)$(ECO_VIEWS),)

G130_DIR := build/g130
G130_FLOW := $(G130_DIR)/flow
G130_FINAL := $(G130_DIR)/final
G130_SDC := constraints/seaboard_gmp_130.sdc
G130_SETTINGS := $(LAYOUT_SCRIPTS)/grade_130.tcl
G130_CONFIG := signoff/seaboard_gmp_130.toml
# Read by the settings, and hashed into the stage stamps with them
G130_INPUTS := views_1v3/seaboard_gmp.lef $(LAYOUT_SCRIPTS)/layer_rc_130.tcl

# The layout rules of the top Makefile, run on the grade's folder
G130_MAKE = $(MAKE) --no-print-directory ECO_SYNTHESIS=1 FLOW_DIR=$(G130_FLOW) RTL_FILES="$(ECO13_RTL_FILES)" \
	SYNTH_SDC=$(G130_SDC) SYNTH_HRESETN_BOUND=17.692 FLOW_SDC=$(G130_SDC) FLOW_SETTINGS="$(G130_SETTINGS)" FLOW_INPUTS="$(G130_INPUTS)"

.PHONY: g130-synth g130-place g130-route g130-final
g130-synth: $(ECO13_SRC)/patched
	@$(G130_MAKE) synth

g130-place: g130-synth
	@$(G130_MAKE) place

g130-route: g130-place
	@$(G130_MAKE) route

g130-final: g130-route
	@$(G130_MAKE) final
	@cmp -s $(G130_FLOW)/3_place.scan $(G130_FLOW)/6_final.scan 2>/dev/null || cp $(G130_FLOW)/3_place.scan $(G130_FLOW)/6_final.scan

# Spare clusters, GDS and fill
# Release 1.2's spare stage, with its plan and check, on the grade's routed
# layout after its post-route fixes. On 10 um bins the plan's greedy cover of
# this layout takes 83 clusters, 3.02% of the logic area and over the check's
# 3%, so it plans on 5 um bins. At 170 um one cluster's tie net was routed
# with a wire that sign-off's extraction left open, and 169 um places the
# clusters elsewhere.
G130_SPARES = $(MAKE) --no-print-directory SPARE_DIR=$(G130_FINAL) SPARE_START=$(G130_FLOW) \
	SPARE_PLAN_OPTIONS="--radius 169 --bin 5" \
	FLOW_SDC=$(G130_SDC) FLOW_SETTINGS="$(G130_SETTINGS)" FLOW_INPUTS="$(G130_INPUTS)"

.PHONY: g130-fill g130-spare-check g130-spare-check-bad
g130-fill: g130-final
	@$(G130_SPARES) spare-fill

g130-spare-check g130-spare-check-bad: g130-%:
	@$(G130_SPARES) $*

# Hand-off views of release 2.0, kept in views_2v0/
G130_VIEW_FILES := $(addprefix $(G130_FINAL)/views/,$(notdir $(VIEW_TEXT)))

.PHONY: g130-views g130-views-commit
g130-views: g130-fill
	@$(MAKE) --no-print-directory views FLOW_DIR=$(G130_FINAL) ECO_VIEWS=1 VIEW_FUNC_SDC=$(G130_SDC) \
		FLOW_SDC=$(G130_SDC) FLOW_SETTINGS="$(G130_SETTINGS)" FLOW_INPUTS="$(G130_INPUTS)"

g130-views-commit: g130-views
	@mkdir -p views_2v0
	cp $(G130_VIEW_FILES) views_2v0/

# Layout picture for the grade's record
$(G130_DIR)/stamps/picture.sha: $(G130_FINAL)/6_final.def flow/picture.tcl FORCE
	$(content_stamp)

runs/grade_130.png: $(G130_DIR)/stamps/picture.sha
	@mkdir -p $(G130_DIR)/logs
	PICTURE_DEF=$(G130_FINAL)/6_final.def PICTURE_FILE=$(G130_DIR)/layout.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(G130_DIR)/logs/picture.log 2>&1 \
		|| { tail -n 20 $(G130_DIR)/logs/picture.log; exit 1; }
	magick $(G130_DIR)/layout.png +dither -colors 32 $@
	@test $$(stat -c %s $@) -lt 300000 || { echo "$@ is over 300 KB"; exit 1; }

.PHONY: g130-picture
g130-picture: runs/grade_130.png

# Bench of the grade
# Release 1.3's bench gives two reset times of drain_busy_resets in ns as at
# 8.695 ns, where they bracket a drain that starts a fixed number of cycles
# after a tile closes. The grade's patch scales them with the period. The RTL
# is release 1.3's copy, unchanged.
G130_SRC := $(G130_DIR)/src
G130_PATCHES := $(sort $(wildcard eco/grade_130/*.patch))
G130_BENCH := $(G130_SRC)/tb/seaboard_gmp_tb.sv

$(G130_DIR)/stamps/src.sha: $(G130_PATCHES) $(ECO13_DIR)/stamps/src.sha FORCE
	$(content_stamp)

$(G130_SRC)/patched: $(G130_DIR)/stamps/src.sha $(ECO13_SRC)/patched
	rm -rf $(G130_SRC).new
	mkdir -p $(G130_SRC).new
	cp -r $(ECO13_SRC)/tb $(G130_SRC).new/
	@for patch in $(G130_PATCHES); do \
		patch -p1 -s -d $(G130_SRC).new --no-backup-if-mismatch < $$patch \
			|| { echo "$$patch does not apply"; exit 1; }; \
	done
	@touch $(G130_SRC).new/patched
	rm -rf $(G130_SRC)
	mv $(G130_SRC).new $(G130_SRC)

# Design file for the sign-off configuration: release 1.3's, with proc_clk at
# the grade's period and the grade's bench
$(G130_DIR)/design.json: $(ECO13_DIR)/design.json $(G130_SRC)/patched scripts/grade_design.py
	python3 scripts/grade_design.py $< --period-ns 7.692 --sdc $(G130_SDC) --bench $(G130_BENCH) --output $@

.PHONY: g130-design
g130-design: $(G130_DIR)/design.json

# Early sign-off run on the grade's placement, for continuous integration
.PHONY: g130-early
g130-early: g130-place $(G130_DIR)/design.json
	signoff run $(G130_CONFIG) -j $(SIGNOFF_CORES) --early $(G130_FLOW)/3_place.def --out $(SIGNOFF_OUT)/g130_early

# The project's own checks on the grade
-include flow/grade_130_checks.mk

endif
