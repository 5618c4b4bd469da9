# Equivalence of release 1.2's netlist with release 1.1's patched RTL, included by eco/spares.mk
# The reference and register hints are release 1.1's (tools/eco.mk).

SPARE_EQCHECK := $(SPARE_DIR)/eqcheck

$(SPARE_EQCHECK)/final.pass: $(SPARE_DIR)/6_final.v $(ECO_EQCHECK)/reference.v $(ECO_DIR)/flow/1_synth.v tools/eqcheck_job.py
	@rm -f $@
	python3 tools/eqcheck_job.py $(SPARE_EQCHECK)/final --netlist $(SPARE_DIR)/6_final.v \
		--reference $(ECO_EQCHECK)/reference.v --hints $(ECO_DIR)/flow/synth/hints --top $(DESIGN_TOP) \
		$(addprefix --lib ,$(SLOW_LIBS)) --clock proc_clk --clock hclk --hold scan_en=0 --remove-port scan_out \
		--wall $(EQCHECK_WALL_S) --threads $(EQCHECK_THREADS)
	cd $$(readlink -f $(SPARE_EQCHECK)/final) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" run.log | tail -n 1; \
		if [ $$status -ne 0 ]; then echo "eqcheck of $(SPARE_DIR)/6_final.v ended with $$status (only 0 passes)"; exit 1; fi
	@touch $@

.PHONY: spare-equivalence
spare-equivalence: $(SPARE_EQCHECK)/final.pass
