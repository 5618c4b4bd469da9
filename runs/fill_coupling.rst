Metal fill coupling
===================

The layout's timing is extracted from the routed DEF, which has no fill. ``flow/fill.py`` adds the
fill to the GDS afterwards: square tiles of 1.2 to 4.8 um on Metal1 to Metal5, at least 0.5 um from
every shape on their own layer, and 9.5 um tiles on TopMetal1, 3.5 um from its shapes. The tiles
float. Nothing keeps them from lying directly above or below a signal wire on the next layer. This
record measures what their coupling takes from the worst setup and hold paths of release 1.2
(``build/spare``).

The figures are from run ``fill-1v2``, which is ``make spare-fill-coupling`` and ``make
spare-fill-coupling-bad`` with outputs in ``build/fillcoupling/spare`` (``extract.log``,
``timing.log``, ``paths.txt``). Release 1.1's figures come from ``make fill-coupling`` on
``build/eco`` with the same scripts. Its sign-off run ``eco_full`` gave setup +0.868 ns at the slow
corner and hold +0.072 ns at the fast one.

Bound per um of wire
--------------------

A bound from the fill's spacing alone came first. ``tests/fill/fill_bound.tcl`` builds test
structures and extracts them in the place-and-route tool with the flow's rules file
(``rcx_patterns.rules``). Each is a bare wire of minimum width, 100 um long, in its preferred
direction. Fill is put beside it on both sides 0.495 um away (the 0.5 um clearance less the 5 nm
grid step that the tiles are snapped to) and as full planes on the layers directly below and above.
Every fill shape is a net of its own, so its coupling to the wire is kept and then counted as
capacitance to ground, as timing counts it. The figures are in fF/um:

.. list-table::
   :header-rows: 1

   * - Layer
     - Bare wire
     - Fill beside
     - Plane below
     - Plane above
     - All round
     - Bound
   * - Metal1
     - 0.0858
     - +0.0550
     - none
     - +0.0296
     - +0.0694
     - 0.0846
   * - Metal2
     - 0.0817
     - +0.0710
     - +0.0361
     - +0.0301
     - +0.0962
     - 0.1372
   * - Metal3
     - 0.0782
     - +0.0732
     - +0.0193
     - +0.0356
     - +0.0996
     - 0.1281
   * - Metal4
     - 0.0756
     - +0.0764
     - +0.0188
     - +0.0357
     - +0.1024
     - 0.1309
   * - Metal5
     - 0.0745
     - +0.0776
     - +0.0188
     - +0.0239
     - +0.0899
     - 0.1202

The bound is the sum of the three single additions, which is above the all-round case on every
layer. It is a bound within the kit's extraction model for these reasons:

- The fill lines the whole wire at the least spacing on both sides and covers it above and below.
  Real fill is tiles at about 38% density, only where a layer is free.
- The wire is bare. Neighbours of its own shield it from the fill or keep the fill further away.
- The additions are summed, so the shielding of one fill shape by another is not counted.
- The fill is held at ground. A floating tile loads the wire by its coupling in series with its own
  capacitance to everything else, which is less.
- Every signal and clock wire of the layout is of minimum width (the clock rule widens spacing
  only), and Metal5 gets TopMetal1 fill above.

The structures were also extracted once, outside the make targets, with the open extractor that sign-off uses. The
single additions agreed within 2.4%, and their sum came out up to 1.5% higher than the bound above.

``tests/fill/fill_timing.tcl`` loads each net of the 50 worst setup paths (slow corner) and the 50
worst hold paths (fast corner) with its routed length on each layer times the bound. Only the side
that loses slack is loaded: data and launch clock for setup, capture clock for hold. On release 1.2
the worst hold path, ``scan_in[2]`` into ``u_cdc.u_reset_sync_hreset.stage1``, then gets 1.10 pF on
8.8 mm of capture clock wire and falls to -0.128 ns. The bounded setup figure, -0.551 ns, comes from
the map bank 1 paths out of ``read_data_q[0]``, whose 39 nets get 0.26 pF. These paths are new among
the 50 worst on release 1.2 (slack 0.98 to 1.02 ns before fill), and on release 1.1 the bound was
-0.393 ns on the map bank 3 accumulator paths. The bound therefore cannot show that the fill is
harmless.

Extraction with the fill
------------------------

``tests/fill/fill_shapes.py`` lists the fill tiles of ``6_final_filled.gds`` (the filler datatype of
the top cell). ``tests/fill/fill_extract.tcl`` reads the layout from its DEF and the kit's LEFs,
extracts it with the flow's rules, adds the 631,514 metal tiles as one special net at ground and
extracts it again. From ``extract.log``:

.. code-block:: text

   fill: the extraction without fill gives the capacitance of the layout's SPEF within 0.001 fF a net
   fill: Metal1 131198, Metal2 141644, Metal3 129750, Metal4 66090, Metal5 152085, TopMetal1 10747 tiles added
   fill: 48.4 pF added to 395.4 pF of the signal nets (12.2%), at most 108.3 fF on u_map_bank3.clipped

Release 1.1 gained 48.5 pF on 392.2 pF (12.4%) from 638,094 tiles. Holding the tiles at ground makes
this an upper limit of their load.

The script read the flow's ``6_final.odb`` at first. A database written by the flow keeps the layer
resistances that the flow sets for its own estimates (the platform's ``setRC.tcl`` values), and the
extraction then takes those instead of the kit's. From release 1.2's database the worst hold at the
fast corner before fill read +0.094 ns. From the DEF and the LEFs it reads +0.072 ns, which equals
sign-off's +0.072 ns for release 1.1. Release 1.1's figures are the same either way.

The timing reads the layout with sign-off's constraints and 5% derates, as
``scripts/worst_paths.tcl`` does, in the place-and-route tool's timer. Sign-off writes its slow and
fast parasitics with capacitance units of 1.12 and 0.88 pF (the ``C_UNIT`` lines of run
``eco_full``), and the timing applies the same factors to both extractions. Only the functional mode
was timed.

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - Before fill
     - With fill
     - Bound, 50 worst paths
     - Release 1.1, before and with fill
     - Sign-off ``eco_full``, release 1.1
   * - Setup, slow
     - +0.8149
     - +0.7301
     - -0.5506
     - +0.8332, +0.7432
     - +0.868
   * - Hold, fast
     - +0.0721
     - +0.0698
     - -0.1277
     - +0.0721, +0.0698
     - +0.072

From ``timing.log``:

.. code-block:: text

   fill: setup worst before u_map_bank3.p2_from_p3$_DFFE_PP_/Q -> u_map_bank3.p3_sum[27]$_SDFFE_PP0P_/D
   fill: setup worst with fill u_map_bank3.p2_from_p3$_DFFE_PP_/Q -> u_map_bank3.p3_sum[27]$_SDFFE_PP0P_/D
   PASS setup: +0.7301 ns with the fill, floor +0.0000 ns
   fill: hold worst before scan_in[2] -> u_cdc.u_reset_sync_hreset.stage1$_DFF_PN0_/SCD
   fill: hold worst with fill u_clutter_lock.step_slot0[16]$_DFFE_PP0P_/Q -> u_config_sets.live_set2[16]$_DFFE_PP0P_/SCD
   PASS hold: +0.0698 ns with the fill, floor +0.0000 ns
   2 passed, 0 failed

The worst setup path loses 0.085 ns to the fill. The largest loss among the 50 worst is 0.225 ns, on
the clutter lock paths into ``nco_word``, which were the worst with fill on release 1.1. Before fill
the map bank 3 path is 18 ps worse on release 1.2 than on release 1.1. The spare-cell stage rerouted
one of its nets (``_08617_``), and it and another net of the path gain 1.4 fF between them before
fill. We have not checked whether that accounts for the whole 18 ps. The worst hold path with fill
loses 0.035 ns, although its data path hardly changes. Its launch and capture branches part on
``clknet_1_0__f_proc_clk``, a clock net that the fill loads with 86 fF on 2.8 mm of Metal4 and
Metal5, and the capture branch gains more delay than the launch branch. Of the 50 worst hold paths,
34 gain slack instead, among them the AHB port paths and the short FFT paths, because their data
slows too.

On release 1.1, taking each path's loss here off its sign-off slack gave setup +0.771 ns and hold
+0.069 ns as an estimate of sign-off with fill. That is a hand calculation from the two runs' tables,
not a sign-off run.

The check
---------

``make spare-fill-coupling`` passes when both worst slacks with fill are at least 0 ns
(``FILL_SETUP_FLOOR`` and ``FILL_HOLD_FLOOR``). ``make spare-fill-coupling-bad`` gives the timing the
extraction with fill with its capacitance unit made ten times as large, and passes only if the check
then fails on slack:

.. code-block:: text

   FAIL setup: -57.2995 ns with the fill, floor +0.0000 ns
   FAIL hold: -0.9587 ns with the fill, floor +0.0000 ns
   0 passed, 2 failed

Release 1.3
-----------

Run ``fill-1v3`` is ``make eco13-fill-coupling`` with the scripts of commit ba896fa on release 1.3's
layout (``build/eco13``), whose 134 rerouted nets carry new fill beside them. Outputs are in
``build/fillcoupling/eco13``:

.. code-block:: text

   fill: 49.0 pF added to 397.9 pF of the signal nets (12.3%), at most 107.0 fF on u_cdc.event_toggle[1]
   fill: setup at slow (factor 1.12), worst +0.8149 ns before fill, +0.7316 ns with it, -0.5506 ns with the bound on the 50 worst paths
   PASS setup: +0.7316 ns with the fill, floor +0.0000 ns
   fill: hold at fast (factor 0.88), worst +0.0713 ns before fill, +0.0696 ns with it, -0.0694 ns with the bound on the 50 worst paths
   PASS hold: +0.0696 ns with the fill, floor +0.0000 ns

The worst setup and hold paths are release 1.2's, and the fill takes about the same from them.

Known weakness
--------------

The flow's own ``6_final.spef``, from which the timing views are written, comes from the same kind
of database and carries the platform's resistances. Its capacitance agrees with the extraction here
within 0.001 fF a net, but its wire resistance is the platform's estimate, not the kit's. The port
arcs of the timing views therefore rest on that estimate. We have not quantified the effect on them.

Not checked
-----------

- The shift mode and the typical corner were not timed.
- Release 1.2 has no sign-off timing in this record to compare with.
- Activ fill is not extracted, because the rules know no conductor below Metal1 but the substrate.
  It lies at least 1.2 um outside every cell.
- Crosstalk through the floating tiles is not analysed. The timing here, like sign-off's, counts
  coupling as capacitance to ground.
- The extraction is the place-and-route tool's, with the kit's rules, not sign-off's own. The
  comparison with the open extractor covered the test structures only.
