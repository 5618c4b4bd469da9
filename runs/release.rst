Releases
========

Release 1.0
-----------

Release 1.0 is commit 10b8c17. ``make signoff`` ran in a clean clone of that
commit, with an empty build folder and an empty ``HOME``. It rebuilt the layout from the RTL through
the filled GDS, wrote and checked the views, ran ``signoff run signoff/seaboard_gmp.toml --release
-j 8`` and the project's own checks. The whole run took 28 minutes, 18 of them in the sign-off
command, and every step passed.

.. code-block:: text

   == fill passed, 240 s
   == views passed, 20 s
   == signoff-run passed, 1065 s
   == worst-paths passed, 142 s
   == equivalence-final passed, 22 s
   == signoff-fourstate-netlist passed, 1 s
   == signoff-scan-sim passed, 4 s
   == signoff-check-floorplan passed, 10 s
   == check-clocks passed, 35 s
   == power-loads passed, 84 s
   == feed-points-bad passed, 0 s
   == worst-paths-bad passed, 16 s
   == fill-bad passed, 47 s
   == fourstate passed, 1 s
   14 passed, 0 failed

The sign-off command's report, in part:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  bench        15 of 15 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 136 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  rtl          7 of 7 items passed, 814 s
   PASS  lvs          11 of 11 items passed, 841 s
   PASS  drc          3 of 3 items passed, 912 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
           note: density was not checked
   PASS  ir           2 of 2 items passed, 1009 s
   PASS  mutants      2 of 2 items passed, 1058 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS seaboard_gmp: 30 passed; not applicable: lock, frozen, levels, faults

The ``lock`` check is not applicable in a clone outside the project's workspace, and ``record``
found all 18 figures equal to ``runs/signoff.csv``. The kit's extra DRC rules are left out of a
release run at this size, so the whole run ``closure3`` judged the same layout with them
(``signoff.rst``).

The clone built the same layout as the working build of runs ``closure2`` and ``closure3``, byte
for byte: the same SHA-256 for ``6_final.def``, ``6_final.v``, ``6_final.spef`` and
``6_final_filled.gds``.

The kit's density deck
~~~~~~~~~~~~~~~~~~~~~~

The first release run, of commit 1709f6a, failed ``drc`` on the density rule TM2.c alone and was
not signed off. That rule asks for 25% of TopMetal2 over the die, and the block draws nothing on
TopMetal2, which the specification leaves to the chip. The kit's density rules are global rules
over a filled chip, so commit 10b8c17 takes the density deck out of the block's sign-off
configuration, and the chip's sign-off runs it. The layout did not change. The block keeps its own
fill on Activ, Metal1 to Metal5 and TopMetal1, which the main and extra DRC rules judge, and
``flow/fill.py`` still fails on any TopMetal2 shape. Run ``closure2`` was the last to run the
density deck on this fill: every rule passed but TM2.c (0% TopMetal2 against 25%). The integration
notes give the density of each layer.

Built views of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The text views are kept in ``views/``, and ``rebuilt`` passed on them. The other views are built
only, under ``build/flow/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``seaboard_gmp.gds`` (filled)
     - ``1709f313ae8fe3dfced589d06e40c17230a7b2d923973e2e0c61c7130cb2e203``
   * - ``seaboard_gmp.v``
     - ``0c051a57696cf8bb361267e0eadf9cfc34b8690504d798fd7eafcce42ff42a6b``
   * - ``seaboard_gmp.spef``
     - ``35f721349856244593d278138c6bf012c6c52aeed507b08e9ec20ce25d5ac15a``

Run ``views-rcx`` wrote the timing models, delivered SDCs and parasitics of release 1.0 again from
the kit's extraction, since the arcs written from the flow's own SPEF were up to 258 ps off, and the
single SPEF above is now one file a corner, with the digests in ``views.rst``.

Release 1.1
-----------

Release 1.1 is commit 7162dcb. ``make signoff`` ran in a clean clone of that
commit, with an empty build folder and an empty ``HOME``. It rebuilt release 1.0 and signed it off
as above, then applied the patches to a copy of the sources, synthesized it, patched the change
into release 1.0's routed database, streamed and filled the GDS, wrote and checked the views of
release 1.1, and ran the sign-off command with ``--release`` on its configuration and the project's
own checks on its layout. The whole run took 55 minutes, and all 25 steps passed.

.. code-block:: text

   == fill passed, 174 s
   == views passed, 20 s
   == signoff-run passed, 1018 s
   == worst-paths passed, 134 s
   == equivalence-final passed, 21 s
   == signoff-fourstate-netlist passed, 1 s
   == signoff-scan-sim passed, 4 s
   == signoff-check-floorplan passed, 10 s
   == check-clocks passed, 38 s
   == power-loads passed, 77 s
   == feed-points-bad passed, 0 s
   == worst-paths-bad passed, 20 s
   == fill-bad passed, 55 s
   == fourstate passed, 1 s
   == eco-fill passed, 190 s
   == eco-views passed, 24 s
   == signoff-run-eco passed, 1216 s
   == eco-bench-extra passed, 72 s
   == eco-equivalence passed, 85 s
   == eco-fourstate passed, 1 s
   == eco-fourstate-netlist passed, 3 s
   == eco-scan-sim passed, 5 s
   == eco-check-floorplan passed, 12 s
   == eco-check-clocks passed, 44 s
   == eco-power-loads passed, 79 s
   25 passed, 0 failed

The sign-off command's report for release 1.1, in part:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 244 s
   PASS  frozen       7 of 7 items passed, 272 s
           note: placement: frozen.except allows 4 changes
           note: clock_tree: frozen.except allows 9 changes
   PASS  equiv        6 of 6 items passed, 351 s
   PASS  lvs          11 of 11 items passed, 921 s
   PASS  drc          3 of 3 items passed, 1126 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  ir           2 of 2 items passed, 1134 s
   PASS  mutants      2 of 2 items passed, 1207 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS seaboard_gmp_eco: 31 passed; not applicable: lock, levels, faults

A release run leaves out the kit's extra DRC rules at this size and the extra bench entry.
``eco-bench-extra`` ran the three runs of that entry under the coverage check, and they passed. Run
``eco_full`` judged the same layout with the extra DRC rules and gave SIGNOFF PASS
(``eco_saturation.rst``). Release 1.0 in the same clone gave the same files as its own release run.
The ECO's files equal those of the working build that ``eco_full`` judged, byte for byte.

The first release run of release 1.1, of commit 2ff45b5, passed 24 of 25 steps. The sign-off
command failed only ``record``, since the partial run that had written release 1.1's figures to
``runs/signoff.csv`` left out ``die_aspect``. Run ``eco_full`` wrote it, and commit 7162dcb holds it.

Built views of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The text views are kept in ``views_1v1/``, and ``rebuilt`` passed on them. The other views are built
only, under ``build/eco/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``seaboard_gmp.gds`` (filled)
     - ``7e11cc264fcc912b577ce8d6b3fa497c4646ff308f5186ba7c650701f2fd747b``
   * - ``seaboard_gmp.v``
     - ``a907771141820dda4263b05df95000a3bcde8d4249e38748bca587429328075d``
   * - ``seaboard_gmp.spef``
     - ``1e4f5fa108232e04b8ecd30d4608e79f2965a58d6726173312856d21bed08d22``

Run ``views-rcx`` wrote the timing models, delivered SDCs and parasitics of release 1.1 again from
the kit's extraction, since the arcs written from the flow's own SPEF were up to 252 ps off, and the
single SPEF above is now one file a corner, with the digests in ``views.rst``.

Release 1.2
-----------

Release 1.2 is commit c0f4f4c. ``make signoff`` ran in a clean clone of that commit, with an empty
build folder and an empty ``HOME``. It rebuilt releases 1.0 and 1.1 and signed them off as above,
then added the spare clusters to release 1.1's routed database, streamed and filled the GDS, wrote
and checked the views of release 1.2, and ran the sign-off command with ``--release`` on its
configuration, the project's own checks and the hand-off analyses on its layout. The whole run took
87 minutes, and all 46 steps passed.

.. code-block:: text

   == fill passed, 203 s
   == views passed, 25 s
   == signoff-run passed, 893 s
   == worst-paths passed, 99 s
   == equivalence-final passed, 18 s
   == signoff-fourstate-netlist passed, 2 s
   == signoff-scan-sim passed, 3 s
   == signoff-check-floorplan passed, 9 s
   == check-clocks passed, 28 s
   == power-loads passed, 63 s
   == feed-points-bad passed, 0 s
   == worst-paths-bad passed, 16 s
   == fill-bad passed, 37 s
   == fourstate passed, 0 s
   == eco-fill passed, 145 s
   == eco-views passed, 21 s
   == signoff-run-eco passed, 1127 s
   == eco-bench-extra passed, 78 s
   == eco-checks passed, 20 s
   == eco-checks-bad passed, 2 s
   == eco-equivalence passed, 90 s
   == eco-fourstate passed, 1 s
   == eco-fourstate-netlist passed, 2 s
   == eco-scan-sim passed, 4 s
   == eco-check-floorplan passed, 10 s
   == eco-check-clocks passed, 36 s
   == eco-power-loads passed, 75 s
   == spare-fill passed, 194 s
   == spare-views passed, 31 s
   == signoff-run-spare passed, 1192 s
   == spare-check passed, 6 s
   == spare-check-bad passed, 7 s
   == spare-equivalence passed, 82 s
   == spare-fourstate-netlist passed, 2 s
   == spare-scan-sim passed, 3 s
   == spare-check-floorplan passed, 9 s
   == spare-check-clocks passed, 33 s
   == spare-power-loads passed, 85 s
   == spare-shift-power passed, 30 s
   == spare-shift-power-bad passed, 8 s
   == spare-fill-coupling passed, 21 s
   == spare-fill-coupling-bad passed, 11 s
   == spare-current-ir passed, 447 s
   == spare-current-density passed, 20 s
   == spare-current-wires passed, 9 s
   == spare-current-density-bad passed, 42 s
   46 passed, 0 failed

The sign-off command's report for release 1.2, in part:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 173 s
   PASS  slack        36 of 36 items passed, 196 s
   PASS  frozen       8 of 8 items passed, 276 s
           note: clock_tree: frozen.except allows 150 changes
           note: netlist: frozen.except allows 1650 changes
   PASS  lvs          11 of 11 items passed, 934 s
   PASS  ir           2 of 2 items passed, 1098 s
   PASS  drc          3 of 3 items passed, 1115 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1182 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS seaboard_gmp_spare: 31 passed; not applicable: lock, levels, faults

Run ``spare_full`` judged the same layout with the kit's extra DRC rules: every check passed but
``record``, which then had no row for release 1.2 (``spare_cells.rst``). The clone built release
1.2's DEF, netlist, SPEF and filled GDS byte for byte as the working build that ``spare_full``
judged.

Built views of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~

The text views are kept in ``views_1v2/``, and ``rebuilt`` passed on them. The other views are built
only, under ``build/spare/views/``:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``seaboard_gmp.gds`` (filled)
     - ``5d3a2ba04c14c9e685f7f40eb58df0846666305af74db4e9a346e58fabb71a9b``
   * - ``seaboard_gmp.v``
     - ``e61dac0e010e737571aa70cf00b9ca2a097fb70d670a69bf6b57f1b87d29bf02``
   * - ``seaboard_gmp.spef``
     - ``d894aba0d8e4e4c6cfa82e3b31ca50d8de673802822d7bb8df41ab09e2e2dfd0``

Run ``views-rcx`` wrote the timing models, delivered SDCs and parasitics of release 1.2 again from
the kit's extraction, since the arcs written from the flow's own SPEF were up to 252 ps off, and the
single SPEF above is now one file a corner, with the digests in ``views.rst``.

Release 1.3
-----------

Release 1.3 is commit 0be3c5f. Its layout stage is that of commit 8c26dd1; the two commits after it
add the hand-off analyses on release 1.3's layout to ``make signoff`` and the records.
``make signoff SIGNOFF_SIDE_CORES=3`` ran in a clean clone of 0be3c5f, with an empty build folder
and an empty ``HOME`` (run ``release-1.3c``). It built the layouts of the four releases one after
the other, wrote and checked their views, ran the four sign-off runs side by side with
``--release``, three cores each, and then the project's own checks. It took 144 minutes, exit
status 0:

.. code-block:: text

   == fill passed, 336 s
   == views passed, 30 s
   == eco-fill passed, 270 s
   == eco-src passed, 0 s
   == eco-views passed, 35 s
   == spare-fill passed, 210 s
   == spare-views passed, 33 s
   == eco13-fill passed, 231 s
   == eco13-src passed, 0 s
   == eco13-views passed, 29 s
   == signoff-runs passed, 3486 s
   == worst-paths passed, 191 s
   == equivalence-final passed, 35 s
   == signoff-fourstate-netlist passed, 5 s
   == signoff-scan-sim passed, 8 s
   == signoff-check-floorplan passed, 20 s
   == check-clocks passed, 56 s
   == power-loads passed, 150 s
   == feed-points-bad passed, 1 s
   == worst-paths-bad passed, 33 s
   == fill-bad passed, 85 s
   == fourstate passed, 1 s
   == eco-bench-extra passed, 98 s
   == eco-checks passed, 22 s
   == eco-checks-bad passed, 2 s
   == eco-equivalence passed, 105 s
   == eco-fourstate passed, 2 s
   == eco-fourstate-netlist passed, 4 s
   == eco-scan-sim passed, 6 s
   == eco-check-floorplan passed, 19 s
   == eco-check-clocks passed, 51 s
   == eco-power-loads passed, 129 s
   == eco13-masks passed, 113 s
   == mask-diff-bad passed, 164 s
   == eco13-bench passed, 317 s
   == eco13-equivalence passed, 123 s
   == eco13-fourstate passed, 1 s
   == eco13-fourstate-netlist passed, 4 s
   == eco13-scan-sim passed, 7 s
   == eco13-check-floorplan passed, 21 s
   == eco13-check-clocks passed, 61 s
   == eco13-power-loads passed, 142 s
   == eco13-shift-power passed, 64 s
   == eco13-fill-coupling passed, 43 s
   == eco13-current-ir passed, 686 s
   == eco13-current-density passed, 41 s
   == eco13-current-wires passed, 13 s
   == spare-check passed, 9 s
   == spare-check-bad passed, 10 s
   == spare-equivalence passed, 107 s
   == spare-fourstate-netlist passed, 3 s
   == spare-scan-sim passed, 6 s
   == spare-check-floorplan passed, 17 s
   == spare-check-clocks passed, 45 s
   == spare-power-loads passed, 128 s
   == spare-shift-power passed, 52 s
   == spare-shift-power-bad passed, 14 s
   == spare-fill-coupling passed, 42 s
   == spare-fill-coupling-bad passed, 18 s
   == spare-current-ir passed, 577 s
   == spare-current-density passed, 39 s
   == spare-current-wires passed, 11 s
   == spare-current-density-bad passed, 68 s
   63 passed, 0 failed

The four sign-off runs took 58 minutes side by side, and each gave SIGNOFF PASS:

.. code-block:: text

   full: SIGNOFF PASS seaboard_gmp: 30 passed; not applicable: lock, frozen, levels, faults
   eco: SIGNOFF PASS seaboard_gmp_eco: 31 passed; not applicable: lock, levels, faults
   spare: SIGNOFF PASS seaboard_gmp_spare: 31 passed; not applicable: lock, levels, faults
   eco13: SIGNOFF PASS seaboard_gmp_eco13: 31 passed; not applicable: lock, levels, faults

The sign-off command's report for release 1.3, in part:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 401 s
   PASS  frozen       7 of 7 items passed, 406 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  slack        36 of 36 items passed, 461 s
   PASS  lvs          11 of 11 items passed, 2503 s
   PASS  ir           2 of 2 items passed, 2523 s
   PASS  drc          3 of 3 items passed, 2920 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 3476 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS seaboard_gmp_eco13: 31 passed; not applicable: lock, levels, faults

The four runs side by side left about 4.6 GB of the machine's 48 GB free at their peak (a log of
``free`` every 30 s). The clone built release 1.3's DEF, netlist, SPEF and filled GDS byte for
byte as the working build that ``eco13_record`` judged and as the clone of 8c26dd1 below, and the
whole run ``eco13_full2`` judged the same files with the kit's extra DRC rules
(``eco_drain_busy.rst``).

What failed on the way to this run:

- Run ``release-1.3`` (a clean clone of 8c26dd1) built all four layouts, byte for byte as above,
  and the session ended while its four sign-off runs were going, with 26 to 27 checks passed in
  each and none failed.
- Run ``release-1.3b`` (a clean clone of 0be3c5f) gave SIGNOFF PASS for releases 1.0 to 1.2, but
  the kernel's out-of-memory killer stopped release 1.3's run after 6 of its checks had passed,
  since the whole run ``eco13_full2`` was started in the same clone beside the four release runs:
  five sign-off runs of this size do not fit in 48 GB. ``make signoff`` failed on that step, and
  the clone was stopped during the project's own checks, all of which had passed so far.

Built views of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~

The text views are kept in ``views_1v3/``, and ``rebuilt`` passed on them in run ``release-1.3c``
and in ``eco13_full2``. The other views are built only, under ``build/eco13/views/``, and the clone
of run ``release-1.3c`` built them with these digests:

.. list-table::
   :header-rows: 1

   * - View
     - SHA-256
   * - ``seaboard_gmp.gds`` (filled)
     - ``23574207a39a466b1b3c00402798615131b29ebf307f49f15276abf01b2bc7b6``
   * - ``seaboard_gmp.v``
     - ``b06a29b34f871892043f8959abe359a158401959d2d5c86b5cbd574f2df680d2``
   * - ``seaboard_gmp.spef``
     - ``63cd6d355b1b01a7bde4c1de773ae4d6a66ca680fa42570897a0b3b97038e1e2``

Run ``views-rcx`` wrote the timing models, delivered SDCs and parasitics of release 1.3 again from
the kit's extraction, since the arcs written from the flow's own SPEF were up to 407 ps off, and the
single SPEF above is now one file a corner, with the digests in ``views.rst``.

Release 2.0
-----------

Release 2.0 is commit f2ddcd5, the 130 MHz grade of release 1.3 (``grade_130.rst``). The commits
after it add records only. ``make signoff SIGNOFF_SLOTS=3 SIGNOFF_SIDE_CORES=3`` ran in a clean
clone of f2ddcd5 that sat beside the locked limits, so that the lock check applies, with an empty
build folder and an empty ``HOME`` (run ``release-2.0``). Three slots instead of the four that 48 GB
allows left room for the grade's whole run beside it. The layouts of the five releases were built
one after the other:

.. code-block:: text

   == fill passed, 424 s
   == views passed, 99 s
   == eco-fill passed, 367 s
   == eco-src passed, 1 s
   == eco-views passed, 131 s
   == spare-fill passed, 335 s
   == spare-views passed, 120 s
   == eco13-fill passed, 344 s
   == eco13-src passed, 1 s
   == eco13-views passed, 109 s
   == g130-fill passed, 454 s
   == g130-design passed, 1 s
   == g130-views passed, 83 s

The DEF, netlist, SPEF, GDS and filled GDS of releases 1.0 to 1.3 are byte for byte those of run
``release-1.3c``, and the grade's DEF, netlist and filled GDS those of the working build that the
grade's records come from. The sign-off runs went in three slots, release 2.0's first:

.. code-block:: text

   g130: SIGNOFF PASS seaboard_gmp_130: 32 passed; not applicable: levels, faults
   full: SIGNOFF PASS seaboard_gmp: 31 passed; not applicable: frozen, levels, faults
   eco: SIGNOFF PASS seaboard_gmp_eco: 32 passed; not applicable: levels, faults
   spare: SIGNOFF PASS seaboard_gmp_spare: 32 passed; not applicable: levels, faults
   eco13: SIGNOFF PASS seaboard_gmp_eco13: 32 passed; not applicable: levels, faults

The lock check passed for releases 1.0 and 2.0, which include locked limits. Release 2.0's run:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 5 s
   PASS  rebuilt      8 of 8 items passed, 7 s
   PASS  drc          3 of 3 items passed, 2052 s
   PASS  lvs          11 of 11 items passed, 2253 s
   PASS  frozen       4 of 4 items passed, 2269 s
   PASS  slack        36 of 36 items passed, 2306 s
   PASS  clocks       16 of 16 items passed, 2634 s
   PASS  ir           2 of 2 items passed, 2674 s
   PASS  mutants      2 of 2 items passed, 3470 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=81.635 period_ns=7.692 setup_slack_ns=0.38283 hold_slack_ns=0.075904 ...
   SIGNOFF PASS seaboard_gmp_130: 32 passed; not applicable: levels, faults

Its DRC ran the kit's 590 main rules with no marker; the extra rules are left out at a release of
this size. The drop was 0.086% on VDD and 0.082% on VSS. Mutants caught were 29 of 30 and 18 of 20,
with the survivors of release 1.3 (``drain_last`` never reset, ``upd_valid[2]`` stuck at 1 into
``read_issue``), since the RTL and the draw are the same. The ``record`` check compared the run's
figures with the grade's row of ``signoff.csv``, which run ``g130_record`` wrote on the layout of
62c6e95: the final layout's slack, power and area lie within 2% of it.

The step of the sign-off runs passed in 112 minutes. The run then
went on to the project's own checks (``worst-paths`` first), and the session ended before they did,
so ``make signoff`` did not pass as a whole in ``release-2.0``.

The release run was made again in the next session (run ``release-2.0b``): ``make signoff
SIGNOFF_SLOTS=3 SIGNOFF_SIDE_CORES=4`` in a clean clone of a583dda, which has the files of f2ddcd5
and later records only, beside the locked limits, with an empty build folder and an empty
``HOME``. It passed every one of its 88 steps in 3 hours 50 minutes (13,804 s), exit status 0:

.. code-block:: text

   == signoff-runs passed, 5998 s
   ...
   == g130-worst-paths passed, 663 s
   == g130-worst-paths-bad passed, 32 s
   88 passed, 0 failed

The layouts of the five releases took 30 minutes, the five sign-off runs 100 minutes in three
slots (each gave SIGNOFF PASS with ``--release``, as in ``release-2.0``, with the lock check passing
for releases 1.0 and 2.0 and ``record`` 18 of 18 for both), and the project's checks 100 minutes.
The DEF, netlist and filled GDS of each of the five releases are byte for byte those of
``release-2.0``. The grade's whole run ``g130_full`` ran beside it (``grade_130.rst``); a memory
guard stopped its first start there at 1.3 GB available, and the second start waited until two
sign-off runs were left. Release 2.0's project checks in this run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``g130-spare-check``, ``g130-spare-check-bad``
     - 81 clusters, all complete, 2.95% of the logic area; the planted case fails
   * - ``g130-equivalence``
     - EQUIVALENT to release 1.3's patched RTL, with ``scan_en`` held at 0
   * - ``g130-fourstate``, ``g130-fourstate-netlist``
     - passed
   * - ``g130-scan-sim``, ``g130-scan-sim-bad``
     - 8 chains of 1,013 to 1,024 flops shift through; a chain cut at flop 500 fails
   * - ``g130-check-floorplan``
     - 71 of 71
   * - ``g130-check-clocks``, ``g130-check-clocks-bad``
     - 34 of 34, 4.8% of flops ungated; tight bounds fail all 34
   * - ``g130-power-loads``, ``g130-power-loads-bad``
     - slow corner: full load 74.55 mW, partial 38.7%, idle 6.2%; the planted case fails
   * - ``g130-shift-power``, ``g130-shift-power-bad``
     - 26.79 mW at slow; drop 0.047% at both corners; tight bounds fail
   * - ``g130-fill-coupling``, ``g130-fill-coupling-bad``
     - setup +0.169 ns, hold +0.082 ns with the fill; the planted bound fails
   * - ``g130-current-ir``, ``g130-current-density``, ``g130-current-wires``, ``g130-current-density-bad``
     - 21.65% of the kit's DC limit at worst (Metal1 pin of a clock buffer); the planted case fails
   * - ``g130-worst-paths``, ``g130-worst-paths-bad``
     - excerpt written; the placed netlist without parasitics is refused

The checks of releases 1.0 to 1.3 passed as in ``release-1.3c``, on the floorplan check and views of
this commit: equivalence, four-state, scan shift, floorplan and scan, clocks, power at three loads,
the extra bench, the internal checks and their planted fault, release 1.3's mask comparison with its
planted case, and release 1.2's and 1.3's spare, shift-power, fill and current-density checks.

The hand-off views of release 2.0 are in ``views_2v0/``, held by ``[[rebuilt]]``. The built-only
views of the clean clone have these digests:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``seaboard_gmp.gds`` (filled)
     - ``050e768e98ed447d642352055181706d5042eb5697ec464b831f08aa73223ecb``
   * - ``seaboard_gmp.v``
     - ``b4b6430f8aa74fd7826a2f7cb5b60ac4d0c96efe8b049ae80ef4594cd0dd8d0f``
   * - ``seaboard_gmp_slow_1p08V_125C.spef``
     - ``14e48c3c768d1d696d7f8e42b29823b239ed109041c336c47fc67bc9fe7a521b``
   * - ``seaboard_gmp_typ_1p20V_25C.spef``
     - ``6a0565564092a7bc1e2d4f4446c19f82d17285ca665ed7c4658548a938d375b2``
   * - ``seaboard_gmp_fast_1p32V_m40C.spef``
     - ``9db8aac3f81f63b017e1bd09d79862b21a33bf86fe8e225f551b7aa41191af6c``

Release 1.4
-----------

Release 1.4 is commit 6083a17. ``make signoff SIGNOFF_SLOTS=3 SIGNOFF_SIDE_CORES=5`` ran in a clean
clone of it beside the locked limits, with an empty build folder and an empty ``HOME`` (run
``release-1.4``). It passed every one of its 117 steps in 2 hours 11 minutes (7,856 s), exit status
0, on a machine of 15 cores and 47 GB:

.. code-block:: text

   == lp-fill passed, 152 s
   == lp-views passed, 42 s
   == signoff-runs passed, 2598 s
   ...
   == lp-power-recovery passed, 105 s
   == glitch-power passed, 394 s
   == glitch-power-bad passed, 44 s
   117 passed, 0 failed

The six layouts took 17 minutes one after the other, the six sign-off runs 43 minutes in three
slots of five cores, and the project's checks 71 minutes. Every run gave SIGNOFF PASS with
``--release``, and the lock check passed for releases 1.0, 2.0 and 1.4:

.. code-block:: text

   lp: SIGNOFF PASS seaboard_gmp_lp: 32 passed; not applicable: levels, faults
   g130: SIGNOFF PASS seaboard_gmp_130: 32 passed; not applicable: levels, faults
   full: SIGNOFF PASS seaboard_gmp: 31 passed; not applicable: frozen, levels, faults
   eco: SIGNOFF PASS seaboard_gmp_eco: 32 passed; not applicable: levels, faults
   spare: SIGNOFF PASS seaboard_gmp_spare: 32 passed; not applicable: levels, faults
   eco13: SIGNOFF PASS seaboard_gmp_eco13: 32 passed; not applicable: levels, faults

Release 1.4's run, in part:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 158 s
   PASS  slack        36 of 36 items passed, 315 s
   PASS  clocks       16 of 16 items passed, 371 s
   PASS  lvs          11 of 11 items passed, 620 s
   PASS  power        4 of 4 items passed, 634 s
   PASS  ir           2 of 2 items passed, 883 s
   PASS  drc          3 of 3 items passed, 909 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 1073 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=66.712 period_ns=8.695 setup_slack_ns=1.4987 hold_slack_ns=0.062986 ...
   SIGNOFF PASS seaboard_gmp_lp: 32 passed; not applicable: levels, faults

The extra DRC rules are left out at a release of this size; run ``lp1`` ran them on the same
layout. The DEF, netlist, filled GDS and SPEFs of release 1.4 are byte for byte those of run
``lp1`` (the digests in ``low_power.rst``), and those of releases 1.0 and 2.0 that were compared
(release 1.0's filled GDS, release 2.0's netlist and GDS) are those of the records above. Release
1.4's project checks in this run:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``lp-spare-check``, ``lp-spare-check-bad``
     - 77 clusters, all complete, 2.97% of the logic area, worst reach 194.6 um; a layout without cluster c00 fails
   * - ``lp-equivalence``
     - EQUIVALENT to release 1.3's patched RTL, with ``scan_en`` held at 0
   * - ``lp-fourstate``, ``lp-fourstate-netlist``
     - passed
   * - ``lp-scan-sim``, ``lp-scan-sim-bad``
     - 8 chains of 1,013 to 1,025 flops shift through; a chain cut at flop 500 fails
   * - ``lp-check-floorplan``
     - 71 of 71, with no chain ending on any of 20 synchronizer first stages
   * - ``lp-check-clocks``, ``lp-check-clocks-bad``
     - 34 of 34, 4.9% of flops ungated, the SRAM taps within 1.0 +/- 0.4 ns at the slow corner; tight bounds fail
   * - ``lp-power-loads``, ``lp-power-loads-bad``
     - slow corner: full load 59.59 mW, cells 35.09 mW, partial 36.7%, idle 5.6%; the planted case fails
   * - ``lp-power-recovery``, ``lp-power-recovery-bad``
     - cells 87.4% of release 1.3's 40.16 mW, SRAMs 24.51 against 24.52 mW; the planted case fails
   * - ``glitch-power``, ``glitch-power-bad``
     - timed cells 51.83 against 58.35 mW, saving 6.52 mW; the four planted cases fail
   * - ``lp-shift-power``, ``lp-shift-power-bad``
     - 24.48 mW at slow, 36.53 mW at fast; drop 0.041% and 0.040%; tight bounds fail
   * - ``lp-fill-coupling``, ``lp-fill-coupling-bad``
     - setup +1.301 ns, hold +0.064 ns with the fill; the planted bound fails
   * - ``lp-current-ir``, ``lp-current-density``, ``lp-current-wires``, ``lp-current-density-bad``
     - 13.63% of the kit's DC limit at worst (Metal1 pin of a cell); the planted case fails
   * - ``lp-worst-paths``, ``lp-worst-paths-bad``
     - excerpt written; the placed netlist without parasitics is refused

The checks of releases 1.0 to 1.3 and 2.0 passed as in ``release-2.0b``, and release 1.3's
chain-end check failed only on its listed fault, as ``signoff/pending`` holds.

An earlier start on commit 26422e9 (run ``release-1.4a``) was stopped during its sign-off runs,
after those of releases 1.4, 2.0 and 1.0 had passed, once the glitch steps joined ``make signoff``.

Release 1.5
-----------

Release 1.5 is commit 1b83bed. ``make signoff`` ran in a clean clone of it beside the locked
limits, with an empty build folder and an empty ``HOME`` (run ``release-1.5``). From this release on
``make signoff`` builds and judges release 1.5 alone, with release 1.4's layout for its frozen
table. It passed every one of its 32 steps in 42 minutes (2,508 s), exit status 0, on a machine of 15 cores
and 47 GB:

.. code-block:: text

   == r15-fill passed, 207 s
   == r15-views passed, 47 s
   == lp-fill passed, 205 s
   == r15-signoff-run passed, 826 s
   ...
   == r15-worst-paths passed, 280 s
   == r15-bench-extra passed, 102 s
   == r15-mutants passed, 193 s
   32 passed, 0 failed

The sign-off run, in part:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  slack        36 of 36 items passed, 91 s
   PASS  frozen       4 of 4 items passed, 192 s
   PASS  lvs          11 of 11 items passed, 662 s
   PASS  drc          3 of 3 items passed, 710 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 798 s
   PASS  ir           2 of 2 items passed, 820 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=66.617 period_ns=8.695 setup_slack_ns=1.12 hold_slack_ns=0.069587 ...
   SIGNOFF PASS seaboard_gmp_1v5: 32 passed; not applicable: levels, faults

The extra DRC rules are left out at a release of this size; run ``r15_record`` ran them on the same
layout, whose DEF, netlist, filled GDS and SPEFs the clone rebuilt byte for byte (SHA-256, first 16
hex digits):

.. code-block:: text

   3097afe8e28ccaee  6_final_filled.gds
   f0f6c0456cf96aea  6_final.v
   6cb7882a65171465  6_final.def
   bc26a111d58b0b4f  slow_1p08V_125C.spef
   dddc9e454c5aa53e  typ_1p20V_25C.spef
   aa77d8a5f97b721d  fast_1p32V_m40C.spef

The project's checks gave the figures of ``release_1v5.rst`` again, and each planted case failed as
it must (for example a layout without cluster c00, a chain cut after 500 elements, and the drop in
scan shift held to 0.001%).

Release 1.6
-----------

Release 1.6 is commit b703dcd. ``make signoff`` ran in a clean clone of it beside the locked limits,
with an empty build folder and an empty ``HOME`` (run ``release-1.6``). From this release on ``make
signoff`` builds and judges release 1.6 alone, with release 1.5's layout for its frozen table. It
passed every one of its 33 steps in 41 minutes (2,467 s), exit status 0, on a machine of 15 cores
and 47 GB, and left 7.4 GB in the build folder:

.. code-block:: text

   == r16-fill passed, 155 s
   == r16-views passed, 35 s
   == r15-fill passed, 185 s
   == r16-signoff-run passed, 874 s
   ...
   == r16-worst-paths passed, 260 s
   == r16-flush-order-1v5 passed, 2 s
   == r16-bench-extra passed, 105 s
   == r16-mutants passed, 188 s
   33 passed, 0 failed

The sign-off run, in part:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 2 s
   PASS  frozen       4 of 4 items passed, 178 s
   PASS  slack        36 of 36 items passed, 253 s
   PASS  lvs          11 of 11 items passed, 704 s
   PASS  drc          3 of 3 items passed, 720 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  mutants      2 of 2 items passed, 837 s
   PASS  ir           2 of 2 items passed, 866 s
   PASS  record       18 of 18 items passed, 0 s
   figures: ... power_mw=67.489 period_ns=8.695 setup_slack_ns=1.1451 hold_slack_ns=0.06655 ...
   SIGNOFF PASS seaboard_gmp_1v6: 32 passed; not applicable: levels, faults

The extra DRC rules are left out at a release of this size; run ``r16_record`` ran them on the same
layout. The clone rebuilt its DEF, netlist and filled GDS byte for byte, and the sign-off command's
SPEFs differ from those of ``r16_record`` only in their ``*DATE`` line (SHA-256, first 16 hex
digits, of the clone's files):

.. code-block:: text

   767fa78e0b0d1ace  6_final_filled.gds
   5274046d6c38f115  6_final.v
   870a9c77c7aa3e29  6_final.def
   2472367d440d5824  slow_1p08V_125C.spef
   addf7197a3309968  typ_1p20V_25C.spef
   217dcefeb29bb94d  fast_1p32V_m40C.spef

Release 1.5's filled GDS, built for the frozen table, came out as release 1.5's release run built it
(``3097afe8e28ccaee``). The project's checks gave the figures of ``release_1v6.rst`` again, each
planted case failed as it must, and ``queue_flush_order`` failed on release 1.5's RTL as it must.
