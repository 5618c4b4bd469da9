# Outline, macro rows, port channels and pins

source [file join [file dirname [info script]] setup.tcl]
read_netlist $netlist
read_constraints

# Synthesis buffered nets before any cell had a place. Those buffers go here,
# before the core is sized, and placement and repair buffer by distance.
remove_buffers

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set lib [lindex [[ord::get_db] getLibs] 0]
proc microns {value} { expr {double($value) / $::dbu} }
proc to_dbu {value} { expr {round($value * $::dbu)} }
proc master_area {master} { expr {[microns [$master getWidth]] * [microns [$master getHeight]]} }

# Areas from the synthesized netlist
# The core is sized for the netlist after the scan swap, so the scan flops'
# extra area is counted here although the swap happens after the floorplan.
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[dict exists $scan_twins [$master getName]]} {
        set twin [[ord::get_db] findMaster [dict get $scan_twins [$master getName]]]
        set scan_growth [expr {$scan_growth + [master_area $twin] - [master_area $master]}]
    }
}

# Outline
# The die is three times as wide as it is tall. The core sits a margin of at
# least core_margin inside it, rounded up to whole sites and rows, and has the
# area that gives the planned utilization.
set row_height [microns [[$lib findSite $site] getHeight]]
set site_width [microns [[$lib findSite $site] getWidth]]
set margin_x [expr {ceil($core_margin / $site_width) * $site_width}]
set margin_y [expr {ceil($core_margin / $row_height) * $row_height}]
set core_area [expr {($cell_area + $scan_growth + $macro_area) / $utilization}]

# With w = a (h + 2 my) - 2 mx for the core's width w and height h, w h = area
# is a quadratic in h.
set a $aspect_ratio
set b [expr {2 * ($a * $margin_y - $margin_x)}]
set core_height [expr {(-$b + sqrt($b * $b + 4 * $a * $core_area)) / (2 * $a)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]
if {[info exists frozen_core]} {
    lassign $frozen_core core_width core_height
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "floorplan: die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2, macros %.0f um2, utilization %.1f%%" \
    $cell_area $scan_growth $macro_area [expr {100 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]

# Tracks
# Tracks follow the cells' pin grid, 0.48 um across and 0.42 um up, on every signal layer.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
set_routing_layers -signal $signal_bottom_layer-$signal_top_layer

# Macro rows
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

proc banks_of {master} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![regexp {bank\\?\[?([0-9]+)} [$inst getName] -> index]} {
            flow_stop "[$inst getName] names no bank"
        }
        lappend found [list $index $inst]
    }
    if {[llength $found] != 4} {
        flow_stop "expected four instances of $master, found [llength $found]"
    }
    lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }
}

proc place_bank {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus FIRM
}

proc snap {value step} { expr {floor($value / $step + 1e-6) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-6) * $step} }

# Dwell banks along the south edge, mirrored so that their pins face north.
# Banks 0 and 1 sit at the west end and banks 2 and 3 at the east end, and
# the south port enters through the channel that remains between 1 and 2.
set dwell_banks [banks_of $dwell_macro]
set dwell_width [microns [[[lindex $dwell_banks 0] getMaster] getWidth]]
set dwell_height [microns [[[lindex $dwell_banks 0] getMaster] getHeight]]
set dwell_x [list \
    $core_x0 \
    [snap_up [expr {$core_x0 + $dwell_width + $dwell_bank_gap}] $site_width] \
    [snap [expr {$core_x1 - 2 * $dwell_width - $dwell_bank_gap}] $site_width] \
    [snap [expr {$core_x1 - $dwell_width}] $site_width]]
foreach inst $dwell_banks x $dwell_x {
    place_bank $inst $x $core_y0 MX
}
set south_channel [list [expr {[lindex $dwell_x 1] + $dwell_width}] [lindex $dwell_x 2]]

# Map banks along the north edge with their pins facing south, spread evenly
# so that each bank's read-modify-write logic has room below and beside it.
set map_banks [banks_of $map_macro]
set map_width [microns [[[lindex $map_banks 0] getMaster] getWidth]]
set map_height [microns [[[lindex $map_banks 0] getMaster] getHeight]]
set map_y [expr {$core_y0 + [snap [expr {$core_y1 - $core_y0 - $map_height}] $row_height]}]
set map_gap [snap [expr {($core_x1 - $core_x0 - 4 * $map_width) / 3}] $site_width]
set map_x {}
for {set i 0} {$i < 4} {incr i} {
    lappend map_x [snap [expr {$core_x0 + $i * ($map_width + $map_gap)}] $site_width]
}
foreach inst $map_banks x $map_x {
    place_bank $inst $x $map_y R0
}
set north_channel [list [expr {[lindex $map_x 1] + $map_width}] [lindex $map_x 2]]

foreach channel [list $south_channel $north_channel] side {south north} {
    set width [expr {[lindex $channel 1] - [lindex $channel 0]}]
    puts [format "floorplan: %s port channel %.2f um" $side $width]
    if {$width < $min_port_channel} {
        flow_stop "the $side port channel is [format %.1f $width] um, under $min_port_channel um: the macro rows must be mixed"
    }
}
check_macros

# Keep-outs
# Rows are cut back by the halo around every macro, and the same rings are
# blocked for placement, so that no cell lands against a macro's pins or in
# the narrow slots between dwell banks.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width [expr {10 * $site_width}]
foreach inst [concat $dwell_banks $map_banks] {
    set box [$inst getBBox]
    set halo [to_dbu $macro_halo]
    odb::dbBlockage_create $block \
        [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
        [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]
}

# Pins
# The south and north ports use their channels, and the AHB, hclk and scan
# pins stay on the west edge between the two macro rows.
set band [list [expr {$core_y0 + $dwell_height + $macro_halo}] [expr {$map_y - $macro_halo}]]
proc port_names {pattern} { lmap port [get_ports $pattern] { get_full_name $port } }
set south_ports [port_names {pc_* proc_clk proc_rst_n}]
set north_ports [port_names md_*]
set west_ports {}
foreach port [port_names *] {
    if {$port ni $south_ports && $port ni $north_ports} {
        lappend west_ports $port
    }
}
if {$pin_abstract eq ""} {
    set_io_pin_constraint -pin_names $south_ports -region [format "bottom:%.2f-%.2f" {*}$south_channel]
    set_io_pin_constraint -pin_names $north_ports -region [format "top:%.2f-%.2f" {*}$north_channel]
    set_io_pin_constraint -pin_names $west_ports -region [format "left:%.2f-%.2f" {*}$band]
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical
} else {
    # Pins copied from a released abstract, shape for shape, so that the
    # layout drops into that release's place in the chip
    set shapes {}
    set use ""
    set file [open $pin_abstract]
    foreach line [split [read $file] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set layer ""
            set use ""
        } elseif {[regexp {^\s*USE\s+(\S+)\s*;} $line -> use]} {
        } elseif {[regexp {^\s*(END|OBS)\M} $line]} {
            set use ""
        } elseif {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$use eq "SIGNAL" && [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1]} {
            if {[dict exists $shapes $pin]} {
                flow_stop "$pin has more than one shape in $pin_abstract"
            }
            dict set shapes $pin [list $layer $x0 $y0 $x1 $y1]
        }
    }
    close $file
    set tech [ord::get_db_tech]
    foreach port [port_names *] {
        if {![dict exists $shapes $port]} {
            flow_stop "$pin_abstract has no pin $port"
        }
        lassign [dict get $shapes $port] layer x0 y0 x1 y1
        set bterm [$block findBTerm $port]
        foreach bpin [$bterm getBPins] {
            odb::dbBPin_destroy $bpin
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]
        $bpin setPlacementStatus PLACED
        dict unset shapes $port
    }
    if {[dict size $shapes]} {
        flow_stop "the netlist has no ports [dict keys $shapes] of $pin_abstract"
    }
    puts "floorplan: [llength [port_names *]] pins copied from $pin_abstract"
}

save_stage 2_1_floorplan
