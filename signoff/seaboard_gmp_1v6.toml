# Seaboard-GMP release 1.6: release 1.5 with the flush order repair, laid out again from synthesis with release 1.5's settings
include = ["signoff/seaboard_gmp_lp.limits.toml", "signoff/seaboard_gmp.feeds.toml"]
design = "build/r16/design.json"   # release 1.5's patched copy with the release's own patches, written by make r16-design

[files]
synth = "build/r16/flow/1_synth.v"
def = "build/r16/final/6_final.def"
gds = "build/r16/final/6_final_filled.gds"

# The release drops into release 1.5's place in the chip
[frozen]
start = "build/r15/final/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 1.6 is laid out anew from synthesis and keeps release 1.5's ports, pins, pin order and outline"

# Release 1.4's power goal: sign-off's power figure at the typical corner over the whole workload run
[[goal]]
figure = "power_mw"
max = 68.1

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
from = ["u_cdc.commit_ack", "u_cdc.flush_ack", "u_cdc.set_wanted", "u_cdc.event_toggle", "u_cdc.nco_toggle", "u_tile_drain.drain_busy",
        "u_tile_drain.drain_idle"]
reason = "acknowledges, event toggles, the set request, the drain's busy level and the level of waiting tiles enter hclk through two-flop synchronizers"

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

# The bench takes twelve runs at most, and the design file holds release 1.1's twelve. The runs of
# release 1.1's second entry and of releases 1.3 and 1.5, then the release's new run, are one more
# entry of the same bench, which the coverage and mutants checks run with the design's own.
[[extra_bench]]
top = "seaboard_gmp_tb"
files = ["build/r16/src/tb/seaboard_gmp_tb.sv"]   # release 1.5's bench
plusargs = ["+test=unsaturated", "+test=saturation_edges", "+test=saturation_resets", "+test=drain_busy",
            "+test=drain_busy_stall", "+test=drain_busy_flush", "+test=drain_busy_resets",
            # releases 1.5 and 1.6, the same list as R16_RUNS in flow/release_1v6.mk
            "+test=short_dwell_order", "+test=short_dwell_status", "+test=queue_full_intake", "+test=queue_flush_order"]

# Power from the full-load run, at the typical corner unless -D power_corner names another
[vars]
power_corner = "typ_1p20V_25C"

[power]
workload = "test=workload"
corner = "$power_corner"

# The kit's density deck is left out: its rules are global over a filled chip, and TopMetal2 is the chip's

# Hand-off views of release 1.6
[[rebuilt]]
committed = "views_1v6/seaboard_gmp.lef"
built = "build/r16/final/views/seaboard_gmp.lef"

[[rebuilt]]
committed = "views_1v6/seaboard_gmp.sdc"
built = "build/r16/final/views/seaboard_gmp.sdc"

[[rebuilt]]
committed = "views_1v6/seaboard_gmp_shift.sdc"
built = "build/r16/final/views/seaboard_gmp_shift.sdc"

[[rebuilt]]
committed = "views_1v6/seaboard_gmp_slow_1p08V_125C.lib"
built = "build/r16/final/views/seaboard_gmp_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views_1v6/seaboard_gmp_typ_1p20V_25C.lib"
built = "build/r16/final/views/seaboard_gmp_typ_1p20V_25C.lib"

[[rebuilt]]
committed = "views_1v6/seaboard_gmp_fast_1p32V_m40C.lib"
built = "build/r16/final/views/seaboard_gmp_fast_1p32V_m40C.lib"

[[rebuilt]]
committed = "views_1v6/seaboard_gmp_shift_slow_1p08V_125C.lib"
built = "build/r16/final/views/seaboard_gmp_shift_slow_1p08V_125C.lib"

[[rebuilt]]
committed = "views_1v6/seaboard_gmp_shift_fast_1p32V_m40C.lib"
built = "build/r16/final/views/seaboard_gmp_shift_fast_1p32V_m40C.lib"
