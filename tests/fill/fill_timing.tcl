# Slack that the metal fill's coupling takes from the worst setup and hold paths of a routed layout

source [file join [file dirname [info script]] .. .. flow seaboard_gmp setup.tcl]

# Inputs
set layout [flow_setting FILL_LAYOUT [file join $flow_root build eco]]
set out_dir [flow_setting FILL_DIR [file join $flow_root build fillcoupling]]
set database [file join $layout 6_final.odb]
set spef_before [flow_setting FILL_SPEF_BEFORE [file join $out_dir 6_final_plain.spef]]
set spef_fill [flow_setting FILL_SPEF_FILL [file join $out_dir 6_final_fill.spef]]
set bound_file [flow_setting FILL_BOUND [file join $out_dir bound.txt]]
set path_count [flow_setting FILL_PATHS 50]
set setup_floor [flow_setting FILL_SETUP_FLOOR 0.0]
set hold_floor [flow_setting FILL_HOLD_FLOOR 0.0]
foreach file [list $database $spef_before $spef_fill $bound_file $sdc_file] {
    if {![file readable $file]} {
        flow_stop "cannot read $file"
    }
}
file mkdir $out_dir

# Capacitance factor of each corner, such as "slow=1.12 fast=0.88"
set cap_scale {}
foreach item [flow_setting FILL_CAP_SCALE ""] {
    if {![regexp {^(\w+)=([0-9.]+)$} $item -> scene factor] || ![dict exists $corners $scene]} {
        flow_stop "bad FILL_CAP_SCALE item $item"
    }
    dict set cap_scale $scene $factor
}
dict for {scene suffix} $corners {
    if {![dict exists $cap_scale $scene]} {
        dict set cap_scale $scene 1.0
    }
}

# Bound per layer, from fill_bound.tcl
set file [open $bound_file]
set bound {}
foreach line [split [read $file] \n] {
    if {[regexp {^bound\s+(\S+)\s+(\S+)\s*$} $line -> layer value]} {
        if {![string is double -strict $value] || $value < 0} {
            flow_stop "bad bound for $layer in $bound_file: $value"
        }
        dict set bound $layer $value
    }
}
close $file
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    if {![dict exists $bound $layer]} {
        flow_stop "$bound_file has no bound for $layer"
    }
}

# SPEF text
# A file is read once and its nets are found by their unescaped names. A
# corner's factor on capacitance goes into the unit of a copy, as sign-off
# writes its own parasitics.
proc plain {name} { regsub -all {\\} $name {} }

proc spef_load {path scale copy} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -indices -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $text line value kind]} {
        flow_stop "no capacitance unit in $path"
    }
    if {$scale != 1.0} {
        set unit [expr {[string range $text {*}$value] * $scale}]
        set text [string replace $text {*}$line "*C_UNIT [format %.6g $unit] [string range $text {*}$kind]"]
        set file [open $copy w]
        puts -nonewline $file $text
        close $file
        set path $copy
    }
    set map_start [string first "\n*NAME_MAP" $text]
    set ports_start [string first "\n*PORTS" $text]
    set first_net [string first "\n*D_NET" $text]
    if {$map_start < 0 || $first_net < 0} {
        flow_stop "$path has no name map or no nets"
    }
    set map_end [expr {$ports_start > $map_start ? $ports_start : $first_net}]
    set names {}
    foreach {- index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} [string range $text $map_start $map_end]] {
        dict set names $index $name
    }
    set ports {}
    if {$ports_start > 0} {
        foreach line [split [string range $text $ports_start $first_net] \n] {
            if {[regexp {^(\S+)\s+[IOB]\M} $line -> port]} {
                dict set ports $port $line
            }
        }
    }
    set offsets {}
    foreach pair [regexp -all -inline -indices -line {^\*D_NET\s+\S+} $text] {
        set start [lindex $pair 0]
        set token [lindex [string range $text $start [lindex $pair 1]] 1]
        set name $token
        if {[regexp {^\*(\d+)$} $token -> index]} {
            if {![dict exists $names $index]} {
                flow_stop "$path: net $token is not in the name map"
            }
            set name [dict get $names $index]
        }
        dict set offsets [plain $name] $start
    }
    return [dict create file $path text $text header [string range $text 0 $map_start] names $names ports $ports offsets $offsets]
}

# One net of a SPEF with its coupling moved to ground at its own node, as
# timing counts it anyway, and extra capacitance (in the file's unit) spread
# over the nodes in proportion to the capacitance that each already has.
# Returns the net's text, the name map indexes and the ports that it uses.
proc spef_net {spef name extra} {
    set text [dict get $spef text]
    set start [dict get [dict get $spef offsets] $name]
    set end [string first "\n*END" $text $start]
    set lines [split [string range $text $start $end] \n]
    set token [lindex [lindex $lines 0] 1]
    set own {}
    set conn {}
    set ground {}
    set order {}
    set resistors {}
    set section head
    foreach line [lrange $lines 1 end] {
        set line [string trim $line]
        if {$line eq ""} continue
        switch -glob -- $line {
            "\*CONN" { set section conn; continue }
            "\*CAP" { set section cap; continue }
            "\*RES" { set section res; continue }
            "\*INDUC" { flow_stop "net $name has inductance, which this script does not read" }
        }
        switch $section {
            conn {
                lappend conn $line
                if {[regexp {^\*[IP]\s+(\S+)} $line -> node]} {
                    dict set own $node 1
                }
            }
            cap {
                set words [regexp -all -inline {\S+} $line]
                if {[llength $words] == 3} {
                    lassign $words - node value
                } elseif {[llength $words] == 4} {
                    lassign $words - first second value
                    set node [expr {[dict exists $own $first] || [string first ${token}: $first] == 0 ? $first : $second}]
                } else {
                    flow_stop "net $name: unread capacitance line '$line'"
                }
                if {![string is double -strict $value]} {
                    flow_stop "net $name: unread capacitance line '$line'"
                }
                if {![dict exists $ground $node]} {
                    lappend order $node
                    dict set ground $node 0.0
                }
                dict set ground $node [expr {[dict get $ground $node] + $value}]
            }
            res {
                lappend resistors $line
            }
            default {
                flow_stop "net $name: line outside a section '$line'"
            }
        }
    }
    foreach node $order {
        if {![dict exists $own $node] && [string first ${token}: $node] != 0} {
            flow_stop "net $name: capacitance on $node, which is not one of its nodes"
        }
    }
    set total [tcl::mathop::+ 0.0 {*}[dict values $ground]]
    if {$extra > 0 && $total <= 0} {
        flow_stop "net $name has no capacitance to spread the extra load over"
    }
    set body [list "*D_NET $token [format %.6g [expr {$total + $extra}]]" *CONN {*}$conn *CAP]
    set count 0
    foreach node $order {
        set value [dict get $ground $node]
        if {$extra > 0} {
            set value [expr {$value * (1.0 + $extra / $total)}]
        }
        lappend body "[incr count] $node [format %.6g $value]"
    }
    lappend body *RES {*}$resistors *END ""
    set body [join $body \n]
    set indexes [lsort -unique [regexp -all -inline {\*\d+} $body]]
    set ports {}
    foreach line $conn {
        if {[regexp {^\*P\s+(\S+)} $line -> port]} {
            lappend ports $port
        }
    }
    return [list $body [lmap index $indexes {string range $index 1 end}] $ports]
}

# A SPEF of the given nets only, each with its extra capacitance in pF
proc spef_write {spef path extras} {
    set nets {}
    set indexes {}
    set ports {}
    dict for {name extra} $extras {
        lassign [spef_net $spef $name $extra] body used_indexes used_ports
        lappend nets $body
        lappend indexes {*}$used_indexes
        lappend ports {*}$used_ports
    }
    set names [dict get $spef names]
    set file [open $path w]
    puts -nonewline $file [dict get $spef header]
    puts $file "\n*NAME_MAP"
    foreach index [lsort -unique -integer $indexes] {
        if {![dict exists $names $index]} {
            flow_stop "name *$index is not in the name map"
        }
        puts $file "*$index [dict get $names $index]"
    }
    set ports [lsort -unique $ports]
    if {[llength $ports]} {
        puts $file "\n*PORTS"
        foreach port $ports {
            if {![dict exists [dict get $spef ports] $port]} {
                flow_stop "port $port is not in the port list"
            }
            puts $file [dict get [dict get $spef ports] $port]
        }
    }
    puts $file ""
    puts -nonewline $file [join $nets \n]
    close $file
}

# Parasitics of each corner, before and with the fill
set before {}
set after {}
dict for {scene factor} $cap_scale {
    dict set before $scene [spef_load $spef_before $factor [file join $out_dir before_$scene.spef]]
    dict set after $scene [dict get [spef_load $spef_fill $factor [file join $out_dir fill_$scene.spef]] file]
}

# Layout and constraints as sign-off reads them
# The budget helper asks for clock arrivals while the SDC is read, which
# fixes each net's reduced load before set_load reaches the ports. The SPEF
# is read again afterwards, so that the port loads count.
proc read_parasitics {files} {
    dict for {scene file} $files {
        read_spef -corner $scene $file
    }
}
set before_files [dict map {scene spef} $before {dict get $spef file}]
read_timing_views
read_db $database
read_parasitics $before_files
unset -nocomplain ::env(TEST_PINS_FREE)
set ::clock_tree_built 1
read_sdc $sdc_file
read_parasitics $before_files
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Clock path to a port's reference register
# The port budgets count from the clock at a register chosen by the budget
# helper, so a port's own clock edge comes through that register's tree.
set reference_pins {}
foreach key [array names ::clock_arrival::chosen] {
    dict set reference_pins [lindex [split $key ,] 0] $::clock_arrival::chosen($key)
}

proc port_clock_pins {name clock} {
    if {![llength [get_ports -quiet $name]] || ![dict exists $::reference_pins $clock]} {
        return {}
    }
    set pin [dict get $::reference_pins $clock]
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path eq "NULL"} {
        flow_stop "no clock arrival at the reference register [get_full_name $pin]"
    }
    return [$path pins]
}

proc net_names {pins} {
    set names {}
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net]} {
            dict set names [get_full_name $net] 1
        }
    }
    return [dict keys $names]
}

proc clock_name {clock} {
    expr {$clock in {"" NULL} ? "" : [get_name $clock]}
}

# Path selection
# One path to each of the worst endpoints. For the bound, the side that
# loses slack gets the extra load: data and launch clock for setup, capture
# clock for hold. Nets on both sides, the common part of the tree, keep their
# extraction.
proc worst_paths {delay scene count} {
    set ends [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack \
        -group_path_count $count -endpoint_path_count 1]
    set ranked [lsort -real -index 0 [lmap end $ends {
        expr {[$end is_unconstrained] ? [continue] : [list [$end slack] $end]}
    }]]
    set paths {}
    foreach item [lrange $ranked 0 [expr {$count - 1}]] {
        set end [lindex $item 1]
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set launch [concat [[$end path] pins] \
            [port_clock_pins $start [clock_name [get_property $end startpoint_clock]]]]
        set capture [port_clock_pins $finish [clock_name [$end target_clk]]]
        set target [$end target_clk_path]
        if {$target ne "NULL"} {
            lappend capture {*}[$target pins]
        }
        set launch_nets [net_names $launch]
        set capture_nets [net_names $capture]
        if {$delay eq "max"} {
            set loaded [lmap net $launch_nets {expr {$net in $capture_nets ? [continue] : $net}}]
        } else {
            set loaded [lmap net $capture_nets {expr {$net in $launch_nets ? [continue] : $net}}]
        }
        lappend paths [dict create start $start end $finish group [$end path_group_name] \
            slack [expr {[$end slack] * 1e9}] nets $loaded]
    }
    if {![llength $paths]} {
        flow_stop "no $delay paths at the $scene corner"
    }
    return $paths
}

proc worst_path {delay scene} {
    set end [lindex [find_timing_paths -path_delay $delay -scenes $scene -sort_by_slack] 0]
    if {$end eq ""} {
        flow_stop "no $delay path at the $scene corner"
    }
    list [expr {[$end slack] * 1e9}] [get_full_name [get_property $end startpoint]] \
        [get_full_name [get_property $end endpoint]]
}

proc path_slack {delay scene start end} {
    set from [expr {[llength [get_ports -quiet $start]] ? [get_ports $start] : [get_pins $start]}]
    set to [expr {[llength [get_ports -quiet $end]] ? [get_ports $end] : [get_pins $end]}]
    set found [lindex [find_timing_paths -from $from -to $to -path_delay $delay -scenes $scene -sort_by_slack] 0]
    if {$found eq ""} {
        flow_stop "no $delay path from $start to $end at the $scene corner"
    }
    expr {[$found slack] * 1e9}
}

# Before fill
set sides {setup {max slow} hold {min fast}}
set worst_before {}
set selected {}
dict for {side setting} $sides {
    lassign $setting delay scene
    dict set worst_before $side [worst_path $delay $scene]
    dict set selected $side [worst_paths $delay $scene $path_count]
}

# With fill
read_parasitics $after
set worst_after {}
set fill_slacks {}
dict for {side setting} $sides {
    lassign $setting delay scene
    dict set worst_after $side [worst_path $delay $scene]
    dict set fill_slacks $side [lmap path [dict get $selected $side] {
        path_slack $delay $scene [dict get $path start] [dict get $path end]
    }]
    dict set fill_worst $side [lmap path [worst_paths $delay $scene $path_count] {
        dict filter $path key start end group slack
    }]
}
read_parasitics $before_files
dict for {side setting} $sides {
    lassign $setting delay scene
    set again [lindex [worst_path $delay $scene] 0]
    if {abs($again - [lindex [dict get $worst_before $side] 0]) > 0.0005} {
        flow_stop [format "%s: %.4f ns before fill, %.4f ns with the layout's parasitics read back" \
            $side [lindex [dict get $worst_before $side] 0] $again]
    }
}

# Worst paths with fill, and the same paths before it
set fill_rows {}
dict for {side setting} $sides {
    set number 0
    foreach path [dict get $fill_worst $side] {
        set slack_before [path_slack {*}$setting [dict get $path start] [dict get $path end]]
        lappend fill_rows [format "%-5s %3d %-12s %8.4f %8.4f %8.4f  %s -> %s" $side [incr number] [dict get $path group] \
            $slack_before [dict get $path slack] [expr {$slack_before - [dict get $path slack]}] [dict get $path start] [dict get $path end]]
    }
}
set file [open [file join $out_dir fill_paths.txt] w]
puts $file "# Generated by tests/fill/fill_timing.tcl: the worst paths with the fill, slack in ns before and with it"
puts $file [format "%-5s %3s %-12s %8s %8s %8s  %s" side "" group before fill loss "start -> end"]
puts $file [join $fill_rows \n]
close $file

# Wire length by layer
set nets {}
dict for {side paths} $selected {
    foreach path $paths {
        foreach net [dict get $path nets] {
            dict set nets $net 1
        }
    }
}
set db_names [lmap net [dict keys $nets] {[sta::sta_to_db_net [get_nets $net]] getName}]
set length_file [file join $out_dir wire_length.txt]
file delete $length_file
report_wire_length -net $db_names -detailed_route -verbose -file $length_file
set file [open $length_file]
set rows [split [string trim [read $file]] \n]
close $file
set columns [regexp -all -inline {\S+} [lindex $rows 0]]
set lengths {}
foreach row [lrange $rows 1 end] {
    set words [regexp -all -inline {\S+} $row]
    if {[llength $words] != [llength $columns]} {
        flow_stop "unread line in $length_file: $row"
    }
    set per_layer {}
    foreach column $columns word $words {
        if {[regexp {^(.+)_wl$} $column -> layer] && $layer ne "total" && $word > 0} {
            dict set per_layer $layer $word
        }
    }
    dict set lengths [plain [lindex $words 1]] $per_layer
}

# Bound on each net, in pF before the corner's factor
set extras {}
set wire {}
foreach net [dict keys $nets] {
    set extra 0.0
    set per_layer [expr {[dict exists $lengths $net] ? [dict get $lengths $net] : {}}]
    dict for {layer length} $per_layer {
        if {![dict exists $bound $layer]} {
            flow_stop "net $net has $length um on $layer, which has no bound"
        }
        set extra [expr {$extra + $length * [dict get $bound $layer] / 1000.0}]
    }
    dict set extras $net $extra
    dict set wire $net [tcl::mathop::+ 0.0 {*}[dict values $per_layer]]
}

# Each path with the bound
# Its nets are read again with their extra load, the path is timed, and the
# nets are read back without it. The slack must then be what it was, which
# shows that the rewritten nets time as the extraction does.
set rows {}
set details {}
set bounded {}
dict for {side setting} $sides {
    lassign $setting delay scene
    set spef [dict get $before $scene]
    set loaded_file [file join $out_dir loaded_$scene.spef]
    set plain_file [file join $out_dir plain_$scene.spef]
    dict set bounded $side Inf
    set number 0
    foreach path [dict get $selected $side] fill_slack [dict get $fill_slacks $side] {
        incr number
        set start [dict get $path start]
        set end [dict get $path end]
        set loads {}
        foreach net [dict get $path nets] {
            if {[dict exists [dict get $spef offsets] $net]} {
                dict set loads $net [dict get $extras $net]
            } elseif {[dict get $extras $net] > 0} {
                flow_stop "net $net has wire but no parasitics in $spef_before"
            }
        }
        spef_write $spef $loaded_file $loads
        spef_write $spef $plain_file [dict map {net extra} $loads {expr 0.0}]

        read_spef -corner $scene $loaded_file
        set slack [path_slack $delay $scene $start $end]
        read_spef -corner $scene $plain_file
        set again [path_slack $delay $scene $start $end]
        if {abs($again - [dict get $path slack]) > 0.0005} {
            flow_stop [format "%s %s -> %s: %.4f ns before, %.4f ns with the nets read back" \
                $side $start $end [dict get $path slack] $again]
        }

        set added [tcl::mathop::+ 0.0 {*}[dict values $loads]]
        set length [tcl::mathop::+ 0.0 {*}[lmap net [dict keys $loads] {dict get $wire $net}]]
        dict set bounded $side [expr {min([dict get $bounded $side], $slack)}]
        lappend rows [format "%-5s %3d %-12s %8.4f %8.4f %8.4f %4d %8.1f %7.2f  %s -> %s" $side $number \
            [dict get $path group] [dict get $path slack] $fill_slack $slack [dict size $loads] $length \
            [expr {$added * 1000.0}] $start $end]
        dict for {net extra} $loads {
            set per_layer [expr {[dict exists $lengths $net] ? [dict get $lengths $net] : {}}]
            lappend details [format "%-5s %3d %8.1f %7.2f  %-40s %s" $side $number [dict get $wire $net] \
                [expr {$extra * 1000.0}] $net [join [lmap {layer value} $per_layer {string cat $layer " " $value}] ", "]]
        }
    }
}

# Results
set lines [list "# Generated by tests/fill/fill_timing.tcl from $database, $spef_before and $spef_fill," \
    "# capacitance factors [join [lmap {scene factor} $cap_scale {string cat $scene " " $factor}] {, }]. Slack in ns." \
    "# Fill: the extraction with the fill. Bound: the losing side loaded by [file tail $bound_file] (data and launch clock" \
    "# for setup, capture clock for hold), with its nets, wire in um and load in fF before the corner's factor." \
    [format "%-5s %3s %-12s %8s %8s %8s %4s %8s %7s  %s" side "" group before fill bound nets wire load "start -> end"]]
lappend lines {*}$rows
set file [open [file join $out_dir paths.txt] w]
puts $file [join $lines \n]
close $file
set file [open [file join $out_dir nets.txt] w]
puts $file "# Nets loaded by the bound on each path of paths.txt: wire in um, load in fF, wire by layer in um"
puts $file [join $details \n]
close $file

set summary [list "fill: $database, parasitics [file tail $spef_before] before fill and [file tail $spef_fill] with it"]
set passed 0
set failed 0
dict for {side setting} $sides {
    lassign $setting delay scene
    lassign [dict get $worst_before $side] slack_before start_before end_before
    lassign [dict get $worst_after $side] slack_after start_after end_after
    lappend summary [format "fill: %s at %s (factor %s), worst %+.4f ns before fill, %+.4f ns with it, %+.4f ns with the bound on the %d worst paths" \
        $side $scene [dict get $cap_scale $scene] $slack_before $slack_after [dict get $bounded $side] \
        [llength [dict get $selected $side]]]
    lappend summary "fill: $side worst before $start_before -> $end_before"
    lappend summary "fill: $side worst with fill $start_after -> $end_after"
    set floor [expr {$side eq "setup" ? $setup_floor : $hold_floor}]
    set verdict [expr {$slack_after >= $floor ? "PASS" : "FAIL"}]
    lappend summary [format "%s %s: %+.4f ns with the fill, floor %+.4f ns" $verdict $side $slack_after $floor]
    incr [expr {$verdict eq "PASS" ? "passed" : "failed"}]
}
lappend summary "$passed passed, $failed failed"
set file [open [file join $out_dir summary.txt] w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
puts "fill: paths in [file join $out_dir paths.txt]"
if {$failed} {
    exit 1
}
