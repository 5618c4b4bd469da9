# Seaboard-GMP

Seaboard-GMP is the monopulse ground-map processor of an airborne weather and terrain radar SoC,
closed as an IHP SG13G2 hard macro at 115 MHz. It takes Σ/Δ range lines from the pulse compressor,
derotates them against the clutter Doppler, corner-turns each dwell through four SRAM banks, runs two
Doppler FFTs, forms the monopulse ratio and angle of every Doppler cell, and accumulates each cell's
power with bilinear weights into a 64 x 32 map tile held in four two-port SRAM banks. Finished tiles
drain to the map memory controller over a 128-bit stream. A host programs it over AHB-Lite. The
design is built with `DOPPLER_BINS` = 8 (8 pulses of 256 gates a dwell), has 47,012 placed cells
and eight SRAMs, fine-grained clock gating, operand isolation and eight scan chains.

![Routed layout](doc/layout.png)

The layout is 3,466.56 x 1,152.90 um: dwell banks along the south edge, map banks along the north
edge, logic in the band between them.

## Targets and results

Figures are from the sign-off run `full` on commit 8810439 unless the row says otherwise (slow
corner 1.08 V 125 C, hold also at the fast corner 1.32 V -40 C).

| Target | Limit | Result | Status |
|---|---|---|---|
| Setup, both clocks, both modes | slack >= 0 | +0.861 ns (proc_clk, func, slow) | met |
| Hold, both modes, all corners | slack >= 0 | +0.076 ns (fast) | met |
| Static IR drop per rail | 3% | 0.095% (1.14 mV) | met |
| Idle standard-cell power against full load | 15% | 6.7% (3.97 of 58.93 mW) | met |
| Partial-load power against full load | 55% | 40.4% (35.87 of 88.81 mW) | met |
| Dwell interval, back to back (`dwell_cycles`) | 2,048 cycles | 2,048 | met |
| Last sample to first drain beat (`drain_cycles`) | 2,150 cycles | 2,102 | met |
| DRC (main and extra rules) and LVS | no marker | 0 markers, LVS clean | met |
| Line and branch coverage | 90% | 99.8% lines, 98.5% branches | met |
| Mutants caught | 85% and 70% | 93.3% and 90.0% | met |
| Scan chains balanced | within 10% | 8 chains, 1,011 to 1,025 flops | met |
| Flops on ungated clocks | 10% | 4.7% | met |

Power at the three loads comes from `make power-loads` on the same layout, at the typical corner,
with activity from the testbench's `workload`, `partial` and `idle` runs on the routed netlist.
Ungated flops come from `make check-clocks`. Sign-off's own power figure, 72.4 mW, averages the
whole `workload` run including its idle tail, while `power-loads` stops at the last drain beat.

## What is closed and what is open

The sign-off command gives **SIGNOFF PASS** for the run `full` on commit 8810439, with every check
that applies passing (`runs/signoff.rst`, figures in `runs/signoff.csv`). A release run of
`make signoff` from a clean checkout of commit 8acc793 rebuilt the layout to GDS in 55 s and gave
SIGNOFF PASS again, this time with the record check comparing its figures to `runs/signoff.csv`
(30 checks pass), and all nine steps of `make signoff` passed in 63 minutes. Later commits change only
the testbench and the documents. The project's own checks pass on the same layout: the four-state
reset check on the final netlist, the scan shift through all eight chains, the floorplan and scan
check, the clock and utilization check (34 of 34) and the power at three loads. No item is open,
so the project has no `signoff/pending` list.

Not run or not judged: the kit's density rules (no metal fill is inserted, so the layout is not
ready for the chip's density check without the chip's fill), glitch power, and current density.
The block is one level, so its own timing is the flat timing. 483 of 26,904 compare points of the
RTL-to-layout check rest on 20,000 random cycles rather than a proof, as the sign-off report notes.
Three mutants survive because no port can see them; `tb/README.rst` gives the reason for each.
The placed design has 47,012 cells against the plan's estimate of 32,000, mostly because 8,104 scan
flops need 1,310 scan-enable buffers at the kit's fanout limit of eight, plus port, hold and clock
buffers; the limit on synthesized size is met.

The RTL is frozen at commit f7c99cb. The outline is fixed at a core of 3,435.84 x 1,122.66 um in a
die of 3,466.56 x 1,152.90 um (die_area_um2 3,996,597), derived from the frozen netlist at 52%
utilization of cells, scan growth and macros.

## Building and testing

The test command is `make ci`. It runs the testbench with coverage and mutants under the sign-off
command, the flow through placement with the floorplan and scan check, equivalence of the placed
netlist with the RTL, the early sign-off run, the scan shift and four-state checks with their
failing cases, and the model's unit tests, and ends with a line `N passed, M failed`.

| Command | What it does |
|---|---|
| `make ci` | the checks above, about 6 minutes |
| `make gds` | synthesis, floorplan, grid, scan, placement, clock trees, routing and GDS in `build/flow/` |
| `make views` | hand-off views: GDS, LEF, Liberty at three corners, netlist, SPEF, SDC |
| `make signoff` | rebuilds through GDS, runs the sign-off command and the project's own checks |
| `make model` | the write-queue study and the two Murphi models (needs the `rumur` package) |

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in `tools/README.rst`, OpenROAD, Yosys, Verilator,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian and Python packages that
the checks use.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file; `gmp_sine_rom.v` and `gmp_twiddle_rom.v` come from `model/gen_tables.py` |
| `model/` | the bit-exact reference model, its unit tests, the write-queue study and the Murphi models |
| `tb/`, `tests/` | the testbench, its cases from `tests/gen_cases.py`, and the own checks (four-state, scan, clocks, power) |
| `constraints/` | functional and shift-mode SDC |
| `flow/` | the layout flow: setup, floorplan, grid, placement and scan, clock trees, routing, views |
| `tools/` | synthesis, equivalence and simulator rules, and the tools' notes |
| `signoff/` | the sign-off configuration, the specification's limits and the feed points |
| `scripts/` | the floorplan, clock, power and feed-point scripts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
