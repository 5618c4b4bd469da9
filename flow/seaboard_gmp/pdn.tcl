# Power grid: Metal1 rails, Metal5 straps over the SRAMs, TopMetal1 straps as the block's supply pins

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_1_floorplan

# Supply pins
# The SRAMs' periphery (VDD!) and array (VDDARRAY!) supplies both go on VDD.
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $power_net -pin_pattern {^VDD!$}
add_global_connection -net $power_net -pin_pattern {^VDDARRAY!$}
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
add_global_connection -net $ground_net -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# Core grid
# Metal5 runs horizontally like the rails, so it is left out over the logic and
# the rails reach TopMetal1 through via stacks at every strap.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $supply_pin_layer -width $strap_width -pitch $strap_pitch \
    -offset [expr {$strap_pitch / 4}] -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $supply_pin_layer]

# SRAM grid
# The macros' supply pins run upright on Metal4. Metal5 straps cross them and
# take the TopMetal1 straps that pass over the macro.
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -voltage_domains CORE
add_pdn_stripe -grid sram -layer $strap_layer -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset [expr {$macro_strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer]
add_pdn_connect -grid sram -layers [list $strap_layer $supply_pin_layer]

pdngen
check_supplies floorplan

save_stage 2_2_pdn
