# Delivered constraints, written from the routed layout and checked on the views alone

source [file join [file dirname [info script]] setup.tcl]
set views [flow_setting FLOW_VIEWS [file join $results views]]
set records_dir [file join $results views_sdc]
set step [flow_setting VIEW_STEP write]
set source_sdc [flow_setting VIEW_SOURCE_SDC $sdc_file]
set name [flow_setting VIEW_NAME [file rootname [file tail $source_sdc]]]
file mkdir $views $records_dir

# Commands, comments and blank lines of an SDC, in order
proc sdc_items {text} {
    set items {}
    set command ""
    set number 0
    foreach line [split [string trimright $text] \n] {
        incr number
        if {$command ne ""} {
            append command \n $line
        } elseif {[string trim $line] eq ""} {
            lappend items [list blank $number ""]
            continue
        } elseif {[string index [string trimleft $line] 0] eq "#"} {
            lappend items [list comment $number [string trim $line]]
            continue
        } else {
            set command $line
            set first $number
        }
        if {[info complete $command\n]} {
            lappend items [list command $first [string trim $command]]
            set command ""
        }
    }
    if {$command ne ""} {
        flow_stop "the SDC ends inside a command: $command"
    }
    return $items
}

# Worst setup and hold slack of each path group, and of the port paths in each
# clock's group, at every scene
proc timing_summary {} {
    set records {}
    foreach scene [dict keys $::corners] {
        foreach delay {max min} {
            set side [expr {$delay eq "max" ? "setup" : "hold"}]
            foreach group [sta::path_group_names] {
                if {$group eq "unconstrained"} continue
                set ends [find_timing_paths -path_group [list $group] -path_delay $delay -scenes $scene -sort_by_slack]
                if {[llength $ends]} {
                    lappend records [list slack $scene $side $group [get_property [lindex $ends 0] slack]]
                }
            }
            foreach clock [all_clocks] {
                set group [get_name $clock]
                foreach {direction ends} [list \
                        input [find_timing_paths -path_group [list $group] -from [all_inputs] -path_delay $delay -scenes $scene -sort_by_slack] \
                        output [find_timing_paths -path_group [list $group] -to [all_outputs] -path_delay $delay -scenes $scene -sort_by_slack]] {
                    if {[llength $ends]} {
                        lappend records [list port $scene $side $group $direction [get_property [lindex $ends 0] slack]]
                    }
                }
            }
        }
    }
    return $records
}

# Early and late arrival of a clock's rising edge at a pin
proc rising_arrival {pin clock scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        flow_stop "no arrival of $clock at $pin in $scene"
    }
    return [list $early $late]
}

proc write_records {file records} {
    set channel [open $file w]
    puts $channel [join $records \n]
    close $channel
}

switch $step {
    write {
        read_stage 6_final
        dict for {scene suffix} $corners {
            read_spef -corner $scene [file join $results views_rcx $suffix.spef]
        }

        # Constraints as the flow reads them after the tree
        # The scan pins are held as the mode says, unlike in the flow, which
        # leaves them free for repair. Each call of the budget procedure is
        # recorded, so that its reference register can be named in the
        # delivered file.
        unset -nocomplain ::env(TEST_PINS_FREE)
        set ::clock_tree_built 1
        set ::references {}
        proc record_reference {call code result operation} {
            lappend ::references [list [lindex $call 1] $result]
        }
        proc trace_budget_file {call code result operation} {
            if {[info commands ::at_mean_arrival] ne "" && ![llength [trace info execution ::at_mean_arrival]]} {
                trace add execution ::at_mean_arrival leave record_reference
            }
        }
        trace add execution source leave trace_budget_file
        read_sdc $source_sdc
        trace remove execution source leave trace_budget_file

        # Slack of the layout under these constraints, for the check
        write_records [file join $records_dir $name.reference] [timing_summary]

        # Delivered file
        # The source is copied item by item. Sourced files and variables are
        # left out, each variable's words are put back where it is used, and
        # of each branch only the body that holds in this session is kept.
        set file [open $source_sdc]
        set text [read $file]
        close $file
        set variables {}
        set lines [list "# Generated by make views (flow/seaboard_gmp/views_sdc.tcl) from the routed layout\
            6_final.odb with its kit extraction, and constraints/[file tail $source_sdc]"]

        proc substitute {command} {
            set output ""
            set depth 0
            set length [string length $command]
            for {set i 0} {$i < $length} {incr i} {
                set char [string index $command $i]
                if {$char eq "\\"} {
                    append output $char [string index $command [incr i]]
                    continue
                }
                if {$depth == 0 && [regexp -start $i {\A(\{\*\})?\$(\w+)} $command match expand variable]} {
                    if {![dict exists $::variables $variable]} {
                        flow_stop "$variable is used before it is set: $command"
                    }
                    lassign [dict get $::variables $variable] kind words
                    if {$expand ne ""} {
                        if {[string match "\{*\}" $words]} {
                            set words [string range $words 1 end-1]
                        }
                    } elseif {$kind eq "expanded"} {
                        flow_stop "$variable holds several words and must be expanded: $command"
                    }
                    append output $words
                    incr i [expr {[string length $match] - 1}]
                    continue
                }
                if {$char eq "\{"} {
                    incr depth
                } elseif {$char eq "\}"} {
                    incr depth -1
                }
                append output $char
            }
            return $output
        }

        proc branch_body {command} {
            set index 1
            while {1} {
                if {[uplevel #0 [list expr [lindex $command $index]]]} {
                    return [lindex $command [expr {$index + 1}]]
                }
                switch -- [lindex $command [expr {$index + 2}]] {
                    elseif { incr index 3 }
                    else { return [lindex $command [expr {$index + 3}]] }
                    "" { return "" }
                    default { flow_stop "a branch that the generator can't follow: $command" }
                }
            }
        }

        proc resolve {text} {
            set lines {}
            foreach item [sdc_items $text] {
                lassign $item kind number command
                if {$kind eq "blank"} {
                    if {[llength $lines] && [lindex $lines end] ne ""} {
                        lappend lines ""
                    }
                    continue
                }
                if {$kind eq "comment"} {
                    lappend lines $command
                    continue
                }
                set word [lindex [split $command] 0]
                switch -- $word {
                    source {}
                    set {
                        if {![regexp {^set\s+(\w+)\s+(.+)$} $command -> variable value]} {
                            flow_stop "a set that the generator can't follow: $command"
                        }
                        if {[regexp {^\[at_mean_arrival\s+(\w+)\]$} $value -> clock]} {
                            set ::references [lassign $::references reference]
                            lassign $reference called words
                            if {$called ne $clock || [dict get $words -clock] ne $clock || ![dict exists $words -reference_pin]} {
                                flow_stop "no reference register for $clock"
                            }
                            set pin [get_full_name [dict get $words -reference_pin]]
                            set times {}
                            foreach scene [dict keys $::corners] {
                                lappend times [format "%.3f to %.3f ns at %s" {*}[rising_arrival $pin $clock $scene] $scene]
                            }
                            lappend lines "# $clock budgets count from the clock at $pin, [join $times { and }]"
                            dict set ::variables $variable [list expanded "-clock $clock -reference_pin \[get_pins {$pin}\]"]
                        } else {
                            dict set ::variables $variable [list word [substitute $value]]
                        }
                    }
                    if {
                        lappend lines {*}[resolve [join [lmap line [split [branch_body $command] \n] {string trim $line}] \n]]
                    }
                    default {
                        lappend lines [join [lmap line [split [substitute $command] \n] {string trim $line}] "\n    "]
                    }
                }
            }
            return $lines
        }

        lappend lines {*}[resolve $text]
        if {[llength $::references]} {
            flow_stop "reference registers left over: $::references"
        }
        while {[lindex $lines end] eq ""} {
            set lines [lrange $lines 0 end-1]
        }
        set output [file join $views $name.sdc]
        set file [open $output w]
        puts $file [join $lines \n]
        close $file
        puts "views sdc: wrote $output"
    }

    check {
        # The views alone: netlist, parasitics and the kit's Liberty
        set sdc [flow_setting VIEW_CHECK_SDC [file join $views $name.sdc]]
        read_timing_views
        read_verilog [file join $views $design.v]
        link_design $design
        dict for {scene suffix} $corners {
            read_spef -corner $scene [file join $views ${design}_$suffix.spef]
        }
        unset -nocomplain ::env(TEST_PINS_FREE) ::clock_tree_built

        # Plain SDC
        # Each command runs in an interpreter that has no variables and no
        # commands but the SDC's, so a branch, a sourced file, a variable or the
        # environment each show as an error. The object queries answer from the
        # netlist, and every name must match something. Bus indices such as
        # scan_in[*] are taken as text, as the timer takes them.
        set child [interp create -safe]
        foreach variable [interp eval $child {info globals}] {
            catch {interp eval $child [list unset ::$variable]}
        }
        foreach command [interp eval $child {info commands}] {
            interp hide $child $command
        }
        set sdc_commands {
            create_clock create_generated_clock current_design group_path set_case_analysis
            set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense set_clock_transition
            set_clock_uncertainty set_data_check set_disable_timing set_drive set_driving_cell set_false_path
            set_fanout_load set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
            set_input_transition set_load set_logic_dc set_logic_one set_logic_zero set_max_area
            set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition
            set_min_delay set_multicycle_path set_output_delay set_propagated_clock set_sense
            set_timing_derate set_units
        }
        set ::calls {}
        proc record_call {command args} {
            lappend ::calls [list $command {*}$args]
            return ""
        }
        foreach command $sdc_commands {
            interp alias $child $command {} record_call $command
        }
        proc query {command args} {
            if {[string match get_* $command]} {
                set found [$command -quiet {*}$args]
            } else {
                set found [$command {*}$args]
            }
            if {![llength $found]} {
                error "$command [join $args] matches nothing in the netlist"
            }
            return [list $command {*}[lsort [lmap object $found {get_full_name $object}]]]
        }
        foreach command {get_ports get_pins get_cells get_nets all_inputs all_outputs all_registers} {
            interp alias $child $command {} query $command
        }
        proc clocks {command args} {
            return [list $command {*}[lmap word $args {expr {[string match -* $word] ? [continue] : $word}}]]
        }
        foreach command {get_clocks all_clocks} {
            interp alias $child $command {} clocks $command
        }
        proc bus_index {name args} {
            if {![llength $args] && [regexp {^(\*|\d+(:\d+)?)$} $name]} {
                return "\[$name\]"
            }
            error "invalid command name \"$name\""
        }
        interp alias $child unknown {} bus_index

        set file [open $sdc]
        set text [read $file]
        close $file
        set faults {}
        foreach item [sdc_items $text] {
            lassign $item kind number command
            if {$kind ne "command"} continue
            if {[catch {interp eval $child $command} message]} {
                lappend faults "line $number: $message"
            }
        }
        interp delete $child
        if {[llength $faults]} {
            foreach fault $faults {
                puts "views sdc: $sdc $fault"
            }
            flow_stop "$sdc is not plain SDC: [llength $faults] faults"
        }

        # Timing against the flow's
        # The layout's slack under the source constraints was recorded when the
        # file was written. Every path group and port group must come out the
        # same, within 1 ps.
        read_sdc $sdc
        set records [timing_summary]
        set file [open [file join $records_dir $name.reference]]
        set reference [split [string trim [read $file]] \n]
        close $file
        set tolerance 0.001
        set measured {}
        set expected {}
        foreach record $records {
            set key [lrange $record 0 end-1]
            dict set measured $key [lindex $record end]
        }
        foreach record $reference {
            set key [lrange $record 0 end-1]
            dict set expected $key [lindex $record end]
        }
        foreach key [lsort -unique [concat [dict keys $measured] [dict keys $expected]]] {
            if {![dict exists $measured $key]} {
                lappend faults "[join $key]: [dict get $expected $key] ns in the flow, no path here"
            } elseif {![dict exists $expected $key]} {
                lappend faults "[join $key]: [dict get $measured $key] ns here, no path in the flow"
            } elseif {abs([dict get $measured $key] - [dict get $expected $key]) > $tolerance} {
                lappend faults [format "%s: %.4f ns here, %.4f ns in the flow" [join $key] [dict get $measured $key] [dict get $expected $key]]
            }
        }
        foreach record $records {
            if {[lindex $record 0] eq "slack"} {
                lassign $record kind scene side group slack
                puts [format "views sdc: %-22s %-4s %-5s %-12s %7.3f ns" [file tail $sdc] $scene $side $group $slack]
            }
        }
        if {[llength $faults]} {
            foreach fault $faults {
                puts "views sdc: $sdc $fault"
            }
            flow_stop "$sdc times differently from the layout: [llength $faults] faults"
        }

        # Port constraints, as the check of the timing models reads them
        proc names {word} {
            if {[lindex $word 0] in {get_ports get_pins get_clocks all_clocks all_inputs all_outputs}} {
                return [lrange $word 1 end]
            }
            return $word
        }
        foreach call $::calls {
            set options {}
            set positions {}
            set words [lassign $call command]
            for {set i 0} {$i < [llength $words]} {incr i} {
                set word [lindex $words $i]
                if {$word in {-clock -reference_pin -name -period -waveform -from -to -through -lib_cell -pin}} {
                    dict set options $word [lindex $words [incr i]]
                } elseif {[string match -* $word] && ![string is double $word]} {
                    dict set options $word 1
                } else {
                    lappend positions $word
                }
            }
            switch $command {
                create_clock {
                    foreach port [names [lindex $positions 0]] {
                        lappend records [list clock [dict get $options -name] [dict get $options -period] $port]
                    }
                }
                set_clock_uncertainty {
                    lassign $positions value clocks
                    foreach side {setup hold} {
                        if {[dict exists $options -$side] || !([dict exists $options -setup] || [dict exists $options -hold])} {
                            foreach clock [names $clocks] {
                                lappend records [list uncertainty $clock $side $value]
                            }
                        }
                    }
                }
                set_case_analysis {
                    lassign $positions value objects
                    foreach port [names $objects] {
                        lappend records [list case $port $value]
                    }
                }
                set_input_delay - set_output_delay {
                    foreach option {-rise -fall -clock_fall -network_latency_included -source_latency_included} {
                        if {[dict exists $options $option]} {
                            flow_stop "the check of the models takes no $option: $call"
                        }
                    }
                    set direction [expr {$command eq "set_input_delay" ? "input" : "output"}]
                    lassign $positions value objects
                    set clock [lindex [names [dict get $options -clock]] 0]
                    if {[dict exists $options -reference_pin]} {
                        set pin [lindex [names [dict get $options -reference_pin]] 0]
                        foreach scene [dict keys $::corners] {
                            lappend records [list reference $clock $scene $pin {*}[rising_arrival $pin $clock $scene]]
                        }
                    }
                    foreach side {max min} {
                        if {[dict exists $options -$side] || !([dict exists $options -max] || [dict exists $options -min])} {
                            foreach port [names $objects] {
                                lappend records [list delay $direction $port $clock $side $value]
                            }
                        }
                    }
                }
                set_driving_cell {
                    foreach port [names [lindex $positions 0]] {
                        lappend records [list drive $port [dict get $options -lib_cell] [dict get $options -pin]]
                    }
                }
                set_load {
                    lassign $positions value objects
                    foreach port [names $objects] {
                        lappend records [list load $port $value]
                    }
                }
                set_false_path - set_max_delay {
                    if {[dict exists $options -from] && [dict exists $options -to]
                            && [lindex [dict get $options -from] 0] eq "get_clocks" && [lindex [dict get $options -to] 0] eq "get_clocks"} {
                        foreach from [names [dict get $options -from]] {
                            foreach to [names [dict get $options -to]] {
                                lappend records [list crossing $from $to]
                            }
                        }
                    }
                }
            }
        }
        write_records [file join $records_dir $name.check] [lsort -unique $records]
        puts "views sdc: [file tail $sdc] is plain SDC and times as the layout does"
    }

    default {
        flow_stop "unknown step $step"
    }
}
