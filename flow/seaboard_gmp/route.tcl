# Global and detailed routing, antennas

source [file join [file dirname [info script]] setup.tcl]
read_stage 4_cts
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set scenes [dict keys $corners]

# Global routing
# Metal2 is cut hardest, since it carries most of the pin access and the
# detailed router slows down sharply when it is crowded.
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer
set layer_adjustments {Metal2 0.65 Metal3 0.50 Metal4 0.15 Metal5 0.15}
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set congestion_report [file join $results 5_1_global_route.congestion]
if {[catch {global_route -congestion_report_file $congestion_report -verbose} message]} {
    flow_stop "global routing overflows ($message); see $congestion_report"
}

# Repair on global routes
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup
repair_hold
detailed_placement
if {[catch {global_route -end_incremental -congestion_report_file $congestion_report} message]} {
    flow_stop "global routing overflows after repair ($message); see $congestion_report"
}

# A setup miss of more than 0.3 ns on global routes needs new placement or
# logic rather than routing, so the flow stops ahead of detailed routing.
estimate_parasitics -global_routing
set setup_limit -0.30
set setup_worst [worst_scene_slack max $scenes]
puts [format "global route: setup worst %.3f ns, hold worst %.3f ns" $setup_worst [worst_scene_slack min $scenes]]
write_db [file join $results 5_1_global_route.odb]
if {$setup_worst < $setup_limit} {
    flow_stop [format "setup misses by %.3f ns on global routes" [expr {-$setup_worst}]]
}

# Antennas
set diode_cell sg13g2_antennanp
repair_antennas $diode_cell -ratio_margin 30
detailed_placement
check_placement -verbose

# Detailed routing
route_in_detail [file join $results 5_route.drc]
save_stage 5_route
