# Release 1.5, read after release 1.4's settings

# SRAM clocks
# In the repaired netlist a tap moved a gate's long wire onto a tree net that
# then drove 0.53 pF through a buf_4, which clocked the intake's port
# registers 0.6 ns after the mean. A buffer at each tap keeps that wire off
# the tree, and a second sweep takes again the gates whose taps a later move
# has slowed. The tap buffer adds about 0.15 ns that a move's estimate leaves
# out, so the moves stop within 0.3 ns of the target and the check allows
# 0.6 ns, where a tap on either side costs hold cells or input setup slack
# that the sign-off timing still judges.
set sram_tap_sweeps 2
set sram_tap_buffer sg13g2_buf_8
set sram_tap_tolerance 0.6

# Placement
# The repaired netlist let the placer pull map bank 0's logic east past the
# end of its macro, toward the scatter, so each bank's logic is held in a
# strip beside its macro during global placement. The placer closes a strip
# to every other cell, so it is kept shallow: at 120 um the other logic took
# the rest of the band and the spare plan needed over 3% of the logic area.
set bank_strip_depth 60
