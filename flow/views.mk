# Hand-off views, included by the top Makefile after the layout rules, whose
# stamps and stage runner these share

VIEWS_DIR := $(FLOW_DIR)/views
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_SDC := $(FLOW_DIR)/views_model.sdc
VIEW_FILES := $(addprefix $(VIEWS_DIR)/seaboard_gmp,.lef .v .spef .gds .sdc _shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/seaboard_gmp_$(corner).lib)
export FLOW_VIEWS := $(VIEWS_DIR)

$(FLOW_DIR)/6_final.spef: $(FLOW_DIR)/6_final.odb ;

# Constraints for the timing models
# The timing model counts the clock port's driving cell into every arc, and
# the top drives the ports with cells of its own, so the models are written
# from a copy of the functional constraints without set_driving_cell.
$(VIEW_SDC): constraints/seaboard_gmp.sdc
	@mkdir -p $(@D)
	@{ echo "# Copy of $< for the timing models, without set_driving_cell: the models"; \
		echo "# would count the clock port's driving cell into every arc."; \
		sed '/^[[:space:]]*set_driving_cell/d' $<; } > $@
	@! grep -q "^[^#]*set_driving_cell" $@ || { rm $@; echo "$@ still sets a driving cell"; exit 1; }

$(FLOW_DIR)/stamps/views.sha: $(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef $(VIEW_SDC) \
		$(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/views.tcl FORCE
	$(content_stamp)

# Abstract and timing models
# Each model is written in a session of its own, with one corner loaded.
$(VIEWS_DIR)/seaboard_gmp.lef: export VIEW_STEP := abstract
$(VIEWS_DIR)/seaboard_gmp.lef: $(FLOW_DIR)/stamps/views.sha
	$(call run_layout,views,views_abstract)

$(VIEWS_DIR)/seaboard_gmp_%.lib: export VIEW_STEP := model
$(VIEWS_DIR)/seaboard_gmp_%.lib: export VIEW_CORNER = $*
$(VIEWS_DIR)/seaboard_gmp_%.lib: export VIEW_SDC := $(VIEW_SDC)
$(VIEWS_DIR)/seaboard_gmp_%.lib: $(FLOW_DIR)/stamps/views.sha
	$(call run_layout,views,views_$*)

# Netlist, parasitics, layout and constraints as they stand
$(VIEWS_DIR)/seaboard_gmp.%: $(FLOW_DIR)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

# Check
# OpenROAD reads the abstract with the kit's technology LEF and the models
# into one corner each, and times a top of one instance against them.
$(FLOW_DIR)/views.check: export VIEW_STEP := check
$(FLOW_DIR)/views.check: export VIEW_CORNERS := $(VIEW_CORNERS)
$(FLOW_DIR)/views.check: $(VIEW_FILES) $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/views.tcl
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $@
	@openroad -no_splash -exit $(LAYOUT_SCRIPTS)/views.tcl > $(FLOW_DIR)/logs/views_check.log 2>&1 \
		|| { tail -n 30 $(FLOW_DIR)/logs/views_check.log; exit 1; }
	@grep -h "^views:" $(FLOW_DIR)/logs/views_check.log
	@test -f $@ || { echo "the check of the views wrote no $@"; exit 1; }

.PHONY: views
views: $(VIEW_FILES) $(FLOW_DIR)/views.check
