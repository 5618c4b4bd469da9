# Release 1.1 map saturation flag, patched into the routed database of release 1.0

source [file join [file dirname [info script]] setup.tcl]
set release [flow_setting ECO_START [file join $flow_root build flow]]
set patch_file [flow_setting ECO_PATCH [file join $results eco_patch.tcl]]
read_timing_views
read_db [file join $release 6_final.odb]
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
set_dont_use $dont_use_cells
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
set fill_before {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $fill_cells} {
        dict set cells_before [$inst getName] [[$inst getMaster] getName]
    } else {
        dict set fill_before [$inst getName] "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
}
set wires_before [wire_shapes]
set places_before {}
foreach inst [$block getInsts] {
    dict set places_before [$inst getName] [$inst getOrigin]
}
proc moved_cells {} {
    set moved {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::places_before $name] && [dict get $::places_before $name] ne [$inst getOrigin]} {
            lappend moved $name
        }
    }
    return $moved
}
global_route -start_incremental

# Patch
# Written by scripts/eco_cones.py. Every net that gains or loses a pin is
# kept, so that its old wire can be taken off before routing.
set touched {}
set new_cells {}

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

proc eco_add_cell {name master x y orient} {
    set found [[ord::get_db] findMaster $master]
    if {$found eq "NULL" || [$::block findInst $name] ne "NULL"} {
        flow_stop "cannot add $name ($master)"
    }
    set inst [odb::dbInst_create $::block $found $name]
    $inst setOrient [dict get {N R0 FS MX} $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend ::new_cells $name
}

proc eco_connect {cell pin net_name} {
    set inst [eco_find_cell $cell]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        flow_stop "$cell has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set ::touched [$old getName] 1
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    set net [eco_find_net $net_name]
    # The scan enable's tree is dont_touch against repair, which also bars new loads.
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
    dict set ::touched $net_name 1
}

proc eco_remove_cell {name} {
    set inst [eco_find_cell $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set ::touched [$net getName] 1
        }
    }
    odb::dbInst_destroy $inst
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            dict unset ::touched $name
        }
    }
}

source $patch_file
puts "eco: patch adds [llength $new_cells] cells and touches [dict size $touched] nets"

# Placement of the new cells alone
# The other cells are locked for the legalizer and get their own status back after it.
proc lock_cells {movable} {
    set held {}
    foreach inst [$::block getInsts] {
        set status [$inst getPlacementStatus]
        if {![dict exists $movable [$inst getName]] && $status in {PLACED FIRM}} {
            lappend held $inst $status
            $inst setPlacementStatus LOCKED
        }
    }
    return $held
}

proc unlock_cells {held} {
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
}

proc place_new_cells {} {
    set movable {}
    foreach name $::new_cells {
        dict set movable $name 1
    }
    set held [lock_cells $movable]
    detailed_placement
    unlock_cells $held
}
place_new_cells
check_placement -verbose

# Routing of the touched nets
proc reroute {drc_report} {
    foreach name [dict keys $::touched] {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental
    route_in_detail $drc_report
}
reroute [file join $results 6_final.drc]
extract_for_timing 6_final

# Repair of the changed paths
# The release meets setup and hold at both scenes, so only the patched paths
# can miss. Cells stay where they are and the clock trees as they are.
set slacks_routed [scene_slacks]
set misses 0
dict for {delay values} $slacks_routed {
    dict for {scene slack} $values {
        if {$slack < 0} {
            incr misses
        }
    }
}
set repaired 0
if {$misses} {
    set cells_routed {}
    foreach inst [$block getInsts] {
        dict set cells_routed [$inst getName] 1
    }
    global_route -start_incremental
    # Repair would shift placed cells to make room for its buffers, so every
    # cell is locked while it runs, and the fill cells are taken out to give it
    # free sites. Hold is repaired as by repair_hold of the flow library, with
    # its SRAM margin.
    remove_fillers
    set held [lock_cells {}]
    repair_timing -setup -skip_last_gasp
    set sram_pins [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "is_register_clock"]
    set_clock_uncertainty -hold [expr {$clock_hold_uncertainty + $sram_hold_margin - $hold_margin}] $sram_pins
    repair_timing -hold -hold_margin $hold_margin
    unset_clock_uncertainty -hold $sram_pins
    unlock_cells $held
    foreach inst [$block getInsts] {
        if {![dict exists $cells_routed [$inst getName]]} {
            lappend new_cells [$inst getName]
            incr repaired
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                    dict set touched [$net getName] 1
                }
            }
        }
    }
    place_new_cells
    check_placement -verbose
    reroute [file join $results 6_final.drc]
    extract_for_timing 6_final
}
puts "eco: $repaired cells added by repair"

# Fill
# The release's fill cells come back wherever no new cell stands, and the
# rest of the gaps are filled anew.
set new_spans {}
foreach name $new_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set box [$inst getBBox]
    dict lappend new_spans [$box yMin] [list [$box xMin] [$box xMax]]
}
foreach {name place} $fill_before {
    if {[$block findInst $name] ne "NULL"} continue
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
set resized 0
set cells_after {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $fill_cells} continue
    set name [$inst getName]
    dict set cells_after $name 1
    if {![dict exists $cells_before $name]} {
        dict incr added $master
    } elseif {[dict get $cells_before $name] ne $master} {
        incr resized
    }
}
set removed {}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} {
        lappend removed $name
    }
}
set fill_removed 0
dict for {name place} $fill_before {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || "[[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]" ne $place} {
        incr fill_removed
    }
}
set rerouted 0
set wires_after [wire_shapes]
dict for {net shape} $wires_after {
    if {![dict exists $wires_before $net] || [dict get $wires_before $net] ne $shape} {
        incr rerouted
    }
}
set lines [list \
    "cells added [tcl::mathop::+ 0 {*}[dict values $added]] ([join [lmap {master count} $added { list $count $master }] {, }])" \
    "cells removed [llength $removed] ([join $removed { }])" \
    "cells resized $resized" \
    "cells moved [llength [moved_cells]]" \
    "fill cells removed or changed $fill_removed" \
    "nets rerouted $rerouted of [dict size $wires_after]"]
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
