# Utilization, clock trees and clock gating of the routed layout: openroad -exit scripts/check_clocks.tcl

source [file join [file dirname [info script]] .. flow seaboard_gmp setup.tcl]

# Inputs
set layout_def [flow_setting CLOCKS_DEF [file join $results 6_final.def]]
set layout_spef [flow_setting CLOCKS_SPEF [file join $results 6_final.spef]]
set floorplan_def [flow_setting CLOCKS_FLOORPLAN_DEF [file join $results 2_1_floorplan.def]]

# Bounds
# The skew bound defaults to the port bound of each clock, so that every
# register sits within the port bound of the mean, wherever the ports lead.
set utilization_target [flow_setting CLOCKS_UTILIZATION_TARGET 52.0]
set utilization_tolerance [flow_setting CLOCKS_UTILIZATION_TOLERANCE 1.0]
set skew_limit [flow_setting CLOCKS_SKEW_LIMIT ""]
set sram_late_limit [flow_setting CLOCKS_SRAM_LATE_LIMIT 0.10]
set sram_early_limit [flow_setting CLOCKS_SRAM_EARLY_LIMIT 0.20]
# The SRAM clock plan and its read skew come from the layout's settings
set sram_plan [flow_setting CLOCKS_SRAM_PLAN $sram_clock_plan]
set read_skew_least [flow_setting CLOCKS_SRAM_READ_SKEW $sram_read_skew]
set early_tap [flow_setting CLOCKS_SRAM_EARLY_TAP $sram_early_tap]
set tap_tolerance [flow_setting CLOCKS_SRAM_TAP_TOLERANCE $sram_tap_tolerance]
set tap_early_tolerance [flow_setting CLOCKS_SRAM_TAP_EARLY_TOLERANCE $sram_tap_early_tolerance]
# Least lead of an early-tapped macro over its launch flops at the fast corner
set tap_lead [flow_setting CLOCKS_SRAM_TAP_LEAD 0.0]
set port_percent [flow_setting CLOCKS_PORT_PERCENT 3.0]
set port_limit [flow_setting CLOCKS_PORT_LIMIT 0.50]
set ungated_percent [flow_setting CLOCKS_UNGATED_PERCENT 10.0]

set passed 0
set failed 0

proc verdict {ok name detail} {
    puts "[expr {$ok ? "PASS" : "FAIL"}] $name: $detail"
    incr ::[expr {$ok ? "passed" : "failed"}]
}

proc note {name detail} {
    puts "INFO $name: $detail"
}

# A figure that can't be computed fails under its own name
proc figure {name body} {
    if {[catch {uplevel 1 $body} message]} {
        verdict 0 $name "not computed, $message"
    }
}

proc finish {} {
    puts "$::passed passed, $::failed failed"
    exit [expr {$::failed > 0}]
}

if {$sram_plan ni {balanced read_skew early_tap}} {
    verdict 0 sram "no SRAM clock plan $sram_plan, only balanced, read_skew and early_tap"
    finish
}

proc ns {seconds} { expr {$seconds * 1e9} }
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
proc minimum {values} { tcl::mathfunc::min {*}$values }
proc maximum {values} { tcl::mathfunc::max {*}$values }

# Layout and timing views
# One extraction serves both corners. The constraints are read as in the
# functional mode, with the clocks propagated.
if {[catch {
    read_physical_views
    read_def $layout_def
    read_timing_views
    read_spef $layout_spef
    set ::clock_tree_built 1
    read_sdc $sdc_file
} message]} {
    verdict 0 layout "not read, $message"
    finish
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set scenes [dict keys $corners]

# Utilization
# Fill and decap cells (class CORE SPACER) are left out, and taps, like every
# other cell, are counted.
proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

figure utilization {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [master_area $master]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    note utilization [format "%.1f%% of a %.3f mm2 core, cells and macros of the routed layout" \
        [expr {100 * $area / $core_area}] [expr {$core_area / 1e6}]]
}

# Utilization of the floorplan
# The core was sized for the netlist after the scan swap, which comes after
# the floorplan, so its flops count as their scan twins here. The core is the
# box around the rows, whose height comes from the site.
figure floorplan-utilization {
    set row_height [expr {double([[[lindex [[ord::get_db] getLibs] 0] findSite $site] getHeight]) / $dbu}]
    set x0 Inf
    set y0 Inf
    set x1 -Inf
    set y1 -Inf
    set area 0.0
    set count 0
    set section ""
    set file [open $floorplan_def]
    while {[gets $file line] >= 0} {
        if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line - units]} {
            continue
        }
        if {[regexp {^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line - x y columns step]} {
            set x0 [expr {min($x0, $x / double($units))}]
            set y0 [expr {min($y0, $y / double($units))}]
            set x1 [expr {max($x1, ($x + $columns * $step) / double($units))}]
            set y1 [expr {max($y1, $y / double($units) + $row_height)}]
            continue
        }
        if {[regexp {^(END )?COMPONENTS} $line - end]} {
            set section [expr {$end eq "" ? "components" : ""}]
            continue
        }
        if {$section ne "components" || ![regexp {^\s*- \S+ (\S+)} $line - name]} continue
        if {[dict exists $scan_twins $name]} {
            set name [dict get $scan_twins $name]
        }
        set master [[ord::get_db] findMaster $name]
        if {$master eq "NULL"} {
            close $file
            error "$name in $floorplan_def has no LEF view"
        }
        if {[$master getType] eq "CORE_SPACER"} continue
        set area [expr {$area + [master_area $master]}]
        incr count
    }
    close $file
    if {$x0 == Inf || !$count} {
        error "no rows or no cells in $floorplan_def"
    }
    set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set utilization [expr {100 * $area / $core_area}]
    verdict [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] floorplan-utilization \
        [format "%.2f%% of a %.3f mm2 core, %d cells and macros after the scan swap (target %.0f +/- %.2f)" \
            $utilization [expr {$core_area / 1e6}] $count $utilization_target $utilization_tolerance]
}

# Clock arrival
# The arrival at a clock pin is taken midway between its early and late
# values, which removes the derates, for the rising edge of one clock. The
# result maps each scene to nanoseconds from the clock's edge. The late value
# alone can be asked for, to judge a plan that the layout made with it.
proc clock_arrival {pin clock {take mid}} {
    set edge [ns [lindex [[lindex [get_clocks $clock] 0] waveform] 0]]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            set tag [$path tag]
            lassign [split $tag " "] - scene - name rise
            if {$name ne $clock || $rise ne "^" || ![string match "*(clock prop)*" $tag]} continue
            set time [expr {[ns [$path arrival]] - $edge}]
            if {![dict exists $times $scene $side]} {
                dict set times $scene $side $time
            } else {
                dict set times $scene $side [tcl::mathfunc::$side [dict get $times $scene $side] $time]
            }
        }
        $paths finish
    }
    set found {}
    dict for {scene sides} $times {
        if {[dict exists $sides min] && [dict exists $sides max]} {
            dict set found $scene [expr {$take eq "late" ? [dict get $sides max] \
                : ([dict get $sides min] + [dict get $sides max]) / 2}]
        }
    }
    return $found
}

# Registers of each clock
# Flops are the edge-triggered registers other than the SRAMs, and they alone
# make up the insertion delay, the skew and the mean. The timer finds arrivals
# only on demand, so a worst slack is asked for first.
set clocks {proc_clk hclk}
worst_slack -max
set flop_arrivals {}
set sram_pins {}
set sram_macros {}
foreach clock $clocks {
    dict set flop_arrivals $clock {}
    foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macro_masters} {
            dict set sram_pins "[get_full_name $cell]/[get_property $pin lib_pin_name]" [list $pin $clock]
            dict set sram_macros [get_full_name $cell] 1
            continue
        }
        dict set flop_arrivals $clock [get_full_name $cell] [clock_arrival $pin $clock]
    }
}

# Late flops of the read-skew plan
# The layout clocks the flops that capture a macro's read data, and those
# that launch into a write-only port of the same macro, at least the read
# skew after the read clock pin, so that the read-modify-write loop keeps its
# whole cycle. They are judged against that pin below and left out of the
# skew and the mean of their clock. The open timer's search can return the
# macro itself among a port's flops, so SRAMs are left out by their master.
proc port_flops {pin side} {
    set flops {}
    foreach flop_pin [port_flop_pins $pin $side] {
        set cell [get_cells -of_objects $flop_pin]
        if {[get_property $cell ref_name] ni $::macro_masters} {
            lappend flops [list [get_full_name $cell] $flop_pin]
        }
    }
    return $flops
}

set late_groups {}
set late_flops {}
if {$sram_plan eq "read_skew"} {
    figure "late flops" {
        set macro_ports {}
        dict for {label value} $sram_pins {
            lassign $value pin clock
            dict lappend macro_ports [get_full_name [get_cells -of_objects $pin]] $label
        }
        dict for {macro labels} $macro_ports {
            set reads {}
            set launches {}
            foreach label $labels {
                lassign [dict get $sram_pins $label] pin clock
                set captures [port_flops $pin capture]
                if {[llength $captures]} {
                    dict set reads $label $captures
                } else {
                    lappend launches {*}[port_flops $pin launch]
                }
            }
            dict for {label captures} $reads {
                lassign [dict get $sram_pins $label] pin clock
                foreach flop [lsort -unique [concat $captures $launches]] {
                    set name [lindex $flop 0]
                    if {![dict exists $flop_arrivals $clock $name]} {
                        error "late flop $name of $label is no $clock flop"
                    }
                    dict lappend late_groups $label $flop
                    dict set late_flops $name $clock
                }
            }
        }
    }
}

proc flop_times {clock scene} {
    set times {}
    dict for {name arrival} [dict get $::flop_arrivals $clock] {
        if {[dict exists $arrival $scene] && ![dict exists $::late_flops $name]} {
            lappend times [dict get $arrival $scene]
        }
    }
    return $times
}

proc port_bound {clock} {
    set period [get_property [get_clocks $clock] period]
    expr {max($::port_percent / 100.0 * $period, $::port_limit)}
}

# Insertion delay and skew
set clock_means {}
foreach clock $clocks {
    foreach scene $scenes {
        figure "skew $clock $scene" {
            set times [flop_times $clock $scene]
            set left_out [llength [lsearch -all -exact [dict values $late_flops] $clock]]
            set flops [expr {[dict size [dict get $flop_arrivals $clock]] - $left_out}]
            if {![llength $times] || [llength $times] != $flops} {
                error "[llength $times] of $flops flops have an arrival"
            }
            dict set clock_means $clock $scene [mean $times]
            set skew [expr {[maximum $times] - [minimum $times]}]
            set limit [expr {$skew_limit eq "" ? [port_bound $clock] : $skew_limit}]
            verdict [expr {$skew <= $limit}] "skew $clock $scene" \
                [format "%5d flops, insertion %.3f to %.3f ns, mean %.3f ns, skew %.3f ns (limit %.3f)%s" \
                    [llength $times] [minimum $times] [maximum $times] [mean $times] $skew $limit \
                    [expr {$left_out ? ", $left_out late flops left out" : ""}]]
        }
    }
}

# Clock pins of every macro
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} continue
    set name [$inst getName]
    if {![dict exists $sram_macros $name]} {
        verdict 0 "sram $name" "no clock pin of the macro is reached by a clock"
    }
}

# SRAM clocks against their flops
# Each macro clock pin is held to the mean of the flops that drive its inputs
# and capture its read data. Late costs hold margin on inputs that need about
# 1 ns of it, so that side gets the narrower bound.
# Under the read-skew plan a pin that clocks out read data is early by design.
# Its late flops must then be clocked at least the read skew after it at the
# slow corner, and no earlier than it at the others, on late arrivals as the
# layout plans them. None may lie further after the mean than the port bound.
# A write-only pin is held to the flops that launch into its port.
# Under the early-tap plan every pin is clocked ahead of the flops that launch
# into its port, by the planned tap within its tolerance at the slow corner
# and by more than the lead at the others, on late arrivals. Its read-data
# captures are ordinary flops of the tree and are not judged against it.
foreach label [lsort [dict keys $sram_pins]] {
    lassign [dict get $sram_pins $label] pin clock
    set macro [get_cells -of_objects $pin]
    foreach scene $scenes {
        if {$sram_plan eq "early_tap"} {
            figure "sram-tap $label $scene" {
                set macro_time [clock_arrival $pin $clock late]
                if {![dict exists $macro_time $scene]} {
                    error "no arrival at the macro"
                }
                set times {}
                foreach flop [port_flops $pin launch] {
                    lassign $flop name flop_pin
                    if {![dict exists $flop_arrivals $clock $name]} continue
                    set time [clock_arrival $flop_pin $clock late]
                    if {![dict exists $time $scene]} {
                        error "launch flop $name has no arrival"
                    }
                    lappend times [dict get $time $scene]
                }
                if {![llength $times]} {
                    error "no $clock flop launches into the port"
                }
                set offset [expr {[dict get $macro_time $scene] - [mean $times]}]
                if {$scene eq "slow"} {
                    set miss [expr {$offset + $early_tap}]
                    set ok [expr {$miss <= $tap_tolerance && -$miss <= $tap_early_tolerance}]
                    set bound [format "tap %+.3f +%.3f/-%.3f" [expr {0.0 - $early_tap}] $tap_tolerance $tap_early_tolerance]
                } else {
                    set ok [expr {$offset < -$tap_lead}]
                    set bound [format "limit %+.3f" [expr {0.0 - $tap_lead}]]
                }
                verdict $ok "sram-tap $label $scene" \
                    [format "late arrival at the macro %.3f ns, %d launch flops %.3f ns, offset %+.3f ns (%s)" \
                        [dict get $macro_time $scene] [llength $times] [mean $times] $offset $bound]
            }
            continue
        }
        if {[dict exists $late_groups $label]} {
            figure "sram-read $label $scene" {
                set macro_time [clock_arrival $pin $clock late]
                if {![dict exists $macro_time $scene]} {
                    error "no arrival at the macro"
                }
                set skews {}
                set times {}
                foreach flop [dict get $late_groups $label] {
                    lassign $flop name flop_pin
                    set time [clock_arrival $flop_pin $clock late]
                    if {![dict exists $time $scene] || ![dict exists $flop_arrivals $clock $name $scene]} {
                        error "late flop $name has no arrival"
                    }
                    lappend skews [expr {[dict get $time $scene] - [dict get $macro_time $scene]}]
                    lappend times [dict get $flop_arrivals $clock $name $scene]
                }
                set least [expr {$scene eq "slow" ? $read_skew_least : 0.0}]
                set latest [expr {[maximum $times] - [dict get $clock_means $clock $scene]}]
                set limit [port_bound $clock]
                verdict [expr {[minimum $skews] >= $least && $latest <= $limit}] "sram-read $label $scene" \
                    [format "late arrival at the macro %.3f ns, %d late flops %.3f to %.3f ns after it (least %.3f), latest %+.3f ns from the mean (limit %.3f)" \
                        [dict get $macro_time $scene] [llength $skews] [minimum $skews] [maximum $skews] $least $latest $limit]
            }
            continue
        }
        figure "sram $label $scene" {
            if {$sram_plan eq "read_skew"} {
                set neighbours [lmap flop [port_flop_pins $pin launch] { get_cells -of_objects $flop }]
            } else {
                set inputs [get_pins -of_objects $macro -filter "direction == input && !is_register_clock"]
                set outputs [get_pins -of_objects $macro -filter "direction == output"]
                set neighbours [concat \
                    [get_fanin -to $inputs -startpoints_only -only_cells -flat] \
                    [get_fanout -from $outputs -endpoints_only -only_cells -flat]]
            }
            set times {}
            foreach cell $neighbours {
                set name [get_full_name $cell]
                if {[dict exists $flop_arrivals $clock $name $scene]} {
                    lappend times [dict get $flop_arrivals $clock $name $scene]
                }
            }
            set arrival [clock_arrival $pin $clock]
            if {![llength $times] || ![dict exists $arrival $scene]} {
                error "no arrival at the macro or at its flops"
            }
            set offset [expr {[dict get $arrival $scene] - [mean $times]}]
            verdict [expr {$offset <= $sram_late_limit && -$offset <= $sram_early_limit}] "sram $label $scene" \
                [format "macro %.3f ns, %d flops %.3f ns, offset %+.3f ns (limits +%.3f, -%.3f)" \
                    [dict get $arrival $scene] [llength $times] [mean $times] $offset $sram_late_limit $sram_early_limit]
        }
    }
}

# Port registers
# A register is on a port path where a timed path joins it to a port that
# has a delay against its own clock. Crossings to the other clock are
# bounded without clock latency, and ports held constant carry no path.
set port_registers {}
foreach clock $clocks {
    dict set port_registers $clock {}
}

# The timer frees the paths of one search at the next, so each is read before
# the next is made.
proc port_path_registers {ends side} {
    foreach end $ends {
        set start_clock [get_property $end startpoint_clock]
        set end_clock [get_property $end endpoint_clock]
        if {$start_clock in {"" NULL} || $end_clock in {"" NULL}} continue
        set clock [get_name $start_clock]
        if {[get_name $end_clock] ne $clock || ![dict exists $::port_registers $clock]} continue
        set name [get_full_name [get_cells -of_objects [get_property $end $side]]]
        if {[dict exists $::flop_arrivals $clock $name]} {
            dict set ::port_registers $clock $name 1
        }
    }
}

figure "port registers" {
    port_path_registers [find_timing_paths -from [all_inputs -no_clocks] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1] endpoint
    port_path_registers [find_timing_paths -to [all_outputs] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1000000 -unique_paths_to_endpoint] startpoint
}

foreach clock $clocks {
    foreach scene $scenes {
        figure "ports $clock $scene" {
            if {![dict size [dict get $port_registers $clock]]} {
                error "no register on a port path"
            }
            set mean [dict get $clock_means $clock $scene]
            set worst 0.0
            set worst_name ""
            dict for {name -} [dict get $port_registers $clock] {
                set offset [expr {[dict get $flop_arrivals $clock $name $scene] - $mean}]
                if {abs($offset) >= abs($worst)} {
                    set worst $offset
                    set worst_name $name
                }
            }
            set limit [port_bound $clock]
            verdict [expr {abs($worst) <= $limit}] "ports $clock $scene" \
                [format "%4d registers, worst %+.3f ns from the mean %.3f ns at %s (limit %.3f)" \
                    [dict size [dict get $port_registers $clock]] $worst $mean $worst_name $limit]
        }
    }
}

# Ungated flops
# Each clock net is traced up to its port once, through buffers, inverters
# and clock gates. The result is the port and whether a gate lies above.
set clock_sources {}
proc clock_source {net} {
    global clock_sources
    if {[dict exists $clock_sources $net]} {
        return [dict get $clock_sources $net]
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
        set source [list [[lindex $ports 0] getName] 0]
        dict set clock_sources $net $source
        return $source
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set driver $iterm
        }
    }
    if {$driver eq ""} {
        error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master in $::clock_gate_cells} {
        set input [$inst findITerm $::clock_gate_clock_pin]
        set gated 1
    } elseif {[regexp {_(buf|inv)_[0-9]+$} $master]} {
        set input ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                set input $iterm
            }
        }
        set gated 0
    } else {
        error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    if {$input eq "" || [$input getNet] eq "NULL"} {
        error "the clock input of [$inst getName] is open"
    }
    lassign [clock_source [$input getNet]] port above
    set source [list $port [expr {$gated || $above}]]
    dict set clock_sources $net $source
    return $source
}

figure ungated {
    set total 0
    set ungated {}
    foreach clock $clocks {
        dict set ungated $clock 0
    }
    set spares 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell ref_name] in $macro_masters} continue
        set iterm [sta::sta_to_db_pin $pin]
        if {[$iterm getNet] eq "NULL"} {
            error "[get_full_name $pin] has no clock net"
        }
        # An unused spare flop's clock is tied off until a fix wires it to a leaf
        if {[string match spare_* [get_full_name $cell]] && [string match spare_c*_lo_* [[$iterm getNet] getName]]} {
            incr spares
            continue
        }
        lassign [clock_source [$iterm getNet]] port gated
        if {![dict exists $ungated $port]} {
            error "[get_full_name $pin] is clocked from $port, which is no clock port"
        }
        incr total
        if {!$gated} {
            dict incr ungated $port
        }
    }
    set count [tcl::mathop::+ {*}[dict values $ungated]]
    set share [expr {100.0 * $count / $total}]
    verdict [expr {$share <= $ungated_percent}] ungated \
        [format "%d of %d flops on ungated clocks, %.1f%% (%s; limit %.0f%%)%s" $count $total $share \
            [join [lmap {clock number} $ungated { format "%s %d" $clock $number }] ", "] $ungated_percent \
            [expr {$spares ? ", $spares spare flops left out" : ""}]]
}

finish
