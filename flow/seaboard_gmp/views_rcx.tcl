# Kit extraction of the routed layout, one SPEF a corner, for the hand-off views

source [file join [file dirname [info script]] setup.tcl]
set rcx_dir [file join $results views_rcx]
set rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
file mkdir $rcx_dir

# The layout is read from its DEF and the kit's LEFs, because a database
# written by the flow keeps the resistances that the flow set for its own
# estimates, and the extraction would take those
read_physical_views
read_def [file join $results 6_final.def]

# Via resistance in ohms a cut, as sign-off sets it before it extracts
set via_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
dict for {layer ohms} $via_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rules
set raw [file join $rcx_dir nominal.raw]
write_spef $raw
set file [open $raw]
set text [read $file]
close $file
file delete $raw

# Corners
# The rules hold a single model. Sign-off times the slow corner with its
# capacitance 12% higher and the fast one 12% lower, through the capacitance
# unit of each SPEF, and keeps the extracted resistance. The date is blanked
# so that a rebuild of the same layout gives the same files.
if {![regsub -line {^\*DATE .*$} $text {*DATE ""} text]} {
    flow_stop "no date line in the extraction"
}
if {![regexp -indices -line {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $text line value]} {
    flow_stop "no capacitance unit in the extraction"
}
set unit [string range $text {*}$value]
foreach {suffix factor} {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88} {
    set file [open [file join $rcx_dir $suffix.spef] w]
    puts -nonewline $file [string replace $text {*}$value [format %.6g [expr {$unit * $factor}]]]
    close $file
}
puts "views rcx: [join [lsort [glob -tails -directory $rcx_dir *.spef]] {, }] in $rcx_dir"
