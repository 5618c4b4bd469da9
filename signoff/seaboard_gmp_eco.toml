# Seaboard-GMP release 1.1: the map saturation flag, as an ECO on the routed database of release 1.0
include = ["signoff/seaboard_gmp.limits.toml", "signoff/seaboard_gmp.feeds.toml"]
design = "build/eco/design.json"   # the patched copy, written by make eco-src

[files]
synth = "build/eco/flow/1_synth.v"   # the patched copy, resynthesized
def = "build/eco/6_final.def"
gds = "build/eco/6_final_filled.gds"

# Release 1.0's routed layout is the start
[frozen]
start = "build/flow/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "_34464_", "_34465_", "_34467_", "_34468_",            # placement: the old read and interrupt gates that the new cones replace
    "u_map_bank0.clipped$_DFF_PP0_", "u_map_bank1.clipped$_DFF_PP0_",
    "u_map_bank2.clipped$_DFF_PP0_", "u_map_bank3.clipped$_DFF_PP0_",   # clock_tree: each bank's clip mark, on its unit gate
    "u_tile_drain.clip_record$_DFFE_PP0P_", "u_tile_drain.drain_saturated$_DFFE_PP0P_",
    "u_tile_drain.tile_saturated$_DFFE_PP_",                 # clock_tree: the tile's clip record, drain flag and held bit
    "u_regs.events[8]$_DFFE_PN0P_", "u_regs.irq_enable[8]$_DFF_PN0_",  # clock_tree: EVENTS[8] and IRQ_ENABLE[8]
]
reason = "release 1.1 is a functional ECO on the routed database of release 1.0: the four gates that it leaves dead are removed, and its nine new flops join existing clock leaves"

# The ECO's own targets, from the estimate written before its layout (runs/eco_saturation.rst)
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 78                       # 39 cells from the two synthesized netlists, and at most one buffer or delay cell for each

[[goal]]
figure = "nets_rerouted"
max = 234                      # every pin of the 39 cells on a net routed again, at most six pins a cell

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

# Power from the full-load run
[power]
workload = "test=workload"

# The kit's density deck is left out: its rules are global over a filled chip, and TopMetal2 is the chip's

# Hand-off views of release 1.1
[[rebuilt]]
committed = "views_1v1/seaboard_gmp.lef"
built = "build/eco/views/seaboard_gmp.lef"

[[rebuilt]]
committed = "views_1v1/seaboard_gmp.sdc"
built = "build/eco/views/seaboard_gmp.sdc"

[[rebuilt]]
committed = "views_1v1/seaboard_gmp_shift.sdc"
built = "build/eco/views/seaboard_gmp_shift.sdc"

[[rebuilt]]
committed = "views_1v1/seaboard_gmp_slow_1p08V_125C.lib"
built = "build/eco/views/seaboard_gmp_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views_1v1/seaboard_gmp_typ_1p20V_25C.lib"
built = "build/eco/views/seaboard_gmp_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views_1v1/seaboard_gmp_fast_1p32V_m40C.lib"
built = "build/eco/views/seaboard_gmp_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views_1v1/seaboard_gmp_shift_slow_1p08V_125C.lib"
built = "build/eco/views/seaboard_gmp_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views_1v1/seaboard_gmp_shift_fast_1p32V_m40C.lib"
built = "build/eco/views/seaboard_gmp_shift_fast_1p32V_m40C.lib"
