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
