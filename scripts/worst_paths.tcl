# Worst setup and hold paths of a routed netlist, one mode and corner per session

source [file join [file dirname [info script]] .. flow seaboard_gmp setup.tcl]

# Inputs
set mode [flow_setting PATHS_MODE func]
set role [flow_setting PATHS_CORNER slow]
set netlist_file [flow_setting PATHS_NETLIST [file join $results 6_final.v]]
set spef_dir [flow_setting PATHS_SPEF_DIR [file join $flow_root build signoff full parasitics]]
set out_dir [flow_setting PATHS_DIR [file join $flow_root build paths]]

# The functional constraints are the layout's own, which a grade names
set mode_sdc [dict create func $sdc_file shift [file join $flow_root constraints seaboard_gmp_shift.sdc]]
if {![dict exists $mode_sdc $mode]} {
    flow_stop "no mode $mode, only [dict keys $mode_sdc]"
}
if {![dict exists $corners $role]} {
    flow_stop "no corner $role, only [dict keys $corners]"
}
set corner [dict get $corners $role]
set corners [dict create $role $corner]
set sdc [dict get $mode_sdc $mode]
set spef [file join $spef_dir $corner.spef]
foreach file [list $netlist_file $spef $sdc] {
    if {![file readable $file]} {
        flow_stop "cannot read $file"
    }
}
set name ${mode}_$role
file mkdir $out_dir

# Netlist and parasitics
read_physical_views
read_timing_views
read_verilog $netlist_file
link_design $design
read_spef $spef

# Every driver with a load must have its net in the SPEF. Unused SRAM outputs
# and unused ports have none, so they are the only ones allowed to be missing.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    flow_stop "cannot read the parasitic annotation report"
}
set missing {}
foreach line [split $annotation \n] {
    set driver [string trim $line]
    if {$driver eq "" || [string match Found* $driver]} continue
    if {[llength [get_ports -quiet $driver]]} {
        set net [get_nets -quiet $driver]
    } elseif {[llength [get_pins -quiet $driver]]} {
        set net [get_nets -quiet -of_objects [get_pins $driver]]
    } else {
        flow_stop "unannotated driver $driver is neither a pin nor a port"
    }
    if {![llength $net]} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend missing $driver
    }
}
if {[llength $missing]} {
    flow_stop "[llength $missing] loaded nets have no parasitics in $spef, such as [lrange $missing 0 4]"
}

# Constraints as sign-off reads them
# The budget helper asks for clock arrivals while the SDC is read, which
# fixes each net's reduced load before set_load reaches the ports. The SPEF
# is read again afterwards, so that the port loads count.
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Path selection
# The timer frees the path ends of one search at the next, so each is read
# into a dictionary at once, in ns.
proc worst_path {delay group args} {
    set worst {}
    foreach end [find_timing_paths -path_delay $delay -path_group [list $group] -sort_by_slack {*}$args] {
        if {[$end is_unconstrained]} continue
        set slack [expr {[$end slack] * 1e9}]
        if {![dict size $worst] || $slack < [dict get $worst slack]} {
            set worst [dict create group $group slack $slack arrival [expr {[$end data_arrival_time] * 1e9}] \
                required [expr {[$end data_required_time] * 1e9}] \
                start [get_full_name [get_property $end startpoint]] end [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

proc worst_of_groups {delay groups args} {
    set worst {}
    foreach group $groups {
        set path [worst_path $delay $group {*}$args]
        if {[dict size $path] && (![dict size $worst] || [dict get $path slack] < [dict get $worst slack])} {
            set worst $path
        }
    }
    return $worst
}

set clock_groups [lmap clock [all_clocks] { get_name $clock }]
set other_groups [lmap group [sta::path_group_names] {
    expr {$group in $clock_groups || $group eq "unconstrained" ? [continue] : $group}
}]

set chosen {}
set notes {}
if {$role eq "slow"} {
    set delay max
    set clock_worst Inf
    foreach group $clock_groups {
        set path [worst_path max $group]
        if {![dict size $path]} {
            flow_stop "no setup path in the $group group"
        }
        lappend chosen "setup $group" $path
        set clock_worst [expr {min($clock_worst, [dict get $path slack])}]
    }
    foreach group $other_groups {
        set path [worst_path max $group]
        if {![dict size $path]} continue
        if {[dict get $path slack] < $clock_worst} {
            lappend chosen "setup $group" $path
        } else {
            lappend notes [format "setup %s group: worst %.4f ns, not listed, as a clock group is worse" $group [dict get $path slack]]
        }
    }
} else {
    set delay min
    set path [worst_of_groups min [concat $clock_groups $other_groups]]
    if {![dict size $path]} {
        flow_stop "no hold path"
    }
    lappend chosen hold $path
    if {$mode eq "func"} {
        set macros [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]
        set inputs [get_pins -of_objects $macros -filter "direction == input && !is_register_clock"]
        set path [worst_of_groups min [concat $clock_groups $other_groups] -to $inputs]
        if {![dict size $path]} {
            flow_stop "no hold path into an SRAM input"
        }
        lappend chosen "hold into SRAM" $path
    }
}

# Reading one report
# A report line with a pin ends in delay, time, edge, pin and its cell or
# direction. Every other line must be one of the known labels.
proc read_report {text start_pin} {
    set figures [dict create cell 0.0 wire 0.0 external 0.0 levels 0 buffers 0 launch "" capture ""]
    set state head
    set clock_time ""
    foreach line [split $text \n] {
        set line [string trimright $line]
        set pin_line [regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\(([^)]+)\)$} $line - delay time pin kind]
        set external_line [regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+input external delay$} $line - delay time]

        # A path under a delay bound that ignores clock latency has no launch edge
        if {$state eq "head" && ($pin_line || $external_line)} {
            dict set figures launch_edge 0.0
            set state launch
        }

        if {$pin_line} {
            switch $state {
                launch {
                    if {$pin ne $start_pin} {
                        continue
                    }
                    dict set figures launch [expr {$time - $delay - [dict get $figures launch_edge]}]
                    dict set figures cell [expr {[dict get $figures cell] + $delay}]
                    set state data
                }
                data {
                    if {$kind eq "in"} {
                        dict set figures external [expr {[dict get $figures external] + $delay}]
                    } elseif {$kind eq "out" || [get_property [get_pins $pin] direction] eq "input"} {
                        dict set figures wire [expr {[dict get $figures wire] + $delay}]
                    } else {
                        dict set figures cell [expr {[dict get $figures cell] + $delay}]
                        dict incr figures levels
                        set library_cell [lindex [get_lib_cells -quiet */$kind] 0]
                        if {$library_cell ne "" && [get_property $library_cell is_buffer]} {
                            dict incr figures buffers
                        }
                    }
                }
                capture {
                    set clock_time $time
                }
                default {
                    return -code error "pin line outside a path section: $line"
                }
            }
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)$} $line - delay time]} {
            if {$state eq "head"} {
                dict set figures launch_edge $time
                set state launch
            } elseif {$state eq "arrived"} {
                dict set figures capture_edge $time
                set clock_time $time
                set state capture
            } else {
                return -code error "clock edge out of place: $line"
            }
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock source latency$} $line - delay time]} {
            set clock_time $time
            continue
        }
        if {$external_line} {
            if {$state ne "launch"} {
                return -code error "input delay out of place: $line"
            }
            dict set figures launch [expr {$time - $delay - [dict get $figures launch_edge]}]
            dict set figures external $delay
            set state data
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(max|min)_delay$} $line - delay time]} {
            if {$state eq "arrived"} {
                dict set figures capture_edge $time
                set clock_time $time
                set state capture
                continue
            }
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+data arrival time$} $line - time]} {
            if {$state eq "data"} {
                dict set figures arrival $time
                set state arrived
            }
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(clock uncertainty|clock reconvergence pessimism|library (setup|hold|recovery|removal) time|output external delay|clock gating (setup|hold) time|(max|min)_delay)$} $line - delay time]} {
            if {$state ne "capture"} {
                return -code error "margin out of place: $line"
            }
            if {[dict get $figures capture] eq ""} {
                dict set figures capture [expr {$clock_time - [dict get $figures capture_edge]}]
            }
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+data required time$} $line - time]} {
            if {$state eq "capture"} {
                dict set figures required $time
                set state tail
            }
            continue
        }
        if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+data required time$} $line]} continue
        if {[regexp {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$} $line - slack]} {
            dict set figures slack $slack
            set state done
            continue
        }
        if {$line eq "" || [regexp {^(Startpoint|Endpoint|Path Group|Path Type): |^\s+\(.*\)$|^Fanout\s+Cap|^-+$|^\[(WARNING|INFO) } $line]} continue
        return -code error "unread line: $line"
    }
    foreach key {launch capture arrival required slack} {
        if {![dict exists $figures $key] || [dict get $figures $key] eq ""} {
            return -code error "the report has no $key"
        }
    }
    return $figures
}

# Excerpt
proc pin_or_port {name} {
    if {[llength [get_ports -quiet $name]]} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

set fields {slew cap fanout input_pins}
set report_file [open [file join $out_dir $name.rpt] w]
set rows {}
foreach {label path} $chosen {
    with_output_to_variable text [list report_checks -from [pin_or_port [dict get $path start]] \
        -to [pin_or_port [dict get $path end]] -path_group [list [dict get $path group]] -path_delay $delay \
        -format full_clock_expanded -fields $fields -digits 4]
    puts $report_file "$label\n[string repeat = [string length $label]]\n$text"
    if {[catch {read_report $text [dict get $path start]} figures]} {
        close $report_file
        flow_stop "$label: $figures"
    }

    # The report must be the path that was chosen, and its parts must add up
    foreach key {slack arrival required} {
        if {abs([dict get $figures $key] - [dict get $path $key]) > 0.0002} {
            close $report_file
            flow_stop [format "%s: the report gives %s %.4f ns, the search %.4f ns" $label $key \
                [dict get $figures $key] [dict get $path $key]]
        }
    }
    set sum [expr {[dict get $figures launch_edge] + [dict get $figures launch] + [dict get $figures external] \
        + [dict get $figures cell] + [dict get $figures wire]}]
    if {abs($sum - [dict get $figures arrival]) > 0.001 * ([dict get $figures levels] + 4)} {
        close $report_file
        flow_stop [format "%s: launch, external, cell and wire delays add up to %.4f ns, not the arrival %.4f ns" \
            $label $sum [dict get $figures arrival]]
    }
    lappend rows [list $label [dict get $path group] [dict get $path start] [dict get $path end] $figures]
}
close $report_file

set table [open [file join $out_dir $name.txt] w]
puts $table "# Generated by scripts/worst_paths.tcl from [file tail $netlist_file] and $corner.spef, mode $mode, corner $corner"
puts $table "# Times in ns. Levels count the cells of the data path after its start, buffers among them. Cell delay includes"
puts $table "# the launch clock-to-output arc, and external is the input delay with the port's driver."
puts $table [format "%-22s %-12s %8s %6s %4s %7s %7s %7s %7s %7s %8s %8s  %s" \
    path group slack levels buf cell wire external launch capture arrival required "start -> end"]
foreach row $rows {
    lassign $row label group start_pin end_pin figures
    dict with figures {
        puts $table [format "%-22s %-12s %8.4f %6d %4d %7.3f %7.3f %7.3f %7.3f %7.3f %8.4f %8.4f  %s -> %s" \
            $label $group $slack $levels $buffers $cell $wire $external $launch $capture $arrival $required $start_pin $end_pin]
    }
}
foreach note $notes {
    puts $table "# $note"
}
close $table
puts "paths: [file join $out_dir $name.txt], [llength $rows] paths"
