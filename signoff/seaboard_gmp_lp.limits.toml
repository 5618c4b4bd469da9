# Seaboard-GMP, low-power implementation at 115 MHz: the specification's limits for the one flat level
# Everything is as for the 115 MHz block, in the same outline

kind = "block"
kit = "ihp-sg13g2"
cells = 64000                  # ceiling: twice the planned 32,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# Clocks by mode

[[timing.clock]]
name = "proc_clk"
modes = ["func"]
period_ns = 8.695              # 115 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0               # 50 MHz
uncertainty_ns = [0.05, 0.5]

[[timing.clock]]
name = "proc_clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.5]

# Port budgets by interface

[[timing.port]]
name = "md_*"                  # north: tile drain to the map memory controller
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]
load_ff = 10.0

[[timing.port]]
name = ["ahb_*", "dwell_irq"]  # west: AHB-Lite slave and interrupt on hclk
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
load_ff = 20.0

[[timing.port]]
name = "pc_*"                  # south: samples from the pulse compressor
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = "*"                     # scan shift: chains and everything else at 25 MHz
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput and dwell drain, from the full-load run's FIGURE lines

[[goal]]
figure = "bench_dwell_cycles"  # one cell per cycle: 2,048 cycles a dwell
max = 2048

[[goal]]
figure = "bench_drain_cycles"  # last sample of a tile's last dwell to its first drain beat
max = 2150

# The outline of release 1.0, so that the implementation drops into the same place in the chip
# (die 3,466.56 x 1,152.90 um)

[[goal]]
figure = "die_area_um2"
max = 3996600

[[goal]]
figure = "die_aspect"          # width over height of the strip
value = "die_width_um / die_height_um"
min = 2.95
max = 3.05
