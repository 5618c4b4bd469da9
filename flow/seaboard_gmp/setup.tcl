# Seaboard-GMP layout settings

set design seaboard_gmp
set flow_root [file normalize [file join [file dirname [info script]] .. ..]]
source [file join $flow_root flow lib flow.tcl]
set_thread_count [flow_setting FLOW_THREADS 8]

# Files
set results [flow_setting FLOW_RESULTS [file join $flow_root build flow]]
set netlist [flow_setting FLOW_NETLIST [file join $results 1_synth.v]]
set sdc_file [flow_setting FLOW_SDC [file join $flow_root constraints seaboard_gmp.sdc]]

# Kit
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set tech_lef [file join $platform lef sg13g2_tech.lef]
set cell_lef [file join $platform lef sg13g2_stdcell.lef]
set macro_folders [list $platform [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram]]
set dwell_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set map_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set macro_masters [list $dwell_macro $map_macro]
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C}
set site CoreSite

# Layers
# Metal1 carries the rails and the cells' pins, so signals are routed from Metal2 up.
set signal_bottom_layer Metal2
set signal_top_layer Metal5
set strap_layer Metal5
set supply_pin_layer TopMetal1
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# Wire models
# Estimates take the platform's layer values unless a grade adds its own, and
# post-route timing extracts with the platform's rules.
set wire_rc_files {}
set extraction_rules [file join $platform rcx_patterns.rules]
set cut_resistances {}

# Floorplan
# A grade copies its pins from a released abstract instead of placing them
set pin_abstract ""
set aspect_ratio 3.0
set utilization 0.52
set core_margin 15.0
# Core frozen with the RTL. It was derived by floorplan.tcl from the frozen
# netlist at the utilization above, and later netlists keep it.
set frozen_core {3435.84 1122.66}
set macro_halo 10.0
set min_port_channel 80.0
# Neighbouring dwell banks keep a slot between them, which the halo closes to cells
set dwell_bank_gap 5.0

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.44
set strap_width 2.2
# A VDD and a VSS strap every twenty rows
set strap_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# Scan
set scan_chains 8
set scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set lockup_cell sg13g2_dllrq_1
set tie_cells {sg13g2_tielo sg13g2_tiehi}
set tie_high_cell sg13g2_tiehi
set tie_high_pin L_HI
set clock_gate_cells {sg13g2_slgcp_1}
set clock_gate_clock_pin CLK
set clock_gate_test_pin SCE
set scan_buffer_cell sg13g2_buf_4
# The kit's fanout limit
set scan_fanout 8
# About 0.1 pF of wire, a third of the kit's capacitance limit
set scan_repeater_pitch 600.0
# First stage of gmp_sync and gmp_reset_sync, by register name
set sync_first_stage {(^|[./])stage1([^A-Za-z0-9_]|_reg|$)}

# Placement
set place_density 0.60
# Depth of the strip that holds each SRAM bank's logic beside its macro, 0 for none
set bank_strip_depth 0
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# Clock trees
# The builder puts the root cell at the root of every tree, the branch behind
# each clock gate included.
set clock_root_cell sg13g2_buf_16
set clock_buffer_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_max_skew 0.10

# Hold repair
# The SRAM inputs need 0.85 to 1.05 ns of hold and get twice the general
# margin, as more hold uncertainty on the macros' clock pins while hold is
# repaired. It is taken off again before the reports, which show the
# constraints as written.
set hold_margin 0.05
set sram_hold_margin 0.10
set clock_hold_uncertainty 0.05

# Delay cell ahead of an SRAM clock pin that comes out early
set sram_delay_cell sg13g2_buf_1

# SRAM clocks
# balanced: each macro clock pin is delayed toward the mean of its flops.
# read_skew: read clock pins stay early and the flops that capture the read
# data are clocked sram_read_skew later; write-only clock pins stay balanced.
# early_tap: each macro clock is tapped higher in the tree, sram_early_tap
# ahead of the flops that launch into it, within sram_tap_tolerance.
set sram_clock_plan balanced
set sram_read_skew 0.0
set sram_skew_cell $sram_delay_cell
set sram_early_tap 0.0
set sram_tap_tolerance 0.0
set sram_tap_sweeps 1
set sram_tap_buffer ""

# A grade reads its own settings last
foreach file [flow_setting FLOW_SETTINGS ""] {
    source $file
}

# An early tap may land further ahead than behind unless the settings say so
if {![info exists sram_tap_early_tolerance]} {
    set sram_tap_early_tolerance $sram_tap_tolerance
}
