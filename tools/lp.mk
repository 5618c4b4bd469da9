# Equivalence of release 1.4 with its patched RTL, included by flow/low_power_checks.mk
# The release is synthesized afresh from its own copy, with a power weight, so
# its routed netlist is compared with a reference written from that copy, with
# the register hints of the release's own synthesis.

LP_EQCHECK := $(LP_DIR)/eqcheck

$(LP_EQCHECK)/reference.v: $(LP_SRC)/patched
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(LP_EQCHECK)/reference.findings -o $@ $(LP_RTL_FILES) > $(LP_EQCHECK)/reference.log 2>&1 \
		|| { tail -n 20 $(LP_EQCHECK)/reference.log; exit 1; }

$(LP_EQCHECK)/final.pass: $(LP_FINAL)/6_final.v $(LP_EQCHECK)/reference.v $(LP_FLOW)/1_synth.v tools/eqcheck_job.py
	@rm -f $@
	@test -d $(LP_FLOW)/synth/hints || { echo "$(LP_FLOW)/synth/hints is missing: make lp-synth first"; exit 1; }
	python3 tools/eqcheck_job.py $(LP_EQCHECK)/final --netlist $(LP_FINAL)/6_final.v \
		--reference $(LP_EQCHECK)/reference.v --hints $(LP_FLOW)/synth/hints --top $(DESIGN_TOP) \
		$(addprefix --lib ,$(SLOW_LIBS)) --clock proc_clk --clock hclk --hold scan_en=0 --remove-port scan_out \
		--wall $(EQCHECK_WALL_S) --threads $(EQCHECK_THREADS)
	cd $$(readlink -f $(LP_EQCHECK)/final) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" run.log | tail -n 1; \
		if [ $$status -ne 0 ]; then echo "eqcheck of $(LP_FINAL)/6_final.v ended with $$status (only 0 passes)"; exit 1; fi
	@touch $@

.PHONY: lp-equivalence
lp-equivalence: $(LP_EQCHECK)/final.pass
