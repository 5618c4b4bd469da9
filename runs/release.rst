Release 1.0
===========

Release 1.0 is commit 1709f6a, tagged ``v1.0``. ``make signoff`` ran in a clean clone of that commit,
with an empty build folder and an empty ``HOME``. It rebuilt the layout from the RTL through the
filled GDS, wrote and checked the views, ran ``signoff run signoff/seaboard_gmp.toml --release -j 8``
and the project's own checks. The whole run took 31 minutes, 21 of them in the sign-off command.

.. code-block:: text

   == fill passed, 204 s
   == views passed, 26 s
   == signoff-run failed, 1272 s
   == worst-paths passed, 122 s
   == equivalence-final passed, 26 s
   == signoff-fourstate-netlist passed, 2 s
   == signoff-scan-sim passed, 5 s
   == signoff-check-floorplan passed, 12 s
   == check-clocks passed, 38 s
   == power-loads passed, 84 s
   == feed-points-bad passed, 0 s
   == worst-paths-bad passed, 21 s
   == fill-bad passed, 49 s
   == fourstate passed, 1 s
   failed: signoff-run
   13 passed, 1 failed

The sign-off command passed every check but ``drc``, and ``drc`` failed on one item alone, TM2.c,
the open row of ``signoff/pending``. A release run holds every bar and takes no open row, so the
verdict is FAIL, and the release is not signed off at the release bars:

.. code-block:: text

   PASS  rebuilt      8 of 8 items passed, 2 s
   PASS  slack        36 of 36 items passed, 163 s
   PASS  lvs          11 of 11 items passed, 961 s
   PASS  ir           2 of 2 items passed, 1102 s
   PASS  mutants      2 of 2 items passed, 1168 s
   FAIL  drc          3 of 4 items passed, 1266 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' ... [open: tool: ...]
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL seaboard_gmp (not signed off): 29 passed; failed: drc; not applicable: lock, frozen, levels, faults

TM2.c asks for 25% of TopMetal2 over the die. The block draws nothing on TopMetal2, which the
specification leaves to the chip, whose straps cross the block's TopMetal1 pins there and feed it.
Filling it in the block would put the block's shapes under those straps, so the row stays open with
a reason that starts with ``tool:``, and ``flow/fill.py`` stands in by failing on any TopMetal2
shape in the block. Every other density rule passed. The ``lock`` check is not applicable in a
clone outside the project's workspace, and ``record`` found all 18 figures equal to
``runs/signoff.csv``.

The clone built the same layout as the working build of run ``closure2``, byte for byte: the same
SHA-256 for ``6_final.def``, ``6_final.v`` and ``6_final_filled.gds``. Run ``closure2`` judged that
layout with the kit's extra DRC rules (``signoff.rst``).

Built views
-----------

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
