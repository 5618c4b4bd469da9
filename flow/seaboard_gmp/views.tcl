# Hand-off views of the routed block and their checks

source [file join [file dirname [info script]] setup.tcl]
set views [flow_setting FLOW_VIEWS [file join $results views]]
set final [file join $results 6_final]
set step [flow_setting VIEW_STEP abstract]
set view_corners [flow_setting VIEW_CORNERS {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}]
file mkdir $views

switch $step {
    abstract {
        # Abstract
        # Every layer that the block uses is closed over the whole die, so the
        # top reaches the block only through its pins. The supply pins are the
        # TopMetal1 straps.
        read_db $final.odb
        write_abstract_lef -bloat_occupied_layers [file join $views $design.lef]
    }

    model {
        # Timing model of one corner
        # Each corner is written in a session of its own, with only that
        # corner's cells and SRAM views loaded. With several corners in one
        # session the faster models take the slow corner's clock-to-output.
        set name [flow_setting VIEW_LIBRARY ${design}_slow_1p08V_125C]
        if {![regexp {_((slow|typ|fast)_[^_]+_[^_]+)$} $name -> suffix corner]} {
            flow_stop "no corner in the library name $name"
        }
        set corners [dict create $corner $suffix]
        read_stage 6_final
        read_spef [flow_setting VIEW_SPEF [file join $results views_rcx $suffix.spef]]

        # The mode comes from its delivered constraints
        read_sdc [flow_setting VIEW_SDC [file join $results views_model $design.sdc]]

        write_timing_model -corner $corner -library_name $name -cell_name $design [file join $views $name.lib]
    }

    check {
        # One mode, with the constraints that the check of its delivered SDC
        # recorded
        set mode [flow_setting VIEW_MODE func]
        set constraints [flow_setting VIEW_MODE_SDC $design]
        set libraries [flow_setting VIEW_LIBRARIES [lmap suffix $view_corners {string cat ${design}_ $suffix}]]
        set file [open [file join $results views_sdc $constraints.check]]
        set records [split [string trim [read $file]] \n]
        close $file
        set periods {}
        set clock_pins {}
        set held {}
        foreach record $records {
            switch [lindex $record 0] {
                clock {
                    dict set periods [lindex $record 1] [lindex $record 2]
                    dict set clock_pins [lindex $record 1] [lindex $record 3]
                }
                case { lappend held [lindex $record 1] }
            }
        }
        if {![dict size $periods]} {
            flow_stop "no clocks in the records of $constraints.sdc"
        }

        # Ports of the routed netlist
        set file [open [file join $views $design.v]]
        set text [read $file]
        close $file
        set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s.*;} \
            [string range $text 0 [string first ";\n\n" $text]]]
        set ports {}
        set inputs {}
        set outputs {}
        foreach declaration $declarations {
            regexp {(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $declaration -> direction msb lsb name
            if {$msb eq ""} {
                set bits [list $name]
            } else {
                set bits {}
                for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
                    lappend bits "$name\[$bit\]"
                }
            }
            lappend ports {*}$bits
            lappend ${direction}s {*}$bits
        }
        if {![llength $inputs] || ![llength $outputs]} {
            flow_stop "no ports found in [file join $views $design.v]"
        }
        set unread [lmap port $inputs {expr {[string first "($port)" $text] < 0 ? $port : [continue]}}]
        set faults {}
        set summary {}

        # Abstract against the kit's technology
        if {[flow_setting VIEW_CHECK_ABSTRACT 1]} {
            read_lef $tech_lef
            read_lef [file join $views $design.lef]
            set master [[ord::get_db] findMaster $design]
            if {$master eq "NULL"} {
                flow_stop "the abstract has no macro $design"
            }
            set pins {}
            foreach mterm [$master getMTerms] {
                set layers {}
                foreach mpin [$mterm getMPins] {
                    foreach box [$mpin getGeometry] {
                        lappend layers [[$box getTechLayer] getName]
                    }
                }
                dict set pins [$mterm getName] [list [$mterm getSigType] [lsort -unique $layers]]
            }
            foreach port $ports {
                if {![dict exists $pins $port]} {
                    lappend faults "the abstract lacks $port"
                } elseif {[lindex [dict get $pins $port] 1] ni [list $pin_layer_horizontal $pin_layer_vertical]} {
                    lappend faults "the abstract has $port on [lindex [dict get $pins $port] 1]"
                }
            }
            foreach {net type} [list $power_net POWER $ground_net GROUND] {
                if {![dict exists $pins $net] || [dict get $pins $net] ne [list $type $supply_pin_layer]} {
                    lappend faults "the abstract lacks $net as a $type pin on $supply_pin_layer"
                }
            }
            foreach pin [dict keys $pins] {
                if {$pin ni $ports && $pin ni [list $power_net $ground_net]} {
                    lappend faults "the abstract has $pin, which the netlist lacks"
                }
            }
            set obstructed [lsort -unique [lmap box [$master getObstructions] {[$box getTechLayer] getName}]]
            lappend summary [format "abstract %.2f x %.2f um, %d ports, obstructions on %s" \
                [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
                [llength $ports] [join $obstructed " "]]
            if {[llength $unread]} {
                lappend summary "inputs that no cell reads: [join $unread { }]"
            }
        }

        # Models, one corner each
        # Every data input needs a check and every output a clock-to-output
        # arc. Inputs that the mode holds by case analysis, and inputs that no
        # cell reads, have none.
        set scenes {}
        foreach library $libraries {
            if {![regexp {_(slow|typ|fast)_} $library -> scene]} {
                flow_stop "no corner in the name $library"
            }
            dict set scenes $scene $library
        }
        define_corners {*}[dict keys $scenes]
        set port_clocks {}
        set clock_ports {}
        dict for {scene library} $scenes {
            read_liberty -corner $scene [file join $views $library.lib]
            regexp {_((slow|typ|fast)_[^_]+_[^_]+)$} $library -> suffix
            read_liberty -corner $scene [file join $platform lib sg13g2_stdcell_$suffix.lib]
            set names [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]
            foreach port $ports {
                if {$port ni $names} {
                    lappend faults "$library lacks $port"
                }
            }
            set checked {}
            set launched {}
            foreach arcs [[get_lib_cells $library/$design] timing_arc_sets] {
                if {[$arcs from] eq "NULL"} continue
                set clock [get_name [$arcs from]]
                set port [get_name [$arcs to]]
                if {[$arcs role] in {setup hold}} {
                    dict set checked $port $clock 1
                } elseif {[$arcs role] eq "Reg Clk to Q"} {
                    dict set launched $port $clock 1
                } else {
                    continue
                }
                dict set port_clocks $port $clock 1
                dict set clock_ports $clock 1
            }
            foreach port $inputs {
                if {[dict exists $clock_ports $port] || $port in [concat $held $unread]} continue
                if {![dict exists $checked $port]} {
                    lappend faults "$library has no check on $port"
                }
            }
            foreach port $outputs {
                if {![dict exists $launched $port]} {
                    lappend faults "$library has no clock-to-output arc on $port"
                }
            }
        }
        if {[llength $faults]} {
            puts [join $faults \n]
            flow_stop "[llength $faults] faults in the views"
        }

        # Top of one instance
        set wrapper [file join $results views_check.v]
        set file [open $wrapper w]
        set top_ports [lmap declaration $declarations {lindex [string trimright $declaration ";"] end}]
        puts $file "module views_check ([join $top_ports {, }]);"
        puts $file [join $declarations \n]
        puts $file "  $design u_block ([join [lmap port $top_ports {string cat . $port ( $port )}] {, }]);"
        puts $file "endmodule"
        close $file
        read_verilog $wrapper

        # Clocks of the mode, propagated
        proc constrain_clocks {} {
            link_design views_check
            dict for {clock period} $::periods {
                create_clock -name $clock -period $period [get_ports [dict get $::clock_pins $clock]]
            }
            set_propagated_clock [all_clocks]
        }

        # Model values
        # The clocks arrive at the block's pins at 0 and the ports have no
        # driver or load. With input and output delays of 0, each path's slack
        # then gives the model's setup, hold or clock-to-output value.
        constrain_clocks
        set_clock_groups -asynchronous {*}[concat {*}[lmap clock [dict keys $periods] {list -group $clock}]]
        foreach port [dict keys $port_clocks] {
            set flag {}
            foreach clock [dict keys [dict get $port_clocks $port]] {
                if {$port in $inputs} {
                    set_input_delay 0 -clock $clock {*}$flag [get_ports $port]
                } else {
                    set_output_delay 0 -clock $clock {*}$flag [get_ports $port]
                }
                set flag -add_delay
            }
        }
        set checks {}
        foreach scene [dict keys $scenes] {
            foreach clock [dict keys $periods] {
                set period [dict get $periods $clock]
                set clocked [lmap port [dict keys $port_clocks] {
                    expr {[dict exists $port_clocks $port $clock] ? $port : [continue]}
                }]
                set data_inputs [get_ports [lmap port $clocked {expr {$port in $inputs ? $port : [continue]}}]]
                set data_outputs [get_ports [lmap port $clocked {expr {$port in $outputs ? $port : [continue]}}]]
                set values {}
                foreach delay {max min} {
                    foreach end [find_timing_paths -from $data_inputs -to [get_clocks $clock] -path_delay $delay \
                            -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
                        set port [get_full_name [get_property $end startpoint]]
                        set slack [get_property $end slack]
                        dict set values $port [expr {$delay eq "max" ? "setup" : "hold"}] \
                            [expr {$delay eq "max" ? $period - $slack : -$slack}]
                    }
                    foreach end [find_timing_paths -from [get_clocks $clock] -to $data_outputs -path_delay $delay \
                            -scenes $scene -group_path_count 100000 -endpoint_path_count 1] {
                        set port [get_full_name [get_property $end endpoint]]
                        set slack [get_property $end slack]
                        dict set values $port $delay [expr {$delay eq "max" ? $period - $slack : $slack}]
                    }
                }

                # Sensible values
                # Each input's window (setup plus hold) must be open and lie
                # within the period, and each output must change after the
                # clock and within the period.
                set worst {}
                dict for {port value} $values {
                    if {[dict exists $value setup] && [dict exists $value hold]} {
                        set setup [dict get $value setup]
                        set hold [dict get $value hold]
                        if {$setup + $hold <= 0 || abs($setup) >= $period || abs($hold) >= $period} {
                            lappend faults [format "%s at %s: %s has setup %.3f ns and hold %.3f ns" $clock $scene $port $setup $hold]
                        }
                    }
                    if {[dict exists $value max] && [dict exists $value min]} {
                        if {[dict get $value min] <= 0 || [dict get $value max] >= $period} {
                            lappend faults [format "%s at %s: %s changes %.3f to %.3f ns after the clock" \
                                $clock $scene $port [dict get $value min] [dict get $value max]]
                        }
                    }
                    foreach {kind sign} {setup 1 hold 1 max 1 min -1} {
                        if {![dict exists $value $kind]} continue
                        set number [dict get $value $kind]
                        if {![dict exists $worst $kind] || $sign * $number > $sign * [lindex [dict get $worst $kind] 0]} {
                            dict set worst $kind [list $number $port]
                        }
                    }
                }
                foreach kind {setup hold max min} {
                    if {![dict exists $worst $kind]} {
                        lappend faults "$clock at $scene: no $kind value on any port"
                        dict set worst $kind {0 none}
                    }
                }
                dict set checks $scene $clock $worst
                lappend summary [format "%-5s %-4s %-8s setup %6.3f ns (%s), hold %6.3f ns (%s), clock to output %.3f to %.3f ns (%s)" \
                    $mode $scene $clock {*}[dict get $worst setup] {*}[dict get $worst hold] \
                    [lindex [dict get $worst min] 0] {*}[dict get $worst max]]
            }
        }

        # The fast model must drive its outputs sooner than the slow one
        foreach clock [dict keys $periods] {
            set fast [lindex [dict get $checks fast $clock max] 0]
            set slow [lindex [dict get $checks slow $clock max] 0]
            if {$fast >= $slow} {
                lappend faults [format "%s: the fast model's clock to output (%.3f ns) is not below the slow one's (%.3f ns)" $clock $fast $slow]
            }
        }

        # Port slack with the delivered budgets
        # The budgets count from the clock at a register inside the block,
        # which the model does not show. Each budget is therefore moved by
        # that register's clock arrival in the flat timing of the views: late
        # for an input's -max and early for its -min, and the other way round
        # for outputs, whose register captures. Crossings, which the block
        # bounds by exceptions, are not timed here.
        set flat {}
        set arrivals {}
        foreach record $records {
            switch [lindex $record 0] {
                slack {
                    lassign $record kind scene side group slack
                    dict set flat $scene $group $side block $slack
                }
                port {
                    lassign $record kind scene side group direction slack
                    dict set flat $scene $group $side $direction $slack
                }
                reference {
                    lassign $record kind clock scene pin early late
                    dict set arrivals $scene $clock [list $early $late]
                }
            }
        }
        set table [list "mode  corner clock      setup: block  ports  model   hold: block  ports  model"]
        foreach scene [dict keys $scenes] {
            if {![dict exists $arrivals $scene]} continue
            constrain_clocks
            foreach record $records {
                switch [lindex $record 0] {
                    uncertainty {
                        lassign $record kind clock side value
                        set_clock_uncertainty -$side $value [get_clocks $clock]
                    }
                    crossing {
                        set_false_path -from [get_clocks [lindex $record 1]] -to [get_clocks [lindex $record 2]]
                    }
                    drive {
                        lassign $record kind port cell pin
                        set_driving_cell -lib_cell $cell -pin $pin [get_ports $port]
                    }
                    load {
                        set_load [lindex $record 2] [get_ports [lindex $record 1]]
                    }
                }
            }
            set placed {}
            foreach record $records {
                if {[lindex $record 0] ne "delay"} continue
                lassign $record kind direction port clock side budget
                lassign {0 0} early late
                if {[dict exists $arrivals $scene $clock]} {
                    lassign [dict get $arrivals $scene $clock] early late
                }
                if {$direction eq "input"} {
                    set value [expr {$budget + ($side eq "max" ? $late : $early)}]
                } else {
                    set value [expr {$budget - ($side eq "max" ? $early : $late)}]
                }
                set flag [expr {[dict exists $placed $direction $port $side] ? "-add_delay" : ""}]
                dict set placed $direction $port $side 1
                set_${direction}_delay -clock $clock -$side {*}$flag $value [get_ports $port]
            }
            foreach clock [dict keys $periods] {
                set row [format "%-5s %-6s %-8s" $mode $scene $clock]
                foreach delay {max min} {
                    set side [expr {$delay eq "max" ? "setup" : "hold"}]
                    set model {}
                    foreach ends [list \
                            [find_timing_paths -path_group [list $clock] -from [all_inputs] -path_delay $delay -scenes $scene -sort_by_slack] \
                            [find_timing_paths -path_group [list $clock] -to [all_outputs] -path_delay $delay -scenes $scene -sort_by_slack]] {
                        if {[llength $ends]} {
                            lappend model [get_property [lindex $ends 0] slack]
                        }
                    }
                    set at_ports [lmap direction {input output} {
                        expr {[dict exists $flat $scene $clock $side $direction] ? [dict get $flat $scene $clock $side $direction] : [continue]}
                    }]
                    set block [expr {[dict exists $flat $scene $clock $side block] ? [dict get $flat $scene $clock $side block] : ""}]
                    append row "   "
                    foreach values [list $block $at_ports $model] width {12 6 6} {
                        set figure -
                        if {[llength $values]} {
                            set figure [format %.3f [tcl::mathfunc::min {*}$values]]
                        }
                        append row [format " %*s" $width $figure]
                    }
                }
                lappend table $row
            }
        }

        foreach line $summary {
            puts "views: $line"
        }
        puts [join $table \n]
        if {[llength $faults]} {
            puts [join $faults \n]
            flow_stop "[llength $faults] faults in the views"
        }
        file mkdir [file join $results views_check]
        set file [open [file join $results views_check $mode.slack] w]
        puts $file [join $table \n]
        close $file
        set file [open [file join $results views_check $mode.check] w]
        puts $file [join $summary \n]
        close $file
    }

    default {
        flow_stop "unknown step $step"
    }
}
