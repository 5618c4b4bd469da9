# Hand-off views, included by the top Makefile after the layout rules, whose
# stamps and stage runner these share

VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SHIFT_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES := seaboard_gmp seaboard_gmp_shift
FUNC_LIBRARIES := $(addprefix seaboard_gmp_,$(VIEW_CORNERS))
SHIFT_LIBRARIES := $(addprefix seaboard_gmp_shift_,$(SHIFT_CORNERS))
FUNC_LIBS := $(patsubst %,$(VIEWS_DIR)/%.lib,$(FUNC_LIBRARIES))
SHIFT_LIBS := $(patsubst %,$(VIEWS_DIR)/%.lib,$(SHIFT_LIBRARIES))
VIEW_SDCS := $(patsubst %,$(VIEWS_DIR)/%.sdc,$(VIEW_MODES))
VIEW_TEXT := $(VIEWS_DIR)/seaboard_gmp.lef $(VIEW_SDCS) $(FUNC_LIBS) $(SHIFT_LIBS)
VIEW_SPEFS := $(patsubst %,$(VIEWS_DIR)/seaboard_gmp_%.spef,$(VIEW_CORNERS))
VIEW_FILES := $(VIEW_TEXT) $(VIEW_SPEFS) $(addprefix $(VIEWS_DIR)/seaboard_gmp,.v .gds)
RCX_SPEFS := $(patsubst %,$(FLOW_DIR)/views_rcx/%.spef,$(VIEW_CORNERS))
VIEW_REFERENCES := $(patsubst %,$(FLOW_DIR)/views_sdc/%.reference,$(VIEW_MODES))
VIEW_CHECKS := $(FLOW_DIR)/views_check/func.check $(FLOW_DIR)/views_check/shift.check
export FLOW_VIEWS := $(VIEWS_DIR)
# A grade writes its views from its own functional constraints, under the same names
VIEW_FUNC_SDC ?= constraints/seaboard_gmp.sdc
view_source_sdc = $(if $(filter seaboard_gmp,$(1)),$(VIEW_FUNC_SDC),constraints/$(1).sdc)

$(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

# Kit extraction
# The models, the delivered SDCs and SPEFs take their parasitics from the
# kit's rules with sign-off's via resistances, one SPEF a corner. OpenROAD
# extracts them, as in sign-off: the router's own extraction of the same
# layout with the same rules gave arcs up to 65 ps away from sign-off's.
$(FLOW_DIR)/stamps/views_rcx.sha: $(FLOW_DIR)/6_final.def $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/views_rcx.tcl FORCE
	$(content_stamp)

$(firstword $(RCX_SPEFS)): $(FLOW_DIR)/stamps/views_rcx.sha
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $(RCX_SPEFS)
	@start=$$(date +%s); \
	openroad -no_splash -no_init -exit $(LAYOUT_SCRIPTS)/views_rcx.tcl > $(FLOW_DIR)/logs/views_rcx.log 2>&1 \
		|| { tail -n 30 $(FLOW_DIR)/logs/views_rcx.log; exit 1; }; \
	echo "views_rcx: $$(( $$(date +%s) - start )) s"
	@for file in $(RCX_SPEFS); do test -f $$file || { echo "views_rcx wrote no $$file"; exit 1; }; done
	@grep -h "^views rcx:" $(FLOW_DIR)/logs/views_rcx.log

$(wordlist 2,$(words $(RCX_SPEFS)),$(RCX_SPEFS)): $(firstword $(RCX_SPEFS)) ;

# Delivered constraints
# Each mode's SDC is written from the routed layout, with the port budgets'
# reference registers named. The session also keeps the layout's slack under
# the source constraints, which the check compares.
$(FLOW_DIR)/stamps/views_sdc.sha: $(FLOW_DIR)/6_final.odb $(RCX_SPEFS) \
		$(foreach mode,$(VIEW_MODES),$(call view_source_sdc,$(mode))) $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/views_sdc.tcl FORCE
	$(content_stamp)

$(VIEWS_DIR)/%.sdc $(FLOW_DIR)/views_sdc/%.reference: export VIEW_STEP := write
$(VIEWS_DIR)/%.sdc $(FLOW_DIR)/views_sdc/%.reference: export VIEW_SOURCE_SDC = $(call view_source_sdc,$*)
$(VIEWS_DIR)/%.sdc $(FLOW_DIR)/views_sdc/%.reference: export VIEW_NAME = $*
$(VIEWS_DIR)/%.sdc $(FLOW_DIR)/views_sdc/%.reference: $(FLOW_DIR)/stamps/views_sdc.sha
	$(call run_layout,views_sdc,views_sdc_$*)

# Each delivered SDC is read on the views alone and must time as the layout did
$(FLOW_DIR)/views_sdc/%.check: export VIEW_STEP := check
$(FLOW_DIR)/views_sdc/%.check: export VIEW_SOURCE_SDC = $(call view_source_sdc,$*)
$(FLOW_DIR)/views_sdc/%.check: export VIEW_NAME = $*
$(FLOW_DIR)/views_sdc/%.check: $(VIEWS_DIR)/%.sdc $(FLOW_DIR)/views_sdc/%.reference \
		$(VIEWS_DIR)/seaboard_gmp.v $(VIEW_SPEFS) $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/views_sdc.tcl
	$(call run_layout,views_sdc,views_sdc_$*_check)
	@grep -h "^views sdc:" $(FLOW_DIR)/logs/views_sdc_$*_check.log

# The check must refuse the source constraints, which source the sign-off
# command's budget procedures while they are read
.PHONY: views-sdc-bad
views-sdc-bad: export VIEW_STEP := check
views-sdc-bad: export VIEW_SOURCE_SDC := $(VIEW_FUNC_SDC)
views-sdc-bad: export VIEW_CHECK_SDC := $(VIEW_FUNC_SDC)
views-sdc-bad: export VIEW_NAME := seaboard_gmp
views-sdc-bad: $(FLOW_DIR)/views_sdc/seaboard_gmp.reference $(VIEWS_DIR)/seaboard_gmp.v $(VIEW_SPEFS)
	@mkdir -p $(FLOW_DIR)/logs
	@if $(PNR) $(LAYOUT_SCRIPTS)/views_sdc.tcl > $(FLOW_DIR)/logs/views_sdc_bad.log 2>&1; then \
		echo "the check took $(VIEW_CHECK_SDC)"; exit 1; fi
	@grep -q 'invalid command name "source"' $(FLOW_DIR)/logs/views_sdc_bad.log \
		|| { tail -n 20 $(FLOW_DIR)/logs/views_sdc_bad.log; echo "the check failed, but not on the sourced file"; exit 1; }
	@echo "the check refused $(VIEW_CHECK_SDC):"
	@grep -h "^views sdc:" $(FLOW_DIR)/logs/views_sdc_bad.log

# Constraints for the timing models
# The timing model counts the clock port's driving cell into every arc, and
# the top drives the ports with cells of its own, so the models are written
# from copies of the delivered constraints without set_driving_cell.
$(FLOW_DIR)/views_model/%.sdc: $(VIEWS_DIR)/%.sdc
	@mkdir -p $(@D)
	@{ echo "# Copy of $< for the timing models, without set_driving_cell: the models"; \
		echo "# would count the clock port's driving cell into every arc."; \
		sed '/^[[:space:]]*set_driving_cell/d' $<; } > $@
	@! grep -q "^[^#]*set_driving_cell" $@ || { rm $@; echo "$@ still sets a driving cell"; exit 1; }

$(FLOW_DIR)/stamps/views.sha: $(FLOW_DIR)/6_final.odb $(RCX_SPEFS) \
		$(patsubst %,$(FLOW_DIR)/views_model/%.sdc,$(VIEW_MODES)) $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/views.tcl FORCE
	$(content_stamp)

# The abstract and the models start with a line that names the tool that
# wrote them. It is replaced by a neutral one, so that the built and the
# committed copies agree.
VIEW_ORIGIN := Generated by make views from the routed layout 6_final.odb
define neutral_first_line
	@if head -n 1 $@ | grep -q "generated-by:"; then \
		sed -i '1s/generated-by: [^*]*[^* ]/$(VIEW_ORIGIN)/' $@; \
	else \
		sed -i '1i $(1) $(VIEW_ORIGIN)$(2)' $@; \
	fi
	@head -n 1 $@ | grep -q "$(VIEW_ORIGIN)" || { echo "$@ lacks its first line"; exit 1; }
endef

# Abstract and timing models
# Each model is written in a session of its own, with one corner loaded.
$(VIEWS_DIR)/seaboard_gmp.lef: export VIEW_STEP := abstract
$(VIEWS_DIR)/seaboard_gmp.lef: $(FLOW_DIR)/stamps/views.sha
	$(call run_layout,views,views_abstract)
	$(call neutral_first_line,#,)

$(FUNC_LIBS): export VIEW_SDC := $(FLOW_DIR)/views_model/seaboard_gmp.sdc
$(SHIFT_LIBS): export VIEW_SDC := $(FLOW_DIR)/views_model/seaboard_gmp_shift.sdc
$(FUNC_LIBS) $(SHIFT_LIBS): export VIEW_STEP := model
$(FUNC_LIBS) $(SHIFT_LIBS): export VIEW_LIBRARY = $*
$(FUNC_LIBS) $(SHIFT_LIBS): $(VIEWS_DIR)/%.lib: $(FLOW_DIR)/stamps/views.sha
	$(call run_layout,views,views_$*)
	$(call neutral_first_line,/*, */)

# Netlist and layout as they stand, and the kit's parasitics
$(VIEWS_DIR)/seaboard_gmp.%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEW_SPEFS): $(VIEWS_DIR)/seaboard_gmp_%.spef: $(FLOW_DIR)/views_rcx/%.spef
	@mkdir -p $(@D)
	cp $< $@

# The layout is handed off filled
$(VIEWS_DIR)/seaboard_gmp.gds: $(FLOW_DIR)/6_final_filled.gds
	@mkdir -p $(@D)
	cp $< $@

# Check of the abstract and the models
# The abstract is read with the kit's technology LEF, and each mode's models
# into one corner each. A top of one instance is timed against them with the
# budgets of the mode's delivered SDC.
$(VIEW_CHECKS): export VIEW_STEP := check
$(FLOW_DIR)/views_check/func.check: export VIEW_MODE := func
$(FLOW_DIR)/views_check/func.check: export VIEW_MODE_SDC := seaboard_gmp
$(FLOW_DIR)/views_check/func.check: export VIEW_LIBRARIES := $(FUNC_LIBRARIES)
$(FLOW_DIR)/views_check/func.check: export VIEW_CHECK_ABSTRACT := 1
$(FLOW_DIR)/views_check/func.check: $(VIEWS_DIR)/seaboard_gmp.lef $(FUNC_LIBS) $(FLOW_DIR)/views_sdc/seaboard_gmp.check
$(FLOW_DIR)/views_check/shift.check: export VIEW_MODE := shift
$(FLOW_DIR)/views_check/shift.check: export VIEW_MODE_SDC := seaboard_gmp_shift
$(FLOW_DIR)/views_check/shift.check: export VIEW_LIBRARIES := $(SHIFT_LIBRARIES)
$(FLOW_DIR)/views_check/shift.check: export VIEW_CHECK_ABSTRACT := 0
$(FLOW_DIR)/views_check/shift.check: $(SHIFT_LIBS) $(FLOW_DIR)/views_sdc/seaboard_gmp_shift.check
$(VIEW_CHECKS): $(FLOW_DIR)/views_check/%.check: $(VIEWS_DIR)/seaboard_gmp.v $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/views.tcl
	$(call run_layout,views,views_check_$*)
	@grep -h "^views:" $(FLOW_DIR)/logs/views_check_$*.log

$(FLOW_DIR)/views.check: $(VIEW_CHECKS)
	cat $^ > $@

# Slack summary of both modes
$(FLOW_DIR)/views_slack.txt: $(VIEW_CHECKS)
	cat $(patsubst %.check,%.slack,$^) > $@
	@cat $@

.PHONY: views views-commit
views: $(VIEW_FILES) $(VIEW_REFERENCES) $(FLOW_DIR)/views.check $(FLOW_DIR)/views_slack.txt views-sdc-bad

# Views kept in the repository
# The text views that a chip team takes are copied into views/, where
# sign-off compares them with the ones just built.
views-commit: $(VIEW_TEXT) $(FLOW_DIR)/views.check
	@mkdir -p views
	cp $(VIEW_TEXT) views/
