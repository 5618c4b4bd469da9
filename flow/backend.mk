# Clock trees, routing, final views and GDS, included by the top Makefile
# after the layout rules, whose stamps and stage runner these share

$(FLOW_DIR)/stamps/cts.sha: $(FLOW_DIR)/3_place.odb $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/clock.tcl FORCE
	$(content_stamp)

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/stamps/cts.sha
	$(call run_layout,clock,4_cts)
	@grep -h "^clock:\|^timing:" $(FLOW_DIR)/logs/4_cts.log

$(FLOW_DIR)/4_cts.def $(FLOW_DIR)/4_cts.v $(FLOW_DIR)/4_cts.clock $(FLOW_DIR)/4_cts.timing: $(FLOW_DIR)/4_cts.odb ;

# Routing
$(FLOW_DIR)/stamps/route.sha: $(FLOW_DIR)/4_cts.odb $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/route.tcl FORCE
	$(content_stamp)

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/stamps/route.sha
	$(call run_layout,route,5_route)
	@grep -h "^global route:\|^route:" $(FLOW_DIR)/logs/5_route.log

$(FLOW_DIR)/5_route.def $(FLOW_DIR)/5_route.v: $(FLOW_DIR)/5_route.odb ;

# Post-route fixes, fill and the final views
$(FLOW_DIR)/stamps/eco.sha: $(FLOW_DIR)/5_route.odb $(LAYOUT_COMMON) $(LAYOUT_SCRIPTS)/eco.tcl FORCE
	$(content_stamp)

$(FLOW_DIR)/6_final.odb: $(FLOW_DIR)/stamps/eco.sha
	$(call run_layout,eco,6_final)
	@grep -h "^eco:\|^route:\|^timing:" $(FLOW_DIR)/logs/6_final.log

$(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v $(FLOW_DIR)/6_final.timing $(FLOW_DIR)/6_final.eco: $(FLOW_DIR)/6_final.odb ;

# GDS
# The kit's LEF and GDS views, each taken from the first folder that has it,
# in the order that the layout scripts read them.
PYTHON_EXE ?= python3
KIT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_SRAM := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
kit_view = $(firstword $(wildcard $(KIT_PLATFORM)/$(2)/$(1).$(2) $(KIT_SRAM)/$(2)/$(1).$(2)))
MACRO_LEFS := $(foreach macro,$(KIT_MACROS),$(call kit_view,$(macro),lef))
MACRO_GDS := $(foreach macro,$(KIT_MACROS),$(call kit_view,$(macro),gds))
GDS_LEFS := $(KIT_PLATFORM)/lef/sg13g2_tech.lef $(KIT_PLATFORM)/lef/sg13g2_stdcell.lef $(MACRO_LEFS)
GDS_LIBRARIES := $(KIT_PLATFORM)/gds/sg13g2_stdcell.gds $(MACRO_GDS)
# The SRAM layouts place empty corner, edge and tap cells of their bit-cell kit.
GDS_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(FLOW_DIR)/stamps/gds.sha: $(FLOW_DIR)/6_final.def flow/gds.py FORCE
	$(content_stamp)

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/stamps/gds.sha
	@test $(words $(MACRO_LEFS) $(MACRO_GDS)) -eq $(words $(KIT_MACROS) $(KIT_MACROS)) \
		|| { echo "a LEF or GDS view of the SRAMs is missing"; exit 1; }
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $@
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/gds.py $(FLOW_DIR)/6_final.def $@ $(addprefix --lef ,$(GDS_LEFS)) \
		$(addprefix --gds ,$(GDS_LIBRARIES)) --map $(KIT_PLATFORM)/sg13g2.map \
		--allow-empty '$(GDS_EMPTY_CELLS)' > $(FLOW_DIR)/logs/6_final_gds.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/logs/6_final_gds.log; exit 1; }; \
	echo "6_final_gds: $$(( $$(date +%s) - start )) s"
	@grep -h "^gds:" $(FLOW_DIR)/logs/6_final_gds.log

# Fill
# Activ and metal fill are added to the merged GDS alone, and sign-off reads
# the filled copy.
$(FLOW_DIR)/stamps/fill.sha: $(FLOW_DIR)/6_final.gds flow/fill.py FORCE
	$(content_stamp)

$(FLOW_DIR)/6_final_filled.gds: $(FLOW_DIR)/stamps/fill.sha
	@mkdir -p $(FLOW_DIR)/logs
	@rm -f $@
	@start=$$(date +%s); \
	$(PYTHON_EXE) flow/fill.py $(FLOW_DIR)/6_final.gds --output $@ $(addprefix --macro ,$(KIT_MACROS)) --threads 4 \
		> $(FLOW_DIR)/logs/6_final_fill.log 2>&1 \
		|| { tail -n 20 $(FLOW_DIR)/logs/6_final_fill.log; rm -f $@; exit 1; }; \
	echo "6_final_fill: $$(( $$(date +%s) - start )) s"
	@grep -h "^fill:" $(FLOW_DIR)/logs/6_final_fill.log

# The density check must refuse the GDS before fill
fill-bad: $(FLOW_DIR)/6_final.gds
	@if $(PYTHON_EXE) flow/fill.py $< $(addprefix --macro ,$(KIT_MACROS)) > $(FLOW_DIR)/fill_bad.txt 2>&1; then \
		cat $(FLOW_DIR)/fill_bad.txt; echo "the GDS without fill met the density targets"; exit 1; fi
	@echo "the GDS without fill missed the density targets as expected:"
	@tail -n 1 $(FLOW_DIR)/fill_bad.txt

.PHONY: cts route eco final gds fill fill-bad
cts: $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
eco final: $(FLOW_DIR)/6_final.odb
gds: $(FLOW_DIR)/6_final.gds
fill: $(FLOW_DIR)/6_final_filled.gds
