# Equivalence of the 130 MHz grade with release 1.3's patched RTL, included by flow/grade_130_checks.mk
# The grade is synthesized afresh from that copy, so its routed netlist is
# compared with a reference written from the copy, with the register hints of
# the grade's own synthesis.

G130_EQCHECK := $(G130_DIR)/eqcheck

$(G130_EQCHECK)/reference.v: $(ECO13_SRC)/patched
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(G130_EQCHECK)/reference.findings -o $@ $(ECO13_RTL_FILES) > $(G130_EQCHECK)/reference.log 2>&1 \
		|| { tail -n 20 $(G130_EQCHECK)/reference.log; exit 1; }

$(G130_EQCHECK)/final.pass: $(G130_FINAL)/6_final.v $(G130_EQCHECK)/reference.v $(G130_FLOW)/1_synth.v tools/eqcheck_job.py
	@rm -f $@
	@test -d $(G130_FLOW)/synth/hints || { echo "$(G130_FLOW)/synth/hints is missing: make g130-synth first"; exit 1; }
	python3 tools/eqcheck_job.py $(G130_EQCHECK)/final --netlist $(G130_FINAL)/6_final.v \
		--reference $(G130_EQCHECK)/reference.v --hints $(G130_FLOW)/synth/hints --top $(DESIGN_TOP) \
		$(addprefix --lib ,$(SLOW_LIBS)) --clock proc_clk --clock hclk --hold scan_en=0 --remove-port scan_out \
		--wall $(EQCHECK_WALL_S) --threads $(EQCHECK_THREADS)
	cd $$(readlink -f $(G130_EQCHECK)/final) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" run.log | tail -n 1; \
		if [ $$status -ne 0 ]; then echo "eqcheck of $(G130_FINAL)/6_final.v ended with $$status (only 0 passes)"; exit 1; fi
	@touch $@

.PHONY: g130-equivalence
g130-equivalence: $(G130_EQCHECK)/final.pass
