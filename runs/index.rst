Runs
====

One row per run that decided something. Slack is at the slow corner in the functional mode, hold is
the worst over both modes at the fast corner. Placement figures use placement parasitics and ideal
clocks; routed figures come from the sign-off command's own extraction. Each run has a record in this
folder.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 9 7 12 8 8 22

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - ``sizing``
     - 967b7b8
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 37,090 cells at 8 bins, 42,191 at 16, 48,984 at 32 (``sizing.rst``)
   * - ``place-8``
     - 3f2d9f5
     - placement
     - +0.756
     - 0
     - -0.678 into the SRAMs, before hold repair
     - n/a
     - n/a
     - core 3.855 mm², 52.0% (``placement.rst``)
   * - ``route-trial``
     - before b26cde1
     - sign-off
     - +0.945
     - 0
     - -0.006 (shift)
     - 0
     - 0
     - 128 ports unbuffered (``first_route.rst``)
   * - ``full1``
     - 5ce8b03
     - sign-off
     - +0.939
     - 0
     - +0.089
     - 0
     - 0
     - die 3.994 mm², 46,330 cells (``signoff.rst``)
   * - ``full``
     - 8810439
     - sign-off
     - +0.861
     - 0
     - +0.076
     - 0
     - 0
     - die 3.997 mm², 47,012 cells (``signoff.rst``)
   * - ``release``
     - 8acc793
     - sign-off, clean checkout
     - 0.861
     - 0
     - 0.076
     - 0
     - 0
     - same layout as ``full`` (``signoff.rst``)
   * - ``density-0.40``, ``density-0.48``, ``bank-regions``
     - df16ab0, trials
     - routing; clock trees
     - +0.923, +0.863; +0.283 at placement
     - 0
     - n/a
     - 0
     - n/a
     - routed wire +13% and +8%; bank regions stopped at the clock stage (``placement_units.rst``)
   * - ``closure``
     - 99bd603
     - sign-off
     - +0.870
     - 0
     - +0.074
     - 0
     - 127 (126 fill spacing, fixed; TM2.c open)
     - die 3.997 mm², 47,127 cells (``signoff.rst``, ``eco.rst``, ``paths.rst``, ``power.rst``)
   * - ``closure2``
     - 1709f6a
     - sign-off, extra DRC rules
     - +0.870
     - 0
     - +0.074
     - 0
     - 1 (TM2.c, open)
     - same layout as ``release-1.0-first`` (``signoff.rst``)
   * - ``release-1.0-first``
     - 1709f6a
     - sign-off ``--release``, clean checkout
     - +0.870
     - 0
     - +0.074
     - 0
     - 1 (TM2.c; the release bars take no open row)
     - 31 minutes, 13 of 14 steps pass (``release.rst``)
   * - ``closure3``
     - 10b8c17
     - sign-off, extra DRC rules, no density deck
     - +0.870
     - 0
     - +0.074
     - 0
     - 0
     - same layout as ``closure2``, SIGNOFF PASS (``signoff.rst``)
   * - ``release-1.0``
     - 10b8c17
     - sign-off ``--release``, clean checkout
     - +0.870
     - 0
     - +0.074
     - 0
     - 0
     - 28 minutes, 14 of 14 steps pass, SIGNOFF PASS (``release.rst``)
   * - ``eco-first``
     - 353436c
     - release 1.1 ECO, own checks and sign-off trials
     - +0.642
     - 0
     - +0.073
     - 0
     - n/a
     - 73 cells added, 23 for hold; clock slew 410 ps at a new flop, fixed (``eco_saturation.rst``)
   * - ``eco_full``
     - 2ff45b5
     - release 1.1 sign-off, extra DRC rules
     - +0.868
     - 0
     - +0.072
     - 0
     - 0
     - 47,175 cells, 52 added, 4 removed, 0 moved, 148 nets rerouted, SIGNOFF PASS (``eco_saturation.rst``)
   * - ``release-1.1-first``
     - 2ff45b5
     - sign-off ``--release`` of both releases, clean checkout
     - +0.868
     - 0
     - +0.072
     - 0
     - 0
     - 52 minutes, 24 of 25 steps pass; record lacked die_aspect (``release.rst``)
   * - ``release-1.1``
     - 7162dcb
     - sign-off ``--release`` of both releases, clean checkout
     - +0.868
     - 0
     - +0.072
     - 0
     - 0
     - 55 minutes, 25 of 25 steps pass, SIGNOFF PASS for both (``release.rst``)
   * - ``current-1v2``
     - 4ab45f2
     - release 1.2 layout, power and drop at the fast corner, supply current density
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 683,328 grid segments and vias, 0 over the DC limit, worst 15.38% (Metal1 cell pin), wires at most 12.4% (``current_density.rst``)
   * - ``shift-1v2``
     - 4ab45f2
     - release 1.2 layout, scan shift power and static drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26.25 mW slow and 39.47 mW fast, worst drop VSS 0.516 mV (0.048%) slow and 0.644 mV (0.049%) fast (``shift_power.rst``)
   * - ``fill-1v2``
     - 7c14090
     - release 1.2 layout, extraction with fill, functional mode only
     - +0.815 before fill, +0.730 with it (own extraction)
     - n/a
     - +0.072 before fill, +0.070 with it (own extraction)
     - n/a
     - n/a
     - 48.4 pF of fill coupling on 395.4 pF of signal nets, 12.2% (``fill_coupling.rst``)
   * - ``spare_full``
     - 4ab45f2
     - release 1.2 signed off as a whole, with the kit's extra DRC rules
     - +0.868
     - 0
     - +0.072
     - 0
     - 0
     - 31 checks pass, ``record`` had no row yet; 1,650 cells added, 636 nets rerouted (``spare_cells.rst``)
   * - ``spare_record``
     - 4ab45f2
     - release 1.2, the figures of ``spare_full`` written to the run table
     - +0.868
     - 0
     - +0.072
     - 0
     - n/a
     - the figure checks again with ``--record`` (``spare_cells.rst``)
   * - ``release-1.2``
     - c0f4f4c
     - sign-off ``--release`` of releases 1.0, 1.1 and 1.2, clean checkout
     - +0.868
     - 0
     - +0.072
     - 0
     - 0
     - 87 minutes, 46 of 46 steps pass, SIGNOFF PASS for all three (``release.rst``)
   * - ``eco13_record``
     - fa44959
     - release 1.3, the figure checks with ``--record``
     - +0.868
     - 0
     - +0.071
     - 0
     - n/a
     - goals pass: 0 cells added, removed or moved, 135 nets rerouted (``eco_drain_busy.rst``)
   * - ``eco13_full``
     - a85fd9f
     - release 1.3 as a whole with the kit's extra DRC rules, sixth layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped after 10 checks had passed; on the fourth layout every check but electrical passed (``eco_drain_busy.rst``)
   * - ``release-1.3``
     - 8c26dd1
     - every layout built, byte-identical, and the four releases' sign-off runs side by side
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - the session ended during the four sign-off runs, with no check failed (``release.rst``)
   * - ``current-1v3``
     - ba896fa
     - release 1.3 layout, power and drop at the fast corner, supply current density
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 683,328 grid segments and vias, 0 over the DC limit, worst 15.38% (Metal1 cell pin), wires at most 12.5% (``current_density.rst``)
   * - ``shift-1v3``
     - ba896fa
     - release 1.3 layout, scan shift power and static drop
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 26.27 mW slow and 39.49 mW fast, worst drop VSS 0.516 mV (0.048%) slow and 0.644 mV (0.049%) fast (``shift_power.rst``)
   * - ``fill-1v3``
     - ba896fa
     - release 1.3 layout, extraction with fill, functional mode only
     - +0.815 before fill, +0.732 with it (own extraction)
     - n/a
     - +0.071 before fill, +0.070 with it (own extraction)
     - n/a
     - n/a
     - 49.0 pF of fill coupling on 397.9 pF of signal nets, 12.3% (``fill_coupling.rst``)
   * - ``eco13_full2``
     - 0be3c5f
     - release 1.3 as a whole with ``--record`` and the kit's extra DRC rules, final layout (that of 8c26dd1)
     - +0.868
     - 0
     - +0.071
     - 0
     - 0
     - SIGNOFF PASS, 30 checks pass; 0 cells added, removed or moved, 134 nets rerouted; drop 0.095% (``eco_drain_busy.rst``)
   * - ``release-1.3b``
     - 0be3c5f
     - sign-off ``--release`` of releases 1.0 to 1.3, clean checkout, beside ``eco13_full2``
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - SIGNOFF PASS for 1.0 to 1.2; release 1.3's run stopped by the out-of-memory killer after 6 checks (``release.rst``)
   * - ``release-1.3c``
     - 0be3c5f
     - sign-off ``--release`` of releases 1.0 to 1.3, clean checkout
     - +0.868
     - 0
     - +0.071
     - 0
     - 0
     - 144 minutes, 63 of 63 steps pass, SIGNOFF PASS for all four (``release.rst``)
   * - ``paths130``
     - 35c4cd3
     - release 1.3's routed layout timed at 7.692 ns, sign-off's parasitics
     - -0.135
     - -1.076
     - +0.071
     - n/a
     - n/a
     - 16 failing endpoints: SRAM reads and the map sum; plan by path class (``grade_130_start.rst``)
   * - ``layer-rc-1v3``
     - 35c4cd3
     - layer values fitted to the kit's extraction of release 1.3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - net R within 0.1% (median), C within 14.2% (median) (``layer_rc.rst``)
   * - ``views-rcx``
     - 80b073e
     - views of releases 1.0 to 1.3 written again from the kit's extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 11,139 arcs were over the rebuilt tolerance, up to 407 ps; 0 after (``views.rst``)
   * - ``spare-picture``
     - 8e3e8d2
     - picture of release 1.2's spare clusters
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 75 clusters marked (``spare_cells.rst``)
   * - ``g130_try1``
     - before 35c4cd3
     - 130 MHz grade, routed, pins from the pin placer
     - +0.304
     - 0
     - +0.086
     - 0
     - n/a
     - frozen failed: 271 pins moved against release 1.3 (``grade_130.rst``)
   * - ``g130_try2``
     - before 35c4cd3
     - 130 MHz grade, routed, pins copied from release 1.3
     - +0.304
     - 0
     - +0.050
     - 0
     - n/a
     - frozen held; +0.003 ns with fill coupling (``grade_130.rst``)
   * - ``g130_try3``
     - 35c4cd3
     - 130 MHz grade, routed, fitted layer values
     - +0.367
     - 0
     - +0.080
     - 0
     - n/a
     - every path class +0.367 ns or more (``grade_130.rst``)
   * - ``g130_try4``
     - d8f9b2f
     - 130 MHz grade, routed, map write launches late with the captures
     - +0.384
     - 0
     - +0.075
     - 0
     - n/a
     - release 2.0's layout; +0.192 ns with fill coupling (``grade_130.rst``)
   * - ``g130_record``
     - 62c6e95
     - release 2.0's final layout, ``--record`` with the checks that give figures
     - +0.383
     - 0
     - +0.074
     - 0
     - n/a
     - 16 figures written to ``signoff.csv`` (``grade_130.rst``)
   * - ``g130_full`` (first)
     - 62c6e95
     - release 2.0 as a whole, stopped after power
     - +0.383
     - 0
     - +0.074
     - 0
     - not reached
     - clock slew 188 ps on 384 pins, one tie net open in extraction, ``drain_busy_resets`` failed at 7.692 ns (``grade_130.rst``)
   * - ``g130_try5``
     - 72a21b8 before the 169 um plan
     - release 2.0 with buf_4 on the late leaves
     - +0.382
     - 0
     - +0.076
     - 0
     - n/a
     - clocks pass; the tie net at the same site still open in extraction (``grade_130.rst``)
   * - ``g130_sp169``
     - 72a21b8
     - release 2.0's spare stage planned at 169 um
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - parasitics pass; 81 clusters, 2.95%, reach 198.1 um (``grade_130.rst``)
   * - ``g130_full`` (second)
     - f2ddcd5
     - release 2.0 as a whole with ``--record``, stopped after LVS to keep memory for the release run
     - +0.382
     - 0
     - +0.076
     - 0
     - not reached
     - lock, rebuilt, frozen, equiv, crossings, antenna, electrical, parasitics, slack, corners, grid and LVS pass (``grade_130.rst``)
   * - ``g130_bench``
     - f2ddcd5
     - release 2.0's bench and coverage at 7.692 ns, with the grade's bench patch
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - every run passes, ``drain_busy_resets`` among them; 99.8% of lines, 98.6% of branches (``grade_130.rst``)
   * - ``release-2.0``
     - f2ddcd5
     - sign-off ``--release`` of releases 1.0 to 1.3 and 2.0, clean checkout beside the locked limits
     - +0.383
     - 0
     - +0.076
     - 0
     - 0
     - SIGNOFF PASS for all five; 1.0 to 1.3 rebuilt byte for byte; the project's checks after the sign-off runs did not finish (``release.rst``)
   * - ``classes-final``
     - a583dda
     - path classes of release 2.0's final layout at 7.692 ns, sign-off's parasitics
     - +0.383
     - 0
     - +0.082 (functional mode)
     - 0
     - n/a
     - no class fails; the map read binds at +0.383 ns, 0.518 ns better than on release 1.3's layout (``grade_130.rst``)
   * - ``g130_full`` (third)
     - a583dda
     - release 2.0 as a whole with ``--record``, stopped by the memory guard in DRC beside ``release-2.0b``
     - +0.383
     - 0
     - +0.076
     - 0
     - not reached
     - every check up to ``sdc`` passes (``grade_130.rst``)
   * - ``g130_full`` (fourth)
     - a583dda
     - release 2.0 as a whole with ``--record`` and the kit's extra DRC rules
     - +0.383
     - 0
     - +0.076
     - 0
     - 0 (862 rules)
     - SIGNOFF PASS, 31 passed; mutants 29 of 30 and 19 of 20; 16 figures written to ``signoff.csv`` (``grade_130.rst``)
   * - ``release-2.0b``
     - a583dda
     - ``make signoff``: sign-off ``--release`` of releases 1.0 to 1.3 and 2.0 and the project's checks, clean checkout beside the locked limits
     - +0.383
     - 0
     - +0.076
     - 0
     - 0
     - 88 of 88 steps passed in 3 h 50 min; SIGNOFF PASS for all five; the five layouts byte for byte those of ``release-2.0`` (``release.rst``)
   * - ``power-classes-1.3``
     - 871226c
     - power by class on release 1.3's layout, the project's analysis and sign-off's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cells 40.16 mW at slow, full load; sign-off 72.47 mW; flop clock pins 8.21 mW, 2,938 idle clocked edges a cycle (``power_plan.rst``)
   * - ``glitch-1.3``
     - bf8232a
     - timed and zero-delay runs of cycles 4,352 to 6,143 of ``workload`` on release 1.3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - cells 58.35 mW timed against 49.65 mW with zero delay, glitch share 14.9% (``glitch_power.rst``)
   * - ``lp1``
     - 2315a15
     - release 1.4 routed, filled; whole sign-off run with ``--record`` and the kit's extra DRC rules
     - +1.499
     - 0
     - +0.063
     - 0
     - 0
     - SIGNOFF PASS, 31 passed; ``power_mw`` 66.71 mW; cells 35.09 mW against release 1.3's 40.16 mW (87.4%) (``low_power.rst``)
   * - ``glitch-1.4a``
     - 26422e9
     - timed and zero-delay runs of releases 1.3 and 1.4 in one run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - failed: release 1.4's timed drain run drained 139 wrong beats, because the bench drives the inputs before the port registers' clock (``glitch_power.rst``)
   * - ``glitch-1.4``
     - 495e66c
     - the same with the block clocked ahead of the bench by its port registers' latency
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - GLITCH PASS; timed cells 51.83 mW against release 1.3's 58.35 mW, a saving of 6.52 mW (11.2%); planted cases fail (``glitch_power.rst``)
   * - ``release-1.4a``
     - 26422e9
     - ``make signoff`` of the six releases in a clean clone; stopped during the sign-off runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - stopped to start again with the glitch steps; releases 1.4, 2.0 and 1.0 had given SIGNOFF PASS (``release.rst``)
   * - ``release-1.4``
     - 6083a17
     - ``make signoff`` of the six releases in a clean clone beside the lock, empty build and ``HOME``
     - +1.499
     - 0
     - +0.063
     - 0
     - 0
     - 117 of 117 steps passed in 2 h 11 min; SIGNOFF PASS for all six; release 1.4 byte for byte run ``lp1`` (``release.rst``)
   * - ``r15-layouts``
     - da99d07 and the layouts before it
     - release 1.5 routed, filled, with the fixes of each try (``release_1v5.rst``)
     - +1.433 to +1.144 (flow)
     - 0
     - +0.072 to +0.096 (flow)
     - 0
     - 0
     - nine layouts: floorplan check (copy_hold gated, settle register), clock stage stops on SRAM taps, shift hold on three crossings (-0.032 ns), bank logic past its macro, port skew 0.607 ns, spare reach and area; each fixed before the next (``release_1v5.rst``)
   * - ``r15_record``
     - da99d07
     - release 1.5 routed, filled; whole sign-off run with ``--record`` and the kit's extra DRC rules
     - +1.120
     - 0
     - +0.070
     - 0
     - 0 (862 extra rules)
     - SIGNOFF PASS, 31 passed; ``power_mw`` 66.62 mW; coverage 99.8%, 98.7%; mutants 96.7%, 95.0%; 49,913 cells, 1,848 of them spares (``release_1v5.rst``)
   * - ``release-1.5``
     - 1b83bed
     - ``make signoff`` of release 1.5 in a clean clone beside the lock, empty build and ``HOME``
     - +1.120
     - 0
     - +0.070
     - 0
     - 0
     - 32 of 32 steps passed in 42 min; SIGNOFF PASS with ``--release``; layout byte for byte run ``r15_record`` (``release.rst``)
   * - ``r16-layout``
     - 57d9915
     - release 1.6 routed, filled, with release 1.5's settings (``release_1v6.rst``)
     - +1.166 (flow)
     - 0
     - +0.078 (flow)
     - 0
     - 0
     - one layout; 76 spare clusters, 2.85%, reach 198.3 um (``release_1v6.rst``)
   * - ``r16_record``
     - 57d9915
     - release 1.6 routed, filled; whole sign-off run with ``--record`` and the kit's extra DRC rules
     - +1.145
     - 0
     - +0.067
     - 0
     - 0 (862 rules with the extra ones)
     - SIGNOFF PASS, 31 passed; ``power_mw`` 67.49 mW; coverage 99.8%, 98.7%; mutants 100.0%, 95.0%; 50,039 cells, 1,824 of them spares (``release_1v6.rst``)
   * - ``release-1.6``
     - b703dcd
     - ``make signoff`` of release 1.6 in a clean clone beside the lock, empty build and ``HOME``
     - +1.145
     - 0
     - +0.067
     - 0
     - 0
     - 33 of 33 steps passed in 41 min; SIGNOFF PASS with ``--release``; layout byte for byte run ``r16_record`` (``release.rst``)
