# Equivalence of the release 1.3 ECO with its patched RTL, included by eco/drain_busy_layout.mk
# The ECO's netlist is release 1.2's with spare cells rewired, so it is
# compared with a reference written from release 1.3's patched copy, with the
# register hints of that copy's synthesis.

ECO13_EQCHECK := $(ECO13_DIR)/eqcheck

$(ECO13_EQCHECK)/reference.v: $(ECO13_SRC)/patched
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(ECO13_EQCHECK)/reference.findings -o $@ $(ECO13_RTL_FILES) > $(ECO13_EQCHECK)/reference.log 2>&1 \
		|| { tail -n 20 $(ECO13_EQCHECK)/reference.log; exit 1; }

$(ECO13_EQCHECK)/final.pass: $(ECO13_DIR)/6_final.v $(ECO13_EQCHECK)/reference.v $(ECO13_DIR)/flow/1_synth.v tools/eqcheck_job.py
	@rm -f $@
	python3 tools/eqcheck_job.py $(ECO13_EQCHECK)/final --netlist $(ECO13_DIR)/6_final.v \
		--reference $(ECO13_EQCHECK)/reference.v --hints $(ECO13_DIR)/flow/synth/hints --top $(DESIGN_TOP) \
		$(addprefix --lib ,$(SLOW_LIBS)) --clock proc_clk --clock hclk --hold scan_en=0 --remove-port scan_out \
		--wall $(EQCHECK_WALL_S) --threads $(EQCHECK_THREADS)
	cd $$(readlink -f $(ECO13_EQCHECK)/final) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" run.log | tail -n 1; \
		if [ $$status -ne 0 ]; then echo "eqcheck of $(ECO13_DIR)/6_final.v ended with $$status (only 0 passes)"; exit 1; fi
	@touch $@

.PHONY: eco13-equivalence
eco13-equivalence: $(ECO13_EQCHECK)/final.pass
