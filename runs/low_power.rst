Release 1.4 at 115 MHz for power
================================

Release 1.4 lays out release 1.3's function again from synthesis at 8.695 ns, in release 1.0's
outline with release 1.3's pins, and spends release 1.3's unused setup slack on power. Its targets
are the specification's power targets for release 1.4: standard cells at most 88% of release 1.3's
at the slow corner and full load in the project's analysis, SRAMs not above release 1.3's, and
sign-off's ``power_mw`` at most 68.1 mW, a goal in ``signoff/seaboard_gmp_lp.toml``. The table by
class that chose the levers is in the record "Power by class on release 1.3's layout".

Layouts tried
-------------

Each row is a routed layout in a scratch folder, with the settings of the row above plus the one
named. Cell power is the project's analysis at the slow corner and full load (``workload``), with
the same bench run, Liberty files and extraction for every row.

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - Layout
     - Cells (mW)
     - What it showed
   * - Release 1.3's RTL and settings, laid out fresh
     - 42.99
     - Above release 1.3's 40.16 mW: the clock tree builder puts its root buffer, buf_16, at the
       head of every gated branch (498 buf_16 leaves in release 1.3, 6.15 uW each against 0.93 uW
       for buf_2).
   * - Tree root buffer buf_4
     - 38.46
     - The largest lever, as the table's clock tree class below the gates said.
   * - Skew bound 0.25 ns
     - 37.29
     - Fewer leaf buffers; more hold cells on flop data and scan inputs.
   * - No buf_16 in the tree's buffer list
     - 37.63
     - Worse than the row above; not kept.
   * - Power recovery by downsizing after the ECO
     - 37.30
     - No gain against the skew row; not kept.
   * - Synthesis with power weight 1
     - 35.33
     - Fewer inferred clock gates and less logic. Weights 3 and 10 gave the same netlist.
   * - SRAM clock pins tapped about 1 ns early
     - 35.07
     - 300 hold cells on SRAM inputs, against 1,044 in release 1.3.
   * - Run ``lp1``: the settings above in ``make lp-fill``
     - 35.09
     - Release 1.4.
   * - RTL clock gates for near-constant registers (trial, not released)
     - 33.90
     - 84.4% of release 1.3. The change was not reviewed in full and is not part of release 1.4.

Release 1.4 (run ``lp1``)
-------------------------

``make lp-power-recovery`` measured both releases in one run: release 1.4's standard cells draw
35.09 mW against release 1.3's 40.16 mW (87.4%, target at most 88%), its SRAMs 24.51 mW against
24.52 mW. Idle cells are 5.6% of full-load cells (at most 15%) and partial load 36.7% (at most 55%).

The whole sign-off run ``signoff run signoff/seaboard_gmp_lp.toml --record -j 4``, with the kit's
extra DRC rules, gave SIGNOFF PASS with 31 checks passed in 6,241 s: setup slack +1.499 ns, hold
slack +0.063 ns, ``power_mw`` 66.71 mW against the goal of 68.1 mW (release 1.3: 72.47 mW). It
wrote release 1.4's rows of ``runs/signoff.csv``.

The project's checks passed on this layout once each: clocks 34 of 34 with 4.9% of flops ungated,
floorplan and scan 71 of 71 with chains of 1,013 to 1,025 flops, equivalence of the routed netlist
with release 1.3's patched RTL, four-state, scan shift, shift power with a drop of 0.041%, the
fill's coupling (+1.30 ns setup and +0.064 ns hold), current density and the worst paths.

In a timed run of cycles 4,352 to 6,143 of ``workload`` with the slow corner's delays (run
``glitch-1.4``, record "Glitch power of releases 1.3 and 1.4 at full load"), release 1.4's cells
draw 51.83 mW against release 1.3's 58.35 mW, a saving of 6.52 mW (11.2%), with 8.19 mW of glitch
power against 8.70 mW.

Hold cells: 1,604, against 1,492 in release 1.3. Early SRAM clocks cut those on SRAM inputs from
1,044 to 300, and the tighter skew bound adds them on flop data and scan inputs. No margin beyond
the flow's hold margin for the SRAMs is kept on setup or hold.

Files of release 1.4
--------------------

Rebuilt by ``make lp-views`` on commit 2315a15's settings, whose text views are byte for byte those
of run ``lp1`` in ``views_1v4/``. SHA-256 of the files that are built only:

.. code-block:: text

   130ef705e5c56d25c1dc4e1f079075e7ad4e886818f62bce2ad5416beb984cbe  6_final_filled.gds
   2de57a3348c128a179db7b944e92f998e922b59d2a70a7919197bbad4a7f5105  6_final.v
   c93875c6436c39f47744ff1b9fbe9584324b9c5f84fa65127211b887fce1f604  seaboard_gmp_fast_1p32V_m40C.spef
   b9bf685623a7332028ec76ba5e81de2eabb180bcfbf7319a9303e8286e31cb99  seaboard_gmp_slow_1p08V_125C.spef
   1127824e54e571075c426463dcbf6423eb899b5912756e2c4ea5c1eaaab2d1e8  seaboard_gmp_typ_1p20V_25C.spef

.. image:: low_power.png
   :alt: Routed layout of release 1.4

The picture (``make lp-picture``) shows the routed layout with the dwell banks along the south
edge and the map banks along the north edge. As in releases 1.0 to 1.3, the band east of about
2,800 um holds only the strips of dwell bank 3 and map bank 3, since the compact placement of the specification's
floorplan section needs less than the whole band.

Release run
-----------

Run ``release-1.4``, ``make signoff`` in a clean clone of commit 6083a17, rebuilt this layout byte
for byte, gave SIGNOFF PASS with ``--release`` on it and passed all 117 steps of the six releases in
2 hours 11 minutes (record "Releases").

What is open
------------

- Release 1.4's clock tree is deeper than release 1.3's. Its port registers are clocked 2.24 ns
  after the clock pin at the slow corner instead of 1.86 ns, and its inputs must hold for up to
  2.40 ns instead of 1.76 ns. The bench's timed run failed on it until the glitch runs clocked the
  block ahead by that latency, and a chip must balance its port timing to release 1.4's views (the
  integration notes). The weaker root cell of the tree's branches, the largest single saving, is
  the likely cause. No layout tried to hold the latency.
- The RTL clock gates are not applied: their review was not completed, and a layout with them
  failed the spare stage's plan (no site within reach of four output buffers and one hold cell).
- The figures of this record come from runs on commit 2315a15's settings, which later commits
  leave unchanged for this layout; the machine that made them was replaced, and its sign-off
  reports were not kept.
