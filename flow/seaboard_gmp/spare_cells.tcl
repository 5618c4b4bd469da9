# Release 1.2 spare-cell clusters, added to the routed database of release 1.1

source [file join [file dirname [info script]] setup.tcl]
set release [flow_setting SPARE_START [file join $flow_root build eco]]
set plan_file [flow_setting SPARE_PLAN [file join $results spare_plan.tcl]]
read_timing_views
read_db [file join $release 6_final.odb]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set scenes [dict keys $corners]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

proc scene_slacks {} {
    set found {}
    foreach delay {max min} {
        foreach scene $::scenes {
            dict set found $delay $scene [worst_scene_slack $delay [list $scene]]
        }
    }
    return $found
}

proc wire_shapes {} {
    set found {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            dict set found [$net getName] "[$wire getLength] [$wire length]"
        }
    }
    return $found
}

# Starting point, on the release's own parasitics
read_spef [file join $release 6_final.spef]
set slacks_before [scene_slacks]
set cells_before {}
set places_before {}
set fill_before {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} {
        dict set fill_before [$inst getName] "$master [$inst getLocation] [$inst getOrient]"
    } else {
        dict set cells_before [$inst getName] $master
        dict set places_before [$inst getName] "[$inst getOrigin] [$inst getOrient]"
    }
}
set wires_before [wire_shapes]
global_route -start_incremental

# Clusters
# The plan puts each cluster's flops in free gaps of their width, and its
# other cells start in three short rows around its site. The legalizer then
# moves them to the nearest free sites.
remove_fillers
set new_cells {}
set new_nets {}
set cluster_x 0
set cluster_y 0
set slot 0
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc spare_cluster {name x y} {
    set ::cluster_x $x
    set ::cluster_y $y
    set ::slot 0
}

proc spare_cell {name master {x {}} {y {}}} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL" || [$::block findInst $name] ne "NULL"} {
        flow_stop "cannot add $name ($master)"
    }
    set inst [odb::dbInst_create $::block $found $name]
    if {$x eq ""} {
        set line [expr {$::slot % 3 - 1}]
        set step [expr {$::slot / 3}]
        set x [expr {$::cluster_x + (($step % 2) ? -1 : 1) * (($step + 1) / 2) * 3840}]
        set y [expr {$::cluster_y + $line * $::row_height}]
        incr ::slot
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $name
}

proc spare_tie {net_name tie_cell args} {
    if {[$::block findNet $net_name] ne "NULL"} {
        flow_stop "net $net_name exists already"
    }
    set net [odb::dbNet_create $::block $net_name]
    set tie [$::block findInst $tie_cell]
    set output [lindex [lmap iterm [$tie getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
    }] 0]
    $output connect $net
    foreach load $args {
        lassign $load cell pin
        set iterm [[$::block findInst $cell] findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] ne "NULL"} {
            flow_stop "$cell/$pin is missing or connected"
        }
        $iterm connect $net
    }
    lappend ::new_nets $net_name
}

source $plan_file

# The supply rules of the grid stage, which a database read back may lack
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground
global_connect
foreach name $new_cells {
    [$block findInst $name] setDoNotTouch 1
}
foreach name $new_nets {
    [$block findNet $name] setDoNotTouch 1
}
puts "spares: plan adds [llength $new_cells] cells and [llength $new_nets] tie nets"

# Placement of the spares alone
# Every other cell is locked for the legalizer and gets its own status back after it.
set movable {}
foreach name $new_cells {
    dict set movable $name 1
}
set held {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    if {![dict exists $movable [$inst getName]] && $status in {PLACED FIRM}} {
        lappend held $inst $status
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement -verbose

# Routing of the tie nets
global_route -end_incremental
route_in_detail [file join $results 6_final.drc]
extract_for_timing 6_final

# Fill
# The release's fill cells come back wherever no spare stands, and the rest
# of the gaps are filled anew.
set new_spans {}
foreach name $new_cells {
    set box [[$block findInst $name] getBBox]
    dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach {name place} $fill_before {
    lassign $place master x y orient
    set found [[ord::get_db] findMaster $master]
    set x_end [expr {$x + [$found getWidth]}]
    set clear 1
    foreach span [expr {[dict exists $new_spans $y] ? [dict get $new_spans $y] : {}}] {
        lassign $span x0 x1
        if {$x0 < $x_end && $x < $x1} {
            set clear 0
            break
        }
    }
    if {$clear} {
        set inst [odb::dbInst_create $block $found $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies
check_macros

# Final views
set final [file join $results 6_final]
write_db $final.odb
write_def $final.def
write_verilog -remove_cells $fill_cells $final.v

# What the stage changed
# A net counts as rerouted when its wire's length or shape count differs from the release's.
set slacks_after [scene_slacks]
set added {}
set changed {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        dict incr added $master
    } elseif {[dict get $places_before $name] ne "[$inst getOrigin] [$inst getOrient]" \
            || [dict get $cells_before $name] ne $master} {
        lappend changed $name
    }
}
set removed [llength [lmap name [dict keys $cells_before] {
    expr {[$block findInst $name] eq "NULL" ? $name : [continue]}
}]]
set fill_changed 0
dict for {name place} $fill_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" ne $place} {
        incr fill_changed
    }
}
set rerouted {}
set wires_after [wire_shapes]
dict for {net shape} $wires_after {
    if {![dict exists $wires_before $net] || [dict get $wires_before $net] ne $shape} {
        lappend rerouted $net
    }
}
set old_rerouted [llength [lmap net $rerouted { expr {[string match spare_* $net] ? [continue] : $net} }]]
set lines [list \
    "cells added [tcl::mathop::+ 0 {*}[dict values $added]] ([join [lmap {master count} $added { list $count $master }] {, }])" \
    "cells removed $removed" \
    "cells moved or resized [llength $changed] ([join $changed { }])" \
    "fill cells removed or changed $fill_changed" \
    "nets rerouted [llength $rerouted] of [dict size $wires_after], $old_rerouted of them the release's"]
foreach delay {max min} {
    foreach scene $scenes {
        lappend lines [format "%s worst %s before %.3f ns, after %.3f ns" \
            [expr {$delay eq "max" ? "setup" : "hold"}] $scene \
            [dict get $slacks_before $delay $scene] [dict get $slacks_after $delay $scene]]
    }
}
set report [open [file join $results 6_final.spares] w]
foreach line $lines {
    puts "spares: $line"
    puts $report $line
}
close $report
if {$removed || [llength $changed]} {
    flow_stop "the stage removed $removed and moved or resized [llength $changed] of the release's cells"
}
