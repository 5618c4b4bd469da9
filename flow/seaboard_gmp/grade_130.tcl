# 130 MHz grade: settings over the 115 MHz ones

# Pins of release 1.3's abstract
set pin_abstract [file join $flow_root views_1v3 seaboard_gmp.lef]

# Wire models
# Placement, the tree and repair estimate wires with the layer values fitted
# to the kit's extraction, and post-route timing extracts as sign-off does.
set wire_rc_files [list [file join $flow_root flow seaboard_gmp layer_rc_130.tcl]]
set extraction_rules [file join $::env(PDK_ROOT) ihp-sg13g2 libs.tech librelane openrcx IHP_rcx_patterns.rules]
set cut_resistances {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# SRAM clocks
# The read clock pins keep the early arrival that they have on their own
# clock gate, and the read-data captures are clocked later. The skew is
# derived in the specification's clocking section.
set sram_clock_plan read_skew
set sram_read_skew 0.30
# A buf_1 ahead of a leaf of eight flops left their clock slew at 188 ps at
# the typical corner, over sign-off's 150 ps.
set sram_skew_cell sg13g2_buf_4
