# Release 1.4: settings over the 115 MHz ones

# Pins of release 1.3's abstract
set pin_abstract [file join $flow_root views_1v3 seaboard_gmp.lef]

# Wire models
# Placement, the tree and repair estimate wires with the layer values fitted
# to the kit's extraction, and post-route timing extracts as sign-off does.
set wire_rc_files [list [file join $flow_root flow seaboard_gmp layer_rc_130.tcl]]
set extraction_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Clock trees
# The builder puts the root cell at the root of the branch behind every clock
# gate too. A sg13g2_buf_16 there cost about 6 uW at the slow corner at full
# load against about 1.2 uW for a sg13g2_buf_4, which drives a gate's branch
# within the slew limit. The wider skew bound lets the builder leave out
# balancing buffers, and the setup slack at 115 MHz pays for it.
set clock_root_cell sg13g2_buf_4
set clock_max_skew 0.25

# SRAM clocks
# Each macro is clocked about 1 ns ahead of the flops that launch into it, so
# that its inputs meet the macro's hold without delay cells. The tree's levels
# come in steps of 0.3 to 0.4 ns, hence the tolerance.
set sram_clock_plan early_tap
set sram_early_tap 1.0
set sram_tap_tolerance 0.4
