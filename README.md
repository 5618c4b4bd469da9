# Seaboard-GMP

Seaboard-GMP is the monopulse ground-map processor of an airborne weather and terrain radar SoC,
closed as an IHP SG13G2 hard macro at 115 MHz. It takes Σ/Δ range lines from the pulse compressor,
derotates them against the clutter Doppler, corner-turns each dwell through four SRAM banks, runs two
Doppler FFTs, forms the monopulse ratio and angle of every Doppler cell, and accumulates each cell's
power with bilinear weights into a 64 x 32 map tile held in four two-port SRAM banks. Finished tiles
drain to the map memory controller over a 128-bit stream. A host programs it over AHB-Lite. The
design is built with `DOPPLER_BINS` = 8 (8 pulses of 256 gates a dwell), and release 1.6 has
50,039 placed cells (1,824 of them spares) and eight SRAMs, fine-grained clock gating, operand
isolation and eight scan chains.

Release 1.0 is the block as built from its RTL. Release 1.1 adds a map saturation event as an ECO
on its routed database, release 1.2 adds spare cells, and release 1.3 adds STATUS[3] DRAIN_BUSY as a
change of metal and via masks alone. Release 2.0 is a 130 MHz grade of release 1.3, and release 1.4
is release 1.3 laid out again from synthesis for lower power. Release 1.5 repairs four defects of
the RTL that all of these releases carry. Release 1.6, the current one, repairs a defect in the
order of a FLUSH that release 1.5's repair brought in, and is laid out again with release 1.5's
settings, in the same outline, pins and SRAMs.

![Routed layout](runs/release_1v6.png)

The picture shows release 1.6 (`make r16-picture`). The layout is 3,466.56 x 1,152.90 um: dwell
banks along the south edge, map banks along the north edge, and the logic in the band between them,
placed along the data flow. Each bank's logic sits beside its macro, and the east end of the band
holds little else.

## Releases

| Release | Commit | Content | Sign-off |
|---|---|---|---|
| 1.0 | 10b8c17 | the block as built from its RTL | SIGNOFF PASS in the release run and in run `closure3` |
| 1.1 | 7162dcb | EVENTS[8] MAP_SATURATED, as an ECO on the database of release 1.0 | SIGNOFF PASS in the release run and in run `eco_full` |
| 1.2 | c0f4f4c | 75 clusters of spare cells in the database of release 1.1, and the hand-off analyses | SIGNOFF PASS in the release run; run `spare_full` passed every check but `record` |
| 1.3 | 0be3c5f | STATUS[3] DRAIN_BUSY, as a metal-only ECO on the spare cells of release 1.2 | SIGNOFF PASS in the release run and in run `eco13_full2` |
| 2.0 | f2ddcd5 | the 130 MHz grade of release 1.3, laid out again in the same outline and pins | SIGNOFF PASS in the release run `release-2.0b` and in the whole run `g130_full` |
| 1.4 | 6083a17 | release 1.3's function at 115 MHz, laid out again from synthesis for lower power | SIGNOFF PASS in the release run `release-1.4` and in the whole run `lp1` |
| 1.5 | 1b83bed | four repairs of the RTL, laid out again from synthesis as release 1.4 is | SIGNOFF PASS in the release run `release-1.5` and in the whole run `r15_record` |
| 1.6 | b703dcd | release 1.5 with the flush order repaired, laid out again from synthesis | SIGNOFF PASS in the release run `release-1.6` and in the whole run `r16_record` |

Releases 1.0 to 1.4 and 2.0 carry all four defects that release 1.5 repairs, and release 1.5
carries the one that release 1.6 repairs. A chip that uses any of them should take release 1.6,
which drops into the same place.

## Release 1.6

Release 1.6 holds five repairs against release 1.4, with their cases in the design review (F1 to
F4 from release 1.5, G1 from release 1.6):

- A dwell marker that cuts the running dwell short begins its dwell at the edge that takes it.
  Before release 1.5, the dwell began only after the zero fill and any hold of a new tile, so a
  COMMIT written in the fill gave it the new set, a FLUSH in the fill ended the tile before it,
  DRAIN_BUSY read 0 and NCO_CURRENT kept the old word for up to 18 us.
- While three closed tiles wait behind a stalled drain, the one dwell whose marker is taken inside
  the running dwell takes the fourth place from that edge, and the documents say so.
- `hresetn` no longer clears a flop of the processing side in mid-cycle, so a FLUSH near it is taken
  whole or dropped whole.
- `proc_rst_n` no longer clears a flop of the hclk side in mid-cycle, so HREADYOUT, EVENTS and the
  counters only see changes synchronous to hclk, and an event made before a processing reset still
  reaches EVENTS.
- A FLUSH that waits behind three closed tiles keeps its place ahead of a dwell marker taken after
  it (release 1.6). Release 1.5 held it until that marker's dwell had begun and ended a tile after
  that dwell, so every later tile boundary moved by one or two dwells.

The RTL and testbench changes are patches: `eco/intake_resets/` for release 1.5, applied after
release 1.3's, and `eco/flush_order/` for release 1.6, applied after those. The committed RTL
therefore still rebuilds release 1.0. Release 1.5's three new runs (`short_dwell_order`,
`short_dwell_status`, `queue_full_intake`) fail on the RTL of releases 1.3 and 1.4, and release
1.6's run `queue_flush_order` fails on release 1.5's RTL (`make r16-flush-order-1v5`). All pass on
release 1.6's. The project's reset reach check lists the flops that each reset clears
asynchronously and that feed logic which it does not clear: 42 such reaches in release 1.3's RTL,
none in release 1.6's (`runs/release_1v5.rst`, `runs/release_1v6.rst`).

Release 1.6 is laid out in `build/r16/` with release 1.4's settings and release 1.5's own
(`flow/seaboard_gmp/release_1v5.tcl`): a buffer at each early SRAM clock tap, a second sweep of the
taps with 0.6 ns of tolerance, and a strip 60 um deep beside each SRAM macro that holds that bank's
logic during global placement. The post-route stage also repairs hold on the paths between the
clocks, which scan shift times, and the spare plan drops the clusters that the others cover. Each of
these answers a failure of release 1.5's first layouts, given with its figures in
`runs/release_1v5.rst`. Release 1.6 took one layout run with them. Its sign-off configuration holds
ports, pins, pin order and outline to release 1.5 in a `[frozen]` table. The layout is pictured
above.

Release 1.6 is commit b703dcd. The whole run `r16_record`, with `--record` and the kit's extra DRC
rules (862 rules in all), gave SIGNOFF PASS with no DRC marker. `make signoff` in a clean clone of
b703dcd, beside the locked limits, with an empty build folder and an empty `HOME`, passed all 33
steps in 41 minutes, with SIGNOFF PASS from the sign-off command with `--release`, the lock check
passing and the layout rebuilt byte for byte (run `release-1.6`, `runs/release.rst`). `make ci` in
a clean clone of the same commit with an empty `HOME` passed 15 of 15 steps in 303 s.

## Targets and results

Figures for release 1.6 are from its whole run `r16_record`, on the layout of commit b703dcd, and
for release 1.5 from its whole run `r15_record` (commit 1b83bed), unless the row says otherwise
(slow corner 1.08 V 125 C, hold also at the fast corner 1.32 V -40 C). The earlier releases' figures
are in `runs/signoff.csv` and in the README of commit 6c6cda6.

| Target | Limit | Release 1.6 | Release 1.5 | Status |
|---|---|---|---|---|
| `proc_clk` period | 8.695 ns | 8.695 ns | 8.695 ns | met |
| Setup, both clocks, both modes | slack >= 0 | +1.145 ns | +1.120 ns | met |
| Hold, both modes, all corners | slack >= 0 | +0.067 ns | +0.070 ns | met |
| Static IR drop per rail | 3% (the block's share 1%) | 0.0995% | 0.079% | met |
| Sign-off's `power_mw`, typical corner | at most 68.1 mW (release 1.4's goal) | 67.49 mW | 66.62 mW | met |
| Idle standard-cell power against full load, slow corner | 15% | 6.9% | 6.2% | met |
| Partial-load power against full load, slow corner | 55% | 37.3% | 37.0% | met |
| Dwell interval, back to back (`dwell_cycles`) | 2,048 cycles | 2,048 | 2,048 | met |
| Last sample to first drain beat (`drain_cycles`) | 2,150 cycles | 2,102 | 2,102 | met |
| DRC and LVS, on the filled GDS | no marker | 0 markers from 862 rules with the extra ones, LVS clean | the same (`r15_record`) | met |
| Line and branch coverage, both bench entries | 90% | 99.8%, 98.7% | 99.8%, 98.7% | met |
| Mutants caught, both bench entries (the design file's runs alone) | 85% and 70% | 100.0%, 95.0% (96.7%, 90.0%) | 96.7%, 95.0% (93.3%, 90.0%) | met |
| Die area and aspect | 3,996,600 um2, 2.95 to 3.05 | 3,996,597 um2, 3.007 | the same outline | met |
| Scan chains balanced | within 10% | 8 chains, 1,038 to 1,055 flops | 1,038 to 1,051 flops | met |
| Flops on ungated clocks | 10% | 3.7% | 3.7% | met |
| Spare cells: area, reach | 1% to 3%, 200 um | 2.85%, 198.3 um | 2.90%, 194.5 um | met |
| Current density, supply grid, fast corner | kit's DC limits | 25.3% (Metal1) | 16.2% (Metal1) | met |
| Static drop in scan shift, 25 MHz | the block's 1% | 0.045% slow, 0.045% fast | 0.039% slow, 0.036% fast | met |
| Slack with fill coupling | >= 0 | +0.921 ns setup, +0.077 ns hold | +0.883 ns setup, +0.074 ns hold | met |
| Cross reaches of either reset (`make r16-reset-reach`) | none | 0 | 0 | met |

Power at the three loads comes from `make r16-power-loads`, with activity from the testbench's
`workload`, `partial` and `idle` runs on the routed netlist (`runs/power.rst`). Sign-off's own power
figure averages the whole `workload` run at the typical corner. The power, scan, clock, spare,
current-density, shift and fill rows come from the `r16-*` checks on the layout that `r16_record`
judged (`runs/release_1v6.rst`), which the release run repeats (`runs/release.rst`).

## What is closed and what is open

Release 1.6 is signed off (above). The project's own checks pass on its layout, each with its
planted case where it has one: equivalence of the routed netlist with its patched RTL, the
four-state check on the RTL and the netlist, the scan shift through all eight chains, the floorplan
and scan check (71 of 71), the clock and utilization check with the SRAM taps, the spare clusters,
power at three loads, shift power, fill coupling, current density, the reset reach check, the
worst-path excerpt, the new run on release 1.5's RTL, the extra bench entry under the coverage
check, and a draw of mutants from the modules that the repair touches (86.7% and 100%, against 85%
and 70%).

Open, and listed here:

- The draw of mutants from `gmp_cdc` and `gmp_tile_drain` left four survivors in the class `all`,
  none of them in release 1.6's repair: two in release 1.5's reset repairs, which need a reset timed
  to a few hclk cycles that the bench does not make, the tile-lost look-back, which differs only
  when two synchronizers resolve differently, and a tag bit in the tile control's ready match. No
  test was written for them (`runs/release_1v6.rst`).
- The tile control's close of a held dwell after a FLUSH taken ahead of it, which release 1.6 adds,
  is reached by no bench run. It needs a dwell whose first sample is taken as the third closed tile
  closes.
- The SRAM taps are judged within 0.6 ns of the target, against 0.4 ns for release 1.4. They land
  0.72 to 0.84 ns ahead of their launches on the routed layout.
- Release 1.4's own comparisons, power recovery against release 1.3 and the glitch run, were not run
  on releases 1.5 and 1.6. Their power targets at three loads and sign-off's `power_mw` goal are
  met.
- Repairs F3 and F4 rest on the reset reach check, which reads the RTL's structure, and on
  zero-delay runs. The timing of a reset against a clock edge is not simulated.
- Releases 1.5 and 1.6 need longer input hold after `hclk` than release 1.4 (up to 2.40 ns for
  release 1.6 and 2.38 ns for release 1.5, against 1.97 ns), which a chip must time with the
  release's own views (integration notes, "Timing at the ports").
- The RTL clock gating that release 1.4's power plan budgets is not applied, and the sign-off
  reports of release 1.4's run `lp1` were kept only as figures.
- The one row in `signoff/pending` is release 1.3's chain-end fault, which release 1.3 keeps.

The earlier releases' open items, which later commits do not change, are listed in the README of
commit 79b17f7, and release 1.5's in the README of commit e5b7c8d.

## Hand-off views

`views_1v6/` keeps the text views of release 1.6 that the chip team takes: the abstract, the Liberty
models of the functional mode at the slow, typical and fast corners and of the shift mode at slow
and fast, and both SDCs, written from the routed layout as plain SDC by `make r16-views-commit`. The
timing models, the SDCs and the SPEFs are written from the kit's extraction of the routed layout, one
SPEF a corner. Sign-off holds each text view equal to the view just built. The filled GDS, the
netlist and the SPEFs are built only, and the release record lists their SHA-256 sums. `views/`,
`views_1v1/` to `views_1v5/` and `views_2v0/` keep the views of the earlier releases.
`doc/integration.rst` says how to use them.

## Building and testing

The test command is `make ci`. It runs release 1.6's bench with coverage and mutants under the
sign-off command, its new run on release 1.5's RTL, its synthesis and placement with the floorplan
and scan check, equivalence of the placed netlist with its patched RTL, its early sign-off run, the
scan shift, four-state and reset reach checks with their failing cases, and the model's unit tests,
and ends with a line `N passed, M failed`.

| Command | What it does |
|---|---|
| `make ci` | the checks above, about 5 minutes |
| `make r16-fill` | release 1.6: the patched copy, synthesis, floorplan, grid, scan, placement, clock trees, routing, the post-route stage, spare clusters, GDS and fill in `build/r16/` |
| `make r16-views`, `make r16-views-commit` | its hand-off views, and their copy into `views_1v6/` |
| `make r16-bench`, `make r16-bench-extra`, `make r16-mutants` | its bench with coverage and mutants, the extra bench entry under coverage, and mutants drawn from the modules that the repair touches |
| `make r16-flush-order-1v5` | the run `queue_flush_order` on release 1.5's RTL, which must fail there |
| `make r16-reset-reach`, `make r16-check-clocks`, `make r16-power-loads` and the other `r16-*` checks | the project's checks on release 1.6 (`flow/release_1v6_checks.mk`) |
| `make signoff` | rebuilds release 1.6 through the filled GDS and release 1.5's layout for the frozen table, runs the sign-off command with `--release` and the project's own checks |
| `make model` | the write-queue study and the two Murphi models (needs the `rumur` package) |

`make signoff` and `make ci` build and judge release 1.6 alone. The earlier releases keep their
layout and ECO scripts, patches and targets in the tree (`flow/`, `eco/`, `tools/`), outside both,
except that release 1.5's patched copy and layout are built as release 1.6's base and frozen
reference. `make signoff` at commit e5b7c8d, whose build files are those of 1b83bed, rebuilds and
signs off release 1.5 (run `release-1.5`). `make signoff` at commit 79b17f7, whose build files are
those of 6083a17, rebuilds releases 1.0 to 1.4 and 2.0 byte for byte and signs them off (run
`release-1.4`, `runs/release.rst`). Commits after 6083a17 change the flow's clock and post-route
scripts for every layout (no SRAM tap past the early tolerance, hold repair on the crossings), add
settings that only releases 1.5 and 1.6 set, and keep one register's enable multiplexer in
synthesis, so the releases before 1.5 are neither rebuilt nor judged at these commits. On 15 cores
and 47 GB `make signoff` takes 41 minutes (run `release-1.6`), and the build folder
about 7.4 GB.

The project needs the sign-off command `signoff`, the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in `tools/README.rst`, OpenROAD, Yosys, Verilator,
KLayout and the IHP SG13G2 kit in `$PDK_ROOT`. `.ci/run` installs the Debian and Python packages that
the checks use.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | the Verilog of release 1.0, one module per file; `gmp_sine_rom.v` and `gmp_twiddle_rom.v` come from `model/gen_tables.py` |
| `model/` | the bit-exact reference model, its unit tests, the write-queue study and the Murphi models |
| `tb/`, `tests/` | the testbench, its cases from `tests/gen_cases.py`, and the own checks (four-state, scan, clocks, power, paths, shift power, fill coupling, current density) |
| `constraints/` | functional and shift-mode SDC for the flow, and the 130 MHz grade's functional SDC |
| `flow/` | the layout flow: setup, floorplan, grid, placement and scan, clock trees, routing, ECO, views, GDS and fill, and each release's settings |
| `eco/` | the patches of the later releases and the rules that apply them and lay them out |
| `views/`, `views_1v1/` to `views_1v6/`, `views_2v0/` | the text views for the chip of each release |
| `tools/` | synthesis, equivalence and simulator rules, and the tools' notes |
| `signoff/` | the sign-off configurations, the specification's limits and the feed points |
| `scripts/` | the floorplan, unit placement, clock, power, path, feed-point, spare-cell, current-density, reset reach and ECO netlist scripts |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the run table and a record of each run that decided something |
