Release 1.2 spare cells
=======================

Release 1.2 adds clusters of spare cells to the routed database of release 1.1, so that the next
functional fix can be made in metal alone. The cluster's contents and spread are derived in the
specification's section on spare cells. This record gives the plan, written before the first
layout, and what the stage then did.

Plan
----

``make spare-plan`` (scripts/spares.py plan) read release 1.1's ``6_final.def`` and chose the
cluster sites: a greedy cover of every logic cell at 170 um (Manhattan) from a site with room for
three clusters within 20 um, which leaves 30 um of the 200 um reach for the spread of a cluster's
cells after legalization.

::

   plan: clusters 75
   plan: cells per cluster 18 spares, 5 tielo, 1 tiehi
   plan: cells added 1800
   plan: tie nets added 375
   plan: spare inputs per cluster 40
   plan: cluster area 342.9 um2
   plan: spare area 25719.1 um2, 2.77% of 927403 um2 placed

The stage adds these cells and nets and nothing else, and moves or resizes no cell of release 1.1.
The router may also take up wires of the release's nets that cross a cluster while it routes the tie
nets. We bound that at two of the release's nets for each tie net, which is more than the ECO of
release 1.1 disturbed for each of its touched nets. The sign-off goals of release 1.2 follow:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - From
   * - ``cells_moved``
     - 0
     - every cell of release 1.1 stays where it is
   * - ``cells_added``
     - 1,800
     - 75 clusters of 24 cells
   * - ``nets_rerouted``
     - 1,125
     - 375 tie nets, and at most two of the release's nets for each

Layout
------

``make spare-layout`` runs flow/seaboard_gmp/spare_cells.tcl on release 1.1's routed database in
about ten seconds. The first layout left a cluster's flop 60 um from its site, because its free
gaps were narrower than a flop, and one logic cell 200.3 um from its nearest complete cluster. The
plan then put each flop in a free gap of its width next to the site, which took the widest cluster
from 244 um (width plus height of its cells' centres) to 80 um. A database read back from the DEF
alone, which an earlier run had left in ``build/eco``, lacked the grid's supply rules, so the stage
now sets them itself. The stage's own report:

::

   spares: cells added 1800 (150 sg13g2_inv_2, 150 sg13g2_nand2_1, 150 sg13g2_nor2_1, 75 sg13g2_a21oi_1,
     75 sg13g2_o21ai_1, 150 sg13g2_mux2_1, 75 sg13g2_xor2_1, 75 sg13g2_xnor2_1, 75 sg13g2_buf_4, 75 sg13g2_buf_2,
     75 sg13g2_dlygate4sd3_1, 150 sg13g2_sdfrbpq_1, 75 sg13g2_antennanp, 75 sg13g2_tiehi, 375 sg13g2_tielo)
   spares: cells removed 0
   spares: cells moved or resized 0 ()
   spares: fill cells removed or changed 2559
   spares: nets rerouted 623 of 47986, 248 of them the release's
   route: 0 router violations, 0 antenna violations

``make spare-check`` on the layout:

::

   spares: clusters 75, complete 75
   spares: spare area 25719.1 um2, 2.77% of 927403 um2 of logic cells
   spares: logic cells 47175, worst reach 194.6 um
   spares: widest cluster 80.0 um (width plus height of its cells' centres)
   PASS spare clusters

``make spare-check-bad`` takes cluster c00 out of the DEF, and the check fails on it:

::

   FAIL cluster c00 of the plan is missing
   FAIL 8 logic cells lie farther than 200 um from a complete cluster (worst u_intake.capture[31]$_DFFE_PP_ at 215.6 um)

.. figure:: spare_cells.png

   Release 1.2's layout with the 75 spare clusters in red, each labelled by its number. Run
   ``spare-picture`` (``make spare-picture``, flow/spare_picture.tcl) drew it from
   ``build/spare/6_final.def``, the layout that the sign-off report in ``build/signoff/spare``
   judged (SHA-256 ``10b85b50cc0d781b97121d995e05f532eb8f593b10e3ef7bb941f40c470e4c84``).

Sign-off
--------

Run ``spare_full`` is the whole sign-off run of release 1.2 with the kit's extra DRC rules
(``signoff/seaboard_gmp_spare.toml``, layout of commit 4ab45f2). All 31 checks passed but
``record``, which found no row for the configuration in ``runs/signoff.csv`` yet. Run
``spare_record`` then wrote that row, with ``--record`` on the checks that give figures, in two
parts (the second for ``die_aspect``, which the goals check gives). The lines of the ECO's own checks:

::

   PASS  frozen       8 of 8 items passed
           note: clock_tree: frozen.except allows 150 changes
           note: netlist: frozen.except allows 1650 changes
   PASS  goals        8 of 8 items passed
   PASS  equiv        6 of 6 items passed
   PASS  structure    7 of 7 items passed

Sign-off counts 1,650 cells added and 636 nets rerouted, against the bounds of 1,800 and 1,125, and
the stage's own report counts 1,800 and 623. The structure check passed with no ``[[allow]]``
entry for the spares.

The 150 cells between the two counts are the 75 spare tie-high cells and the 75 spare antenna
diodes. We compared ``build/eco/6_final.def`` and ``6_final.v`` (release 1.1) with
``build/spare/6_final.def`` and ``6_final.v`` (release 1.2). Every one of the 1,800 spare cells is
a component of the new DEF and an instance of the new netlist. The only components that the DEF
gains without a netlist instance are fill cells, and the stage's 2,559 fill changes are 2,173 fill
cells removed and 386 narrowed in place under their names. The two groups are the cells that
sign-off's figure leaves out: a spare tie-high drives nothing in release 1.2, and the kit's antenna
diode has a single input and no output. Sign-off's own netlists of the two layouts in
``build/signoff/spare/frozen/`` (``start.v`` and ``final.v``) differ by 2,780 instances, and
without the fill cells and those two groups they differ by 1,650.

.. list-table::
   :header-rows: 1

   * - Master
     - Components added to the DEF
     - Instances added to the netlist
     - Counted by sign-off
   * - 13 logic and tie-low masters of the clusters
     - 1,650
     - 1,650
     - 1,650
   * - ``sg13g2_tiehi``
     - 75
     - 75
     - 0 (no pin connected)
   * - ``sg13g2_antennanp``
     - 75
     - 75
     - 0 (no output)
   * - ``sg13g2_fill_1``, ``_2``, ``_4``, ``_8``
     - 392, 317, 264, 7 (147, 181, 217, 1,628 removed)
     - 0
     - 0

The goal's bound of 1,800 was set from the plan's cells, so as sign-off counts them it leaves room
for 150 cells beyond the plan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``eco_full``)
     - Release 1.2 (``spare_full``)
   * - Worst setup, slow corner
     - +0.868082 ns
     - +0.868078 ns
   * - Worst hold, fast corner
     - +0.071651 ns
     - +0.071655 ns
   * - Static drop
     - 0.0952% (1.142 mV)
     - 0.0952% (1.142 mV)
   * - Idle cells against full load, slow corner
     - 6.21%
     - 6.21%
   * - Partial load against full load, slow corner
     - 38.46%
     - 38.44%
   * - Leakage, typical corner
     - 14.93 uW
     - 15.24 uW

The power ratios come from ``make eco-power-loads`` and ``make spare-power-loads``. The worst paths
are the same SRAM read and scan input paths in both releases. Below them, the router's rework
moved single endpoints by up to 47 ps of setup (clock-gate enables with 5 ns of slack) and 5 ps of
hold. Map bank 3's read-modify-write path lost 19 ps of setup (+0.943 to +0.925 ns) through one
rerouted net.

The spares add 0.313 uW of leakage at the typical corner, from sign-off's power of each instance,
2.1% of the block's leakage. From the Liberty leakage of their cells, they add 1.39 uW at the slow
corner and 0.77 uW at the fast one.
