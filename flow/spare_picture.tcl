# Spare clusters of release 1.2: QT_QPA_PLATFORM=offscreen openroad -gui -exit flow/spare_picture.tcl

source [file join [file dirname [info script]] seaboard_gmp setup.tcl]
read_physical_views
read_def [flow_setting PICTURE_DEF [file join $flow_root build spare 6_final.def]]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Spare cells and their tie nets
# Highlights are drawn only in the GUI, so the tool runs with -gui on an
# offscreen display. Without -exit an error would leave it waiting.
foreach inst [$block getInsts] {
    if {![regexp {^spare_c(\d+)_} [$inst getName] -> cluster]} continue
    gui::highlight_inst [$inst getName] 4
    set box [$inst getBBox]
    dict lappend xs $cluster [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    dict lappend ys $cluster [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}
if {![info exists xs]} {
    error "no spare cell (spare_c<NN>_*) in the layout"
}
foreach net [$block getNets] {
    if {[string match spare_c* [$net getName]]} {
        gui::highlight_net [$net getName] 4
    }
}

# Cluster numbers, above each cluster's centre
dict for {cluster x} $xs {
    set y [dict get $ys $cluster]
    set x [expr {[tcl::mathop::+ {*}$x] / [llength $x]}]
    set y [expr {[tcl::mathop::+ {*}$y] / [llength $y] + 20.0}]
    add_label -position [list $x $y] -anchor "bottom center" -color white -size 10 c$cluster
}
puts "picture: [dict size $xs] spare clusters marked"

# Cells, macros and labels, with wires and fill hidden
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value / double($units)} }]
set picture [flow_setting PICTURE_FILE [file join $flow_root build spare spare_cells.png]]
file mkdir [file dirname $picture]
file delete $picture
save_image -area $area -width 1400 \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {{Instances/Physical/Fill cell} false} \
    $picture
if {![file exists $picture]} {
    error "no picture written to $picture"
}
