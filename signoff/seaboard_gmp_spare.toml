# Seaboard-GMP release 1.2: spare-cell clusters in the routed database of release 1.1
include = ["signoff/seaboard_gmp.limits.toml", "signoff/seaboard_gmp.feeds.toml"]
design = "build/eco/design.json"   # release 1.1's patched copy, written by make eco-src

[files]
synth = "build/eco/flow/1_synth.v"   # release 1.1's patched copy, resynthesized
def = "build/spare/6_final.def"
gds = "build/spare/6_final_filled.gds"

# Release 1.1's routed layout is the start
[frozen]
start = "build/eco/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]   # netlist: the spare cells, their tie cells and tie nets, which drive no logic of the release
reason = "release 1.2 adds only spare cells and their tie cells, with every input tied off and every output open"

# The stage's own targets, from the plan written before its layout (runs/spare_cells.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 1800                     # 75 clusters of 24 cells

[[goal]]
figure = "nets_rerouted"
max = 1125                     # 375 tie nets, and at most two of the release's nets for each

# Memories
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"   # dwell banks, 48 of 64 columns used

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"   # map banks

# Modes
[[mode]]
name = "func"
sdc = ["constraints/seaboard_gmp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/seaboard_gmp_shift.sdc"]

# Crossings between hclk and proc_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_request", "u_cdc.flush_request", "u_cdc.nco_seen"]
reason = "the configuration and flush requests and the NCO acknowledge enter proc_clk through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.commit_ack", "u_cdc.flush_ack", "u_cdc.set_wanted", "u_cdc.event_toggle", "u_cdc.nco_toggle", "u_tile_drain.drain_busy"]
reason = "acknowledges, event toggles, the set request and the drain's busy level enter hclk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_regs.committed_set", "u_cdc.nco_hold"]
reason = "held words, captured under enables that follow from the synchronized request or toggle"

[[crossing]]
scheme = "qualified"
from = ["u_tile_drain.tile_saturated"]
reason = "the tile's clip flag is written only with a tile-done pulse and read by hclk only when that pulse's toggle arrives, at least 512 cycles before the next write"

[[crossing]]
scheme = "reset"
from = ["proc_rst_n"]
modes = ["func"]
reason = "proc_rst_n enters each domain through its own gmp_reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_cdc.u_reset_sync_hreset.*"]
modes = ["func"]
reason = "hresetn is timed to hclk and enters proc_clk only through gmp_reset_sync"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps in scan flops and stitches the chains, which scan_en at 0 leaves in functional mode"

[[allow]]
what = "latch"
names = ["lockup_*"]
reason = "a lockup latch holds the bit where a scan chain passes from one clock to the other"

# Ports
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave tells a transfer from an idle or busy cycle by HTRANS[1] alone"

# The bench takes twelve runs at most, and release 1.0 has eleven, so the
# saturation runs beyond the first are a second entry of the same bench.
# A release run leaves it out, and make signoff runs it on its own.
[[extra_bench]]
top = "seaboard_gmp_tb"
files = ["build/eco/src/tb/seaboard_gmp_tb.sv"]
plusargs = ["+test=unsaturated", "+test=saturation_edges", "+test=saturation_resets"]

# Power from the full-load run, at the typical corner unless -D power_corner names another
[vars]
power_corner = "typ_1p20V_25C"

[power]
workload = "test=workload"
corner = "$power_corner"

# The kit's density deck is left out: its rules are global over a filled chip, and TopMetal2 is the chip's

# Hand-off views of release 1.2
[[rebuilt]]
committed = "views_1v2/seaboard_gmp.lef"
built = "build/spare/views/seaboard_gmp.lef"

[[rebuilt]]
committed = "views_1v2/seaboard_gmp.sdc"
built = "build/spare/views/seaboard_gmp.sdc"

[[rebuilt]]
committed = "views_1v2/seaboard_gmp_shift.sdc"
built = "build/spare/views/seaboard_gmp_shift.sdc"

[[rebuilt]]
committed = "views_1v2/seaboard_gmp_slow_1p08V_125C.lib"
built = "build/spare/views/seaboard_gmp_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views_1v2/seaboard_gmp_typ_1p20V_25C.lib"
built = "build/spare/views/seaboard_gmp_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views_1v2/seaboard_gmp_fast_1p32V_m40C.lib"
built = "build/spare/views/seaboard_gmp_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views_1v2/seaboard_gmp_shift_slow_1p08V_125C.lib"
built = "build/spare/views/seaboard_gmp_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views_1v2/seaboard_gmp_shift_fast_1p32V_m40C.lib"
built = "build/spare/views/seaboard_gmp_shift_fast_1p32V_m40C.lib"
