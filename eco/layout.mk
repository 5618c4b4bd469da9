# Layout of release 1.1, patched into the routed database of release 1.0
# The release's database is read, never rebuilt from here: its files are
# hashed into the stamp rather than named as prerequisites.

ECO_START := build/flow
ECO_START_FILES := $(addprefix $(ECO_START)/,6_final.odb 6_final.v 6_final.def 6_final.spef 3_place.scan)
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_CONES := python3 scripts/eco_cones.py

# Estimate
# Net change from the synthesis counts, and the cells that the patch must add
# from a functional comparison of the two synthesized netlists.
$(ECO_DIR)/estimate.txt: $(ECO_DIR)/flow/1_synth.v scripts/eco_cones.py
	@mkdir -p $(ECO_DIR)/logs
	$(ECO_CONES) $(ECO_START)/1_synth.v $(ECO_DIR)/flow/1_synth.v --liberty $(ECO_LIBERTY) \
		--counts $(ECO_START)/synth/counts.txt $(ECO_DIR)/flow/synth/counts.txt --summary $@ \
		> $(ECO_DIR)/logs/estimate.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/estimate.log; exit 1; }
	@cat $@

# Patch and layout stage
$(ECO_DIR)/stamps/layout.sha: $(ECO_DIR)/flow/1_synth.v scripts/eco_cones.py $(LAYOUT_COMMON) \
		$(LAYOUT_SCRIPTS)/eco_map_saturation.tcl FORCE
	@mkdir -p $(@D)
	@for file in $(ECO_START_FILES); do test -f $$file || { echo "$$file is missing: make fill first"; exit 1; }; done
	@sha256sum $(filter-out FORCE,$^) $(ECO_START_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/stamps/layout.sha
	@test -n "$(PNR)" || { echo "PNR, the place-and-route command, is not set by tools/tools.mk"; exit 1; }
	@mkdir -p $(ECO_DIR)/logs
	@rm -f $@
	$(ECO_CONES) $(ECO_START)/6_final.v $(ECO_DIR)/flow/1_synth.v --liberty $(ECO_LIBERTY) \
		--def $(ECO_START)/6_final.def --lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef --scan $(ECO_START)/3_place.scan \
		--patch $(ECO_DIR)/eco_patch.tcl --scan-output $(ECO_DIR)/6_final.scan --summary $(ECO_DIR)/6_final.cones \
		> $(ECO_DIR)/logs/6_final_cones.log 2>&1 || { tail -n 20 $(ECO_DIR)/logs/6_final_cones.log; exit 1; }
	@start=$$(date +%s); \
	FLOW_RESULTS=$(ECO_DIR) ECO_START=$(ECO_START) $(PNR) $(LAYOUT_SCRIPTS)/eco_map_saturation.tcl > $(ECO_DIR)/logs/6_final.log 2>&1 \
		|| { tail -n 30 $(ECO_DIR)/logs/6_final.log; exit 1; }; \
	echo "eco layout: $$(( $$(date +%s) - start )) s"
	@test -f $@ || { echo "the ECO stage wrote no $@"; exit 1; }
	@grep -h "^eco:\|^route:" $(ECO_DIR)/logs/6_final.log

$(ECO_DIR)/6_final.def $(ECO_DIR)/6_final.v $(ECO_DIR)/6_final.spef $(ECO_DIR)/6_final.scan $(ECO_DIR)/6_final.eco: $(ECO_DIR)/6_final.odb ;

# GDS and fill, with the release's arguments
$(ECO_DIR)/stamps/gds.sha: $(ECO_DIR)/6_final.def flow/gds.py FORCE
	$(content_stamp)

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/stamps/gds.sha
	@mkdir -p $(ECO_DIR)/logs
	@rm -f $@
	$(PYTHON_EXE) flow/gds.py $(ECO_DIR)/6_final.def $@ $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(GDS_LIBRARIES)) --map $(KIT_PLATFORM)/sg13g2.map \
		--allow-empty '$(GDS_EMPTY_CELLS)' > $(ECO_DIR)/logs/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/logs/6_final_gds.log; exit 1; }
	@grep -h "^gds:" $(ECO_DIR)/logs/6_final_gds.log

$(ECO_DIR)/stamps/fill.sha: $(ECO_DIR)/6_final.gds flow/fill.py FORCE
	$(content_stamp)

$(ECO_DIR)/6_final_filled.gds: $(ECO_DIR)/stamps/fill.sha
	@mkdir -p $(ECO_DIR)/logs
	@rm -f $@
	$(PYTHON_EXE) flow/fill.py $(ECO_DIR)/6_final.gds --output $@ $(addprefix --macro ,$(KIT_MACROS)) --threads 4 \
		> $(ECO_DIR)/logs/6_final_fill.log 2>&1 \
		|| { tail -n 20 $(ECO_DIR)/logs/6_final_fill.log; rm -f $@; exit 1; }
	@grep -h "^fill:" $(ECO_DIR)/logs/6_final_fill.log

.PHONY: eco-estimate eco-layout eco-gds eco-fill
eco-estimate: $(ECO_DIR)/estimate.txt
eco-layout: $(ECO_DIR)/6_final.odb
eco-gds: $(ECO_DIR)/6_final.gds
eco-fill: $(ECO_DIR)/6_final_filled.gds
