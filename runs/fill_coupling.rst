Metal fill coupling on release 1.1
==================================

The layout's timing is extracted from the routed DEF, which has no fill. ``flow/fill.py`` adds the
fill to the GDS afterwards: square tiles of 1.2 to 4.8 um on Metal1 to Metal5, at least 0.5 um from
every shape on their own layer, and 9.5 um tiles on TopMetal1, 3.5 um from its shapes. The tiles
float. Nothing keeps them from lying directly above or below a signal wire on the next layer. This
record measures what their coupling takes from the worst setup and hold paths of release 1.1
(``build/eco``), whose sign-off run ``eco_full`` gave setup +0.868 ns at the slow corner and hold
+0.072 ns at the fast one.

We first tried a bound from the fill's spacing alone. It is far too loose to show anything, so the
answer comes from an extraction of the whole layout with its fill in. Both are in ``make
fill-coupling``, which runs in 28 s with four threads and leaves its tables in
``build/fillcoupling/eco``.

Bound per um of wire
--------------------

``tests/fill/fill_bound.tcl`` builds test structures and extracts them in the place-and-route tool
with the flow's rules file (``rcx_patterns.rules``). Each is a bare wire of minimum width, 100 um
long, in its preferred direction. Fill is put beside it on both sides 0.495 um away (the 0.5 um
clearance less the 5 nm grid step that the tiles are snapped to) and as full planes on the layers
directly below and above. Every fill shape is a net of its own, so its coupling to the wire is kept
and then counted as capacitance to ground, as timing counts it. The figures are in fF/um:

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
layer. It is a bound, within the kit's extraction model, because of these assumptions:

- The fill lines the whole wire at the least spacing on both sides and covers it above and below.
  Real fill is tiles at about 38% density, only where a layer is free.
- The wire is bare. Neighbours of its own shield it from the fill or keep the fill further away.
- The additions are summed, so the shielding of one fill shape by another is not counted.
- The fill is held at ground. A floating tile loads the wire by its coupling in series with its own
  capacitance to everything else, which is less.
- Every signal and clock wire of the layout is of minimum width (the clock rule widens spacing
  only), and Metal5 gets TopMetal1 fill above.

The structures were also extracted once by hand with the open extractor that sign-off uses, with the
fill drawn as special nets, since that extractor stopped on the rectangles of the test DEF. The
single additions agreed within 2.4%, and their sum came out up to 1.5% higher than the bound above.
Activ fill is not in the bound, because the rules know no conductor below Metal1 but the substrate.
It lies at least 1.2 um outside every cell.

``tests/fill/fill_timing.tcl`` loads each net of the 50 worst setup paths (slow corner) and the 50
worst hold paths (fast corner) with its routed length on each layer times the bound. The net's own
nodes get the extra capacitance in proportion to what they already have. Only the side that loses
slack is loaded: data and launch clock for setup, capture clock for hold. Nets on both sides, the
common part of the tree, keep their extraction. The worst hold path, ``scan_in[2]`` into
``u_cdc.u_reset_sync_hreset.stage1``, then gets 1.10 pF on 8.8 mm of capture clock wire and falls to
-0.128 ns. The bounded setup figure, -0.393 ns, comes from the map bank 3 accumulator paths, whose
42 nets get 0.17 pF. The bound therefore cannot show that the fill is harmless.

Extraction with the fill
------------------------

``tests/fill/fill_shapes.py`` lists the fill tiles of ``6_final_filled.gds`` (the filler datatype of
the top cell). ``tests/fill/fill_extract.tcl`` reads ``6_final.odb``, extracts it with the flow's
rules, adds the 638,094 metal tiles as one special net at ground and extracts it again:

.. code-block:: text

   fill: the extraction without fill gives the capacitance of the layout's SPEF within 0.088 fF a net
   fill: Metal1 138023, Metal2 141271, Metal3 129816, Metal4 66152, Metal5 152085, TopMetal1 10747 tiles added
   fill: 48.5 pF added to 392.2 pF of the signal nets (12.4%), at most 108.7 fF on u_map_bank3.clipped

Holding the tiles at ground makes this an upper limit of their load, for the reason above. The two
extractions take resistance from the rules and the technology, as sign-off's extraction does. The
layout's own SPEF, written by the ECO stage, has the wire and via resistance of the platform's
``setRC.tcl`` instead. With that SPEF the same timing gave +0.836 ns and +0.094 ns before fill,
against sign-off's +0.868 ns and +0.072 ns, so the timing starts from the fresh extraction.

The timing reads the layout with sign-off's constraints and 5% derates, as
``scripts/worst_paths.tcl`` does, in the place-and-route tool's timer. Sign-off writes its slow and
fast parasitics with capacitance units of 1.12 and 0.88 pF (the ``C_UNIT`` lines of run
``eco_full``), and the timing applies the same factors to both extractions. Only the functional mode
was timed.

.. list-table::
   :header-rows: 1

   * - Run ``fill-eco``
     - Before fill
     - With fill
     - Bound, 50 worst paths
     - Sign-off ``eco_full``
   * - Setup, slow (ns)
     - +0.833
     - +0.743
     - -0.393
     - +0.868
   * - Hold, fast (ns)
     - +0.072
     - +0.070
     - -0.128
     - +0.072

.. code-block:: text

   fill: setup worst before u_map_bank3.p2_from_p3$_DFFE_PP_/Q -> u_map_bank3.p3_sum[27]$_SDFFE_PP0P_/D
   fill: setup worst with fill u_clutter_lock.product[9]$_DFFE_PP_/Q -> u_clutter_lock.nco_word[17]$_DFFE_PP0P_/D
   PASS setup: +0.7432 ns with the fill, floor +0.0000 ns
   fill: hold worst before scan_in[2] -> u_cdc.u_reset_sync_hreset.stage1$_DFF_PN0_/SCD
   fill: hold worst with fill u_clutter_lock.step_slot0[16]$_DFFE_PP0P_/Q -> u_config_sets.live_set2[16]$_DFFE_PP0P_/SCD
   PASS hold: +0.0698 ns with the fill, floor +0.0000 ns

The worst setup path with fill, in the clutter lock, loses 0.206 ns and the largest loss among the
50 worst is 0.284 ns. The worst hold path with fill loses 0.035 ns, although its data path hardly
changes. Its launch and capture branches part on ``clknet_1_0__f_proc_clk``, a clock net that gains
86 fF on 2.8 mm of Metal4 and Metal5, and the capture branch gains more delay than the launch
branch. Many of the worst hold paths before fill gain slack instead, among them the AHB port paths
and the short FFT paths, because their data slows too.

Before fill, the hold figures here match sign-off within about 1 ps on the paths compared (0.1044 ns
against 0.1034 ns on ``live_set2[16]``). Setup does not match as well: the SRAM read paths agree
within 9 ps, but the two long data paths compared come out 0.11 ns slower here than in sign-off,
where the map bank 3 path has +0.943 ns. Taking each path's loss here off its sign-off slack, over
the 73 setup and 89 hold paths that both lists share, gives an estimate of sign-off with fill: setup
+0.771 ns on ``u_map_bank1.read_data_q[3]`` and hold +0.069 ns on ``u_config_sets.live_set2[16]``.
This is a hand calculation from the two runs' tables, not a sign-off run.

The check
---------

``make fill-coupling`` passes when both worst slacks with fill are at least 0 ns
(``FILL_SETUP_FLOOR`` and ``FILL_HOLD_FLOOR``). ``make fill-coupling-bad`` gives the timing the
extraction with fill with its capacitance unit made ten times as large, and passes only if the check
then fails on slack:

.. code-block:: text

   the check failed as expected:
   FAIL setup: -57.2500 ns with the fill, floor +0.0000 ns
   FAIL hold: -0.9565 ns with the fill, floor +0.0000 ns
   0 passed, 2 failed

``FILL_LAYOUT`` names the layout folder. A trial on release 1.2's folder ``build/spare``, while that
layout was still being made, gave setup +0.818 ns before fill and +0.733 ns with it, and hold +0.094
ns and +0.100 ns. Those figures are not a record of release 1.2.

Not checked
-----------

- The shift mode and the typical corner were not timed.
- Activ fill is not extracted (see above).
- Crosstalk through the floating tiles is not analysed. The timing here, like sign-off's, counts
  coupling as capacitance to ground.
- The extraction is the place-and-route tool's, with the kit's rules, not sign-off's own; the
  comparison with the open extractor covered the test structures only.
