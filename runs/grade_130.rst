The 130 MHz grade
=================

Release 2.0 is release 1.3's function laid out again for ``proc_clk`` at 7.692 ns, in release 1.0's
outline with release 1.3's pins. ``make g130-fill`` synthesizes release 1.3's patched copy against
``constraints/seaboard_gmp_130.sdc`` and runs the layout stages of the other releases in
``build/g130/flow``, with ``flow/seaboard_gmp/grade_130.tcl`` read after the common settings.
Release 1.2's spare stage then adds its clusters to the routed layout in ``build/g130/final``,
followed by GDS and fill. The start was release 1.3's layout timed at the grade's period
(``grade_130_start.rst``): 16 endpoints failed by up to 0.135 ns, all of them SRAM reads into their
capture registers and the map banks' read-modify-write sum.

The grade closed on its first layout, so no RTL change was needed and the RTL is release 1.3's
patched copy, unchanged. The four runs below each changed one thing that the previous run's reports
pointed to.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 38 12 14 12 12

   * - Run
     - Layout
     - Flow, routed setup (ns)
     - Sign-off setup / hold (ns)
     - Frozen pins
     - Fill coupling setup (ns)
   * - ``g130_try1``
     - platform layer values, pins placed by the pin placer, read captures 0.30 ns late
     - +0.465
     - +0.304 / +0.086
     - 271 pins moved, 237 out of order
     - not run
   * - ``g130_try2``
     - pins copied from release 1.3's abstract
     - +0.353
     - +0.304 / +0.050
     - held
     - +0.003
   * - ``g130_try3``
     - layer values fitted to the kit's extraction (``layer_rc.rst``)
     - +0.411
     - +0.367 / +0.080
     - held
     - not run
   * - ``g130_try4``
     - map write launches and ``B_CLK`` late with the read captures
     - +0.415
     - +0.384 / +0.075
     - held
     - +0.192

``g130_try1`` and ``g130_try2`` ran from the working tree before commit 35c4cd3, with a scratch
settings file that left the fitted layer values out (``set wire_rc_files {}``), and ``g130_try3``
and ``g130_try4`` ran from commits 35c4cd3 and d8f9b2f. Sign-off's figures are its slack check at 7.692 ns (``--only slack,electrical,frozen``), and the fill
coupling figure is ``make g130-fill-coupling`` on the same layout. ``make g130-fill`` from commit
d8f9b2f rebuilt ``g130_try4`` byte for byte (DEF, netlist and filled GDS). Release 2.0 is that
layout with its spare clusters planned again (below): the routed layout before the spare stage is
the same, and sign-off read +0.383 ns setup and +0.074 ns hold on it (run ``g130_record``).

.. figure:: grade_130.png

   Release 2.0's routed layout, drawn by ``make g130-picture`` from ``build/g130/final/6_final.def``
   of commit f2ddcd5. Dwell banks lie along the south edge and map banks along the north, as in
   release 1.0.

The first layout placed its pins with the pin placer, as release 1.0 did, and sign-off's frozen
check found 271 pins moved against release 1.3::

   fail pins: 271 changes: ahb_haddr[0] (was Metal3 0.0 495.92 0.72 496.12, is Metal3 0.0 498.44 ...
   fail pin_order: 237 changes: ahb_haddr[0] (was left edge after ahb_hrdata[5], is left edge ...

The floorplan now copies every signal pin, shape for shape, from ``views_1v3/seaboard_gmp.lef``
when the settings name an abstract (``pin_abstract``), and stops on a port that the abstract lacks
or a pin that the netlist lacks.

Wire models
-----------

The layer values of ``layer_rc_130.tcl`` replace the platform's in every estimate that placement,
the clock tree and repair read. From ``g130_try2`` to ``g130_try3`` they moved:

.. list-table::
   :header-rows: 1

   * - Figure
     - Platform values (``g130_try2``)
     - Fitted values (``g130_try3``)
   * - Setup after the tree and repair, estimate
     - +0.285 ns
     - +0.352 ns
   * - Setup on global routes
     - +0.347 ns
     - +0.356 ns
   * - Setup after routing, flow's extraction with the kit's rules
     - +0.353 ns
     - +0.411 ns
   * - Setup and hold, sign-off
     - +0.304 / +0.050 ns
     - +0.367 / +0.080 ns
   * - proc_clk insertion, estimate, slow corner
     - 1.849 to 2.344 ns, mean 1.989 ns
     - 2.096 to 2.676 ns, mean 2.282 ns
   * - Tree buffers above and below the clock gates
     - 155 and 1,329
     - 91 and 1,747
   * - Hold buffers after the tree, on global routes, after routing
     - 953, 390, 553
     - 1,138, 406, 334

The fitted values put the estimated tree 0.29 ns later, which is closer to what routing gives, and
repair then met hold before routing on wires nearer the extracted ones, so the post-route stage added
219 fewer hold buffers. The gap between the flow's routed slack and sign-off's stayed near 0.05 ns
in both runs. The post-route stage of the grade extracts with the kit's rules and sign-off's via
resistances, where releases 1.0 to 1.3 used the platform's rules.

SRAM clocks
-----------

The clock stage keeps each macro's read clock pin on its own gate, where it arrives early, and puts
buffers on the clock leaves of the flops that capture its read data until each is clocked at least
0.30 ns after it at the slow corner (``sram_read_skew``). ``g130_try1`` to ``g130_try3`` delayed the
captures alone. On ``g130_try2`` the grade's clock check then found the map banks' write launches
only 0.05 to 0.12 ns after the read clock, so the path from ``read_data_q`` through the sum into
``p3_sum`` had lost the skew from its cycle, and the fill-coupling run left that layout +0.003 ns of
setup. From ``g130_try4`` on, the flops that launch into each map bank's write port move with its
captures, and ``B_CLK`` is balanced against them (74 late flops a map bank, 48 a dwell bank). The
clock stage inserted 183 buffers ahead of those flops and 16 ahead of ``B_CLK``. The targets and the
routed arrivals are in the specification's clocking section.

Path classes
------------

``scripts/path_classes.tcl`` on sign-off's database and parasitics of ``g130_try3`` (setup at the
slow corner, 7.692 ns) gave every class at least +0.367 ns. The classes that failed or had under
0.3 ns on release 1.3's layout:

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.3's layout (ns)
     - Grade, ``g130_try3`` (ns)
     - Levels on the grade
   * - map SRAM read
     - -0.135
     - +0.367
     - 0 + 0
   * - dwell SRAM read
     - -0.019
     - +0.411
     - 0 + 1
   * - map RMW registers
     - -0.078
     - +0.770
     - 24 + 0
   * - clutter lock
     - +0.063
     - +0.776
     - 35 + 0
   * - derotation
     - +0.086
     - +0.513
     - 24 + 4
   * - scatter coordinates
     - +0.099
     - +0.539
     - 33 + 0
   * - FFT
     - +0.100
     - +0.802
     - 32 + 0
   * - scatter swizzle
     - +0.169
     - +0.498
     - 31 + 1
   * - angle
     - +0.206
     - +0.615
     - 36 + 0
   * - monopulse
     - +0.287
     - +0.581
     - 33 + 1
   * - ports in
     - +0.309
     - +0.622
     - 10 + 1

Synthesis at 7.692 ns mapped the logic classes for the shorter period, with 37,863 cells against
37,050 for release 1.3, and each of them gained 0.3 to 0.8 ns against release 1.3's layout at the
same period. The RMW sum, which synthesis at 8.695 ns had left as a ripple of ``a21o`` cells, came
out with 24 levels.

Spare clusters
--------------

The spare stage is release 1.2's, with its plan, mix and check. Its first plan of the grade's layout,
on 10 um bins at the 170 um planning radius, took 83 clusters, 3.02% of the logic area, and
``make g130-spare-check`` failed it against the 3% bound. On 5 um bins at the same radius the greedy
cover takes 79 clusters (2.88%), and the check passes with a worst reach of 198.5 um. The final
plan is at 169 um, for the reason given under the sign-off of the final layout. The planner now
stops on a plan over 3%, as it does on the 10 um plan of this layout::

   FAIL the plan's spare area is 3.02% of the placed logic, over the 3% that the check allows

The project's checks on the final layout (``make g130-*``, commit f2ddcd5):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Spare clusters
     - 81 complete, 2.95% of the logic area, worst reach 198.1 um
   * - Floorplan and scan
     - 71 of 71, eight chains of 1,013 to 1,024 flops
   * - Clocks
     - 34 of 34, 4.8% of flops on ungated clocks
   * - Power at three loads, slow corner
     - 74.55 mW full, 28.87 mW partial (38.7%), idle cells 6.2% of full-load cells
   * - Shift power and drop
     - 26.79 mW at slow, drop 0.047% at both corners
   * - Fill coupling
     - setup +0.326 ns before fill, +0.169 ns with it; hold +0.083 ns and +0.082 ns
   * - Current density, fast corner, full load
     - 21.7% of the kit's DC limit at worst (Metal1 pin of a clock buffer), 0 signal or clock
       nets over it (release 1.3: 15.4%)

Release 1.3 drew 64.67 mW at full load at 115 MHz on the same bench at the slow corner, so the
grade's 74.55 mW is 15% more for 13% more cycles a second. The fill costs the grade 0.16 ns of
setup, against 0.08 ns in release 1.3, on the angle unit's ``cell_tag`` to ``an_angle`` path. The
check's own extraction without fill reads +0.326 ns, 0.06 ns below sign-off's +0.382 ns.

Sign-off of the final layout
----------------------------

The first whole run of the grade, ``g130_full`` on the layout of commit 62c6e95, found three
faults before it reached DRC, and was stopped::

   FAIL  parasitics   0 of 3 items passed
           fail slow_1p08V_125C: 1 of 49170 loaded nets have no or partial parasitics (unrouted or open?): spare_c32_lo_1
   ERROR coverage     1 of 2 items passed
           error run: run test=drain_busy_resets of seaboard_gmp_tb does not pass: BENCH FAIL test=drain_busy_resets
           at 190040.9 ns: unexpected drain beat 0 after tile 19, ...
   FAIL  clocks       14 of 16 items passed
           fail slew/func/typ_1p20V_25C: 188.23 ps (at most 150), u_map_bank0.read_data_q[31]$_DFFE_PP_/CLK; 384 of 8132 pins over

Its LVS, antenna, frozen, equivalence, RTL, routing, slack and power checks passed on that layout.

- Clock slew. The read-skew buffers were ``sg13g2_buf_1``, each driving a leaf of up to eight flops.
  They are now ``sg13g2_buf_4`` (``sram_skew_cell``), and the clock check passed (run
  ``g130_try5``): setup +0.382 ns, hold +0.076 ns. The tree needs 201 of them instead of 183.
- Tie net. The extraction left one spare tie net in two pieces, although LVS found it connected.
  Run ``g130_try5`` found the same fault on ``spare_c30_lo_1``, the tie net of the cluster at the same
  site (about 2,700 um east, 470 um north) in the next layout. The plan at 169 um places the
  clusters elsewhere, and the parasitics check passed on it (run ``g130_sp169``), with 81 clusters,
  2.95% of the logic area and a worst reach of 198.1 um. The spare stage itself does not check
  that a tie net's wires are joined, and this is listed as a weakness.
- Bench. Release 1.3's ``drain_busy_resets`` resets 35.0 and 36.6 us after a DRAIN_BUSY 0 read,
  times that bracket the start of the next drain only at 8.695 ns. The RTL offers that drain's first
  beat 4,148 cycles after the tile closes at either period, as the interface gives, which at
  7.692 ns is 31.95 us after the read, so the first reset came after the beat. The grade's patch set
  ``eco/grade_130/tb.patch``, applied to a copy of release 1.3's bench, scales the two times with
  the period (30.97 and 32.39 us at 7.692 ns). At 8.695 ns the run is unchanged. At 7.692 ns the
  other 18 runs passed on the bench as it stands.

The whole run was started again on the final layout (``g130_full``, second start, commit f2ddcd5,
``--record`` and the kit's extra DRC rules, ``-j 4``). Beside the release run's three sign-off runs
it took the machine to 3 GB of free memory, and it was stopped after 53 minutes so that the release
run could go on. By then these checks had passed::

   PASS  lock         3 of 3 items passed, 7 s
   PASS  rebuilt      8 of 8 items passed, 7 s
   PASS  frozen       4 of 4 items passed, 392 s
   PASS  equiv        6 of 6 items passed, 402 s
   PASS  crossings    8 of 8 items passed, 859 s
   PASS  antenna      1 of 1 items passed, 1090 s
   PASS  electrical   19 of 19 items passed, 1894 s
   PASS  parasitics   3 of 3 items passed, 1896 s
   PASS  slack        36 of 36 items passed, 1899 s
   PASS  grid         7 of 7 items passed, 1930 s
   PASS  lvs          11 of 11 items passed, 3171 s

with design, size, structure, placement and corners too. DRC with the extra rules, IR, power,
gatesim, mutants, coverage, RTL, the goals and ``record`` were not reached, so the committed row of
``signoff.csv`` for the grade is still that of run ``g130_record`` on the layout of 62c6e95. Run
``g130_bench`` (``--only design,bench,coverage``) then ran every run of the design file and of the
extra bench at 7.692 ns with the grade's bench patch. All passed, ``drain_busy_resets`` among them,
and coverage was 99.8% of lines and 98.6% of branches.

What was not run
----------------

The class table was not repeated on ``g130_try4`` or the final layout. The kit's extra DRC rules
have not been run on the final layout, and no whole run of it has finished. The early sign-off runs and the slack checks of
``g130_try1`` to ``g130_try4`` judged only frozen pins, electrical rules and slack; the whole run of
the grade is ``g130_full`` (``release.rst``). No pipeline stage was added, so the dwell and drain
cycle counts are release 1.3's.
