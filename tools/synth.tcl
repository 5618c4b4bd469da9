# Synthesis of seaboard_gmp: gatesyn tools/synth.tcl OUT_DIR RTL_FILES..

set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set work $out_dir/synth
file mkdir $work

# Libraries at the slow corner
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef

# Scan flops come in at layout, and the platform bars the rest
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# Registers pair by name with the RTL, as sign-off compares them one by one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {proc_rst_n hresetn}

# Fine-grained clock gates from the register enables
# The held copy of the committed set takes its D from hclk flops, so it keeps
# its enable multiplexer: behind a gate it would read as a synchronizer's
# first stage, and the crossing check would lose its qualifier.
set_clock_gating -cells sg13g2_slgcp_1 -max_bits 8 -except {u_cdc.copy_hold}

# Design
set parameters {}
if {[info exists ::env(DOPPLER_BINS)] && $::env(DOPPLER_BINS) ne ""} {
    lappend parameters -parameter DOPPLER_BINS=$::env(DOPPLER_BINS)
}
read_rtl -top seaboard_gmp {*}$parameters $sources

# Constraints as the flow reads them, with the scan pins free
set ::env(TEST_PINS_FREE) 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Synthesis-only timing
# gatesyn keeps the enable multiplexer of every register whose clear an untimed
# input can release. In test mode proc_rst_n reaches every clear, so synthesis
# times it against proc_clk where the SDC only bounds it.
unset_path_exceptions -from [get_ports proc_rst_n]
set_input_delay -clock proc_clk 3.1 [get_ports proc_rst_n]
# The layout estimate bounds hresetn's test-mode path into proc_clk by the
# crossing limit, so the crossings take the longer bound of that port here.
set_max_delay -ignore_clock_latency $::env(SYNTH_HRESETN_BOUND) -from [get_clocks hclk] -to [get_clocks proc_clk]

# A power weight prices switching and leakage against area, and lets
# synthesis put more registers behind one gate, with a tree for layout to build
set synthesis_options {}
if {[info exists ::env(SYNTH_POWER_WEIGHT)] && $::env(SYNTH_POWER_WEIGHT) ne ""} {
    lappend synthesis_options -power $::env(SYNTH_POWER_WEIGHT)
}
synthesize -stages $work/hints {*}$synthesis_options
write_hints $work/hints

# Reports
report_results
report_results > $work/results.txt
report_cell_usage > $work/cell_usage.txt
report_estimate > $work/estimate.txt
report_checks -path_count 5 > $work/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $work/electrical.txt

# Netlist, before the test enables are connected
write_netlist $work/netlist.v
