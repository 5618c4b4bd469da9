# Equivalence of the release 1.1 ECO with its patched RTL, included by eco/eco.mk
# The ECO's netlist is release 1.0's routed netlist with the patch's cones, so
# it is compared with a reference written from the patched copy, with the
# register hints of the patched synthesis.

ECO_EQCHECK := $(ECO_DIR)/eqcheck

$(ECO_EQCHECK)/reference.v: $(ECO_SRC)/patched
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(ECO_EQCHECK)/reference.findings -o $@ $(ECO_RTL_FILES) > $(ECO_EQCHECK)/reference.log 2>&1 \
		|| { tail -n 20 $(ECO_EQCHECK)/reference.log; exit 1; }

$(ECO_EQCHECK)/final.pass: $(ECO_DIR)/6_final.v $(ECO_EQCHECK)/reference.v $(ECO_DIR)/flow/1_synth.v tools/eqcheck_job.py
	@rm -f $@
	python3 tools/eqcheck_job.py $(ECO_EQCHECK)/final --netlist $(ECO_DIR)/6_final.v \
		--reference $(ECO_EQCHECK)/reference.v --hints $(ECO_DIR)/flow/synth/hints --top $(DESIGN_TOP) \
		$(addprefix --lib ,$(SLOW_LIBS)) --clock proc_clk --clock hclk --hold scan_en=0 --remove-port scan_out \
		--wall $(EQCHECK_WALL_S) --threads $(EQCHECK_THREADS)
	cd $$(readlink -f $(ECO_EQCHECK)/final) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" run.log | tail -n 1; \
		if [ $$status -ne 0 ]; then echo "eqcheck of $(ECO_DIR)/6_final.v ended with $$status (only 0 passes)"; exit 1; fi
	@touch $@

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQCHECK)/final.pass
