# Clock trees, then setup and hold repair at both corners

source [file join [file dirname [info script]] setup.tcl]
read_stage 3_place
read_constraints
set block [ord::get_db_block]
set_dont_use $dont_use_cells
set scenes [dict keys $corners]

# Clock network
# Nets from a clock port down through buffers, inverters and clock gates, each
# with a flag that tells whether a clock gate lies above it.
proc clock_network {port} {
    set nets {}
    set front [list [[$::block findBTerm $port] getNet] 0]
    while {[llength $front]} {
        set front [lassign $front net gated]
        lappend nets $net $gated
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master in $::clock_gate_cells && [$mterm getName] eq $::clock_gate_clock_pin} {
                set below 1
            } elseif {[regexp {_(buf|inv)_[0-9]+$} $master]} {
                set below $gated
            } else {
                continue
            }
            foreach other [$inst getITerms] {
                if {[[$other getMTerm] getIoType] eq "OUTPUT" && [$other getNet] ne "NULL"} {
                    lappend front [$other getNet] $below
                }
            }
        }
    }
    return $nets
}

# Arrivals at every register and macro clock pin of one clock, gates left out
proc sink_arrivals {clock scene} {
    set found {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {$master in $::clock_gate_cells} continue
        set time [clock_arrival $pin $clock $scene]
        if {$time ne ""} {
            dict set found [get_full_name $pin] $time
        }
    }
    return $found
}


# Trees
# proc_clk enters at the middle of the south edge and spreads about 1.7 mm
# east and west along the strip, and hclk enters on the west edge, where all
# of its registers sit. Each leaf drives at most eight pins, the kit's fanout
# limit. The leaf slew is aimed at 0.15 ns at the slow corner, so that it stays
# well under the 0.15 ns that sign-off allows at the typical one. The skew
# bound keeps the builder from spending skew on slack, which would move the
# port registers off the mean arrival that the port budgets count from. The
# builder spaces the repeaters itself: a fixed spacing of 300 um strung the
# arms with repeaters and added 0.6 ns of insertion delay. The root cell, the
# buffer sizes and the skew bound are layout settings.
set clock_ports {proc_clk hclk}
set clock_fanout 8
set clock_max_slew 0.15
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_buffer_cells \
    -sink_clustering_size $clock_fanout -max_slew $clock_max_slew -max_skew $clock_max_skew

# Trees balanced for scan shift
# In scan shift one tester source drives both clock pins, and every path
# between the domains is timed, the synchronizer inputs and the scan chains
# among them. The hclk tree serves the west end alone and comes out far
# shorter than the proc_clk tree across the strip, so buffers go in ahead of
# its root. The scan inputs are timed from the proc_clk tree's mean and reach
# the first flop of a chain with hardly any delay, so an hclk flop clocked
# later than that mean misses hold: the chain stops while the latest hclk
# register is still clocked ahead of the proc_clk mean at both corners. Wire
# is a larger share of the proc_clk tree, so the fast corner keeps the larger
# gap.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set balance_cell sg13g2_buf_2
set balance_first_step 0.1
set balance_limit 40
set targets [lmap scene $scenes { mean [dict values [sink_arrivals proc_clk $scene]] }]
proc balance_gaps {} {
    lmap scene $::scenes target $::targets { expr {$target - [tcl::mathfunc::max {*}[dict values [sink_arrivals hclk $scene]]]} }
}

set host_net [[$block findBTerm hclk] getNet]
set root [lmap value [[[lindex [$host_net getITerms] 0] getInst] getLocation] { expr {double($value) / [$block getDefUnits]} }]
set gaps [balance_gaps]
set step [lmap gap $gaps { expr {$balance_first_step} }]
set stages 0
while {[tcl::mathfunc::min {*}[lmap gap $gaps delay $step { expr {$gap - $delay} }]] >= 0} {
    if {[incr stages] > $balance_limit} {
        flow_stop "hclk is still short of proc_clk after $balance_limit buffers"
    }
    insert_buffer -buffer_cell $balance_cell -net [get_nets [$host_net getName]] -location $root \
        -buffer_name hclk_balance -net_name hclk_balance
    estimate_parasitics -placement
    set next [balance_gaps]
    set step [lmap gap $gaps after $next { expr {$gap - $after} }]
    set gaps $next
}
puts "clock: $stages buffers ahead of the hclk tree, whose latest register is then clocked [join [lmap scene $scenes gap $gaps { format "%.3f ns ahead of the proc_clk mean at %s" $gap $scene }] {, }]"

# SRAM clocks delayed toward their flops
# Each macro clock pin hangs alone on its clock gate, so it comes out earlier
# than the flops that feed and capture the macro, which sit under a few more
# tree levels. Routed wires made that 0.20 to 0.24 ns at the slow corner where
# placement estimates showed 0.14. Buffers go in ahead of each pin until the
# estimate is within sram_early_target of the flops' mean at the slow corner.
# Under the read-skew plan a read clock pin keeps its early arrival, and its
# capture flops are delayed instead, with the flops that launch into a
# write-only port of the same macro. That port's clock pin is then balanced
# against those delayed flops.
set sram_early_target 0.02
set sram_delay_limit 4
set sram_skew_limit 8
set sram_delays 0
set sram_skew_delays 0
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    if {$sram_clock_plan eq "early_tap"} break
    set flop_times [lsearch -all -inline -not -exact [lmap pin [macro_flop_pins $macro] { clock_arrival $pin proc_clk slow }] {}]
    if {![llength $flop_times]} continue
    set flop_mean [mean $flop_times]
    if {$sram_clock_plan eq "read_skew" && [llength [set late [late_flop_pins $macro]]]} {
        incr sram_skew_delays [delay_late_flops {*}$late $sram_read_skew $sram_skew_limit]
    }
    foreach pin [get_pins -of_objects $macro -filter "is_register_clock"] {
        if {$sram_clock_plan eq "read_skew"} {
            if {[llength [port_flop_pins $pin capture]]} continue
            set launch_times [lsearch -all -inline -not -exact [lmap flop [port_flop_pins $pin launch] { clock_arrival $flop proc_clk slow }] {}]
            if {![llength $launch_times]} continue
            set flop_mean [mean $launch_times]
        }
        set added 0
        while {[set time [clock_arrival $pin proc_clk slow]] ne "" && $flop_mean - $time > $sram_early_target} {
            if {[incr added] > $sram_delay_limit} {
                flow_stop "[get_full_name $pin] is still early after $sram_delay_limit buffers"
            }
            set name [string map {/ _ . _} [get_full_name $pin]]
            insert_buffer -buffer_cell $sram_delay_cell -load_pins [list $pin] \
                -buffer_name ${name}_delay -net_name ${name}_delay
            estimate_parasitics -placement
            incr sram_delays
        }
    }
}
if {$sram_clock_plan eq "read_skew"} {
    puts "clock: $sram_skew_delays buffers ahead of SRAM read captures and write launches"
}
puts "clock: $sram_delays buffers ahead of SRAM clock pins"

# SRAM clocks tapped early
# Under the early-tap plan each macro's clock gate moves up its branch of the
# tree, so that the macro is clocked about sram_early_tap ahead of the flops
# that launch into it at the slow corner. Its inputs then meet the macro's
# 0.85 to 1.05 ns of hold with few or no hold cells, and pay for it from
# their 3 ns or more of setup slack. The read data are launched earlier and
# reach captures that stay where they are. The gate never moves above another
# clock gate or a net that already drives the kit's fanout limit.
proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "CLOCK"} {
            return $iterm
        }
        if {[$mterm getIoType] eq "INPUT" && [$mterm getName] in [list A $::clock_gate_clock_pin]} {
            set found $iterm
        }
    }
    return $found
}

proc net_arrival {net scene} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
            return [clock_arrival [get_pins [$iterm getName /]] proc_clk $scene]
        }
    }
    return ""
}

proc input_count {net} {
    llength [lsearch -all [lmap iterm [$net getITerms] { [$iterm getMTerm] getIoType }] INPUT]
}

# Buffers left without loads go, and any buffer above them that this empties
proc remove_idle_buffers {net} {
    while {[input_count $net] == 0} {
        set driver [clock_driver $net]
        if {$driver eq ""} return
        set inst [$driver getInst]
        if {![regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} return
        set above [[clock_input $inst] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $above
    }
}

set sram_taps 0
set sram_tap_buffers 0
if {$sram_clock_plan eq "early_tap"} {
    # Macro clock pins by the cell that drives them, so that the two ports
    # of a map bank on one gate move together
    set movers {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "is_register_clock"] {
        set driver [clock_driver [$block findNet [get_full_name [get_nets -of_objects $pin]]]]
        dict lappend movers [[$driver getInst] getName] $pin
    }
    # A later move can load a net that an earlier one tapped, so the movers are
    # taken again in further sweeps where the settings ask for them.
    for {set sweep 0} {$sweep < $sram_tap_sweeps} {incr sweep} {
        dict for {mover pins} $movers {
            set launches {}
            foreach pin $pins {
                lappend launches {*}[port_flop_pins $pin launch]
            }
            set launch_times [lsearch -all -inline -not -exact [lmap flop $launches { clock_arrival $flop proc_clk slow }] {}]
            if {![llength $launch_times]} continue
            set target [expr {[mean $launch_times] - $sram_early_tap}]
            set input [clock_input [$block findInst $mover]]

            # Each round moves the driver to the net up its branch whose own
            # arrival comes closest to what the tap still lacks, leaving out nets
            # that would put it further ahead than the early tolerance allows.
            # Where the settings name a tap buffer, one goes in beside the new
            # net's driver, so that the long wire to the gate loads only it.
            for {set round 0} {$round < 3} {incr round} {
                set gap [expr {[clock_arrival [lindex $pins 0] proc_clk slow] - $target}]
                if {$gap <= $sram_tap_tolerance / 2} break
                set here [$input getNet]
                set here_time [net_arrival $here slow]
                set best ""
                set best_miss ""
                set net $here
                while {[set driver [clock_driver $net]] ne ""} {
                    set inst [$driver getInst]
                    if {![regexp {_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]} break
                    set net [[clock_input $inst] getNet]
                    if {[input_count $net] >= $clock_fanout} continue
                    set lead [expr {$here_time - [net_arrival $net slow]}]
                    if {$lead - $gap > $sram_tap_early_tolerance} continue
                    set miss [expr {abs($lead - $gap)}]
                    if {$best eq "" || $miss < $best_miss} {
                        set best $net
                        set best_miss $miss
                    }
                }
                if {$best eq ""} break
                $input disconnect
                $input connect $best
                remove_idle_buffers $here
                if {$sram_tap_buffer ne ""} {
                    set tap [[clock_driver $best] getInst]
                    set name [string map {/ _ . _} $mover]_tap$sweep$round
                    insert_buffer -buffer_cell $sram_tap_buffer -load_pins [list [get_pins [$input getName /]]] \
                        -location [lmap value [$tap getLocation] { expr {double($value) / [$block getDefUnits]} }] \
                        -buffer_name $name -net_name $name
                    incr sram_tap_buffers
                }
                estimate_parasitics -placement
                incr sram_taps
            }
        }
    }
}
puts "clock: $sram_taps moves of SRAM clock drivers up the tree, $sram_tap_buffers tap buffers"

# Fanout within the kit's limit
# Idle power is mostly the part of the tree above the clock gates, so its
# buffers and the registers that it reaches directly are counted too.
set tree_report {}
foreach port $clock_ports {
    set wide {}
    set buffers {0 0}
    set sinks {0 0}
    set gates 0
    foreach {net gated} [clock_network $port] {
        set loads 0
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getIoType] ne "INPUT"} continue
            incr loads
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {_(buf|inv)_[0-9]+$} $master]} {
                lset buffers $gated [expr {[lindex $buffers $gated] + 1}]
            } elseif {$master in $clock_gate_cells} {
                incr gates
            } else {
                lset sinks $gated [expr {[lindex $sinks $gated] + 1}]
            }
        }
        if {$loads > $clock_fanout} {
            lappend wide "[$net getName] ($loads)"
        }
    }
    set line [format "%-8s tree: %4d buffers above the clock gates and %4d below, %3d gates, %5d sinks ungated and %5d gated" \
        $port [lindex $buffers 0] [lindex $buffers 1] $gates [lindex $sinks 0] [lindex $sinks 1]]
    puts "clock: $line"
    lappend tree_report $line
    if {[llength $wide]} {
        flow_stop "clock nets over the fanout of $clock_fanout: [lrange $wide 0 9]"
    }
}

# The constraints are checked ahead of their second reading. After it, an
# input port that drives nothing has its delay against a register's clock pin
# and is listed as an unconstrained endpoint, which sign-off does not count.
check_constraints

# Constraints again
# The port budgets count from the mean arrival at the port registers, which
# the trees have only now fixed.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Repair at both corners
# The margins and the SRAMs' extra hold margin are set with the layout settings.
repair_timing -setup
repair_hold
detailed_placement
check_placement -verbose

# Checks
global_connect
check_supplies
check_macros

# Reports
# Skew and insertion delay per clock and corner over the register and macro
# clock pins, and worst and total slack per path group for setup and hold.
estimate_parasitics -placement
set clock_report [open [file join $results 4_cts.clock] w]
foreach line $tree_report {
    puts $clock_report $line
}
foreach clock $clock_ports {
    foreach scene $scenes {
        set times [dict values [sink_arrivals $clock $scene]]
        set line [format "%-8s %-5s sinks %5d  insertion %6.3f to %6.3f ns  mean %6.3f ns  skew %6.3f ns" \
            $clock $scene [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
            [mean $times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
        puts "clock: $line"
        puts $clock_report $line
    }
}

# SRAM clocks against their flops
# Each macro clock pin is held to the mean of the flops that drive its inputs
# and capture its read data. A macro clocked late loses hold margin on every
# input, which needs about 1 ns already, and time on the read path, which is
# the longest in the design. A macro clocked early only takes time from its
# address and write data, which have several nanoseconds to spare, so that
# side gets the wider bound. The read path binds only at the slow corner,
# where it has under 1 ns to spare; at the fast corner it has over 3 ns and
# hold is repaired after this check, so a late macro there gets 0.15 ns.
set sram_late_limit {slow 0.10 fast 0.15}
set sram_early_limit 0.20
foreach macro [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $macro]
    set clock_pins [get_pins -of_objects $macro -filter "is_register_clock"]
    set inputs [get_pins -of_objects $macro -filter "direction == input && !is_register_clock"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set flops [concat \
        [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
    set flop_pins {}
    foreach flop $flops {
        if {[get_property $flop is_macro]} continue
        lappend flop_pins {*}[get_pins -of_objects $flop -filter "is_register_clock"]
    }
    foreach scene $scenes {
        set flop_times [lsearch -all -inline -not -exact [lmap pin $flop_pins { clock_arrival $pin proc_clk $scene }] {}]
        if {![llength $flop_times]} continue
        set flop_mean [mean $flop_times]
        foreach pin $clock_pins {
            set time [clock_arrival $pin proc_clk $scene]
            if {$time eq ""} continue
            if {$sram_clock_plan eq "read_skew" && [llength [port_flop_pins $pin capture]]} {
                set skews [lmap late [lindex [late_flop_pins $macro] 1] { expr {[clock_arrival $late proc_clk $scene] - $time} }]
                set line [format "%-28s %-6s %-5s macro %6.3f ns  late flops %4d  read skew %6.3f to %6.3f ns" \
                    $name [get_property $pin lib_pin_name] $scene $time [llength $skews] \
                    [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
                puts "clock: $line"
                puts $clock_report $line
                if {$scene eq "slow" && [tcl::mathfunc::min {*}$skews] < $sram_read_skew} {
                    flow_stop "a late flop of [get_full_name $pin] is clocked under $sram_read_skew ns after it at $scene"
                }
                continue
            }
            if {$sram_clock_plan ne "balanced"} {
                set flop_mean [mean [lmap launch [port_flop_pins $pin launch] { clock_arrival $launch proc_clk $scene }]]
            }
            set offset [expr {$time - $flop_mean}]
            if {$sram_clock_plan eq "early_tap"} {
                set line [format "%-28s %-6s %-5s macro %6.3f ns  launches %6.3f ns  tapped %+6.3f ns" \
                    $name [get_property $pin lib_pin_name] $scene $time $flop_mean $offset]
                puts "clock: $line"
                puts $clock_report $line
                set miss [expr {$offset + $sram_early_tap}]
                if {$scene eq "slow" && ($miss > $sram_tap_tolerance || -$miss > $sram_tap_early_tolerance)} {
                    flow_stop "[get_full_name $pin] is clocked [format %+.3f $offset] ns from its launches at $scene"
                }
                continue
            }
            set line [format "%-28s %-6s %-5s macro %6.3f ns  flops %6.3f ns (%4d)  offset %+6.3f ns" \
                $name [get_property $pin lib_pin_name] $scene $time $flop_mean [llength $flop_times] $offset]
            puts "clock: $line"
            puts $clock_report $line
            if {$offset > [dict get $sram_late_limit $scene] || -$offset > $sram_early_limit} {
                flow_stop "[get_full_name $pin] is clocked [format %+.3f $offset] ns from its flops at $scene"
            }
        }
    }
}
close $clock_report

proc slack_line {group scene delay} {
    set ends [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return ""
    }
    set total 0.0
    set failing 0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    format "%-5s %-12s %-5s worst %7.3f ns  total %9.3f ns  failing %5d of %5d" \
        [expr {$delay eq "max" ? "setup" : "hold"}] $group $scene \
        [get_property [lindex $ends 0] slack] $total $failing [llength $ends]
}

set timing_report [open [file join $results 4_cts.timing] w]
foreach delay {max min} {
    foreach scene $scenes {
        foreach group [sta::path_group_names] {
            if {$group eq "unconstrained"} continue
            set line [slack_line $group $scene $delay]
            if {$line eq ""} continue
            puts "timing: $line"
            puts $timing_report $line
        }
    }
}
close $timing_report
report_checks -path_delay max -scenes slow -group_path_count 3 > [file join $results 4_cts.paths]
report_checks -path_delay min -group_path_count 3 >> [file join $results 4_cts.paths]

save_stage 4_cts
