Release 1.6: flush order
========================

Release 1.6 repairs a defect that release 1.5's intake repair brought in (design review, "Release
1.6 repair", G1), and is laid out again from synthesis with release 1.5's settings in the same
outline and pins. The RTL and bench changes are the patches in ``eco/flush_order/``, applied after
release 1.5's.

The defect
----------

Release 1.5's crossing took a flush request only with ``flush_room && !start_pending``, so it held
every request while a dwell marker waited in the intake. That was meant for a FLUSH written after
the marker. A FLUSH that had been waiting for room behind three closed tiles before the marker was
taken was held as well, and was then taken after the held dwell's ``dwell_begin``, which counted
that dwell into the flushed tile.

The case: ``md_ready`` low, tiles [A], [ ], [ ] waiting, X1's first sample closing a third under
``DWELLS_PER_TILE`` 1, a set with tiles of three committed during X1 and then a FLUSH, which waits
with FLUSH_BUSY at 1. X1 already ends its tile, so the FLUSH must have no effect, and X2, X3 and X4
must make a tile once ``md_ready`` rises. Release 1.5 drained [X1], then [X2], with X3 opening the
next tile, and every later boundary moved.

The repair
----------

A flop in the crossing, ``flush_ahead``, records a request that the processing side sees while no
marker waits and that has to wait for room. Such a request passes ``start_pending`` once there is
room, ahead of the held dwell. A request first seen from the edge that took the marker on still
waits until the dwell has begun inside the block.

A FLUSH taken ahead of a held dwell can end the open tile while the dwell waits, which release
1.5's tile control did not allow for: it decided at the marker whether the held dwell would close
its tile, and held DRAIN_BUSY at 1 on that decision. The tile control now judges the close on the
count as it stands in each cycle until the dwell begins. No bench run reaches this case. It needs a
dwell in the open tile while three tiles wait, and only a dwell whose first sample is taken as the
third tile closes can be there.

New run
-------

``queue_flush_order`` plays the case above, then the same queue with the FLUSH written after the
marker that took the fourth place, where the FLUSH must still end the tile after that marker's
dwell. On release 1.5's RTL the four-state run fails on the first half (``make r16-flush-order-1v5``):

.. code-block:: text

   BENCH FAIL test=queue_flush_order at 144391.0 ns: tile 4: 132 beats differ from the model, first
   beat 78 expected 0000327f000000000000000000000000 got 00000320000000000000000000000000

With ``+report_all`` in Verilator it lists tiles 4 and 5 and ends with ``2 tiles differ from the
model``. On the repaired RTL it passes:

.. code-block:: text

   QUEUE dwell 1: 1500 samples taken with three closed tiles waiting, the next marker took the fourth place, pc_ready low for 4024 cycles after it
   QUEUE dwell 7: 1300 samples taken with three closed tiles waiting, the next marker took the fourth place, pc_ready low for 4024 cycles after it
   BENCH PASS

With the crossing's ``start_pending`` term removed altogether, as release 1.3 had it, the run fails
on its second half (``dwell 10 began at beat 0 of tile 10``), and ``short_dwell_order`` fails too.
The other 22 runs of both bench entries pass on the repaired RTL in Verilator.

Layout
------

One layout run, ``make r16-fill``, with release 1.5's settings and spare plan. It routed with no
router violation, setup +1.166 ns and hold +0.078 ns in the flow's own timing after the spare stage,
and 76 spare clusters, 2.85% of the logic area, worst reach 198.3 um.

Sign-off
--------

The whole run ``r16_record`` judged that layout (commit 57d9915) with ``--record`` and the kit's
extra DRC rules, and gave SIGNOFF PASS in 44 minutes, of which the DRC with the extra rules took
the most. In part:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 86 s
   PASS  frozen       4 of 4 items passed, 142 s
   PASS  coverage     3 of 3 items passed, 394 s
   PASS  lvs          11 of 11 items passed, 720 s
   PASS  ir           2 of 2 items passed, 833 s
   PASS  mutants      2 of 2 items passed, 993 s
   PASS  drc          3 of 3 items passed, 2612 s
   figures: ... power_mw=67.489 period_ns=8.695 setup_slack_ns=1.1451 hold_slack_ns=0.06655 ...
   SIGNOFF PASS seaboard_gmp_1v6: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.6 (``r16_record``)
     - Release 1.5 (``r15_record``)
   * - Setup, hold
     - +1.145 ns, +0.067 ns
     - +1.120 ns, +0.070 ns
   * - ``power_mw``, typical corner (goal at most 68.1 mW)
     - 67.49 mW
     - 66.62 mW
   * - Cells, slow corner, full load; idle and partial against it
     - 35.86 mW; 6.9%, 37.3%
     - 35.09 mW; 6.2%, 37.0%
   * - Static IR drop
     - 0.0995%
     - 0.079%
   * - Coverage, lines and branches, both bench entries
     - 99.8%, 98.7%
     - 99.8%, 98.7%
   * - Mutants caught, all and control: both bench entries; the design file's runs alone
     - 100.0%, 95.0%; 96.7%, 90.0%
     - 96.7%, 95.0%; 93.3%, 90.0%
   * - Scan chains; flops on ungated clocks
     - 1,038 to 1,055 flops; 3.7%
     - 1,038 to 1,051 flops; 3.7%
   * - SRAM taps ahead of their launches, slow corner
     - 0.72 to 0.84 ns
     - 0.63 to 0.91 ns
   * - Spare clusters: area, reach
     - 76, 2.85%, 198.3 um
     - 77, 2.90%, 194.5 um
   * - Current density, worst segment; drop in scan shift
     - 25.3% (Metal1, a scan flop's VSS pin); 0.045% slow, 0.045% fast
     - 16.2% (Metal1); 0.039% slow, 0.036% fast
   * - Slack with fill coupling
     - +0.921 ns setup, +0.077 ns hold
     - +0.883 ns setup, +0.074 ns hold
   * - Placed cells, of them spares
     - 50,039, 1,824
     - 49,913, 1,848

The project's checks on the same layout passed with their planted cases (``make r16-*``): spare
clusters, equivalence of the routed netlist with the patched RTL, reset reach (none, and 42 on
release 1.3's RTL), four-state on the RTL and the netlist, scan shift, floorplan and scan (71 of 71),
clocks (34 of 34), power at three loads, shift power, fill coupling, current density, the worst
paths from the parasitics of ``r16_record``, and the new run on release 1.5's copy.

The draw of mutants from ``gmp_cdc`` and ``gmp_tile_drain`` (``make r16-mutants``) caught 26 of 30
(86.7%) of the class all and every one of control. The first try named the top in its keep list,
which the sign-off command refuses. The four survivors were read but no test was written for them:

- ``u_cdc.proc_down_seen`` stuck at 0 and ``u_cdc.hreset_clear`` stuck at 1 in ``copy_land``, both
  in release 1.5's reset repairs. The first lets TILE_LOST set again during the few hclk cycles of
  a processing reset in which the drain's busy level is still crossing, and the second lets a copy
  land in the one cycle in which ``hresetn``, seen through its flops, has just fallen. The bench
  times neither.
- The tile-lost look-back (``drain_busy_hclk`` stuck at 0), which differs only when two
  synchronizers resolve differently, as release 1.1's record found.
- Bit 0 of the third slot's tag in the tile control's ready match, logic of release 1.0.

``make signoff`` in a clean clone of b703dcd, beside the locked limits, with an empty build folder
and an empty ``HOME``, rebuilt this layout byte for byte and passed all 33 steps in 41 minutes,
with SIGNOFF PASS from the sign-off command with ``--release`` (run ``release-1.6``,
``release.rst``). ``make ci`` in a clean clone of the same commit passed 15 of 15 steps in 303 s.

Not run or not judged
---------------------

The glitch-power comparison and the power recovery against release 1.3, which are release 1.4's own
targets, were not run on release 1.6. The kit's extra DRC rules ran only in run ``r16_record``. The
tile control's close of a held dwell after a FLUSH taken ahead of it is reached by no bench run (see
above).
