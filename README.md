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
release 1.0. Release 1.2 adds 75 clusters of spare cells to release 1.1's base layers, and release
1.3 adds STATUS[3] DRAIN_BUSY by rewiring some of them, a change of metal and via masks alone.
Release 2.0 is a 130 MHz grade of release 1.3, laid out again from synthesis in the same outline,
with the same pins and SRAMs, for a chip that runs `proc_clk` faster.

![Routed layout](doc/layout.png)

The picture shows release 1.0. Release 1.1 places 52 more cells in the same outline, and release
1.2 another 1,800 spare and tie cells. Release 2.0's layout is pictured in `runs/grade_130.rst`.

The layout is 3,466.56 x 1,152.90 um: dwell banks along the south edge, map banks along the north
edge, and the logic in the band between them, placed along the data flow. Each bank's logic sits in
a strip beside its macro, and the east end of the band holds only bank 3's strips
(`runs/placement_units.rst`).

## Releases

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | 10b8c17 | the block as built from its RTL | SIGNOFF PASS in the release run and in run `closure3` |
| 1.1 | 7162dcb | EVENTS[8] MAP_SATURATED, as an ECO on the database of release 1.0 | SIGNOFF PASS in the release run and in run `eco_full` |
| 1.2 | c0f4f4c | 75 clusters of spare cells in the database of release 1.1, and the hand-off analyses | SIGNOFF PASS in the release run; run `spare_full` passed every check but `record` |
| 1.3 | 0be3c5f | STATUS[3] DRAIN_BUSY, as a metal-only ECO on the spare cells of release 1.2 | SIGNOFF PASS in the release run and in run `eco13_full2` |
| 2.0 | f2ddcd5 | the 130 MHz grade of release 1.3, laid out again in the same outline and pins | SIGNOFF PASS in the release run `release-2.0b` and in the whole run `g130_full` |
| 1.4 | 6083a17 | release 1.3's function at 115 MHz, laid out again from synthesis for lower power in the same outline and pins | SIGNOFF PASS in the release run `release-1.4` and in the whole run `lp1` |

Release 1.0 is signed off. `make signoff` in a clean clone of 10b8c17, with an empty build folder,
rebuilt the layout to the filled GDS, wrote and checked the views, and ran the sign-off command with
`--release` and the project's own checks in 28 minutes. All 14 steps passed, and the sign-off
command gave SIGNOFF PASS (`runs/release.rst`). The whole run `closure3` judged the same layout,
byte for byte, with the kit's extra DRC rules, which a release run leaves out at this size, and gave
SIGNOFF PASS too (`runs/signoff.rst`). Commit 10b8c17 takes the kit's density deck out of the
block's sign-off, as explained below.

Release 1.1 is commit 7162dcb and is signed off. Its RTL, model and testbench changes are patches in
`eco/map_saturation/`, which `make` applies to a copy, so the committed RTL still rebuilds release
1.0 byte for byte. A script patches the change into the routed database of release 1.0: 52 cells
added, 4 removed, none moved and 148 nets rerouted, against bounds of 78 added and 234 rerouted that
follow from the estimate of 39 cells, written before the first layout (`runs/eco_saturation.rst`).
`make signoff` in a clean clone of 7162dcb rebuilt release 1.0, patched release 1.1 into it, and
gave SIGNOFF PASS with `--release` for both, with every project check passing on both
(`runs/release.rst`). The whole run `eco_full`, with the kit's extra DRC rules, gave SIGNOFF PASS
for release 1.1 too.

Release 1.2 adds spare cells to the routed database of release 1.1 and changes nothing else: 75
clusters of 24 cells (inverters, NAND2, NOR2, AOI21, OAI21, MUX2, XOR2, XNOR2, buffers, a delay
cell, two reset scan flops, an antenna diode and their tie cells), 2.77% of the placed cell area,
with every logic cell within 200 um of a complete cluster (specification, Spare cells). The plan
was written before the first layout (`runs/spare_cells.rst`). The stage places the clusters with
every other cell locked, ties their inputs, routes the tie nets and puts the fill back. Its
sign-off configuration keeps release 1.1's ports, pins, outline, placement, clock tree and netlist
apart from the spares, and the worst setup and hold slack moved by less than 0.01 ps. Release 1.2
also carries the hand-off analyses that the chip team takes with its base: current density of the
supply grid, power and drop in scan shift, and the fill's coupling into timing. `make signoff` in a
clean clone of c0f4f4c rebuilt releases 1.0 to 1.2 and gave SIGNOFF PASS with `--release` for all
three, with all 46 steps passing in 87 minutes (`runs/release.rst`). The whole run `spare_full`,
with the kit's extra DRC rules, passed every check but `record`, which then had no row for release
1.2; run `spare_record` wrote it.

Release 1.3 is the block's first metal-only change. Its RTL, model and testbench changes are
patches in `eco/drain_busy/`, applied after release 1.1's, and a reviewer who had only the change
and the specification found eleven cases at its limits, each answered in the design review with its
fix and the run that covers it. The bench checks DRAIN_BUSY against the model in every STATUS read
of four new runs. A script maps the change onto 53 spare cells of release 1.2, four of them flops,
and rewires them with no cell added, removed or moved; the XOR of the two releases' GDS changes
Via1 to Metal5 alone (`runs/eco_drain_busy.rst`).

Release 1.3 is commit 0be3c5f and is signed off; its layout stage is that of 8c26dd1, and the
later commits add only the hand-off analyses on its layout and the records. `make signoff
SIGNOFF_SIDE_CORES=3` in a clean clone of 0be3c5f, with an empty build folder, rebuilt releases 1.0
to 1.3 byte for byte as the working builds and gave SIGNOFF PASS with `--release` for all four,
with all 63 steps passing in 144 minutes (`runs/release.rst`). The whole run
`eco13_full2`, with `--record` and the kit's extra DRC rules, gave SIGNOFF PASS for release 1.3 too:
`frozen` holds base layers, ports, pins, pin order, outline and clock tree with only the four spare
flops joining the tree, and the goals hold 0 cells added, removed or moved and 134 nets rerouted
against the bound of 387 (`runs/eco_drain_busy.rst`).

Release 2.0 is the block's 130 MHz grade: release 1.3's function, with `proc_clk` at 7.692 ns and
every other target of the specification unchanged, in the same outline, pins, pin order, supply
straps and SRAMs, so that it drops into the same place in the chip. `make g130-fill` synthesizes
release 1.3's patched copy at the grade's period and runs the layout stages of the other releases
in `build/g130/`, with settings of its own in `flow/seaboard_gmp/grade_130.tcl`. Release 1.3's
layout had missed the new period by 0.135 ns on 16 endpoints, all SRAM reads and the map banks' sum
(`runs/grade_130_start.rst`). The grade plans the skew around each SRAM: the read clock pins stay
early and the read captures, with the map banks' write launches and write clocks, are clocked at
least 0.30 ns later (specification, The 130 MHz grade). Its wire estimates use layer values fitted
to the kit's extraction (`runs/layer_rc.rst`), and its pins are copied from release 1.3's abstract.
It closed on its first layout with no RTL change, and its sign-off configuration holds ports, pins,
pin order and outline to release 1.3 in a `[frozen]` table (`runs/grade_130.rst`). It carries
release 1.2's spare-cell stage with the same mix, bounds and check. Release 1.3's bench passes at
7.692 ns but for one run, `drain_busy_resets`, whose two reset times are given in ns and bracket the
next drain only at 8.695 ns; the grade's patch set `eco/grade_130/` scales them with the period in
a copy of that bench.

The interface gives each new bit with the release that has it.

Release 1.4 is release 1.3's RTL laid out again from synthesis at 8.695 ns in `build/lp/`, with
release 1.3's outline, ports, pins and pin order, to draw less power at the same clock. The settings
in `flow/seaboard_gmp/low_power.tcl` take the clock tree's root buffer down to buf_4, bound the skew
at 0.25 ns, synthesize with a power weight and tap the SRAM clock pins about 1 ns early, each chosen
from the power table by class of release 1.3 (`runs/power_plan.rst`, `runs/low_power.rst`). The
RTL is unchanged. Its layout picture is in `runs/low_power.rst`.

| Release 1.4 against release 1.3, full load | Target | Release 1.3 | Release 1.4 | Status |
|---|---|---|---|---|
| Standard cells, slow corner, project's analysis (`make lp-power-recovery`) | at most 88% of release 1.3 | 40.16 mW | 35.09 mW (87.4%) | met |
| SRAMs, slow corner, project's analysis | not above release 1.3 | 24.52 mW | 24.51 mW | met |
| Sign-off's `power_mw`, typical corner | at most 68.1 mW | 72.47 mW | 66.71 mW | met |
| Idle against full-load cells; partial against full | 15%; 55% | 6.2%; 38.5% | 5.6%; 36.7% | met |
| Cell power in a timed run of one window (`make glitch-power`, run `glitch-1.4`) | lower than release 1.3 | 58.35 mW (14.9% glitches) | 51.83 mW (15.8% glitches), 6.52 mW saved | met |
| Setup and hold, slow and fast | slack >= 0 | +0.868, +0.071 ns | +1.499, +0.063 ns | met |

Release 1.4's figures are from run `lp1` on commit 2315a15's settings, whose layout later commits
rebuild byte for byte (its views in `views_1v4/`): a whole sign-off run with `--record` and the
kit's extra DRC rules gave SIGNOFF PASS, and the project's checks passed on the layout once each.
The timed-run row is from run `glitch-1.4` (`runs/glitch_power.rst`). Release 1.4's clock tree is
deeper than release 1.3's: its port registers are clocked 2.24 ns after the clock pin at the slow
corner instead of 1.86 ns, and its inputs must hold for up to 2.40 ns instead of 1.76 ns, so a chip
times its ports with release 1.4's views (integration notes, "Timing at the ports").


## Targets and results

Figures for release 1.0 are from the sign-off run `closure3` (commit 10b8c17), for release 1.1 from
`eco_full` (commit 2ff45b5, the layout of 7162dcb), for release 1.2 from `spare_full` (the layout
of 4ab45f2 and c0f4f4c), for release 1.3 from `eco13_record` and `eco13_full2` (the layout of 8c26dd1 and 0be3c5f),
and for release 2.0 from its whole run `g130_full` and its release run `release-2.0b` (commit
a583dda, whose files are those of f2ddcd5 with later records), and for release 1.4 from its release
run `release-1.4` (commit 6083a17, the layout of run `lp1`), unless the row says otherwise (slow corner 1.08 V 125 C,
hold also at the fast corner 1.32 V -40 C).

| Target | Limit | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 2.0 | Release 1.4 | Status |
|---|---|---|---|---|---|---|---|---|
| `proc_clk` period | 8.695 ns (1.0 to 1.3), 7.692 ns (2.0) | 8.695 ns | 8.695 ns | 8.695 ns | 8.695 ns | 7.692 ns | 8.695 ns | met |
| Setup, both clocks, both modes | slack >= 0 | +0.870 ns | +0.868 ns | +0.868 ns | +0.868 ns | +0.383 ns at 7.692 ns | +1.499 ns | met |
| Hold, both modes, all corners | slack >= 0 | +0.074 ns | +0.072 ns | +0.072 ns | +0.071 ns | +0.076 ns | +0.063 ns | met |
| Static IR drop per rail | 3% (the block's share 1%) | 0.095% | 0.095% | 0.095% | 0.095% (`eco13_full2`) | 0.086% | 0.092% (`release-1.4`) | met |
| Idle standard-cell power against full load, slow corner | 15% | 6.2% | 6.2% | 6.2% | 6.2% | 6.2% | 5.6% | met |
| Partial-load power against full load, slow corner | 55% | 38.4% | 38.4% | 38.4% | 38.5% | 38.7% | 36.7% | met |
| Dwell interval, back to back (`dwell_cycles`) | 2,048 cycles | 2,048 | 2,048 | 2,048 | 2,048 | 2,048 | 2,048 | met |
| Last sample to first drain beat (`drain_cycles`) | 2,150 cycles | 2,102 | 2,102 | 2,102 | 2,102 | 2,102 | 2,102 | met |
| DRC (main and extra rules) and LVS, on the filled GDS | no marker | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean | 0 markers, LVS clean (`eco13_full2`) | 0 markers, LVS clean (`g130_full`) | 0 markers, LVS clean (`lp1`) | met |
| Line and branch coverage | 90% | 99.8%, 98.5% | 99.8%, 98.5% | 99.8%, 98.5% | 99.8%, 98.6% | 99.8%, 98.5% | 99.8%, 98.5% | met |
| Mutants caught, by the design file's runs | 85% and 70% | 93.3%, 95.0% | 93.3%, 85.0% | 96.7%, 90.0% | changed code: 27 to 29 of 30, 17 to 20 of 20 | 96.7%, 90.0% | 96.7%, 90.0% | met |
| Die area and aspect | 3,996,600 um2, 2.95 to 3.05 | 3,996,597 um2, 3.007 | the same outline | the same outline | the same outline | the same outline | the same outline | met |
| Scan chains balanced | within 10% | 8 chains, 1,011 to 1,025 flops | 1,012 to 1,026 | 1,012 to 1,026 | 1,012 to 1,027 | 1,013 to 1,024 | 1,013 to 1,025 | met |
| Flops on ungated clocks | 10% | 4.7% | 4.8% | 4.8% | 4.8% | 4.8% | 4.9% | met |
| ECO: cells moved, added, removed; nets rerouted | the release's bounds | n/a | 0, 52, 4; 148 (bounds 0, 78, -; 234) | 0, 1,650, 0; 636 (bounds 0, 1,800, -; 1,125) | 0, 0, 0; 134 (bounds 0, 0, 0; 387) | n/a (laid out anew) | n/a (laid out anew) | met |
| Masks changed against the previous release | metal and vias only (1.3) | n/a | n/a | n/a | Via1 to Metal5 | all (laid out anew) | all (laid out anew) | met |
| Spare cells: area, reach | 1% to 3%, 200 um | n/a | n/a | 2.77%, 194.6 um | 53 of 1,800 used | 2.95%, 198.1 um | 2.97%, 194.6 um | met |
| Current density, supply grid, fast corner | kit's DC limits | n/a | n/a | 15.4% of the limit at worst (Metal1) | 15.4% (Metal1) | 21.7% (Metal1) | 13.6% (Metal1) | met |
| Static drop in scan shift, 25 MHz | the block's 1% | n/a | n/a | 0.048% slow, 0.049% fast | 0.048% slow, 0.049% fast | 0.047% slow, 0.047% fast | 0.041% slow, 0.040% fast | met |
| Slack with fill coupling | >= 0 | n/a | n/a | +0.730 ns setup, +0.070 ns hold | +0.732 ns setup, +0.070 ns hold | +0.169 ns setup, +0.082 ns hold | +1.301 ns setup, +0.064 ns hold | met |

Power at the three loads comes from `make power-loads` (release 1.0) and its runs on each later
release's layout (`make eco-power-loads`, `spare-power-loads`, `eco13-power-loads`), with activity
from the testbench's `workload`, `partial` and `idle` runs on the routed netlist (`runs/power.rst`).
At the typical corner the ratios are the same. Sign-off's own power figure averages the whole
`workload` run, including its idle tail, at the typical corner, while `power-loads` stops at the
last drain beat. Ungated flops come from `make check-clocks`. The spare, current-density,
shift and fill rows come from `make spare-check` and the runs `current-1v2`, `shift-1v2` and
`fill-1v2`, and for release 1.3 from the runs `current-1v3`, `shift-1v3` and `fill-1v3` of commit
ba896fa on its layout (`runs/current_density.rst`, `runs/shift_power.rst`,
`runs/fill_coupling.rst`), which `make signoff` repeats from that commit on. Release 1.4's rows
come from the `lp-*` steps of the same release run (`runs/release.rst`).

## What is closed and what is open

Releases 1.0 to 1.3 are signed off. For each, a release run of `make signoff` gave SIGNOFF PASS
with `--release`, and a whole run with the kit's extra DRC rules judged its layout (for release 1.2
every check but `record` passed there). The project's own checks pass on each layout: the routed-netlist
equivalence, the four-state reset check, the scan shift through all eight chains, the floorplan and
scan check (71 of 71), the clock and utilization check (34 of 34), the power at three loads, and for
release 1.0 the worst-path excerpt (`runs/paths.rst`). Releases 1.1 to 1.3 prove their routed
netlists equal to their patched RTL with the project's equivalence job, and their sign-off
configurations add a `[frozen]` table with the previous release's layout as the start and the
stage's goals. Release 1.2 adds the spare-cell check and the three hand-off analyses, and release
1.3 the XOR of its GDS with release 1.2's, each with a target that is seen to fail on a planted
fault. The one row in `signoff/pending` is release 1.3's chain-end fault, below.

Release 2.0 is commit f2ddcd5 and is signed off. `make signoff` in a clean clone of a583dda (the
files of f2ddcd5 with later records only), beside the locked limits, with an empty build folder and
an empty `HOME`, passed all 88 steps in 3 hours 50 minutes (run `release-2.0b`, `runs/release.rst`).
It rebuilt the five layouts, releases 1.0 to 1.3 byte for byte, and the sign-off command gave SIGNOFF
PASS with `--release` for 2.0 and for 1.0 to 1.3, with the lock check passing for releases 1.0 and
2.0. The project's checks passed on every layout; for release 2.0 they are equivalence with release
1.3's patched RTL, four-state, scan shift, floorplan and scan (71 of 71), clocks (34 of 34), spare
clusters, power at three loads, shift power, fill coupling, current density and the worst-path
excerpt, each with its planted case. The whole run `g130_full`, with `--record` and the kit's extra
DRC rules (862 rules, no marker), gave SIGNOFF PASS too and wrote the grade's row of
`runs/signoff.csv` (`runs/grade_130.rst`). The release run followed an earlier one, `release-2.0`,
whose sign-off runs passed and whose project checks the end of a session cut off.

The bench of the sign-off command takes twelve runs from the design file, and release 1.0 has
eleven. The design file of release 1.1 adds `saturation`, and its other three runs (`unsaturated`,
`saturation_edges`, `saturation_resets`) form an extra bench entry, which the coverage and mutants
checks run and a release run leaves out. `make signoff` therefore runs them under the coverage check
as a step of its own (`eco-bench-extra`), and release 1.3's four drain-busy runs join that entry
(`eco13-bench`). Two claims of release 1.1's mutant survivors, that
`set_wanted` and `proc_in_reset` are never high together and that `newest_tag` is never compared
while no dwell is live, are assertions in checker modules that the bench patch binds into the
design. The sign-off bench refuses a bind, so `make eco-checks` runs every run with them, and
`make eco-checks-bad` sees one fire on a planted fault.

The kit's density deck is not part of the block's sign-off. Its rules are global rules over a
filled die, and one of them, TM2.c, asks for 25% of TopMetal2, a layer that the specification
leaves to the chip. The chip's sign-off runs the deck, and the integration notes give the density
that the block's own fill reaches on Activ, Metal1 to Metal5 and TopMetal1. Run `closure2` last ran
the deck on this layout: every rule passed but TM2.c (0% TopMetal2). The fill script fails on any
TopMetal2 shape in the block.

The routed netlist is proved equal to the RTL by the project's equivalence job (`make
equivalence-final`, in `make signoff`), with `scan_en` held at 0, both clocks listed, the SRAMs
compared at their pins and glitches on clocks and resets not looked for (`tools/README.rst`).
Sign-off's own `rtl` check leaves compare points on 20,000 random cycles, as its report notes: 492 of
26,943 for release 1.3 (run `eco13_full2`), and 483 to 492 of 26,904 in the runs on release 1.0's
RTL that `runs/signoff.rst` quotes.

Release 1.4 is commit 6083a17 and is signed off. `make signoff SIGNOFF_SLOTS=3
SIGNOFF_SIDE_CORES=5` in a clean clone of it, beside the locked limits, with an empty build folder
and an empty `HOME`, passed all 117 steps in 2 hours 11 minutes (run `release-1.4`,
`runs/release.rst`). It rebuilt the six layouts, each byte for byte as in its earlier records, and
the sign-off command gave SIGNOFF PASS with `--release` for all six, with the lock check passing for
releases 1.0, 2.0 and 1.4. Release 1.4's project checks passed with their planted cases:
equivalence with release 1.3's patched RTL, four-state, scan shift, floorplan and scan (71 of 71),
clocks (34 of 34, with the SRAM taps), spare clusters, power at three loads and against release
1.3, the glitch run of both releases, shift power, fill coupling, current density and the
worst-path excerpt. Still open for release 1.4: the RTL clock gating that its plan budgets was
tried in one layout (33.90 mW of cells), but its review was not completed and it is not applied;
the sign-off reports of run `lp1`, the only run with the kit's extra DRC rules on this layout, were
not kept beyond the figures in `runs/signoff.csv` and `runs/low_power.rst`; and its clock latency
at the port registers is 0.38 ns longer than release 1.3's, which a chip must time with release
1.4's views. The rule that a synchronizer's first stage drives only its second stage now
finds first stages from the netlist; it fails on release 1.3's layout (`spare_c37_flop_1` drives the
scan input of `u_regs.events[8]`), which stays listed in `signoff/pending`.

Not run or not judged: glitch power of releases 1.0 to 1.2 and 2.0, the fill's coupling in the shift mode and at the typical
corner, and RMS or peak current limits.
Shift power and drop come from the project's own analysis, since the sign-off command's power
workload is a run of the design's bench, which has no shift run and no room for one. The flow's own
extraction, on which releases 1.0 to 1.3 were closed, takes its wire resistance from the platform
rather than the kit; on release 1.1 that read the worst hold 22 ps better than sign-off's extraction
(`runs/fill_coupling.rst`). The timing views written from it had arcs up to 0.41 ns away from the
kit's extraction, so the views of all four releases are now written from the kit's extraction
(`runs/views.rst`), and a chip that took the earlier files must take them again. The chain-end check
now also finds a synchronizer's first stage from the netlist, and a planted chain that ends on a
spare flop used as one fails it. Its rule that a first stage drives only its second stage still
knows first stages by name: in release 1.3 the spare first stage `spare_c37_flop_1` also drives the
scan input of `u_regs.events[8]`, which scan_en at 0 deselects in functional mode and sign-off's
crossings check passes, but which that rule does not see. The grade's layer values were fitted and
checked on release 1.3's layout alone, and on global routes they read setup 0.19 ns further from the
kit's extraction than the platform's values (`runs/layer_rc.rst`). Fill takes 0.16 ns of the grade's
setup slack, against 0.08 ns in release 1.3, and leaves +0.169 ns (`runs/grade_130.rst`). The spare
stage does not check that each tie net's wires are joined: in two of the grade's layouts sign-off's
extraction left one tie net in two pieces, though LVS found it connected, and the final plan moves
the clusters off that site. Sign-off's parasitics check is what finds such a net, and it passes on
all five releases.
A `proc_rst_n` less than two hclk cycles (40 ns) after a tile's last beat was taken may set
TILE_LOST although every beat was taken, and one from two to four hclk cycles after it neither
event (release 1.0 behaviour, given in the interface under "Requests that meet"). The block is one
level, so its own timing is the flat timing. Three mutants of release 1.0 survive because no port can see them; `tb/README.rst` gives the reason
for each. A draw of mutants from the modules that release 1.1 changes caught every mutant in the
added lines and left six survivors in release 1.0's logic, each with its reason in
`runs/eco_saturation.rst`. One of them, in the TILE_LOST logic, differs only when two synchronizers
resolve differently, which no simulation shows. Draws from the modules that release 1.3 changes
caught every mutant in its added lines; their survivors lie in older logic, and those not listed in
`runs/eco_drain_busy.rst` with a reason were not analysed. The placed design has 47,127 cells against the
plan's estimate of 32,000, mostly because 8,114 scan flops need 1,311 scan-enable buffers at the
kit's fanout limit of eight, plus clock, hold and repair buffers (specification, Dwell geometry);
the limit on synthesized size is met.

The RTL of release 1.0 is frozen at commit f7c99cb, and later releases change it only through
patches. The outline is fixed at a core of 3,435.84 x 1,122.66 um in a die of 3,466.56 x 1,152.90
um.

## Hand-off views

`views/` keeps the text views of release 1.0 that the chip team takes: the abstract, the Liberty
models of the functional mode at the slow, typical and fast corners and of the shift mode at slow
and fast, and both SDCs, written from the routed layout as plain SDC. `views_1v1/` keeps those of
release 1.1, written by `make eco-views` from the ECO's layout, `views_1v2/` those of release 1.2,
written by `make spare-views`, `views_1v3/` those of release 1.3, written by `make eco13-views`, and
`views_2v0/` those of release 2.0, written by `make g130-views`. The timing models, the SDCs and the
SPEFs are written from the kit's extraction of each routed layout, one SPEF a corner. Sign-off holds
each text view equal to the view just built. The filled GDS, the netlist and the SPEFs are built
only; the release record lists their SHA-256 sums. `doc/integration.rst` says how to use them.

## Building and testing

The test command is `make ci`. It runs the testbench with coverage and mutants under the sign-off
command, the flow through placement with the floorplan and scan check, equivalence of the placed
netlist with the RTL, the early sign-off run, the scan shift and four-state checks with their
failing cases, the model's unit tests, and the 130 MHz grade's synthesis and placement with its
early sign-off run, and ends with a line `N passed, M failed`.

| Command | What it does |
|---|---|
| `make ci` | the checks above, about 8 minutes |
| `make fill` | synthesis, floorplan, grid, scan, placement, clock trees, routing, the post-route ECO stage, GDS and fill in `build/flow/` |
| `make views` | hand-off views and their checks |
| `make eco-layout`, `make eco-fill` | release 1.1: the patched copy, its synthesis, the ECO on release 1.0's database, GDS and fill in `build/eco/` |
| `make eco-views` | hand-off views of release 1.1 and their checks |
| `make spare-fill`, `make spare-views` | release 1.2: the spare clusters in release 1.1's database, GDS, fill and views in `build/spare/` |
| `make spare-check` | the mix and reach of the spare clusters on the layout |
| `make spare-current-density`, `make spare-shift-power`, `make spare-fill-coupling` | the hand-off analyses on release 1.2's layout |
| `make eco13-estimate`, `make eco13-fill`, `make eco13-masks`, `make eco13-views` | release 1.3: the patched copy, its mapping onto spares, the metal-only layout, GDS, fill, mask XOR and views in `build/eco13/` |
| `make g130-fill`, `make g130-views` | release 2.0: synthesis at 7.692 ns, layout, spare clusters, GDS, fill and views in `build/g130/` |
| `make g130-check-clocks`, `make g130-power-loads` and the other `g130-*` checks | the project's checks on release 2.0's layout (`flow/grade_130_checks.mk`) |
| `make signoff` | rebuilds every release through the filled GDS, runs the sign-off command with `--release` on each and the project's own checks |
| `make worst-paths` | the worst setup and hold paths of the signed-off layout |
| `make model` | the write-queue study and the two Murphi models (needs the `rumur` package) |

`make signoff` runs the sign-off runs of the six releases side by side once their layouts are
built. One run of this size peaks near 11 GB, so the runs take as many slots as the machine's memory
holds (`SIGNOFF_RUN_GB`, four in 48 GB), and each further run starts when one ends. With four runs
side by side, 4.6 GB of 48 GB stayed free at their peak (run `release-1.3c`). A sign-off run beside
them, or a whole run with the kit's extra DRC rules, needs a slot of its own: set `SIGNOFF_SLOTS`
one lower. With three slots and the grade's whole run beside them, the memory available fell to
1.3 GB during the whole run's extra DRC rules (run `release-2.0b`), so such a run is best started
once two of the release runs are left. The layouts, views and project checks use up to eight cores, and the build folder takes
about 30 GB. On 15 cores and 47 GB, three slots of five cores (`SIGNOFF_SLOTS=3
SIGNOFF_SIDE_CORES=5`) took the six releases through in 2 hours 11 minutes (run `release-1.4`).

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in `tools/README.rst`, OpenROAD, Yosys, Verilator,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian and Python packages that
the checks use.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog, one module per file; `gmp_sine_rom.v` and `gmp_twiddle_rom.v` come from `model/gen_tables.py` |
| `model/` | the bit-exact reference model, its unit tests, the write-queue study and the Murphi models |
| `tb/`, `tests/` | the testbench, its cases from `tests/gen_cases.py`, and the own checks (four-state, scan, clocks, power, paths, shift power, fill coupling, current density) |
| `constraints/` | functional and shift-mode SDC for the flow, and the 130 MHz grade's functional SDC |
| `flow/` | the layout flow: setup, floorplan, grid, placement and scan, clock trees, routing, ECO, views, GDS and fill |
| `eco/` | the patches of the later releases and the rules that apply them and lay them out |
| `views/`, `views_1v1/` to `views_1v3/`, `views_2v0/` | the text views for the chip of releases 1.0 to 1.3 and 2.0, generated by `make views`, `make eco-views`, `make spare-views`, `make eco13-views` and `make g130-views` |
| `tools/` | synthesis, equivalence and simulator rules, and the tools' notes |
| `signoff/` | the sign-off configurations, the specification's limits and the feed points |
| `scripts/` | the floorplan, unit placement, clock, power, path, feed-point, spare-cell, current-density and ECO netlist scripts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
