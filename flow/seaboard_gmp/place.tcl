# Scan insertion and placement

source [file join [file dirname [info script]] setup.tcl]
read_stage 2_2_pdn
read_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use $dont_use_cells

proc signal_iterms {inst direction} {
    set found {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
            lappend found $iterm
        }
    }
    return $found
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}

# New nets and cells take a name that no net and no cell has yet, because
# a netlist reader such as Yosys keeps wires and cells in one namespace.
proc free_name {base} {
    set name $base
    for {set i 0} {[$::block findNet $name] ne "NULL" || [$::block findInst $name] ne "NULL"} {incr i} {
        set name ${base}_$i
    }
    return $name
}

proc new_net {name} {
    odb::dbNet_create $::block [free_name $name]
}

proc new_cell {master name x y} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] [free_name $name]]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Removes a cell whose outputs no longer drive anything, and then any driver
# that this leaves without loads.
proc remove_if_unused {inst} {
    foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return
        }
    }
    set inputs [lmap iterm [signal_iterms $inst INPUT] { $iterm getNet }]
    foreach iterm [signal_iterms $inst OUTPUT] {
        set net [$iterm getNet]
        $iterm disconnect
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {$net eq "NULL"} continue
        set driver [driver_of $net]
        if {$driver ne "" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            remove_if_unused [$driver getInst]
        }
    }
}

# Scan flop swap
# The kit's scan flops have all the pins of their plain twins plus SCD and
# SCE, so each flop is rebuilt on its twin with the same name, place and nets.
set scan_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twins $master]} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    lappend scan_cells $twin
}
puts "scan: [llength $scan_cells] flops swapped to scan flops"

foreach register [all_registers -edge_triggered] {
    set master [get_property $register ref_name]
    if {$master ni [dict values $scan_twins] && $master ni $macro_masters} {
        flow_stop "register [get_full_name $register] ($master) has no scan twin"
    }
}

# Scan enable
# Every scan flop shifts on scan_en, and so does every clock gate whose test
# enable synthesis left tied off.
set scan_en [[$block findBTerm scan_en] getNet]
foreach inst $scan_cells {
    [$inst findITerm SCE] connect $scan_en
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $clock_gate_cells} continue
    set enable [$inst findITerm $clock_gate_test_pin]
    set net [$enable getNet]
    if {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "" || [[[$driver getInst] getMaster] getName] ni $tie_cells} continue
        $enable disconnect
        remove_if_unused [$driver getInst]
    }
    $enable connect $scan_en
}

# Bank strips
# Where the settings ask for it, each SRAM bank's own logic is held in a strip
# beside the macro's pin edge, as wide as the macro and bank_strip_depth deep
# but no further than the middle of the band, so that the placer cannot pull
# it along the band toward the scatter.
if {$bank_strip_depth > 0} {
    set strips 0
    foreach macro [$block getInsts] {
        set master [[$macro getMaster] getName]
        if {![string match RM_IHPSG13_* $master]} continue
        set name [$macro getName]
        # A dwell bank's logic lies in the buffer's generate block of that bank,
        # whose brackets the netlist keeps escaped.
        if {[regexp {^u_map_bank(\d)\.} $name -> bank]} {
            set prefixes [list "u_map_bank$bank."]
        } elseif {[regexp {^u_dwell_buffer\.u_dwell_bank(\d)\.} $name -> bank]} {
            set prefixes [list "u_dwell_buffer.u_dwell_bank$bank." "u_dwell_buffer.g_bank\\\[$bank\\\]." \
                "u_dwell_buffer.g_bank\[$bank\]."]
        } else {
            continue
        }
        set prefix [lindex $prefixes 0]
        set box [$macro getBBox]
        set depth [expr {round($bank_strip_depth * [$block getDbUnitsPerMicron])}]
        set core [$block getCoreArea]
        set middle [expr {([$core yMin] + [$core yMax]) / 2}]
        if {[$box yMin] - [$core yMin] > [$core yMax] - [$box yMax]} {
            set y0 [expr {max([$box yMin] - $depth, $middle)}]
            set y1 [$box yMin]
        } else {
            set y0 [$box yMax]
            set y1 [expr {min([$box yMax] + $depth, $middle)}]
        }
        set region [odb::dbRegion_create $block "strip_[string map {. _} $prefix]"]
        odb::dbBox_create $region [$box xMin] $y0 [$box xMax] $y1
        set group [odb::dbGroup_create $region "group_[string map {. _} $prefix]"]
        set members 0
        foreach inst [$block getInsts] {
            if {$inst eq $macro} continue
            foreach start $prefixes {
                if {[string first $start [$inst getName]] == 0} {
                    $group addInst $inst
                    incr members
                    break
                }
            }
        }
        puts "place: strip of $members cells beside [$macro getName]"
        incr strips
    }
    puts "place: $strips bank strips, $bank_strip_depth um deep"
}

# First placement
global_placement -density $place_density

# Clock domains
# A register's domain is the clock port that its clock pin traces back to,
# through clock gates, buffers and inverters.
proc clock_root {net} {
    if {[info exists ::clock_roots($net)]} {
        return $::clock_roots($net)
    }
    if {[llength [$net getBTerms]]} {
        set root [[lindex [$net getBTerms] 0] getName]
    } else {
        set driver [driver_of $net]
        if {$driver eq ""} {
            flow_stop "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set inputs [signal_iterms $inst INPUT]
        if {[[$inst getMaster] getName] in $::clock_gate_cells} {
            set inputs [list [$inst findITerm $::clock_gate_clock_pin]]
        }
        if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
            flow_stop "clock net [$net getName] comes from [$inst getName], which is no buffer, inverter or clock gate"
        }
        set root [clock_root [[lindex $inputs 0] getNet]]
    }
    set ::clock_roots($net) $root
}

# Reset of a chain's last flop
# The last flop drives scan_out in functional mode too, so it must have a
# reset pin on a reset net: a flop whose reset is tied off leaves scan_out
# unknown until its first load.
proc reset_driven {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    set net [$pin getNet]
    if {[llength [$net getBTerms]]} {
        return 1
    }
    set driver [driver_of $net]
    expr {$driver ne "" && [[[$driver getInst] getMaster] getName] ni $::tie_cells}
}

# Synchronizer pairs
# The crossings check lets a synchronizer's first stage feed its second stage
# and nothing else. A scan flop has one Q for both the next stage and the next
# scan input, so each first stage is stitched directly ahead of its second
# stage. Its Q then reaches only the D and SCD pins of that flop, and no chain
# ends on it or passes from it into a lockup latch.
set first_stages {}
set flops {}
foreach inst $scan_cells {
    lassign [center $inst] x y
    set domain [clock_root [[$inst findITerm CLK] getNet]]
    set flop [list $inst $x $y $domain]
    if {![regexp $sync_first_stage [$inst getName]]} {
        lappend flops $flop
        continue
    }
    set seconds {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in [dict values $scan_twins]} {
            lappend seconds [[$iterm getInst] getName]
        }
    }
    if {[llength $seconds] != 1} {
        flow_stop "synchronizer stage [$inst getName] feeds [llength $seconds] flops, not its second stage alone"
    }
    dict set first_stages [lindex $seconds 0] $flop
}
puts "scan: [dict size $first_stages] synchronizer first stages stitched ahead of their second stages"

# Chains
# The other flops are cut by height into one stripe a chain, with equal
# counts. Each chain runs east along the lower half of its stripe and back west
# along the upper half, so that it starts and ends near the scan pins on the
# west edge.
# Within a chain the flops of one clock are kept together, so that a chain
# changes clock at most once and needs at most one lockup latch.
set flops [lsort -integer -index 2 $flops]
set count [llength $flops]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $count / $scan_chains}]
    set last [expr {($chain + 1) * $count / $scan_chains - 1}]
    set stripe [lrange $flops $first $last]
    set half [expr {[llength $stripe] / 2}]
    set loop [concat \
        [lsort -integer -increasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]]
    set domains {}
    foreach flop $loop {
        dict lappend domains [lindex $flop 3] $flop
    }
    set order {}
    foreach flop [concat {*}[dict values $domains]] {
        set name [[lindex $flop 0] getName]
        if {[dict exists $first_stages $name]} {
            lappend order [dict get $first_stages $name]
        }
        lappend order $flop
    }

    # The chain ends on the last flop with a driven reset, of the same clock if
    # one has it. A second stage moves with its first stage.
    if {![reset_driven [lindex $order end 0]]} {
        set found -1
        foreach same_clock {1 0} {
            for {set i [expr {[llength $order] - 2}]} {$i >= 0} {incr i -1} {
                lassign [lindex $order $i] inst x y domain
                if {$same_clock && $domain ne [lindex $order end 3]} continue
                if {[regexp $sync_first_stage [$inst getName]] || ![reset_driven $inst]} continue
                set found $i
                break
            }
            if {$found >= 0} break
        }
        if {$found < 0} {
            flow_stop "scan chain $chain has no flop with a driven reset to end on"
        }
        set from $found
        if {[dict exists $first_stages [[lindex $order $found 0] getName]]} {
            incr from -1
        }
        set order [concat [lreplace $order $from $found] [lrange $order $from $found]]
    }
    lappend chains $order
}

# Stitching
# A lockup latch sits wherever a chain passes from one clock to the other. It
# is clocked by the launching flop's clock and open while that clock is low,
# so the capturing flop sees the old bit for half a period after the launch,
# however the two clock trees are skewed within that half period.
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [new_net [$inst getName]_scan]
        $q connect $net
    }
    return $net
}

set lockups 0
set chain_report [open [file join $results 3_place.scan] w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [lindex $chains $chain]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set domain ""
    foreach flop $order {
        lassign $flop inst x y flop_domain
        if {$domain ne "" && $flop_domain ne $domain} {
            set latch [new_cell $lockup_cell lockup_$chain $px $py]
            set tie [new_cell $tie_high_cell lockup_${chain}_tie $px $py]
            set high [new_net [$latch getName]_reset]
            [$tie findITerm $tie_high_pin] connect $high
            [$latch findITerm RESET_B] connect $high
            [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [new_net [$latch getName]_q]
            [$latch findITerm Q] connect $net
            $latch setDoNotTouch 1
            puts $chain_report "$chain lockup [$latch getName]"
            incr lockups
        }
        [$inst findITerm SCD] connect $net
        puts $chain_report "$chain $flop_domain [$inst getName]"
        set net [output_net $inst]
        set domain $flop_domain
        set previous $inst
        set px $x
        set py $y
    }

    # The scan output was tied low until now. Its old net keeps the tie cell's
    # other loads, if any, under a name of its own.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $net
    set driver [driver_of $tied]
    if {[llength [$tied getITerms]] > 1} {
        $tied rename [free_name scan_tie_$chain]
    } elseif {$driver ne ""} {
        remove_if_unused [$driver getInst]
    } else {
        odb::dbNet_destroy $tied
    }
    puts [format "scan: chain %d has %d flops" $chain [llength $order]]
}
close $chain_report
puts "scan: $lockups lockup latches"

# Scan enable tree
# The loads are cut across their longer spread, at a whole number of full
# groups, until each group is within the fanout, and each group gets a buffer
# at its middle; the buffers are then grouped the same way, up to the port.
proc split_loads {loads} {
    set groups [expr {([llength $loads] + $::scan_fanout - 1) / $::scan_fanout}]
    if {$groups <= 1} {
        return [list $loads]
    }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    set cut [expr {$groups / 2 * $::scan_fanout}]
    concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]]] [split_loads [lrange $sorted $cut end]]
}

set loads [lmap iterm [$scan_en getITerms] {
    list $iterm {*}[center [$iterm getInst]]
}]
set level 0
set tree_cells 0
set tree {}
while {[llength $loads] > $scan_fanout} {
    set parents {}
    set group 0
    foreach members [split_loads $loads] {
        set x [expr {[tcl::mathop::+ {*}[lmap load $members { lindex $load 1 }]] / [llength $members]}]
        set y [expr {[tcl::mathop::+ {*}[lmap load $members { lindex $load 2 }]] / [llength $members]}]
        set buffer [new_cell $scan_buffer_cell scan_en_buf_${level}_$group $x $y]
        set net [new_net scan_en_${level}_$group]
        foreach load $members {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm X] connect $net
        [$buffer findITerm A] connect $scan_en
        lappend tree $buffer $net
        lappend parents [list [$buffer findITerm A] $x $y]
        incr group
        incr tree_cells
    }
    set loads $parents
    incr level
}

foreach {buffer net} $tree {
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
}
$scan_en setDoNotTouch 1
puts "scan: scan_en tree of $tree_cells buffers in $level levels"
global_connect

# Timing-driven placement
estimate_parasitics -placement
global_placement -timing_driven -density $place_density -skip_initial_place

# Root line
# The top buffers of the tree can lie further along the strip than the
# scan_en pin drives within the kit's capacitance limit, and repairs would
# then split the net with inverter pairs. A line of repeaters runs east from
# the pin instead, and each top buffer hangs on the last repeater west of it.
# The line is laid after global placement, which would pull the repeaters
# together, and detailed placement puts them on rows.
set pin_box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
set line_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set line_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pitch [expr {round($scan_repeater_pitch * [$block getDefUnits])}]
set net $scan_en
set repeaters 0
set line {}
$scan_en setDoNotTouch 0
set tops [lmap load $loads { list [lindex $load 0] {*}[center [[lindex $load 0] getInst]] }]
foreach top [lsort -integer -index 1 $tops] {
    lassign $top iterm x y
    [$iterm getInst] setDoNotTouch 0
    while {$x > $line_x + $pitch} {
        incr line_x $pitch
        set repeater [new_cell $scan_buffer_cell scan_en_repeater_$repeaters $line_x $line_y]
        [$repeater findITerm A] connect $net
        set net [new_net scan_en_line_$repeaters]
        [$repeater findITerm X] connect $net
        lappend line $repeater $net
        incr repeaters
    }
    $iterm disconnect
    $iterm connect $net
    [$iterm getInst] setDoNotTouch 1
}
foreach {repeater net} $line {
    $repeater setDoNotTouch 1
    $net setDoNotTouch 1
}
$scan_en setDoNotTouch 1
puts "scan: scan_en root line with $repeaters repeaters"
global_connect

# Port buffers
# Every switching port gets its own buffer beside the pin, so the outside load
# and drive see one known cell. scan_en already starts its tree with one and is
# held by dont-touch.
buffer_ports -inputs -outputs

# Repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The strips have served placement. They go now, so that the later stages,
# the spare clusters among them, may place cells in them.
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# Checks
global_connect
check_supplies
check_macros
check_constraints

# Timing at placement
# Slow corner with placement parasitics and the constraints' derates: worst and
# total slack per clock and for the recovery and bounded paths, and the hold
# margin into the SRAMs' inputs.
estimate_parasitics -placement
set timing_report [open [file join $results 3_place.timing] w]
foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} continue
    set ends [find_timing_paths -path_group [list $group] -path_delay max -scenes slow \
        -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $ends]} continue
    set total 0.0
    foreach end $ends {
        set slack [get_property $end slack]
        if {$slack < 0} { set total [expr {$total + $slack}] }
    }
    set line [format "setup %-14s worst %8.3f ns  total %10.3f ns  endpoints %d" \
        $group [get_property [lindex $ends 0] slack] $total [llength $ends]]
    puts "timing: $line"
    puts $timing_report $line
}
set sram_inputs {}
foreach master $macro_masters {
    lappend sram_inputs {*}[get_pins -of_objects [get_cells -filter "ref_name == $master" *] -filter "direction == input"]
}
set hold [find_timing_paths -to $sram_inputs -path_delay min -scenes slow -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
set failing 0
foreach end $hold {
    if {[get_property $end slack] < 0} { incr failing }
}
set line [format "hold  %-14s worst %8.3f ns  failing %d of %d" "SRAM inputs" [get_property [lindex $hold 0] slack] $failing [llength $hold]]
puts "timing: $line"
puts $timing_report $line
close $timing_report
report_checks -path_delay max -scenes slow -group_path_count 3 > [file join $results 3_place.paths]

save_stage 3_place
