# Extra capacitance per um of signal wire that the metal fill can add, by layer

source [file join [file dirname [info script]] .. .. flow seaboard_gmp setup.tcl]
set out_dir [flow_setting FILL_DIR [file join $flow_root build fillcoupling]]
set rules [flow_setting FILL_RULES [file join $platform rcx_patterns.rules]]
file mkdir $out_dir

# Fill geometry
# flow/fill.py keeps Metal1 to Metal5 fill 0.5 um from every shape on its own
# layer and snaps the tiles to the 5 nm grid afterwards, which can bring a
# tile up to 2 nm closer. We place it 5 nm closer, one grid step.
set fill_space 0.495
set fill_tile 4.8
set wire_length 100.0
set overhang 5.0
set plane_half_width 5.0
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set layer_above {Metal1 Metal2 Metal2 Metal3 Metal3 Metal4 Metal4 Metal5 Metal5 TopMetal1}
set layer_below {Metal2 Metal1 Metal3 Metal2 Metal4 Metal3 Metal5 Metal4}
set cases {alone side below above all}

read_lef $tech_lef
set tech [ord::get_db_tech]

# Test structures
# One victim wire of each layer for each case, in its preferred direction,
# 60 um from the next structure. Each fill shape is a net of its own, so that
# the extraction keeps its coupling to the victim, which timing then counts
# as capacitance to ground.
proc dbu {value} { expr {round($value * 1000)} }

set shapes {}
set row 0
foreach layer $signal_layers {
    set tech_layer [$tech findLayer $layer]
    if {$tech_layer eq "NULL"} {
        flow_stop "the technology has no layer $layer"
    }
    set width [expr {[$tech_layer getWidth] / 1000.0}]
    set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
    dict set widths $layer $width
    foreach case $cases {
        if {$case eq "below" && ![dict exists $layer_below $layer]} continue
        set origin [expr {30.0 + 60.0 * $row}]
        incr row
        set pieces [list victim $layer 0 [expr {-$width / 2}] $wire_length [expr {$width / 2}]]
        set start [expr {-$overhang}]
        set end [expr {$wire_length + $overhang}]
        if {$case in {side all}} {
            set near [expr {$width / 2 + $fill_space}]
            lappend pieces left $layer $start $near $end [expr {$near + $fill_tile}]
            lappend pieces right $layer $start [expr {-$near - $fill_tile}] $end [expr {-$near}]
        }
        if {$case in {below all} && [dict exists $layer_below $layer]} {
            lappend pieces below [dict get $layer_below $layer] $start [expr {-$plane_half_width}] $end $plane_half_width
        }
        if {$case in {above all}} {
            lappend pieces above [dict get $layer_above $layer] $start [expr {-$plane_half_width}] $end $plane_half_width
        }
        foreach {role piece_layer u0 v0 u1 v1} $pieces {
            if {$vertical} {
                set box [list [expr {$origin + $v0}] [expr {20.0 + $u0}] [expr {$origin + $v1}] [expr {20.0 + $u1}]]
            } else {
                set box [list [expr {20.0 + $u0}] [expr {$origin + $v0}] [expr {20.0 + $u1}] [expr {$origin + $v1}]]
            }
            lappend shapes ${layer}_${case}_$role $piece_layer [lmap value $box {dbu $value}]
        }
    }
}

set def_file [file join $out_dir structures.def]
set file [open $def_file w]
puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN fill_structures ;"
set side [dbu [expr {60.0 * $row + 20.0}]]
puts $file "UNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( $side $side ) ;"
puts $file "PINS [expr {[llength $shapes] / 3}] ;"
foreach {name layer box} $shapes {
    lassign $box x0 y0
    puts $file "- $name + NET $name + DIRECTION INPUT + USE SIGNAL\n  + PORT + LAYER $layer ( 0 0 ) ( 100 100 ) + FIXED ( $x0 $y0 ) N ;"
}
puts $file "END PINS\nNETS [expr {[llength $shapes] / 3}] ;"
foreach {name layer box} $shapes {
    lassign $box x0 y0 x1 y1
    set y [expr {($y0 + $y1) / 2}]
    puts $file "- $name ( PIN $name ) + USE SIGNAL\n  + ROUTED $layer ( $x0 $y ) RECT ( 0 [expr {$y0 - $y}] [expr {$x1 - $x0}] [expr {$y1 - $y}] ) ;"
}
puts $file "END NETS\nEND DESIGN"
close $file

# Extraction with the flow's rules
read_def $def_file
extract_parasitics -ext_model_file $rules
set spef_file [file join $out_dir structures.spef]
write_spef $spef_file

# Victim totals
# Each D_NET total counts the ground and coupling capacitance of the net.
set file [open $spef_file]
set text [read $file]
close $file
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $text -> unit scale]} {
    flow_stop "no capacitance unit in $spef_file"
}
set to_ff [expr {$unit * ($scale eq "PF" ? 1000.0 : 1.0)}]
set names {}
foreach {- index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)\s*$} $text] {
    dict set names $index $name
}
set totals {}
foreach {- index total} [regexp -all -inline -line {^\*D_NET\s+\*?(\S+)\s+(\S+)\s*$} $text] {
    set name [expr {[dict exists $names $index] ? [dict get $names $index] : $index}]
    dict set totals $name [expr {$total * $to_ff}]
}

# Bound
# The bound is the larger of the all-round case and the sum of the three
# additions taken one by one over a bare wire. A wire with neighbours of its
# own gains less, because they shield it or keep the fill further away.
set lines [list "# Generated by tests/fill/fill_bound.tcl with [file tail $rules], fill $fill_space um beside the wire" \
    "# and planes of fill directly below and above it. Capacitance per um of a ${wire_length} um wire, in fF/um." \
    [format "%-9s %6s %8s %8s %8s %8s %8s" layer width alone side below above all] \
    [format "%-9s %6s %8s %8s %8s %8s %8s" "" "(um)" "" "(added)" "(added)" "(added)" "(added)"]]
set bounds {}
foreach layer $signal_layers {
    set per_um {}
    foreach case $cases {
        set name ${layer}_${case}_victim
        if {$case eq "below" && ![dict exists $layer_below $layer]} {
            dict set per_um $case 0.0
            continue
        }
        if {![dict exists $totals $name]} {
            flow_stop "the extraction gave no capacitance for $name"
        }
        dict set per_um $case [expr {[dict get $totals $name] / $wire_length}]
    }
    set alone [dict get $per_um alone]
    if {$alone <= 0} {
        flow_stop "$layer: the bare wire has no capacitance"
    }
    set added {}
    foreach case {side below above all} {
        if {$case eq "below" && ![dict exists $layer_below $layer]} {
            dict set added $case 0.0
        } else {
            dict set added $case [expr {[dict get $per_um $case] - $alone}]
        }
        if {[dict get $added $case] < 0} {
            flow_stop [format "%s: fill %s the wire lowers its capacitance by %.4f fF/um" $layer $case [expr {-[dict get $added $case]}]]
        }
    }
    set sum [expr {[dict get $added side] + [dict get $added below] + [dict get $added above]}]
    set bound [expr {max($sum, [dict get $added all])}]
    dict set bounds $layer $bound
    lappend lines [format "%-9s %6.2f %8.4f %8.4f %8.4f %8.4f %8.4f" $layer [dict get $widths $layer] $alone \
        [dict get $added side] [dict get $added below] [dict get $added above] [dict get $added all]]
}
lappend lines "# Bound, fF/um: the larger of the sum of the three single additions and the all-round case"
dict for {layer bound} $bounds {
    lappend lines [format "bound %-9s %.4f" $layer $bound]
}

set file [open [file join $out_dir bound.txt] w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
puts "fill bound: [file join $out_dir bound.txt]"
