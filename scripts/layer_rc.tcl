# Timing of a routed layout on estimated or extracted wires, for scripts/layer_rc.py

source [file join [file dirname [info script]] .. flow seaboard_gmp setup.tcl]
read_stage 6_final
set ::clock_tree_built 1
read_constraints

set case [flow_setting LAYER_RC_CASE ""]
set out [flow_setting LAYER_RC_OUT ""]

proc endpoint_slacks {file delay scene} {
    set out [open $file w]
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 -endpoint_path_count 1] {
        puts $out "[get_full_name [get_property $path endpoint]] [get_property $path slack]"
    }
    close $out
}

proc summary {wires} {
    endpoint_slacks [file join $::out ${::case}_${wires}_setup.txt] max slow
    endpoint_slacks [file join $::out ${::case}_${wires}_hold.txt] min fast
    set setup [worst_scene_slack max slow]
    set hold [worst_scene_slack min fast]
    set path [lindex [find_timing_paths -path_delay max -scenes slow -sort_by_slack] 0]
    set endpoint [get_full_name [get_property $path endpoint]]
    puts [format "layer_rc: %s %s setup_slow %.4f hold_fast %.4f endpoint %s" $::case $wires $setup $hold $endpoint]
}

# Extracted wires
# Each corner gets its own file, which carries the corner's capacitance scale.
set slow_spef [flow_setting LAYER_RC_SPEF_SLOW ""]
if {$slow_spef ne ""} {
    read_spef -corner slow $slow_spef
    read_spef -corner fast [flow_setting LAYER_RC_SPEF_FAST ""]
    summary spef
    exit
}

# Estimated wires
# The values are sourced after read_constraints, which sources the platform's.
set values [flow_setting LAYER_RC_VALUES ""]
if {$values ne ""} {
    source $values
}
foreach estimate {placement global_routing} {
    estimate_parasitics -$estimate -spef_file [file join $out ${case}_$estimate.spef]
    summary $estimate
}
