# Seaboard-GMP functional mode, 130 MHz grade
# The 115 MHz constraints with proc_clk at 7.692 ns and the bounds that
# follow from its period; budgets in ns, loads and derates are unchanged.

# Clocks
create_clock -name proc_clk -period 7.692 [get_ports proc_clk]
set_clock_uncertainty -setup 0.25 [get_clocks proc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks proc_clk]

create_clock -name hclk -period 20.0 [get_ports hclk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
if {![info exists ::env(TEST_PINS_FREE)] || !$::env(TEST_PINS_FREE)} {
    # Functional mode runs with scan shift and the reset bypass off. The flow
    # sets TEST_PINS_FREE so that shift paths and the bypass are repaired too.
    set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {pc_ready md_valid md_data[*] md_last}]
set_load 0.020 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] dwell_irq scan_out[*]}]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set proc_outside [at_mean_arrival proc_clk]
set host_outside [at_mean_arrival hclk]

# South edge: samples from the pulse compressor
set south_inputs [get_ports {pc_valid pc_data[*] pc_pulse_start pc_dwell_start}]
set_input_delay {*}$proc_outside -max 3.1 $south_inputs
set_input_delay {*}$proc_outside -min 0.0 $south_inputs
set_output_delay {*}$proc_outside -max 3.1 [get_ports pc_ready]
set_output_delay {*}$proc_outside -min 0.0 [get_ports pc_ready]

# North edge: tile drain to the map memory controller
set north_outputs [get_ports {md_valid md_data[*] md_last}]
set_input_delay {*}$proc_outside -max 3.3 [get_ports md_ready]
set_input_delay {*}$proc_outside -min 0.0 [get_ports md_ready]
set_output_delay {*}$proc_outside -max 3.3 $north_outputs
set_output_delay {*}$proc_outside -min 0.0 $north_outputs

# West edge: AHB-Lite slave and interrupt on hclk
set west_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set west_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] dwell_irq}]
set_input_delay {*}$host_outside -max 10.0 $west_inputs
set_input_delay {*}$host_outside -min 0.0 $west_inputs
set_output_delay {*}$host_outside -max 10.0 $west_outputs
set_output_delay {*}$host_outside -min 0.0 $west_outputs

# West edge: scan pins, which carry nothing in this mode
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$proc_outside -max 3.1 $scan_inputs
set_input_delay {*}$proc_outside -min 0.0 $scan_inputs
# A chain may end on a flop of either clock, so scan_out is timed against both
set_output_delay {*}$proc_outside -max 3.1 [get_ports scan_out[*]]
set_output_delay {*}$proc_outside -min 0.0 [get_ports scan_out[*]]
set_output_delay {*}$host_outside -max 3.1 -add_delay [get_ports scan_out[*]]
set_output_delay {*}$host_outside -min 0.0 -add_delay [get_ports scan_out[*]]

# Crossings between hclk and proc_clk
# The clocks are asynchronous. Each crossing goes through a two-flop synchronizer
# or is held data qualified by one, so we bound it to one proc_clk period, which
# settles the data well before the qualifier has passed its two stages.
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks hclk] -to [get_clocks proc_clk]
set_max_delay -ignore_clock_latency 7.692 -from [get_clocks proc_clk] -to [get_clocks hclk]
# Hold is meaningless between asynchronous clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks proc_clk]
set_false_path -hold -from [get_clocks proc_clk] -to [get_clocks hclk]

# Asynchronous resets
# proc_rst_n asserts at any time and is released through a reset synchronizer
# in each domain, so its path is bounded rather than timed to a clock.
set_max_delay -ignore_clock_latency 7.692 -from [get_ports proc_rst_n]
set_false_path -hold -from [get_ports proc_rst_n]
# hresetn is released in step with hclk, but reaches proc_clk only through its
# synchronizer. The bound adds one proc_clk period to the 10 ns of its budget.
set_max_delay -ignore_clock_latency 17.692 -from [get_ports hresetn] -to [get_clocks proc_clk]
