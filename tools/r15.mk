# Equivalence of release 1.5 with its patched RTL, included by flow/release_1v5_checks.mk
# The release is synthesized afresh from its own copy, with a power weight, so
# its netlists are compared with a reference written from that copy, with the
# register hints of the release's own synthesis.

R15_EQCHECK := $(R15_DIR)/eqcheck

$(R15_EQCHECK)/reference.v: $(R15_SRC)/patched
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(R15_EQCHECK)/reference.findings -o $@ $(R15_RTL_FILES) > $(R15_EQCHECK)/reference.log 2>&1 \
		|| { tail -n 20 $(R15_EQCHECK)/reference.log; exit 1; }

# $(call r15_eqcheck,NAME,NETLIST) proves NETLIST in its own folder under $(R15_EQCHECK)
define r15_eqcheck
	@rm -f $@
	@test -d $(R15_FLOW)/synth/hints || { echo "$(R15_FLOW)/synth/hints is missing: make r15-synth first"; exit 1; }
	python3 tools/eqcheck_job.py $(R15_EQCHECK)/$(1) --netlist $(2) \
		--reference $(R15_EQCHECK)/reference.v --hints $(R15_FLOW)/synth/hints --top $(DESIGN_TOP) \
		$(addprefix --lib ,$(SLOW_LIBS)) --clock proc_clk --clock hclk --hold scan_en=0 --remove-port scan_out \
		--wall $(EQCHECK_WALL_S) --threads $(EQCHECK_THREADS)
	cd $$(readlink -f $(R15_EQCHECK)/$(1)) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" run.log | tail -n 1; \
		if [ $$status -ne 0 ]; then echo "eqcheck of $(2) ended with $$status (only 0 passes)"; exit 1; fi
	@touch $@
endef

# Placed netlist, for continuous integration
$(R15_EQCHECK)/place.pass: $(R15_FLOW)/3_place.v $(R15_EQCHECK)/reference.v $(R15_FLOW)/1_synth.v tools/eqcheck_job.py
	$(call r15_eqcheck,place,$(R15_FLOW)/3_place.v)

# Routed netlist with the spare clusters
$(R15_EQCHECK)/final.pass: $(R15_FINAL)/6_final.v $(R15_EQCHECK)/reference.v $(R15_FLOW)/1_synth.v tools/eqcheck_job.py
	$(call r15_eqcheck,final,$(R15_FINAL)/6_final.v)

.PHONY: r15-equivalence r15-placed-equivalence
r15-equivalence: $(R15_EQCHECK)/final.pass
r15-placed-equivalence: $(R15_EQCHECK)/place.pass
