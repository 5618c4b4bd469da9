# Release 1.3 DRAIN_BUSY, wired from the spare cells of release 1.2 in metal alone

source [file join [file dirname [info script]] setup.tcl]
set release [flow_setting ECO_START [file join $flow_root build spare]]
set patch_file [flow_setting ECO_PATCH [file join $results eco_patch.tcl]]
read_timing_views
read_db [file join $release 6_final.odb]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set scenes [dict keys $corners]
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
add_global_connection -net $power_net -pin_pattern {^VDD$} -power
add_global_connection -net $ground_net -pin_pattern {^VSS$} -ground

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

proc cell_places {} {
    set found {}
    foreach inst [$::block getInsts] {
        dict set found [$inst getName] "[[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]"
    }
    return $found
}

# Starting point, on the release's own parasitics
read_spef [file join $release 6_final.spef]
set slacks_before [scene_slacks]
set places_before [cell_places]
set wires_before [wire_shapes]
global_route -start_incremental

# Patch
# Written by scripts/eco_cones.py --spares. Every net that gains or loses a
# pin is kept, so that its old wire can be taken off before routing.
set touched {}
set used {}

proc eco_find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        flow_stop "patch names a net $name that the layout lacks"
    }
    return $net
}

proc eco_find_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        flow_stop "patch names a cell $name that the layout lacks"
    }
    return $inst
}

proc eco_add_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        flow_stop "net $name exists already"
    }
    odb::dbNet_create $::block $name
}

proc eco_use_spare {name master} {
    set inst [eco_find_cell $name]
    if {[[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ni {PLACED FIRM LOCKED FIXED}} {
        flow_stop "$name is no placed $master"
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            flow_stop "$name/[[$iterm getMTerm] getName] drives [$net getName], so $name is in use"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_c*_lo_* [$net getName]])} {
            flow_stop "$name/[[$iterm getMTerm] getName] is not on a spare tie net"
        }
    }
    # The database refuses to move a pin of a dont_touch cell
    $inst setDoNotTouch 0
    lappend ::used $name
}

proc eco_connect {cell pin net_name} {
    set inst [eco_find_cell $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_stop "$cell has no pin $pin"
    }
    set held_cell [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set net [eco_find_net $net_name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    $inst setDoNotTouch $held_cell
    dict set ::touched $net_name 1
}

source $patch_file

# A tie net left with no load keeps its tie cell, so that the cell stays in
# the netlist as it is in the base layers, and it loses its wire below
set emptied {}
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![string match spare_c*_lo_* $name]} continue
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]
    if {$loads == 0} {
        lappend emptied $name
    }
}
foreach name $used {
    [$block findInst $name] setDoNotTouch 1
}
puts "eco: patch uses [llength $used] spare cells, touches [dict size $touched] nets and empties [llength $emptied] tie nets"

# Routing of the touched nets
# No cell moves, so the legalizer and the fill are left alone.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
route_in_detail [file join $results 6_final.drc]
extract_for_timing 6_final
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
set places_after [cell_places]
set changed {}
dict for {name place} $places_before {
    if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
        lappend changed $name
    }
}
set added [llength [lmap name [dict keys $places_after] {
    expr {[dict exists $places_before $name] ? [continue] : $name}
}]]
set rerouted 0
set wires_after [wire_shapes]
dict for {net shape} $wires_after {
    if {![dict exists $wires_before $net] || [dict get $wires_before $net] ne $shape} {
        incr rerouted
    }
}
set removed_wires [llength [lmap net [dict keys $wires_before] {
    expr {[dict exists $wires_after $net] ? [continue] : $net}
}]]
set lines [list \
    "spares used [llength $used] ([join [lsort $used] { }])" \
    "tie nets emptied [llength $emptied]" \
    "cells added $added" \
    "cells moved, resized or removed [llength $changed]" \
    "nets rerouted $rerouted of [dict size $wires_after], and $removed_wires wires removed"]
foreach delay {max min} {
    foreach scene $scenes {
        lappend lines [format "%s worst %s before %.3f ns, after %.3f ns" \
            [expr {$delay eq "max" ? "setup" : "hold"}] $scene \
            [dict get $slacks_before $delay $scene] [dict get $slacks_after $delay $scene]]
    }
}
set report [open [file join $results 6_final.eco] w]
foreach line $lines {
    puts "eco: $line"
    puts $report $line
}
close $report
if {$added || [llength $changed]} {
    flow_stop "a metal-only change added $added cells and moved, resized or removed [llength $changed]"
}
