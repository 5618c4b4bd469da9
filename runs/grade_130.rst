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

The same script was run again on the final layout (run ``classes-final``), on the database and the
slow and fast SPEFs of the whole run ``g130_full`` (third start, below), with the Liberty files that
sign-off used there, at 7.692 ns: setup at the slow corner and hold at the fast one, each in about
a minute with 4 threads. The table sets each class beside release 1.3's layout at the same period
(``grade_130_start.rst``). No class fails, and 19,607 setup and 19,576 hold endpoints were timed.

.. list-table:: Path classes at 7.692 ns: release 1.3's layout and the grade's final layout (ns)
   :header-rows: 1
   :widths: 22 10 10 12 10 10 10

   * - Class
     - Setup, release 1.3
     - Setup, final
     - Levels, final (logic + buffers)
     - Endpoints, final
     - Hold, release 1.3
     - Hold, final
   * - map SRAM read
     - -0.135
     - +0.383
     - 0 + 0
     - 255
     - +0.114
     - +0.119
   * - dwell SRAM read
     - -0.019
     - +0.427
     - 0 + 1
     - 384
     - +0.134
     - +0.112
   * - read capture clock gates
     - +4.378
     - +4.777
     - 0 + 1
     - 40
     - +0.318
     - +0.275
   * - SRAM clock gates
     - +2.216
     - +2.624
     - 3 + 4
     - 12
     - +0.191
     - +0.131
   * - map RMW registers
     - -0.078
     - +0.744
     - 28 + 0
     - 1,668
     - +0.112
     - +0.107
   * - map SRAM read port
     - +2.083
     - +2.230
     - 5 + 3
     - 40
     - +0.177
     - +0.168
   * - map SRAM write port
     - +5.248
     - +4.903
     - 2 + 5
     - 168
     - +0.154
     - +0.202
   * - dwell SRAM ports
     - +4.845
     - +5.080
     - 0 + 2
     - 240
     - +0.186
     - +0.190
   * - FFT
     - +0.100
     - +0.803
     - 32 + 0
     - 1,336
     - +0.093
     - +0.119
   * - divider
     - +0.409
     - +0.770
     - 31 + 0
     - 1,741
     - +0.114
     - +0.103
   * - angle
     - +0.206
     - +0.456
     - 37 + 1
     - 189
     - +0.114
     - +0.126
   * - scatter swizzle
     - +0.169
     - +0.535
     - 31 + 1
     - 814
     - +0.106
     - +0.107
   * - scatter coordinates
     - +0.099
     - +0.448
     - 28 + 1
     - 1,217
     - +0.109
     - +0.109
   * - derotation
     - +0.086
     - +0.461
     - 24 + 4
     - 489
     - +0.113
     - +0.108
   * - monopulse
     - +0.287
     - +0.557
     - 33 + 1
     - 529
     - +0.110
     - +0.121
   * - clutter lock
     - +0.063
     - +0.767
     - 35 + 0
     - 811
     - +0.126
     - +0.125
   * - dwell buffer logic
     - +0.955
     - +2.055
     - 8 + 7
     - 2,478
     - +0.102
     - +0.091
   * - tile drain
     - +1.551
     - +1.643
     - 24 + 0
     - 1,063
     - +0.097
     - +0.126
   * - ports in
     - +0.309
     - +0.824
     - 8 + 1
     - 559
     - +0.071
     - +0.082
   * - ports out
     - +2.002
     - +2.031
     - 0 + 3
     - 174
     - +0.162
     - +0.136
   * - crossings and bounds
     - +1.730
     - +1.543
     - 0 + 1
     - 228
     - none
     - none
   * - resets
     - +3.581
     - +3.740
     - 1 + 16
     - 1,677
     - +0.153
     - +0.089
   * - other
     - +0.568
     - +1.030
     - 31 + 1
     - 3,692
     - +0.103
     - +0.101

The worst setup path is still the map read, now in bank 2 (``A_DOUT[28]`` to ``read_data_q[28]``,
+0.383 ns, the slack that sign-off reports for the design). Against release 1.3's worst read it
gains 0.518 ns: the capture's clock arrives 0.135 ns after the macro's under the 5% derates where it
came 0.191 ns before it, the capture flop sits at the pin with no cell between (0.187 ns of buffers
before), and the setup check is 0.033 ns smaller. The logic classes keep 0.45 to 0.80 ns, and the
tile drain's worst path now runs through 24 logic levels from ``tile_count[0]`` to
``slot_ready[1]``, with +1.643 ns. Hold is at least +0.082 ns in the functional mode, on
``ahb_hwdata[29]`` into ``u_regs.origin_y[13]``. Sign-off's +0.076 ns (run ``release-2.0``) is a
shift-mode path (``scan_in[2]`` into ``u_regs.dwell_count[6]``), which this script, reading the
functional constraints alone, does not time. The crossings and bounds class has no hold check, as
the constraints cut hold between the two clocks.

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

with design, size, structure, placement and corners too. Run ``g130_bench`` (``--only
design,bench,coverage``) then ran every run of the design file and of the extra bench at 7.692 ns
with the grade's bench patch. All passed, ``drain_busy_resets`` among them, and coverage was 99.8%
of lines and 98.6% of branches.

The third start, in the next session, ran beside the release run ``release-2.0b`` and was stopped
by a memory guard (a loop that stops the whole run when the machine has under 1.5 GB available)
after 54 minutes, with every check up to ``sdc`` passed and DRC under way. The fourth start
(``g130_full``, commit a583dda, the layout of f2ddcd5 byte for byte, ``--record`` and the kit's
extra DRC rules, ``-j 4``) began once two of that run's five sign-off runs were left, and passed in
108 minutes::

   PASS  rebuilt      8 of 8 items passed, 4 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  frozen       4 of 4 items passed, 540 s
   PASS  parasitics   3 of 3 items passed, 890 s
   PASS  slack        36 of 36 items passed, 893 s
   PASS  rtl          7 of 7 items passed, 1571 s
           note: not a full proof: 486 of 26943 compare points rest on 20000 random cycles ...
   PASS  clocks       16 of 16 items passed, 1627 s
   PASS  lvs          11 of 11 items passed, 1673 s
   PASS  bench        16 of 16 items passed, 1897 s
   PASS  power        4 of 4 items passed, 2088 s
   PASS  coverage     3 of 3 items passed, 3762 s
   PASS  ir           2 of 2 items passed, 5328 s
   PASS  gatesim      24 of 24 items passed, 5999 s
   PASS  mutants      2 of 2 items passed, 6374 s
   PASS  drc          3 of 3 items passed, 6468 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=81.635 period_ns=7.692 setup_slack_ns=0.38283 hold_slack_ns=0.075904 ...
   SIGNOFF PASS seaboard_gmp_130: 31 passed; not applicable: levels, faults, record

with design, size, structure, crossings, equiv, antenna, grid, placement, electrical, corners,
routing, constrained, exceptions, sdc and macros passed too. DRC ran the kit's 590 main rules and
its 272 extra rules, 862 in all, with no marker; the density deck is not part of the block's
sign-off, as for the other releases. With the extra bench, the mutant draw caught 29 of 30 and 19
of 20 (96.7% and 90.0% by the design file's runs alone). The two survivors are release 1.3's,
``drain_last`` never reset and ``upd_valid[2]`` stuck at 1 into ``read_issue``, both explained in the
testbench's notes, and the third survivor of the release run, the inverted ``data_index ==
REG_COMMAND`` in ``command_phase``, is caught by the extra bench's COMMIT sweep
(``eco_saturation.rst``). The run wrote the grade's 16 figures to ``runs/signoff.csv`` in place of
those of ``g130_record``: setup +0.383 ns, hold +0.076 ns, 81.635 mW and 970,715 um2 of cells, the
figures of the release run on the same files.

What was not run
----------------

The class table was not repeated on ``g130_try4``; it was on the final layout (run
``classes-final``, above). The early sign-off runs and the slack checks of ``g130_try1`` to
``g130_try4`` judged only frozen pins, electrical rules and slack; the whole run of the grade is
``g130_full``, fourth start. No pipeline stage was added, so the dwell and drain cycle counts are
release 1.3's.
