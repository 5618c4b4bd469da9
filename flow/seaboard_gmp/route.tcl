# Global and detailed routing, fill, and the final views

source [file join [file dirname [info script]] setup.tcl]
read_stage 4_cts
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set scenes [dict keys $corners]

proc worst_slack {delay scenes} {
    tcl::mathfunc::min {*}[lmap scene $scenes {
        get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack
    }]
}

# Tracks
# The floorplan lays the tracks on the cells' pin grid, 0.48 um across and
# 0.42 um up, in place of the platform's pitches, which miss it and slow the
# detailed router down. The router takes whatever tracks it finds, so they
# are checked here.
set tech [ord::get_db_tech]
foreach {layer pitch} {Metal2 0.48 Metal3 0.42 Metal4 0.48 Metal5 0.42} {
    set grid [$block findTrackGrid [$tech findLayer $layer]]
    if {$grid eq "NULL"} {
        flow_stop "$layer has no tracks"
    }
    if {[[$tech findLayer $layer] getDirection] eq "VERTICAL"} {
        set lines [$grid getGridX]
    } else {
        set lines [$grid getGridY]
    }
    set step [expr {double([lindex $lines 1] - [lindex $lines 0]) / [$block getDefUnits]}]
    if {abs($step - $pitch) > 1e-6} {
        flow_stop "$layer tracks have a pitch of $step um, not $pitch um"
    }
}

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

# Hold repair
# The SRAM inputs keep their extra hold margin, as after the tree.
set hold_margin 0.05
set sram_hold_margin 0.10
set clock_hold_uncertainty 0.05
proc repair_hold {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "is_register_clock"]
    set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $::sram_hold_margin - $::hold_margin}] $pins
    repair_timing -hold -hold_margin $::hold_margin
    unset_clock_uncertainty -hold $pins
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
set setup_worst [worst_slack max $scenes]
puts [format "global route: setup worst %.3f ns, hold worst %.3f ns" $setup_worst [worst_slack min $scenes]]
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
proc route_in_detail {} {
    set report [file join $::results 5_route.drc]
    file delete $report
    detailed_route -bottom_routing_layer $::signal_bottom_layer -top_routing_layer $::signal_top_layer \
        -output_drc $report -verbose 1
    set violations 0
    if {[file exists $report]} {
        set file [open $report]
        set violations [regexp -all -line {^\s*violation type} [read $file]]
        close $file
    }
    set antennas [check_antennas]
    puts "route: $violations router violations, $antennas antenna violations"
    if {$violations} {
        flow_stop "$violations router violations; see $report"
    }
    if {$antennas} {
        flow_stop "$antennas nets break the antenna rules after detailed routing"
    }
}
route_in_detail

# Hold on extracted wires
# Estimates make the long wire behind a hold buffer slower than extraction
# does, which on scan inputs took 0.17 ns of the margin. Hold is therefore
# repaired once more on extracted wires, and the nets that this changes are
# routed again.
set extraction_rules [file join $platform rcx_patterns.rules]
proc extract_for_timing {name} {
    set spef [file join $::results $name.spef]
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    read_spef $spef
}
extract_for_timing 5_route
puts [format "route: hold worst %.3f ns before the last repair" [worst_slack min $scenes]]
global_route -start_incremental

# SRAM clocks on extracted wires
# The clock stage balances each macro clock pin against its flops on
# placement estimates, which put the routed flops' clock wires short by up to
# 0.2 ns. A macro pin still more than sram_routed_early ahead of its flops'
# mean at the slow corner gets one more buffer here, about 0.07 ns.
set sram_routed_early 0.10
set sram_routed_delays 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set flop_times [lsearch -all -inline -not -exact [lmap pin [macro_flop_pins $macro] { clock_arrival $pin proc_clk slow }] {}]
    if {![llength $flop_times]} continue
    set flop_mean [mean $flop_times]
    foreach pin [get_pins -of_objects $macro -filter "is_register_clock"] {
        set time [clock_arrival $pin proc_clk slow]
        if {$time eq "" || $flop_mean - $time <= $sram_routed_early} continue
        set name [string map {/ _ . _} [get_full_name $pin]]_routed
        insert_buffer -buffer_cell $sram_delay_cell -load_pins [list $pin] -buffer_name $name -net_name $name
        incr sram_routed_delays
    }
}
puts "route: $sram_routed_delays buffers ahead of SRAM clock pins on extracted wires"

repair_hold
detailed_placement
global_route -end_incremental
route_in_detail
save_stage 5_route

# Fill
# Decap cells break the Metal1 rule M1.b next to routed pins, so the rows get
# plain fill cells only.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# Final views
# The netlist leaves out the fill cells, which have no signal pins.
set final [file join $results 6_final]
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $fill_cells $final.v

# Timing on extracted wires
# One extraction serves both corners here, so this summary reads slightly
# differently from sign-off, which extracts the slow corner with maximum and
# the fast one with minimum RC.
extract_for_timing 6_final
set timing_report [open [file join $results 6_final.timing] w]
foreach delay {max min} {
    foreach scene $scenes {
        foreach group [sta::path_group_names] {
            if {$group eq "unconstrained"} continue
            set ends [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene \
                -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
            if {![llength $ends]} continue
            set worst [get_property [lindex $ends 0] slack]
            set total 0.0
            set failing 0
            foreach end $ends {
                set slack [get_property $end slack]
                if {$slack < 0} {
                    set total [expr {$total + $slack}]
                    incr failing
                }
            }
            set line [format "%-5s %-12s %-5s worst %7.3f ns  total %9.3f ns  failing %5d of %5d" \
                [expr {$delay eq "max" ? "setup" : "hold"}] $group $scene $worst $total $failing [llength $ends]]
            puts "timing: $line"
            puts $timing_report $line
        }
    }
}
close $timing_report
report_checks -path_delay max -scenes slow -group_path_count 3 > [file join $results 6_final.paths]
report_checks -path_delay min -group_path_count 3 >> [file join $results 6_final.paths]
