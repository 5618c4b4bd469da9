# Post-route fixes on the extracted layout, fill, and the final views

source [file join [file dirname [info script]] setup.tcl]
read_stage 5_route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set scenes [dict keys $corners]

# Starting point
proc wire_shapes {} {
    set found {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set found [$net getName] "[$wire getLength] [$wire length]"
        }
    }
    return $found
}

extract_for_timing 5_route
set setup_before [worst_scene_slack max $scenes]
set hold_before [worst_scene_slack min $scenes]
set cells_before [lmap inst [$block getInsts] { $inst getName }]
set wires_before [wire_shapes]
puts [format "eco: before, setup worst %.3f ns, hold worst %.3f ns" $setup_before $hold_before]
global_route -start_incremental

# SRAM clock pins still early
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
        if {$sram_clock_plan ne "balanced"} continue
        set time [clock_arrival $pin proc_clk slow]
        if {$time eq "" || $flop_mean - $time <= $sram_routed_early} continue
        set name [string map {/ _ . _} [get_full_name $pin]]_routed
        insert_buffer -buffer_cell $sram_delay_cell -load_pins [list $pin] -buffer_name $name -net_name $name
        incr sram_routed_delays
    }
}
puts "eco: $sram_routed_delays buffers ahead of SRAM clock pins"

# Late flops short of their skew on extracted wires
# One more buffer goes ahead of each leaf whose read captures or write
# launches are clocked under the read skew after their macro's read clock.
set read_skew_delays 0
if {$sram_clock_plan eq "read_skew"} {
    foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
        set late [late_flop_pins $macro]
        if {![llength $late]} continue
        lassign $late read_pin flop_pins
        set macro_time [clock_arrival $read_pin proc_clk slow]
        set short {}
        foreach pin $flop_pins {
            if {[clock_arrival $pin proc_clk slow] - $macro_time < $sram_read_skew} {
                dict lappend short [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
        dict for {net pins} $short {
            set name [string map {/ _ . _ \[ _ \] _} $net]_routed_skew
            insert_buffer -buffer_cell $sram_skew_cell -load_pins $pins -buffer_name $name -net_name $name
            incr read_skew_delays
        }
    }
    puts "eco: $read_skew_delays buffers ahead of SRAM read captures and write launches"
}

# Hold on extracted wires
# Estimates make the long wire behind a hold buffer slower than extraction
# does, which on scan inputs took 0.17 ns of the margin, so the routed hold
# slack can fall below what the earlier repairs left.
repair_hold

# Crossings in scan shift
# The functional constraints cut hold between the two clocks, but scan shift
# runs both from one source and times the crossings, so their hold is repaired
# here with the cut lifted. Both clocks rise at time zero, so the functional
# clocks give the same hold check as shift.
foreach {from to} {hclk proc_clk proc_clk hclk} {
    unset_path_exceptions -hold -from [get_clocks $from] -to [get_clocks $to]
}
repair_hold
foreach {from to} {hclk proc_clk proc_clk hclk} {
    set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# Incremental routing of the changed nets
detailed_placement
global_route -end_incremental
route_in_detail [file join $results 6_final.drc]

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

# What the stage changed
# Fill cells are left out of the count. A net counts as rerouted when its
# wire's length or shape count differs from the routed database's.
set added {}
set kept [dict create {*}[concat {*}[lmap name $cells_before { list $name 1 }]]]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells || [dict exists $kept [$inst getName]]} continue
    dict incr added $master
}
set rerouted 0
set wires_after [wire_shapes]
dict for {net shape} $wires_after {
    if {![dict exists $wires_before $net] || [dict get $wires_before $net] ne $shape} {
        incr rerouted
    }
}
set report [open [file join $results 6_final.eco] w]
foreach line [list \
    "cells inserted [tcl::mathop::+ 0 {*}[dict values $added]] ([join [lmap {master count} $added { list $count $master }] {, }])" \
    "buffers ahead of SRAM clock pins $sram_routed_delays" \
    "nets rerouted $rerouted of [dict size $wires_after]" \
    [format "setup worst before %.3f ns, after %.3f ns" $setup_before [worst_scene_slack max $scenes]] \
    [format "hold worst before %.3f ns, after %.3f ns" $hold_before [worst_scene_slack min $scenes]]] {
    puts "eco: $line"
    puts $report $line
}
close $report
