# Seaboard-GMP

Seaboard-GMP is the monopulse ground-map processor of an airborne weather and terrain radar SoC,
closed as an IHP SG13G2 hard macro at 115 MHz. It takes Σ/Δ range lines from the pulse compressor,
derotates them against the clutter Doppler, corner-turns each dwell through four SRAM banks, runs two
Doppler FFTs, forms the monopulse ratio and angle of every Doppler cell, and accumulates each cell's
power with bilinear weights into a 64 x 32 map tile held in four two-port SRAM banks. Finished tiles
drain to the map memory controller over a 128-bit stream. A host programs it over AHB-Lite. The
design is built with `DOPPLER_BINS` = 8 (8 pulses of 256 gates a dwell), has 47,127 placed cells
and eight SRAMs, fine-grained clock gating, operand isolation and eight scan chains. Release 1.1
adds a map saturation event, EVENTS[8] MAP_SATURATED, as a functional ECO on the routed database of
release 1.0.

![Routed layout](doc/layout.png)

The picture shows release 1.0. Release 1.1 places 52 more cells in the same outline.

The layout is 3,466.56 x 1,152.90 um: dwell banks along the south edge, map banks along the north
edge, and the logic in the band between them, placed along the data flow. Each bank's logic sits in
a strip beside its macro, and the east end of the band holds only bank 3's strips
(`runs/placement_units.rst`).

## Releases

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | 10b8c17, tag `v1.0` | the block as built from its RTL | SIGNOFF PASS in the release run and in run `closure3` |
| 1.1 | 7162dcb, tag `v1.1` | EVENTS[8] MAP_SATURATED, as an ECO on the database of release 1.0 | SIGNOFF PASS in the release run and in run `eco_full` |

Release 1.0 is signed off. `make signoff` in a clean clone of 10b8c17, with an empty build folder,
rebuilt the layout to the filled GDS, wrote and checked the views, and ran the sign-off command with
`--release` and the project's own checks in 28 minutes. All 14 steps passed, and the sign-off
command gave SIGNOFF PASS (`runs/release.rst`). The whole run `closure3` judged the same layout,
byte for byte, with the kit's extra DRC rules, which a release run leaves out at this size, and gave
SIGNOFF PASS too (`runs/signoff.rst`). The layout is the one of commit 1709f6a. Commit 10b8c17 only
takes the kit's density deck out of the block's sign-off, as explained below.

Release 1.1 is commit 7162dcb and is signed off. Its RTL, model and testbench changes are patches in
`eco/map_saturation/`, which `make` applies to a copy, so the committed RTL still rebuilds release
1.0 byte for byte. A script patches the change into the routed database of release 1.0: 52 cells
added, 4 removed, none moved and 148 nets rerouted, against bounds of 78 added and 234 rerouted that
follow from the estimate of 39 cells, written before the first layout (`runs/eco_saturation.rst`). `make signoff` in a clean clone of
7162dcb rebuilt release 1.0, patched release 1.1 into it, and gave SIGNOFF PASS with `--release` for
both, with every project check passing on both (`runs/release.rst`). The whole run `eco_full`, with
the kit's extra DRC rules, gave SIGNOFF PASS for release 1.1 too. The interface gives the new bit
with the release that has it. Commits after 7162dcb change only the documents, the run records and this README.

## Targets and results

Figures for release 1.0 are from the sign-off run `closure3` (commit 10b8c17), and for release 1.1
from the run `eco_full` (commit 2ff45b5, the layout of 7162dcb), unless the row says otherwise (slow
corner 1.08 V 125 C, hold also at the fast corner 1.32 V -40 C).

| Target | Limit | Release 1.0 | Release 1.1 | Status |
|---|---|---|---|---|
| Setup, both clocks, both modes | slack >= 0 | +0.870 ns | +0.868 ns | met |
| Hold, both modes, all corners | slack >= 0 | +0.074 ns | +0.072 ns | met |
| Static IR drop per rail | 3% (the block's share 1%) | 0.095% (1.14 mV) | 0.095% (1.14 mV) | met |
| Idle standard-cell power against full load, slow corner | 15% | 6.2% (2.48 of 40.10 mW) | 6.2% (2.49 of 40.13 mW) | met |
| Partial-load power against full load, slow corner | 55% | 38.4% (24.82 of 64.62 mW) | 38.4% (24.85 of 64.65 mW) | met |
| Dwell interval, back to back (`dwell_cycles`) | 2,048 cycles | 2,048 | 2,048 | met |
| Last sample to first drain beat (`drain_cycles`) | 2,150 cycles | 2,102 | 2,102 | met |
| DRC (main and extra rules) and LVS, on the filled GDS | no marker | 0 markers, LVS clean | 0 markers, LVS clean | met |
| Line and branch coverage | 90% | 99.8%, 98.5% | 99.8%, 98.5% | met |
| Mutants caught, by the design file's runs | 85% and 70% | 93.3%, 95.0% | 93.3%, 85.0% | met |
| Die area and aspect | 3,996,600 um2, 2.95 to 3.05 | 3,996,597 um2, 3.007 | the same outline | met |
| Scan chains balanced | within 10% | 8 chains, 1,011 to 1,025 flops | 8 chains, 1,012 to 1,026 flops | met |
| Flops on ungated clocks | 10% | 4.7% | 4.8% | met |
| ECO: cells moved, added, nets rerouted | 0, 78, 234 | n/a | 0, 52, 148 | met |

Power at the three loads comes from `make power-loads` (release 1.0) and `make eco-power-loads`
(release 1.1) on the same layouts, in the release runs of `make signoff`, with activity from the
testbench's `workload`, `partial` and `idle` runs on the routed netlist (`runs/power.rst`). At the
typical corner the ratios are the same, 6.2% and 38.4% (3.02 of 48.42 mW cells, 30.05 of 78.33 mW).
Sign-off's own power figure averages the whole `workload` run, including its idle tail, at the
typical corner, while `power-loads` stops at the last drain beat. Ungated flops come from
`make check-clocks`.

## What is closed and what is open

Both releases are signed off. For each, the release run and a whole run with the kit's extra DRC
rules gave SIGNOFF PASS, and the project's own checks pass on its layout. For release 1.0 these are
the routed-netlist equivalence, the four-state reset check, the scan shift through all eight chains,
the floorplan and scan check (71 of 71), the clock and utilization check (34 of 34), the power at
three loads and the worst-path excerpt (`runs/paths.rst`). Release 1.1 has the same checks on its
own netlist and layout, the four-state check on its patched RTL, and the equivalence job of its
routed netlist against the patched RTL, and its sign-off configuration adds a `[frozen]` table with
release 1.0's layout as the start and the ECO's goals. Nothing stands in `signoff/pending`.

The bench of the sign-off command takes twelve runs from the design file, and release 1.0 has
eleven. The design file of release 1.1 adds `saturation`, and its other three runs (`unsaturated`,
`saturation_edges`, `saturation_resets`) form an extra bench entry, which the coverage and mutants
checks run and a release run leaves out. `make signoff` therefore runs them under the coverage check
as a step of its own (`eco-bench-extra`), which passed in the release run.

The kit's density deck is not part of the block's sign-off. Its rules are global rules over a
filled die, and one of them, TM2.c, asks for 25% of TopMetal2, a layer that the specification
leaves to the chip. The chip's sign-off runs the deck, and the integration notes give the density
that the block's own fill reaches on Activ, Metal1 to Metal5 and TopMetal1. Run `closure2` last ran
the deck on this layout: every rule passed but TM2.c (0% TopMetal2). The fill script fails on any
TopMetal2 shape in the block.

The routed netlist is proved equal to the RTL by the project's equivalence job (`make
equivalence-final`, in `make signoff`), with `scan_en` held at 0, both clocks listed, the SRAMs
compared at their pins and glitches on clocks and resets not looked for (`tools/README.rst`).
Sign-off's own `rtl` check leaves 492 of 26,904 compare points on 20,000 random cycles, as its
report notes.

Not run or not judged: glitch power, power at the fast corner and in scan shift, current density,
and the fill's coupling to signal wires, which the timing extraction leaves out. The block is one
level, so its own timing is the flat timing. Three mutants survive because no port can see them;
`tb/README.rst` gives the reason for each. A draw of mutants from the modules that release 1.1
changes caught every mutant in the added lines and left seven survivors in release 1.0's logic,
each with its reason in `runs/eco_saturation.rst`. One of them, in the TILE_LOST logic, differs
only when two synchronizers resolve differently, which no simulation shows. The placed design has 47,127 cells against the plan's
estimate of 32,000, mostly because 8,114 scan flops need 1,311 scan-enable buffers at the kit's
fanout limit of eight, plus clock, hold and repair buffers (specification, Dwell geometry); the
limit on synthesized size is met.

The RTL of release 1.0 is frozen at commit f7c99cb, and release 1.1 changes it only through the
patch. The outline is fixed at a core of 3,435.84 x 1,122.66 um in a
die of 3,466.56 x 1,152.90 um.

## Hand-off views

`views/` keeps the text views of release 1.0 that the chip team takes: the abstract, the Liberty
models of the functional mode at the slow, typical and fast corners and of the shift mode at slow
and fast, and both SDCs, written from the routed layout as plain SDC. `views_1v1/` keeps those of
release 1.1, written by `make eco-views` from the ECO's layout. Sign-off holds each equal to the view
just built. The filled GDS, the netlist and the SPEF are built only; the release
record lists their SHA-256 sums. `doc/integration.rst` says how to use them.

## Building and testing

The test command is `make ci`. It runs the testbench with coverage and mutants under the sign-off
command, the flow through placement with the floorplan and scan check, equivalence of the placed
netlist with the RTL, the early sign-off run, the scan shift and four-state checks with their
failing cases, and the model's unit tests, and ends with a line `N passed, M failed`.

| Command | What it does |
|---|---|
| `make ci` | the checks above, about 5 minutes |
| `make fill` | synthesis, floorplan, grid, scan, placement, clock trees, routing, the post-route ECO stage, GDS and fill in `build/flow/` |
| `make views` | hand-off views and their checks |
| `make eco-layout`, `make eco-fill` | release 1.1: the patched copy, its synthesis, the ECO on release 1.0's database, GDS and fill in `build/eco/` |
| `make eco-views` | hand-off views of release 1.1 and their checks |
| `make signoff` | rebuilds both releases through the filled GDS, runs the sign-off command with `--release` on each and the project's own checks, about 55 minutes |
| `make worst-paths` | the worst setup and hold paths of the signed-off layout |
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
| `tb/`, `tests/` | the testbench, its cases from `tests/gen_cases.py`, and the own checks (four-state, scan, clocks, power, paths) |
| `constraints/` | functional and shift-mode SDC for the flow |
| `flow/` | the layout flow: setup, floorplan, grid, placement and scan, clock trees, routing, ECO, views, GDS and fill |
| `eco/` | the patches of release 1.1 and the rules that apply them and lay out the ECO |
| `views/`, `views_1v1/` | the text views for the chip of releases 1.0 and 1.1, generated by `make views` and `make eco-views` |
| `tools/` | synthesis, equivalence and simulator rules, and the tools' notes |
| `signoff/` | the sign-off configurations, the specification's limits and the feed points |
| `scripts/` | the floorplan, unit placement, clock, power, path, feed-point and ECO netlist scripts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
