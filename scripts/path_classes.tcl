# Setup (slow corner) or hold (fast corner) endpoints of a routed layout, sorted into path classes

# Inputs
foreach name {CLASSES_DB CLASSES_SPEF CLASSES_LIBS CLASSES_SDC CLASSES_ROLE CLASSES_OUT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "$name is not set"
    }
}
set database $::env(CLASSES_DB)
set spef $::env(CLASSES_SPEF)
set libraries $::env(CLASSES_LIBS)
set sdc $::env(CLASSES_SDC)
set role $::env(CLASSES_ROLE)
set table_file $::env(CLASSES_OUT)

set role_checks {slow {max setup} fast {min hold}}
if {![dict exists $role_checks $role]} {
    error "CLASSES_ROLE is $role, not slow or fast"
}
lassign [dict get $role_checks $role] delay check
foreach file [concat [list $database $spef $sdc] $libraries] {
    if {![file isfile $file] || ![file readable $file]} {
        error "cannot read $file"
    }
}
set out_root [file rootname $table_file]
file mkdir [file dirname $table_file]

# Layout and parasitics
foreach library $libraries {
    read_liberty $library
}
read_db $database
read_spef $spef

# Every driver that has a load must have its net in the SPEF. Drivers with no
# load (unused SRAM outputs, spare cells) have none and are let through.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "cannot read the parasitic annotation report"
}
set missing {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } elseif {[llength [get_pins -quiet $name]]} {
        set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
        error "unannotated driver $name is neither a pin nor a port"
    }
    if {![llength $net] || $net eq "NULL"} continue
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
        [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "[llength $missing] loaded nets have no parasitics in $spef, such as [lrange $missing 0 4]"
}

# Constraints as sign-off reads them
# The port budgets ask for clock arrivals while the SDC is read, which fixes each
# net's reduced load before set_load reaches the ports, so the SPEF is read again.
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $sdc
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
foreach clock {proc_clk hclk} {
    if {![llength [get_clocks -quiet $clock]]} {
        error "$sdc defines no clock $clock"
    }
}
set period [expr {[get_property [get_clocks proc_clk] period] * 1.0}]

# Class rules
# An endpoint falls in the first class whose rule matches. Group rules come first,
# then the start, then the end pin.
set map_macro {^u_map_bank(\d)\.u_sram\.u_macro/}
set dwell_macro {^u_dwell_buffer\.u_dwell_bank(\d)\.u_macro/}
set map_capture {^u_map_bank(\d)\.read_data_q\[}
set dwell_capture {^u_dwell_buffer\.g_bank\[(\d)\]\.capture_data\[}
set sram_gate {^(u_map_bank\d\.u_sram\.u_(read|write)_gate|u_dwell_buffer\.u_dwell_bank\d\.u_clock_gate)\.u_cell/GATE$}
set class_order {
    "map SRAM read" "dwell SRAM read" "read capture clock gates" "SRAM clock gates"
    "map RMW registers" "map SRAM read port" "map SRAM write port" "dwell SRAM ports"
    "FFT" "divider" "angle" "scatter swizzle" "scatter coordinates" "derotation"
    "monopulse" "clutter lock" "dwell buffer logic" "tile drain" "ports in" "ports out" "crossings and bounds" "resets" "other"
}
set unit_classes {
    {^u_map_bank\d\.} "map RMW registers"
    {^u_fft_(sigma|delta)\.} "FFT"
    {^u_divider\.} "divider"
    {^u_angle\.} "angle"
    {^u_scatter\.(s8_|s9_|upd_)} "scatter swizzle"
    {^u_scatter\.} "scatter coordinates"
    {^u_derotate\.} "derotation"
    {^u_monopulse\.} "monopulse"
    {^u_clutter_lock\.} "clutter lock"
    {^u_dwell_buffer\.} "dwell buffer logic"
    {^u_tile_drain\.} "tile drain"
}

proc unit_of {name} {
    if {[regexp {^(u_[A-Za-z_]+\d*)\.} $name - unit]} {
        return $unit
    }
    if {[string match spare_* $name]} {
        return "spare cells"
    }
    return "top level"
}

# Endpoints
# Path ends die at the next search or report, so each is read into a record at once.
set records {}
set capture_gates {}
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
foreach group $groups {
    foreach end [find_timing_paths -path_delay $delay -path_group [list $group] \
            -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack] {
        if {[$end is_unconstrained]} continue
        set end_pin [$end pin]
        set start_pin [get_property $end startpoint]
        set end_name [get_full_name $end_pin]
        set start_name [get_full_name $start_pin]

        # Cells on the data path after its start, and how the delay splits
        set logic 0
        set buffers 0
        set cell_delay 0.0
        set wire_delay 0.0
        set previous ""
        foreach point [get_property $end points] {
            set pin [$point pin]
            set arrival [$point arrival]
            if {$previous ne ""} {
                set step [expr {($arrival - $previous) * 1e9}]
                if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
                    set wire_delay [expr {$wire_delay + $step}]
                } else {
                    set cell_delay [expr {$cell_delay + $step}]
                    set library_cell [[$pin instance] liberty_cell]
                    if {$library_cell ne "NULL" && [$library_cell is_buffer]} {
                        incr buffers
                    } else {
                        incr logic
                    }
                }
            }
            set previous $arrival
        }

        # The first clock gate in front of each read-data capture flop
        if {[regexp "$map_capture|$dwell_capture" $end_name] && [$end target_clk_path] ne "NULL"} {
            foreach pin [[$end target_clk_path] pins] {
                if {[string match */GCLK [get_full_name $pin]]} {
                    dict set capture_gates [get_full_name [$pin instance]] 1
                    break
                }
            }
        }

        lappend records [dict create group $group end $end_name start $start_name \
            start_port [$start_pin is_top_level_port] end_port [$end_pin is_top_level_port] \
            path_delay [$end is_path_delay] slack [expr {[$end slack] * 1e9}] \
            logic $logic buffers $buffers cell $cell_delay wire $wire_delay]
    }
}
if {![llength $records]} {
    error "no $check endpoint in $sdc"
}

# Worst paths that start at the read-data capture flops of each bank
set capture_patterns {}
for {set bank 0} {$bank < 4} {incr bank} {
    dict set capture_patterns "map $bank" "u_map_bank$bank.read_data_q*/CLK"
}
for {set bank 0} {$bank < 4} {incr bank} {
    dict set capture_patterns "dwell $bank" "u_dwell_buffer.g_bank?$bank?.capture_data*/CLK"
}
set downstream {}
dict for {bank pattern} $capture_patterns {
    set clock_pins [get_pins -quiet $pattern]
    if {![llength $clock_pins]} {
        error "no capture flop matches $pattern"
    }
    set end [lindex [find_timing_paths -from $clock_pins -path_delay $delay -group_path_count 1 \
        -endpoint_path_count 1 -sort_by_slack] 0]
    if {$end eq ""} {
        error "no $check path starts at $pattern"
    }
    dict set downstream $bank [dict create start [get_full_name [get_property $end startpoint]] \
        end [get_full_name [$end pin]] slack [expr {[$end slack] * 1e9}]]
}

# Classes
foreach name $class_order {
    set class_count($name) 0
    set class_failing($name) 0
    set class_tns($name) 0.0
    set class_worst($name) ""
}
set classified {}
set bank_paths {}
foreach record $records {
    dict with record {}
    set bank ""
    set kind ""
    if {$group eq "asynchronous"} {
        set class resets
    } elseif {$path_delay} {
        set class "crossings and bounds"
    } elseif {$start_port} {
        set class "ports in"
    } elseif {$end_port} {
        set class "ports out"
    } elseif {[regexp $map_macro $start - bank] || [regexp $map_capture $end - bank]} {
        set class "map SRAM read"
        set kind "map read"
    } elseif {[regexp $dwell_macro $start - bank] || [regexp $dwell_capture $end - bank]} {
        set class "dwell SRAM read"
        set kind "dwell read"
    } elseif {[string match */GATE $end] && [dict exists $capture_gates [file dirname $end]]} {
        set class "read capture clock gates"
    } elseif {[regexp $sram_gate $end]} {
        set class "SRAM clock gates"
    } elseif {[regexp "${map_macro}A_" $end - bank]} {
        set class "map SRAM read port"
        set kind "map read port"
    } elseif {[regexp "${map_macro}B_" $end - bank]} {
        set class "map SRAM write port"
        set kind "map write port"
    } elseif {[regexp $dwell_macro $end - bank]} {
        set class "dwell SRAM ports"
        set kind "dwell ports"
    } else {
        set class other
        foreach {pattern name} $unit_classes {
            if {[regexp $pattern $end]} {
                set class $name
                break
            }
        }
    }
    lappend classified [dict replace $record class $class]

    # An endpoint counts once in a class, with its worst path
    if {[info exists class_slack($class,$end)]} {
        set earlier $class_slack($class,$end)
        if {$earlier <= $slack} continue
        if {$earlier < 0} {
            incr class_failing($class) -1
            set class_tns($class) [expr {$class_tns($class) - $earlier}]
        }
    } else {
        incr class_count($class)
    }
    set class_slack($class,$end) $slack
    if {$slack < 0} {
        incr class_failing($class)
        set class_tns($class) [expr {$class_tns($class) + $slack}]
    }
    if {$class_worst($class) eq "" || $slack < [dict get $class_worst($class) slack]} {
        set class_worst($class) $record
    }

    if {$kind ne ""} {
        set key "$kind $bank"
        if {![dict exists $bank_paths $key] || $slack < [dict get $bank_paths $key slack]} {
            dict set bank_paths $key $record
        }
    }
}

# Units in class other
set other_units {}
foreach key [array names class_slack other,*] {
    set unit [unit_of [string range $key 6 end]]
    set slack $class_slack($key)
    if {![dict exists $other_units $unit]} {
        dict set other_units $unit [dict create endpoints 0 failing 0 worst Inf]
    }
    dict update other_units $unit figures {
        dict incr figures endpoints
        if {$slack < 0} {
            dict incr figures failing
        }
        dict set figures worst [expr {min([dict get $figures worst], $slack)}]
    }
}

# Reading one report
# The launch clock is the time at the start cell's clock pin, and the capture
# clock the time at the end cell's clock pin, both less their edge.
proc read_report {text start end} {
    set figures [dict create launch "" start_delay "" capture "" check "" uncertainty 0.0 crpr 0.0 external ""]
    set side launch
    set edge 0.0
    set last_time ""
    set last_pin ""
    set end_instance [file dirname $end]
    foreach line [split $text \n] {
        if {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock \S+ \((rise|fall) edge\)$} $line - step time]} {
            set edge $time
            continue
        }
        if {[regexp {(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+[\^v]\s+(\S+)\s+\((\S+)\)$} $line - step time pin kind]} {
            if {$side eq "launch" && $pin eq $start} {
                if {$last_pin ne "" && [file dirname $last_pin] eq [file dirname $start]} {
                    dict set figures launch [expr {$last_time - $edge}]
                    dict set figures start_delay $step
                } elseif {$kind eq "in"} {
                    dict set figures external [expr {$time - $edge}]
                }
            }
            if {$side eq "capture" && [file dirname $pin] eq $end_instance && $pin ne $end} {
                dict set figures capture [expr {$time - $edge}]
            }
            set last_time $time
            set last_pin $pin
            continue
        }
        if {[regexp {^\s+(-?\d+\.\d+)\s+data arrival time$} $line]} {
            set side capture
            set last_pin ""
            continue
        }
        if {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock uncertainty$} $line - step]} {
            dict set figures uncertainty [expr {abs($step)}]
        } elseif {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+clock reconvergence pessimism$} $line - step]} {
            dict set figures crpr [expr {abs($step)}]
        } elseif {[regexp {^\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(library \S+ time|output external delay|max_delay|min_delay)$} $line - step]} {
            dict set figures check [expr {abs($step)}]
        } elseif {[regexp {^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$} $line - slack]} {
            dict set figures slack $slack
        }
    }
    if {![dict exists $figures slack]} {
        error "the report from $start to $end has no slack"
    }
    return $figures
}

proc pin_or_port {name} {
    if {[llength [get_ports -quiet $name]]} {
        return [get_ports $name]
    }
    return [get_pins $name]
}

# Full report of a chosen path, checked against the search that chose it
proc report_path {channel label record delay} {
    sta::redirect_string_begin
    report_checks -from [pin_or_port [dict get $record start]] -to [pin_or_port [dict get $record end]] \
        -path_delay $delay -path_group [list [dict get $record group]] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 4
    set text [sta::redirect_string_end]
    puts $channel "$label\n[string repeat = [string length $label]]\n$text"
    set figures [read_report $text [dict get $record start] [dict get $record end]]
    if {abs([dict get $figures slack] - [dict get $record slack]) > 0.0002} {
        error [format "%s: the report gives a slack of %.4f ns, the search %.4f ns" $label \
            [dict get $figures slack] [dict get $record slack]]
    }
    return $figures
}

proc figure {value {format %.3f}} {
    if {$value eq ""} {
        return -
    }
    return [format $format $value]
}

set report_file [open $out_root.rpt w]
set details {}
foreach class $class_order {
    if {$class_worst($class) eq ""} continue
    dict set details $class [report_path $report_file $class $class_worst($class) $delay]
}
set bank_details {}
foreach key [lsort [dict keys $bank_paths]] {
    dict set bank_details $key [report_path $report_file "$key (worst $check)" [dict get $bank_paths $key] $delay]
}
close $report_file

# SRAM port use, read from the netlist
# Each clock pin is traced back through buffers to the cell that gates it.
proc clock_source {pin} {
    set buffers 0
    while {[sta::pin_sim_logic_value $pin] ni {0 1}} {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL"} {
            return "unconnected"
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} {
            return "[llength $driver] drivers"
        }
        set cell [get_cells -of_objects $driver]
        if {![get_property [get_lib_cells -of_objects $cell] is_buffer]} {
            return "[get_full_name $cell] through $buffers buffer[expr {$buffers == 1 ? "" : "s"}]"
        }
        incr buffers
        set pin [get_pins -of_objects $cell -filter "direction == input"]
    }
    return "tied [sta::pin_sim_logic_value $pin]"
}

set macros {}
foreach instance [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $instance]
    set master [get_property $instance ref_name]
    set clocks {}
    foreach library_pin [get_lib_pins -of_objects [get_lib_cells -of_objects $instance]] {
        if {![get_property $library_pin is_clock]} continue
        set pin_name [get_name $library_pin]
        lappend clocks "$pin_name [clock_source [get_pins $name/$pin_name]]"
    }
    set ports {}
    foreach port {A B} {
        set write_enable [get_pins -quiet $name/${port}_WEN]
        if {![llength $write_enable]} continue
        set data_loads 0
        foreach pin [get_pins -quiet $name/${port}_DOUT*] {
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net] && $net ne "NULL"} {
                incr data_loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            }
        }
        set tied [sta::pin_sim_logic_value $write_enable]
        if {$tied eq "1"} {
            set use write
        } elseif {$tied eq "0"} {
            set use [expr {$data_loads ? "read" : "unused"}]
        } else {
            set use "read and write"
        }
        lappend ports "$port $use (WEN $tied, DOUT loads $data_loads)"
    }
    lappend macros [list $name $master $clocks $ports]
}

# Table
set table [open $table_file w]
puts $table "# Generated by scripts/path_classes.tcl: $check at [file rootname [file tail $spef]], [file tail $sdc] (proc_clk [format %.3f $period] ns)"
puts $table "# Layout [file normalize $database]"
puts $table "# Times in ns. An endpoint counts once in a class, with its worst path. Logic and buffers count the"
puts $table "# cells of that class's worst path after its start; delay cells count as buffers, inverters as logic."
puts $table [format "%-26s %9s %7s %8s %9s %5s %7s  %s" class endpoints failing worst TNS logic buffers "start -> end"]
foreach class $class_order {
    if {!$class_count($class)} {
        puts $table [format "%-26s %9d %7s %8s %9s %5s %7s  %s" $class 0 - - - - - -]
        continue
    }
    set worst $class_worst($class)
    puts $table [format "%-26s %9d %7d %8.3f %9.3f %5d %7d  %s -> %s" $class $class_count($class) \
        $class_failing($class) [dict get $worst slack] $class_tns($class) [dict get $worst logic] \
        [dict get $worst buffers] [dict get $worst start] [dict get $worst end]]
}

# Whole-design figures, from the timer itself
set endpoint_slacks {}
foreach record $records {
    set end [dict get $record end]
    if {![dict exists $endpoint_slacks $end] || [dict get $record slack] < [dict get $endpoint_slacks $end]} {
        dict set endpoint_slacks $end [dict get $record slack]
    }
}
set failing_endpoints 0
foreach slack [dict values $endpoint_slacks] {
    if {$slack < 0} {
        incr failing_endpoints
    }
}
set worst_slack [expr {[sta::worst_slack_cmd $delay] * 1e9}]
set total_negative [expr {[sta::total_negative_slack_cmd $delay] * 1e9}]
puts $table ""
puts $table [format "# design: %d %s endpoints, %d failing, worst %.3f ns, TNS %.3f ns" \
    [dict size $endpoint_slacks] $check $failing_endpoints $worst_slack $total_negative]

puts $table ""
puts $table "# Worst path of each class: launch and capture clock arrivals less their edge, the start cell's delay"
puts $table "# (clock to output, or the input delay of a port), the cell and wire delays after it, and the check."
puts $table [format "%-26s %8s %7s %7s %7s %7s %7s %7s %7s %7s" class slack launch start cells wires capture check uncert crpr]
foreach class $class_order {
    if {![dict exists $details $class]} continue
    set worst $class_worst($class)
    set figures [dict get $details $class]
    set start_delay [dict get $figures start_delay]
    if {$start_delay eq ""} {
        set start_delay [dict get $figures external]
    }
    puts $table [format "%-26s %8.3f %7s %7s %7.3f %7.3f %7s %7s %7.3f %7.3f" $class [dict get $worst slack] \
        [figure [dict get $figures launch]] [figure $start_delay] [dict get $worst cell] [dict get $worst wire] \
        [figure [dict get $figures capture]] [figure [dict get $figures check]] \
        [dict get $figures uncertainty] [dict get $figures crpr]]
}

puts $table ""
puts $table "# SRAM paths by bank, with the worst path that starts at the bank's capture flops"
puts $table [format "%-20s %8s %7s %7s %7s %7s %7s %7s  %s" path slack launch start capture check uncert crpr "start -> end"]
foreach key [lsort [dict keys $bank_details]] {
    set figures [dict get $bank_details $key]
    set record [dict get $bank_paths $key]
    puts $table [format "%-20s %8.3f %7s %7s %7s %7s %7.3f %7.3f  %s -> %s" $key [dict get $record slack] \
        [figure [dict get $figures launch]] [figure [dict get $figures start_delay]] \
        [figure [dict get $figures capture]] [figure [dict get $figures check]] \
        [dict get $figures uncertainty] [dict get $figures crpr] [dict get $record start] [dict get $record end]]
}
dict for {bank path} $downstream {
    puts $table [format "%-20s %8.3f %7s %7s %7s %7s %7s %7s  %s -> %s" "from capture $bank" \
        [dict get $path slack] - - - - - - [dict get $path start] [dict get $path end]]
}

puts $table ""
puts $table "# Read-data capture clock gates: [join [lsort [dict keys $capture_gates]] {, }]"

puts $table ""
puts $table "# Units in class other"
puts $table [format "%-26s %9s %7s %8s" unit endpoints failing worst]
foreach unit [lsort [dict keys $other_units]] {
    set figures [dict get $other_units $unit]
    puts $table [format "%-26s %9d %7d %8.3f" $unit [dict get $figures endpoints] [dict get $figures failing] \
        [dict get $figures worst]]
}

puts $table ""
puts $table "# SRAM ports: the Liberty's clock pins and what drives them, and each port's use from its write enable and read-data loads"
foreach macro [lsort -index 0 $macros] {
    lassign $macro name master clocks ports
    puts $table "# $name ($master)"
    puts $table "#     [join $ports {; }]"
    foreach clock $clocks {
        puts $table "#     $clock"
    }
}
close $table

# Every endpoint, for the record
set lines {}
foreach record $classified {
    dict with record {}
    lappend lines [list $slack [join [list $class $group [format %.4f $slack] $logic $buffers $end $start] \t]]
}
set listing [open $out_root.endpoints w]
puts $listing [join {class group slack logic buffers end start} \t]
foreach line [lsort -real -index 0 $lines] {
    puts $listing [lindex $line 1]
}
close $listing
puts "path classes: $table_file, [dict size $endpoint_slacks] endpoints, $failing_endpoints failing"
