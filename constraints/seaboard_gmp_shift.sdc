# Seaboard-GMP scan shift mode

# Clocks
# The tester drives both clock pins at 25 MHz from one source, so the two
# clocks share a waveform and every path between them is timed.
create_clock -name proc_clk -period 40.0 [get_ports proc_clk]
set_clock_uncertainty -setup 0.25 [get_clocks proc_clk]
set_clock_uncertainty -hold 0.05 [get_clocks proc_clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.5 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test pins
# Shift holds every scan flop on its scan input and opens every clock gate,
# and test mode bypasses the reset synchronizers.
set_case_analysis 1 [get_ports {scan_en test_mode}]
# The tester keeps both resets released while it shifts
set_case_analysis 1 [get_ports {proc_rst_n hresetn}]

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

# Scan chains
set_input_delay {*}$proc_outside -max 10.0 [get_ports scan_in[*]]
set_input_delay {*}$proc_outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$proc_outside -max 10.0 [get_ports scan_out[*]]
set_output_delay {*}$proc_outside -min 0.0 [get_ports scan_out[*]]

# South and north edges
set proc_inputs [get_ports {pc_valid pc_data[*] pc_pulse_start pc_dwell_start md_ready}]
set proc_outputs [get_ports {pc_ready md_valid md_data[*] md_last}]
set_input_delay {*}$proc_outside -max 10.0 $proc_inputs
set_input_delay {*}$proc_outside -min 0.0 $proc_inputs
set_output_delay {*}$proc_outside -max 10.0 $proc_outputs
set_output_delay {*}$proc_outside -min 0.0 $proc_outputs

# West edge
set west_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set west_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] dwell_irq}]
set_input_delay {*}$host_outside -max 10.0 $west_inputs
set_input_delay {*}$host_outside -min 0.0 $west_inputs
set_output_delay {*}$host_outside -max 10.0 $west_outputs
set_output_delay {*}$host_outside -min 0.0 $west_outputs
