Unit placement against the floorplan
====================================

The layout picture shows the standard cells in the west three quarters of the band between the two
macro rows. We measured where each unit's cells sit, to see whether the layout follows the
specification's Floorplan section, and tried two ways of moving the outer banks' logic toward their
macros.

Measurement
-----------

``scripts/unit_placement.py`` reads a placed or routed DEF. Registers, clock gates and macros keep
their hierarchical names through synthesis, so they are given to their unit by name. The rest of
the cells carry no unit in their name, and each goes to the unit of the named cells that its fanout
reaches, or else its fanin, when that is exactly one unit; otherwise it counts as shared. The dwell
banks are the bank's register stage (``g_bank[i]``) and SRAM wrapper, and the map banks are
``u_map_bankN``. The clock tree and the scan-enable tree are counted apart. Coordinates are cell
centres in um from the die's lower left corner. The last column is the unit's centroid less the
centre of the macro that it serves.

Layout of run ``full`` (commit 8810439, ``build/flow/6_final.def``):

.. code-block:: text

   units: 47,012 cells, 1,281 shared between units
   Unit             Cells  Centroid x, y (um)  x, 5% to 95% (um)  y, 5% to 95% (um)  Macro x span (um)  Centroid x from macro centre (um)
   angle            806    1001, 631           890 to 1440        584 to 679                                                             
   cdc              1,030  620, 507            433 to 832         350 to 644                                                             
   clutter_lock     2,501  1037, 426           690 to 1297        353 to 505                                                             
   config_sets      419    746, 581            505 to 981         357 to 731                                                             
   derotate         5,364  1770, 318           1636 to 1917       164 to 459                                                             
   divider          3,396  1901, 598           1556 to 2207       505 to 690                                                             
   dwell bank 0     1,069  534, 255            100 to 1131        221 to 308         15 to 800          +126                             
   dwell bank 1     1,023  1141, 250           836 to 1450        221 to 301         805 to 1589        -56                              
   dwell bank 2     1,012  2233, 260           1962 to 2515       221 to 327         1877 to 2661       -36                              
   dwell bank 3     1,037  2884, 255           2567 to 3302       221 to 308         2666 to 3451       -175                             
   dwell_buffer     1,021  2053, 326           1160 to 2485       232 to 429                                                             
   fft_delta        2,128  2494, 552           2375 to 2568       376 to 765                                                             
   fft_sigma        2,203  2667, 511           2560 to 2761       361 to 682                                                             
   intake           331    1568, 157           1323 to 1767       17 to 327                                                              
   map bank 0       1,133  729, 875            126 to 1056        788 to 943         15 to 701          +371                             
   map bank 1       1,093  1394, 861           1032 to 1603       803 to 902         932 to 1617        +120                             
   map bank 2       1,125  2189, 849           1935 to 2446       773 to 902         1848 to 2533       -2                               
   map bank 3       1,101  2827, 916           2574 to 3366       875 to 1000        2764 to 3450       -280                             
   monopulse        2,331  2263, 649           1102 to 2439       520 to 777                                                             
   nco              1,417  1471, 306           690 to 1722        104 to 414                                                             
   proc_reset_sync  2      446, 352            438 to 454         342 to 361                                                             
   regs             1,033  436, 512            19 to 689          433 to 588                                                             
   scatter          7,127  1208, 792           576 to 1890        679 to 962                                                             
   tile_drain       1,725  1689, 882           1007 to 2490       497 to 1136                                                            
   clock tree       2,983  1634, 569           512 to 2692        232 to 905                                                             
   scan             1,321  1574, 567           485 to 2634        251 to 886                                                             
   shared           1,281  1607, 513           451 to 2611        248 to 894                                                             

The units follow the data flow: intake and the NCO at the south channel, the derotator and dwell
control at the centre-south, the divider and monopulse at the centre, the scatter at the west centre
below map banks 0 and 1, and the two FFTs east of the centre at mid-height. Every bank's logic sits
in a strip beside its macro and overlaps its x span. Banks 1 and 2 are centred on their macros
within 120 um. The outer banks are pulled toward the centre, where their data comes from: map bank 0
by 371 um, map bank 3 by 280 um, dwell bank 0 by 126 um and dwell bank 3 by 175 um. Nothing pulls
cells into the band east of x = 2,800 um, so apart from bank 3's strips it stays empty. The cells
cover about 30% of the free core, and the placement density target of 0.60 lets them pack toward the
centre.

Trials
------

Each trial ran the frozen netlist from floorplan to ``6_final`` with four threads, with the flow of
commit df16ab0 and one setting changed. Switching power is the full-load run's on the routed
netlist, at the typical corner, from ``make power-loads``.

.. list-table::
   :header-rows: 1

   * - Trial
     - HPWL after placement (m)
     - WNS at placement (ns)
     - Routed wire (m)
     - WNS routed (ns)
     - Switching power (mW)
     - Cell power (mW)
   * - density 0.60 (the flow)
     - 2.359
     - +0.754
     - 2.675
     - +0.914
     - 17.19
     - 59.24
   * - density 0.48
     - 2.557
     - +0.610
     - 2.892
     - +0.863
     - not run
     - not run
   * - density 0.40
     - 2.663
     - +0.901
     - 3.021
     - +0.923
     - 18.31
     - 63.74
   * - density 0.60, bank regions
     - 3.313
     - +0.283
     - stopped at the clock tree
     - n/a
     - n/a
     - n/a

A lower density spreads the cells over the band but hardly moves the banks: at 0.40 map bank 0 is
still 337 um and map bank 3 200 um from their macros' centres. Wire grows by 13%, switching power by
6.5% and clock power from 17.4 to 21.6 mW, for no gain in slack. The bank regions held each bank's
registers to a 250 um strip under or over its own macro. The unregistered logic stayed at the
centre, legalization added 24% of wire, the worst setup slack at placement fell by 0.47 ns, and the
clock stage stopped because dwell bank 1's clock pin came 0.54 ns late against its flops.

Decision
--------

The compact placement is the best of the three on wire, power and slack, so the layout stays as it
is and the specification's Floorplan section now describes it: each bank's logic sits in a strip
beside its macro, pulled toward the centre at the outer banks, and the east end of the band holds
only bank 3's strips.

After the split of the post-route stage
---------------------------------------

The layout of run ``closure`` (commit 99bd603 and later, 47,127 placed cells) has the same
placement, since the stages up to routing did not change. Its table differs from the one above by
a few cells per unit, from the repairs after routing, and by at most 2 um in any bank's offset:
dwell banks +128, -56, -36 and -176 um, map banks +371, +120, -1 and -280 um. The floorplan check
now holds each bank's named cells within its macro's width and within 150 um of its pin edge.
