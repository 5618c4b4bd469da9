# Stage procedures shared by the layout scripts

proc flow_setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc flow_stop {message} {
    error "flow stopped: $message"
}

# Views

# A macro's view is taken from the first folder that has it, in the order that sign-off searches.
proc macro_view {master pattern} {
    foreach folder $::macro_folders {
        set found [lsort [glob -nocomplain [file join $folder [string map [list @ $master] $pattern]]]]
        if {[llength $found]} {
            return [lindex $found 0]
        }
    }
    flow_stop "no view $pattern for $master"
}

proc read_physical_views {} {
    read_lef $::tech_lef
    read_lef $::cell_lef
    foreach master $::macro_masters {
        read_lef [macro_view $master lef/@.lef]
    }
}

proc read_timing_views {} {
    define_corners {*}[dict keys $::corners]
    dict for {corner suffix} $::corners {
        read_liberty -corner $corner [file join $::platform lib sg13g2_stdcell_$suffix.lib]
        set role [lindex [split $suffix _] 0]
        foreach master $::macro_masters {
            read_liberty -corner $corner [macro_view $master lib/@_${role}_*.lib]
        }
    }
}

proc read_netlist {file} {
    read_physical_views
    read_timing_views
    read_verilog $file
    link_design $::design
}

proc read_stage {name} {
    read_timing_views
    read_db [file join $::results $name.odb]
}

# Constraints

# Every name in the SDC must match something, so the object queries fail on an empty match while it is read.
proc read_constraints {} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    set ::flow_unmatched {}
    foreach query $queries {
        rename ::$query ::flow_loose_$query
        proc ::$query {args} [string map [list @ $query] {
            set result [::flow_loose_@ {*}$args]
            if {[lsearch -exact $args -quiet] < 0 && [lsearch -exact $args -of_objects] < 0} {
                set flags {}
                set patterns {}
                for {set i 0} {$i < [llength $args]} {incr i} {
                    set word [lindex $args $i]
                    if {$word in {-filter -hsc}} {
                        lappend flags $word [lindex $args [incr i]]
                    } elseif {[string match -* $word]} {
                        lappend flags $word
                    } else {
                        lappend patterns {*}$word
                    }
                }
                foreach pattern $patterns {
                    if {![llength [::flow_loose_@ -quiet {*}$flags $pattern]]} {
                        lappend ::flow_unmatched "@ $pattern"
                    }
                }
            }
            return $result
        }]
    }
    # Scan pins stay free, so that shift paths are placed and repaired too
    set ::env(TEST_PINS_FREE) 1
    set failed [catch {read_sdc $::sdc_file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_loose_$query ::$query
    }
    if {$failed} {
        flow_stop "constraints: $message"
    }
    if {[llength $::flow_unmatched]} {
        flow_stop "constraints match nothing: [join $::flow_unmatched {, }]"
    }
    source [file join $::platform setRC.tcl]
    foreach file $::wire_rc_files {
        source $file
    }
}

# Stages

proc save_stage {name} {
    file mkdir $::results
    set base [file join $::results $name]
    write_db $base.odb
    write_def $base.def
    write_verilog $base.v
}

# Checks that stop the flow

proc check_supplies {{stage placed}} {
    set block [ord::get_db_block]
    set open {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            set wanted [expr {$type eq "POWER" ? $::power_net : $::ground_net}]
            if {$net eq "NULL" || [$net getName] ne $wanted} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        flow_stop "[llength $open] supply pins off their net, such as [lrange $open 0 4]"
    }
    foreach net [list $::power_net $::ground_net] {
        if {$stage eq "floorplan"} {
            check_power_grid -net $net -floorplanning
        } else {
            check_power_grid -net $net
        }
    }
}

proc check_macros {} {
    set block [ord::get_db_block]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set die [$block getDieArea]
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            flow_stop "macro $name is not fixed"
        }
        set box [$inst getBBox]
        set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            flow_stop "macro $name lies off the manufacturing grid"
        }
        lassign $corners x0 y0 x1 y1
        if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
            flow_stop "macro $name leaves the die"
        }
        foreach {other box} $boxes {
            lassign $box u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                flow_stop "macros $name and $other overlap"
            }
        }
        lappend boxes $name $corners
    }
}

proc check_constraints {} {
    sta::with_output_to_variable report {
        check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
    }
    if {[regexp {\S} $report]} {
        puts $report
        flow_stop "the constraints leave endpoints, registers or loops untimed"
    }
}

# Clock arrivals
# Shared by the clock stage and the SRAM clock check after routing.
# Late arrival of a clock's rising edge at a pin, in one scene
proc clock_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        return ""
    }
    return $late
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }

# Clock pins of the flops that feed a macro's inputs or capture its outputs
proc macro_flop_pins {macro} {
    set inputs [get_pins -of_objects $macro -filter "direction == input && !is_register_clock"]
    set outputs [get_pins -of_objects $macro -filter "direction == output"]
    set flop_pins {}
    foreach flop [concat \
        [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
        [get_fanout -from $outputs -endpoints_only -only_cells -flat]] {
        if {[get_property $flop is_macro]} continue
        lappend flop_pins {*}[get_pins -of_objects $flop -filter "is_register_clock"]
    }
    return $flop_pins
}

# Clock pins of the flops that capture a macro port's read data, and of
# those that launch into its inputs, with the port named by its clock pin
proc port_flop_pins {clock_pin side} {
    set macro [get_cells -of_objects $clock_pin]
    set prefix [regsub {CLK$} [get_property $clock_pin lib_pin_name] {}]
    if {$side eq "capture"} {
        set pins [get_pins -of_objects $macro -filter "direction == output && lib_pin_name =~ ${prefix}*"]
        set flops [get_fanout -from $pins -endpoints_only -only_cells -flat]
    } else {
        set pins [get_pins -of_objects $macro -filter "direction == input && !is_register_clock && lib_pin_name =~ ${prefix}*"]
        set flops [get_fanin -to $pins -startpoints_only -only_cells -flat]
    }
    set flop_pins {}
    foreach flop $flops {
        if {[get_property $flop is_macro] || [get_property $flop ref_name] in $::macro_masters} continue
        lappend flop_pins {*}[get_pins -of_objects $flop -filter "is_register_clock"]
    }
    return $flop_pins
}

# Flops that the read-skew plan clocks late: those that capture a macro's
# read data, and those that launch into a port that only writes, so that the
# read-modify-write loop from the read data to the write port keeps its
# whole cycle. Returns the read clock pin and the flops' clock pins.
proc late_flop_pins {macro} {
    set read_pin ""
    set late {}
    set write_pins {}
    foreach pin [get_pins -of_objects $macro -filter "is_register_clock"] {
        set captures [port_flop_pins $pin capture]
        if {[llength $captures]} {
            set read_pin $pin
            lappend late {*}$captures
        } else {
            lappend write_pins $pin
        }
    }
    if {$read_pin eq ""} {
        return {}
    }
    foreach pin $write_pins {
        lappend late {*}[port_flop_pins $pin launch]
    }
    return [list $read_pin [lsort -unique $late]]
}

# Delays flops until each is clocked at least the read skew after the read
# clock pin at the slow corner. Buffers go in per leaf net, so flops that
# share a leaf move together.
proc delay_late_flops {read_pin flop_pins skew limit} {
    set inserted 0
    for {set round 1} {$round <= $limit} {incr round} {
        set macro_time [clock_arrival $read_pin proc_clk slow]
        set short {}
        foreach pin $flop_pins {
            set time [clock_arrival $pin proc_clk slow]
            if {$time ne "" && $time - $macro_time < $skew} {
                dict lappend short [get_full_name [get_nets -of_objects $pin]] $pin
            }
        }
        if {![dict size $short]} {
            return $inserted
        }
        dict for {net pins} $short {
            set name [string map {/ _ . _ \[ _ \] _} $net]_read_skew
            insert_buffer -buffer_cell $::sram_skew_cell -load_pins $pins -buffer_name $name -net_name $name
            incr inserted
        }
        estimate_parasitics -placement
    }
    set examples [lmap pin [lrange [concat {*}[dict values $short]] 0 4] {
        format "%s at %.3f ns" [get_full_name $pin] [clock_arrival $pin proc_clk slow]
    }]
    flow_stop [format "flops of %s (%.3f ns) are still clocked within %s ns of it after %d buffers, such as %s" \
        [get_full_name $read_pin] [clock_arrival $read_pin proc_clk slow] $skew $limit [join $examples {, }]]
}

# Repair and routing
# Shared by the clock, routing and ECO stages.
proc repair_hold {} {
    set pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "is_register_clock"]
    set_clock_uncertainty -hold [expr {$::clock_hold_uncertainty + $::sram_hold_margin - $::hold_margin}] $pins
    repair_timing -hold -hold_margin $::hold_margin
    unset_clock_uncertainty -hold $pins
}

proc worst_scene_slack {delay scenes} {
    tcl::mathfunc::min {*}[lmap scene $scenes {
        get_property [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0] slack
    }]
}

# Detailed routing stops the flow on any router or antenna violation.
proc route_in_detail {report} {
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

# Extraction with the kit's rules, read back for timing
proc extract_for_timing {name} {
    set spef [file join $::results $name.spef]
    dict for {layer ohms} $::cut_resistances {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    }
    extract_parasitics -ext_model_file $::extraction_rules
    write_spef $spef
    read_spef $spef
}
