# Equivalence of release 1.6 with its patched RTL, included by flow/release_1v6_checks.mk
# The release is synthesized afresh from its own copy, with a power weight, so
# its netlists are compared with a reference written from that copy, with the
# register hints of the release's own synthesis.

R16_EQCHECK := $(R16_DIR)/eqcheck

$(R16_EQCHECK)/reference.v: $(R16_SRC)/patched
	@mkdir -p $(@D)
	gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		--findings $(R16_EQCHECK)/reference.findings -o $@ $(R16_RTL_FILES) > $(R16_EQCHECK)/reference.log 2>&1 \
		|| { tail -n 20 $(R16_EQCHECK)/reference.log; exit 1; }

# $(call r16_eqcheck,NAME,NETLIST) proves NETLIST in its own folder under $(R16_EQCHECK)
define r16_eqcheck
	@rm -f $@
	@test -d $(R16_FLOW)/synth/hints || { echo "$(R16_FLOW)/synth/hints is missing: make r16-synth first"; exit 1; }
	python3 tools/eqcheck_job.py $(R16_EQCHECK)/$(1) --netlist $(2) \
		--reference $(R16_EQCHECK)/reference.v --hints $(R16_FLOW)/synth/hints --top $(DESIGN_TOP) \
		$(addprefix --lib ,$(SLOW_LIBS)) --clock proc_clk --clock hclk --hold scan_en=0 --remove-port scan_out \
		--wall $(EQCHECK_WALL_S) --threads $(EQCHECK_THREADS)
	cd $$(readlink -f $(R16_EQCHECK)/$(1)) && eqcheck --config job.yaml > run.log 2>&1; \
		status=$$?; grep -h "Verdict" run.log | tail -n 1; \
		if [ $$status -ne 0 ]; then echo "eqcheck of $(2) ended with $$status (only 0 passes)"; exit 1; fi
	@touch $@
endef

# Placed netlist, for continuous integration
$(R16_EQCHECK)/place.pass: $(R16_FLOW)/3_place.v $(R16_EQCHECK)/reference.v $(R16_FLOW)/1_synth.v tools/eqcheck_job.py
	$(call r16_eqcheck,place,$(R16_FLOW)/3_place.v)

# Routed netlist with the spare clusters
$(R16_EQCHECK)/final.pass: $(R16_FINAL)/6_final.v $(R16_EQCHECK)/reference.v $(R16_FLOW)/1_synth.v tools/eqcheck_job.py
	$(call r16_eqcheck,final,$(R16_FINAL)/6_final.v)

.PHONY: r16-equivalence r16-placed-equivalence
r16-equivalence: $(R16_EQCHECK)/final.pass
r16-placed-equivalence: $(R16_EQCHECK)/place.pass

# The release's new bench run on release 1.5's copy
# It must fail there with tiles that differ from the model. A run that ends
# with no verdict, or with another failure, fails this step.
R16_ORDER_1V5 := $(R16_DIR)/flush_order_1v5

.PHONY: r16-flush-order-1v5
r16-flush-order-1v5: $(R15_SRC)/patched
	@mkdir -p $(R16_ORDER_1V5)
	@sed -e 's#\$$PDK_ROOT#$(PDK_ROOT)#; s#^rtl/#$(R15_SRC)/rtl/#; s#^tb/#$(R15_SRC)/tb/#' $(R15_SRC)/tb/files.f \
		> $(R16_ORDER_1V5)/files.f
	@for name in actions configs dwells gaps meta play saturated segments stim tiles; do \
		test -f tests/cases/queue_flush_order_$$name.hex || { echo "tests/cases/queue_flush_order_$$name.hex is missing: make r16-cases"; exit 1; }; done
	@$(call SIMULATE,seaboard_gmp_tb,-f $(R16_ORDER_1V5)/files.f +test=queue_flush_order +period_ns=$(R16_PERIOD_NS)) \
		> $(R16_ORDER_1V5)/run.log 2>&1; status=$$?; \
	verdict=$$(grep -m 1 "^BENCH" $(R16_ORDER_1V5)/run.log); \
	if [ $$status -ne 0 ] || [ -z "$$verdict" ]; then tail -n 20 $(R16_ORDER_1V5)/run.log; \
		echo "the run on release 1.5's copy ended with status $$status and no verdict"; exit 1; fi; \
	echo "$$verdict"; \
	case "$$verdict" in \
		"BENCH FAIL test=queue_flush_order "*"differ from the model"*) echo "the run failed on release 1.5's copy, as it must";; \
		*) echo "the run must fail on release 1.5's copy with tiles that differ from the model"; exit 1;; \
	esac
