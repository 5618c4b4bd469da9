# Tool commands, synthesis and equivalence rules, included by the top Makefile

FLOW_DIR ?= build/flow
DESIGN_TOP := seaboard_gmp
RTL_FILES := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'),$(sort $(wildcard rtl/*.v)))
SYNTH_SDC ?= constraints/seaboard_gmp.sdc
# The bound of hresetn into proc_clk, which synthesis gives every hclk to proc_clk crossing
SYNTH_HRESETN_BOUND ?= 18.695

# Place and route, called by the layout rules of the top Makefile
PNR := laypnr -no_splash -exit

SYNTH_THREADS := 4
# Weight of power against area in synthesis, empty for none
SYNTH_POWER_WEIGHT ?=
EQCHECK_THREADS := 4
EQCHECK_WALL_S := 1200

KIT_REF := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SLOW_LIBS := $(KIT_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
	$(KIT_REF)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# Content stamps
# A stamp is rewritten only when the digest of its inputs changes, so a fresh
# checkout with new file dates does not rebuild what it already has.
define content_stamp
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Settings that reach synthesis by the environment, kept in a file so that
# the stamp sees a change of value
$(FLOW_DIR)/stamps/synth.vars: FORCE
	@mkdir -p $(@D)
	@echo "SYNTH_POWER_WEIGHT=$(SYNTH_POWER_WEIGHT) SYNTH_HRESETN_BOUND=$(SYNTH_HRESETN_BOUND)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FLOW_DIR)/stamps/synth.sha: $(RTL_FILES) $(SYNTH_SDC) tools/synth.tcl tools/synth_finish.py $(FLOW_DIR)/stamps/synth.vars FORCE
	$(content_stamp)

$(FLOW_DIR)/stamps/reference.sha: $(RTL_FILES) FORCE
	$(content_stamp)

FORCE:
.PHONY: FORCE

# Synthesis
.PHONY: synth
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(FLOW_DIR)/stamps/synth.sha
	@mkdir -p $(FLOW_DIR)/logs
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_POWER_WEIGHT=$(SYNTH_POWER_WEIGHT) SYNTH_SDC=$(SYNTH_SDC) SYNTH_HRESETN_BOUND=$(SYNTH_HRESETN_BOUND) gatesyn tools/synth.tcl $(FLOW_DIR) $(RTL_FILES) > $(FLOW_DIR)/logs/1_synth.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/logs/1_synth.log; exit 1; }
	@grep -E "FLOW-040|^worst slack|^total negative" $(FLOW_DIR)/logs/1_synth.log
	python3 tools/synth_finish.py $(FLOW_DIR)/synth/netlist.v $@ --counts $(FLOW_DIR)/synth/counts.txt

# Equivalence with the RTL
# The reference leaves out scan_out, which only the layout drives, and the
# check holds scan_en at 0, where the scan flops and clock gates act as in
# functional mode.
EQCHECK_JOB = python3 tools/eqcheck_job.py $(FLOW_DIR)/eqcheck/$(1) --netlist $(2) \
	--reference $(FLOW_DIR)/eqcheck/reference.v --hints $(FLOW_DIR)/synth/hints --top $(DESIGN_TOP) \
	$(addprefix --lib ,$(SLOW_LIBS)) --clock proc_clk --clock hclk --hold scan_en=0 --remove-port scan_out \
	--wall $(EQCHECK_WALL_S) --threads $(EQCHECK_THREADS)

define run_eqcheck
	@rm -f $@
	$(call EQCHECK_JOB,$(1),$(2))
	cd $$(readlink -f $(FLOW_DIR)/eqcheck/$(1)) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" run.log | tail -n 1; \
		if [ $$status -ne 0 ]; then echo "eqcheck of $(2) ended with $$status (only 0 passes)"; exit 1; fi
	@touch $@
endef

$(FLOW_DIR)/eqcheck/reference.v: $(FLOW_DIR)/stamps/reference.sha
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(FLOW_DIR)/eqcheck/reference.findings -o $@ $(RTL_FILES) > $(FLOW_DIR)/eqcheck/reference.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/eqcheck/reference.log; exit 1; }

$(FLOW_DIR)/eqcheck/synth.pass: $(FLOW_DIR)/1_synth.v $(FLOW_DIR)/eqcheck/reference.v tools/eqcheck_job.py
	$(call run_eqcheck,synth,$(FLOW_DIR)/1_synth.v)

$(FLOW_DIR)/eqcheck/place.pass: $(FLOW_DIR)/3_place.v $(FLOW_DIR)/eqcheck/reference.v tools/eqcheck_job.py
	$(call run_eqcheck,place,$(FLOW_DIR)/3_place.v)

# The routed netlist adds the tree, hold, port and ECO buffers to the placed one
$(FLOW_DIR)/eqcheck/final.pass: $(FLOW_DIR)/6_final.v $(FLOW_DIR)/eqcheck/reference.v tools/eqcheck_job.py
	$(call run_eqcheck,final,$(FLOW_DIR)/6_final.v)

.PHONY: eqcheck eqcheck-synth eqcheck-final equivalence equivalence-final
eqcheck: $(FLOW_DIR)/eqcheck/place.pass
eqcheck-final: $(FLOW_DIR)/eqcheck/final.pass

# The top Makefile names the step by what it does
equivalence: eqcheck
equivalence-final: eqcheck-final
eqcheck-synth: $(FLOW_DIR)/eqcheck/synth.pass
