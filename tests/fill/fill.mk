# Slack that the metal fill's coupling takes from a routed layout, included by the top Makefile

FILL_LAYOUT ?= build/eco
FILL_DIR ?= build/fillcoupling/$(notdir $(FILL_LAYOUT))
FILL_BOUND_DIR ?= build/fillcoupling
FILL_PATHS ?= 50
FILL_THREADS ?= 4
# Sign-off writes its slow and fast parasitics with capacitance units of
# 1.12 and 0.88 pF, and the timing here takes the same factors
FILL_CAP_SCALE ?= slow=1.12 fast=0.88
PYTHON_EXE ?= python3

FILL_SETTINGS = FILL_LAYOUT=$(FILL_LAYOUT) FILL_BOUND=$(FILL_BOUND_DIR)/bound.txt FILL_PATHS=$(FILL_PATHS) \
	FILL_CAP_SCALE="$(FILL_CAP_SCALE)" FLOW_THREADS=$(FILL_THREADS)
fill_figures = grep -h "^fill: \|^PASS \|^FAIL \|^[0-9]* passed, [0-9]* failed$$" $(1) || tail -n 20 $(1)

.PHONY: fill-bound fill-coupling fill-coupling-bad

# Extra capacitance per um of wire that fill can add, from test structures
fill-bound:
	@test -n "$(PNR)" || { echo "PNR, the place-and-route command, is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(FILL_BOUND_DIR)
	@FILL_DIR=$(FILL_BOUND_DIR) FLOW_THREADS=$(FILL_THREADS) $(PNR) tests/fill/fill_bound.tcl > $(FILL_BOUND_DIR)/bound.log 2>&1 \
		|| { tail -n 20 $(FILL_BOUND_DIR)/bound.log; exit 1; }
	@grep -v "^#" $(FILL_BOUND_DIR)/bound.txt

# The layout is taken as it stands, with no rebuild
fill-coupling: fill-bound
	@for file in 6_final.odb 6_final.spef 6_final_filled.gds; do \
		test -f $(FILL_LAYOUT)/$$file || { echo "$(FILL_LAYOUT)/$$file is missing"; exit 1; }; \
	done
	@mkdir -p $(FILL_DIR)
	@start=$$(date +%s); \
	$(PYTHON_EXE) tests/fill/fill_shapes.py $(FILL_LAYOUT)/6_final_filled.gds --output $(FILL_DIR)/fill_shapes.txt \
		> $(FILL_DIR)/shapes.log 2>&1 || { tail -n 20 $(FILL_DIR)/shapes.log; exit 1; }; \
	cat $(FILL_DIR)/shapes.log; \
	$(FILL_SETTINGS) FILL_DIR=$(FILL_DIR) $(PNR) tests/fill/fill_extract.tcl > $(FILL_DIR)/extract.log 2>&1 \
		|| { tail -n 20 $(FILL_DIR)/extract.log; exit 1; }; \
	grep -h "^fill: " $(FILL_DIR)/extract.log; \
	$(FILL_SETTINGS) FILL_DIR=$(FILL_DIR) $(PNR) tests/fill/fill_timing.tcl > $(FILL_DIR)/timing.log 2>&1; status=$$?; \
	$(call fill_figures,$(FILL_DIR)/timing.log); \
	echo "fill coupling: $$(( $$(date +%s) - start )) s, tables in $(FILL_DIR)"; \
	test $$status -eq 0 && grep -q "^[0-9]* passed, 0 failed$$" $(FILL_DIR)/timing.log

# The extraction with fill, its capacitance unit made ten times as large,
# must fail the check on slack rather than on anything else. It reuses the
# extractions of the last fill-coupling run.
fill-coupling-bad:
	@for file in 6_final_plain.spef 6_final_fill.spef; do \
		test -f $(FILL_DIR)/$$file || { echo "$(FILL_DIR)/$$file is missing; make fill-coupling first"; exit 1; }; \
	done
	@mkdir -p $(FILL_DIR)/bad
	@sed '0,/^\*C_UNIT/s/^\*C_UNIT [0-9.]*/*C_UNIT 10/' $(FILL_DIR)/6_final_fill.spef > $(FILL_DIR)/bad/6_final_fill.spef
	@grep -q "^\*C_UNIT 10 " $(FILL_DIR)/bad/6_final_fill.spef || { echo "no capacitance unit to change"; exit 1; }
	@if $(FILL_SETTINGS) FILL_DIR=$(FILL_DIR)/bad FILL_SPEF_BEFORE=$(FILL_DIR)/6_final_plain.spef \
		FILL_SPEF_FILL=$(FILL_DIR)/bad/6_final_fill.spef $(PNR) tests/fill/fill_timing.tcl > $(FILL_DIR)/bad/timing.log 2>&1; then \
		$(call fill_figures,$(FILL_DIR)/bad/timing.log); echo "the check passed with ten times the capacitance"; exit 1; fi
	@if grep "flow stopped\|^Error" $(FILL_DIR)/bad/timing.log; then echo "the check failed, but not on slack"; exit 1; fi
	@grep -q "^FAIL \(setup\|hold\)" $(FILL_DIR)/bad/timing.log \
		|| { tail -n 20 $(FILL_DIR)/bad/timing.log; echo "the check failed, but not on slack"; exit 1; }
	@echo "the check failed as expected:"
	@grep "^FAIL \|passed, " $(FILL_DIR)/bad/timing.log
