Release 1.3 DRAIN_BUSY, a metal-only ECO
========================================

Release 1.3 adds STATUS[3] DRAIN_BUSY (interface, STATUS). Its RTL, model and testbench changes are
patches in ``eco/drain_busy/``, applied by ``make eco13-src`` on top of release 1.1's patches to a
copy in ``build/eco13/src``. The layout change is made on release 1.2's routed database by rewiring
its spare cells, so that only metal and via masks change.

Testbench, coverage and mutants
-------------------------------

The design file keeps release 1.1's twelve runs, and the four new runs (``drain_busy``,
``drain_busy_stall``, ``drain_busy_flush``, ``drain_busy_resets``) join release 1.1's three in the
extra bench entry. Each checks DRAIN_BUSY in every STATUS read against the model's rule, with the
lag of the crossing, and the runs cover the stalled drain, a FLUSH of an empty tile, back-to-back
tiles and a reset of each domain in mid-drain (testbench notes). Run ``eco13_bench``
(``make eco13-bench``, ``--only design,bench,coverage``) passed all 19 runs, with 99.8% of lines and
98.6% of branches of the patched RTL covered.

``make eco13-mutants`` draws mutants from the modules that the change touches
(``signoff/seaboard_gmp_eco13_changed.toml``). Four draws passed the bars:

.. list-table::
   :header-rows: 1

   * - Run
     - All mutants
     - Control mutants
   * - ``eco13_mutants``
     - 27 of 30
     - 20 of 20
   * - ``eco13_mutants_s1``
     - 28 of 30
     - 19 of 20
   * - ``eco13_mutants_s2``
     - 29 of 30
     - 18 of 20
   * - ``eco13_mutants_s3``
     - 28 of 30
     - 17 of 20

The runs with seeds 1 and 2 used a bench from before the last reset points were added. Every
mutant drawn in the lines that release 1.3 adds was caught, four of them. The survivors lie in
release 1.0 and 1.1 logic: ``drain_busy_hclk`` stuck at 0 and ``!proc_in_reset`` in the automatic
copy (already in release 1.1's list), ``flush_ack`` never reset (the flop is cleared at the first
``proc_clk`` edge of a reset while the hclk half is still held), and others in ``proc_down_seen``,
the NCO toggle, the drain's successor and clock enable, and the AHB response, which were not
analysed. The last beat's cycle hid ``tile_done`` never reset until the reset sweep took five points
of the hclk period there. The same sweep showed that a ``proc_rst_n`` up to three ``proc_clk``
cycles after a tile's last beat may set TILE_LOST although every beat was taken, release 1.0
behaviour that the interface now states.

Plan
----

``make eco13-estimate`` compares release 1.2's routed netlist with the synthesis of the patched
copy (scripts/eco_cones.py, 32,768 random patterns), copies the changed cone onto existing nets,
and maps each new cell onto an unused spare of the same function, or rebuilds it from the spare
gates (scripts/eco_spares.py). It was run before the first layout:

::

   new registers 4: u_cdc.drain_idle_seen$_DFF_PN0_ u_cdc.u_sync_drain_idle.stage1$_DFF_PN0_
     u_cdc.u_sync_drain_idle.stage2$_DFF_PN0_ u_tile_drain.drain_idle$_DFF_P_
   changed endpoints 1: D:u_regs.ahb_hrdata[3]$_DFFE_PN0P_
   spares taken 53: 7 sg13g2_a21oi_1, 5 sg13g2_buf_2, 2 sg13g2_buf_4, 15 sg13g2_inv_2, 13 sg13g2_nand2_1,
     6 sg13g2_nor2_1, 4 sg13g2_sdfrbpq_1, 1 sg13g2_tiehi
   new nets 53
   new connections 171
   nets rerouted 129
   gates left without a load, kept in place 8: _34415_ _34414_ _34412_ _34411_ _34406_ _34405_ _34413_ _34333_
   check: every endpoint of the patched layout netlist matches the patched netlist

The plan put the four flops on ``spare_c37_flop_0``, ``spare_c37_flop_1``, ``spare_c25_flop_0`` and
``spare_c42_flop_0``, which join clock leaves of hclk and proc_clk (the layout below moved two of
them). The synthesized cone of the
new read bit uses AOI22, NAND3, NAND4, NOR2B, NOR3, AND2 and A21O gates, which the clusters do not
hold, so each is rebuilt from two to four spare NAND2, NOR2, AOI21 and inverters. Seven spare
buffers take loads off full nets, five of them scan-enable leaves for the new flops. The eight gates
of the old read cone of ``ahb_hrdata[3]`` lose their load and stay in place, since taking them out
would change the base layers.

The first run of the mapping failed its own end-to-end check at the saturation flag's flops:
release 1.1's ECO had named its cells and nets ``eco_cell_N`` and ``eco_net_N``, and the new patch
reused those names and replaced release 1.1's cells in the check's netlist. New names now skip every
name that the layout already has. Release 1.1's patch, which started from a layout without such
names, comes out byte for byte as before.

Each of the 129 nets that gains or loses a pin is routed again. As in release 1.2, we bound the
release's nets that the router also takes up at two for each, so the sign-off goals are:

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - From
   * - ``cells_added``, ``cells_removed``, ``cells_moved``
     - 0
     - a metal-only change
   * - ``nets_rerouted``
     - 387
     - 129 nets that gain or lose a pin, and at most two of the release's nets for each

Layout
------

``make eco13-layout`` runs the mapping again and flow/seaboard_gmp/eco_drain_busy.tcl on release
1.2's routed database. It takes each spare off its tie nets, wires it into the patch's nets, frees
a tie net left without loads, takes up the wires of every touched net, and routes them again with
every cell where it was. Fill cells stay as they are.

The first layout stopped on a tie net that was still dont_touch when its tie cell was taken off it,
and the stage now frees the net first. The second routed clean, but sign-off's crossings check
failed it: the mapping had appended the new synchronizer's first stage (``spare_c37_flop_1``) at the
tail of chain 1, where it drove ``scan_out[1]`` besides its second stage. The project's own chain-end
check knows a first stage by its name, and the spare keeps its own, so it passed. New first stages
now go in ahead of a chain's last flop, as flops without a reset already did, which left release
1.1's patch unchanged. The mapping then touched 130 nets instead of 129.

The third layout passed crossings, frozen and the mask check, but sign-off's goals counted one cell
added and three removed. A netlist leaves out a cell that drives nothing, so the spare tie-high
that gave the unreset flop's RESET_B its 1 counted as added, and the three tie-low cells that the
stage had taken off their emptied nets counted as removed, though the base layers were the same.
The constant 1 now comes from a spare inverter (``spare_c57_inv_1``) whose input stays on its
tie-low net, and an emptied tie net keeps its tie cell. The fourth layout passed those checks, but
the whole run ``eco13_full`` failed ``electrical``: two of the hclk leaves that the new flops joined
now drove nine and ten sinks, against the kit's fanout limit of eight. The mapping took the nearest
leaf of the right clock, whatever its load. It then took the nearest leaf with room, but
the nearest such hclk leaf lay 460 um from ``spare_c25_flop_0``, and the clock slew there reached
168 ps at the typical corner against 150 ps. The mapping now chooses each spare flop together with
the nearest clock leaf that has room, counting the leaves that earlier flops of the patch took, and
measures a leaf from its nearest sink; release 1.1's patch is unchanged. The flops went on
``spare_c37_flop_0`` and ``spare_c37_flop_1`` (``clknet_leaf_13_hclk``, 52 um to its nearest sink),
``spare_c27_flop_1`` (``clknet_leaf_20_hclk``, 50 um) and ``spare_c47_flop_1``
(``clknet_leaf_35_proc_clk``, 118 um), and the ``[frozen]`` table names these four. The sixth layout
routed clean in five seconds:

::

   eco: patch uses 53 spare cells, touches 130 nets and empties 3 tie nets
   route: 0 router violations, 0 antenna violations
   eco: cells added 0
   eco: cells moved, resized or removed 0
   eco: nets rerouted 130 of 48035, and 4 wires removed
   eco: setup worst slow before 0.913 ns, after 0.913 ns
   eco: hold worst fast before 0.098 ns, after 0.098 ns

These slacks are the router's own estimate. No timing or antenna repair was needed, so no wire
changed its layers beyond what the router chose, and no spare diode was used.

Masks
-----

``make eco13-masks`` XORs the filled GDS of releases 1.2 and 1.3 layer by layer
(scripts/mask_diff.py), compares the cell placements of the two top cells, and fails if any layer
below Metal1 or any placement differs. ``make mask-diff-bad`` shows it failing on a planted Activ
square and on a moved cell, and passing a planted Metal3 square alone.

::

   masks that change: Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   mask diff: PASS, no base layer differs

Activ, GatPoly, NWell, pSD, Cont, Metal1, TopVia1, TopMetal1 and the fill on Activ are the same as
release 1.2's. The metal fill on Metal2 to Metal5 changes with the wires around it.

Sign-off
--------

Run ``eco13_record`` ran the figure checks of the sixth layout with ``--record``, and
``eco13_record2`` the ``frozen`` table once it named the four flops. The lines of the ECO's own
checks:

::

   PASS  frozen       7 of 7 items passed, 86 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  goals        9 of 9 items passed, 0 s
   goals cells_added pass 0 (at most 0)
   goals cells_removed pass 0 (at most 0)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 134 (at most 387)
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  crossings    8 of 8 items passed, 68 s
   PASS  electrical   19 of 19 items passed, 110 s
   PASS  clocks       16 of 16 items passed, 216 s

``frozen`` holds base layers (the same cells in the same places, fill included), ports, pins, pin
order, outline and clock tree, and the only change to the tree is the four spare flops on their
leaves. ``make eco13-equivalence`` proved the routed netlist equal to the patched RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``spare_full``)
     - Release 1.3 (``eco13_record``)
   * - Worst setup, slow corner
     - +0.868078 ns
     - +0.867924 ns
   * - Worst hold, fast corner
     - +0.071655 ns
     - +0.071439 ns
   * - Power, full load, typical corner
     - 72.452 mW
     - 72.466 mW
   * - Signal wire
     - 2,714,060 um
     - 2,734,856 um

The whole run ``eco13_full`` (``--record``, the kit's extra DRC rules) on the fourth layout passed
every check but ``electrical``, DRC with the extra rules included (3,748 s), and failed on the two
hclk leaves over their fanout. The same run on the sixth layout passed its first ten checks
(lock, rebuilt, design, size, structure, placement, crossings, frozen, equiv, grid) and was then
stopped, so that the release runs had the cores before the end of the session.

Run ``eco13_full2`` is the whole run of the final layout: ``signoff run`` with ``--record``,
``-j 4`` and the kit's extra DRC rules, in a clean clone of commit 0be3c5f whose build of release
1.3 is byte for byte that of 8c26dd1. It gave SIGNOFF PASS in 107 minutes, beside that clone's release
runs for most of that time (run ``release-1.3b`` in ``release.rst``). Its lines for the ECO and for the layout's physical checks:

::

   PASS  frozen       7 of 7 items passed, 1236 s
           note: clock_tree: frozen.except allows 4 changes
   PASS  equiv        6 of 6 items passed, 406 s
   PASS  lvs          11 of 11 items passed, 3146 s
   PASS  ir           2 of 2 items passed, 4936 s
   PASS  drc          3 of 3 items passed, 6416 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS seaboard_gmp_eco13: 30 passed; not applicable: lock, levels, faults, record

The DRC deck ran 862 KLayout rules with no marker, and the density rules were not checked (the
block's sign-off leaves the kit's density deck out, as the README says). The static drop is 0.085%
on VDD and 0.095% on VSS, as in release 1.2. The 16 figures it wrote to ``runs/signoff.csv`` are
the ones that ``eco13_record`` wrote, so the run table did not change. Its mutant draw caught 96.7%
of all mutants and 90.0% of control mutants; the two survivors are ``u_tile_drain.drain_last``
never reset and ``upd_valid[2]`` stuck at 1 in the map bank's scatter logic, both in release 1.0
logic and both listed with their reasons in the testbench's notes (``tb/README.rst``).

The hand-off analyses of release 1.2 were run again on release 1.3's layout with commit ba896fa
(runs ``current-1v3``, ``shift-1v3`` and ``fill-1v3``): no supply segment or via over its DC
limit (worst 15.38%, Metal1), scan-shift drop 0.048% slow and 0.049% fast, and slack with the fill
+0.732 ns setup and +0.070 ns hold (``current_density.rst``, ``shift_power.rst``,
``fill_coupling.rst``).
