Power and static drop in scan shift
===================================

The integration notes give the block 1% of the chip's 3% static-drop budget per rail. The tester
shifts at only 25 MHz, but in shift every clock gate is open and every scan flop takes new data on
each edge. So we measure power and static drop in the shift mode (both clocks at 40 ns, as the shift
constraints give them) while random data shifts through all eight chains of the routed netlist. The
slow corner is the one the targets are set at, and the fast corner (1.32 V, -40 C) draws the most
current.

The figures below come from run ``shift-1v2``, which is ``make spare-shift-power`` and ``make
spare-shift-power-bad`` with the scripts of commit 4ab45f2 on release 1.2's layout in
``build/spare`` (netlist, DEF, SPEF and chain report). The outputs are in ``build/spare/shift``.
Release 1.1's run ``shift-1v1`` (``make shift-power`` on ``build/eco``) gave the same figures to
within 0.01 mW and 1 uV, because the spare cells sit in reset with their clocks tied and are on no
chain.

Why the sign-off command does not measure it
--------------------------------------------

We first tried the sign-off command's own power and drop checks in the shift mode, on a shortened
copy of release 1.1's configuration with ``mode = "shift"`` under ``[power]``. Release 1.2's
configuration has the same power settings. Each workload failed for its own reason:

- Our shift bench, given as an extra bench, is not accepted. The power workload is always a run of
  the design's own testbench::

     error run: power.workload is plusargs, or one of the bench's runs: test=workload, test=partial,
     test=idle, ... test=lock, test=saturation

- The design's testbench has no shift run, and it holds ``scan_en`` at 0 in every run::

     error run: the workload +test=shift fails on the final netlist: BENCH FAIL test=shift at 0.0 ns:
     no case files for test shift

- The testbench runs hclk at a fixed 20 ns, which the shift mode does not allow::

     fail period/hclk: the workload +test=idle +period_ns=40 runs hclk at 20 ns, and the mode shift
     signs it off at 40 ns; pass the bench that period in power.workload

A shift run in the design's testbench would fix this, but it would change the testbench of a
signed-off release. The 1% share can't be given to the command either, because a configuration that
includes the limits file and sets ``ir_drop_pct = 1`` is refused. So our own analysis stands in.

How the figures are made
------------------------

The shift bench drives both clock pins from one 40 ns clock, holds ``test_mode`` and ``scan_en``
high and the resets released, and leaves the functional inputs at rest. Each chain gets its own
pseudo-random stream at the falling edge. The bench first shifts 1,200 cycles, more than the longest
chain (1,026 flops), so that every flop holds random data, and then shifts 1,200 more, which are
measured. It fails if any ``scan_out`` toggles on fewer than 40% or more than 60% of the measured
cycles.

The routed netlist runs with zero delay in the two-state simulator. A probe samples every net a
quarter period after each clock edge in the measured stretch, and the counts become a SAIF file. The
place-and-route tool then reads the DEF, the SPEF, the shift constraints and the SAIF once for each
corner, reports power, and solves the static drop of VDD and VSS. Each net is fed at the sign-off
configuration's feed points, on a 2.2 um square (the TopMetal1 strap width).

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty of the cells
     - Liberty of the SRAMs
     - Wire capacitance
     - Supply
   * - slow
     - ``slow_1p08V_125C``
     - ``slow_1p08V_125C``
     - SPEF times 1.12 (max RC)
     - 1.08 V
   * - fast
     - ``fast_1p32V_m40C``
     - ``fast_1p32V_m55C``
     - SPEF times 0.88 (min RC)
     - 1.32 V

The SPEF is a nominal extraction. The factors are sign-off's wire capacitance at the slow and fast
corners over the typical one in release 1.1's whole run (423.6 and 332.9 against 378.2 pF). The kit
has no SRAM Liberty at -40 C, so the fast corner uses the one at -55 C.

The check passes when the bench passes, the SAIF gives the activity of at least 95% of the pins, and
the worst drop of each supply net is at most 1% of the corner's supply at both corners. The worst
drop is taken from the pin voltages that the solver writes, and it must agree with the solver's own
report within 10 uV.

Results
-------

.. list-table::
   :header-rows: 1

   * - Activity
     - Release 1.2
   * - Measured cycles
     - 1,200 at 40 ns, from 48.04 to 96.04 us, after 1,200 cycles of fill
   * - Chains
     - 8, of 1,012 to 1,026 flops (8,123 scan flops)
   * - ``scan_in`` toggles
     - 46.4% to 51.7% of the cycles
   * - ``scan_out`` toggles
     - 49.2% to 52.1% of the cycles
   * - Scan flop outputs
     - 50.0% of the cycles on average
   * - All nets
     - 47.6% of the cycles on average (47.9% on release 1.1)
   * - Pins with activity from the run
     - 173,720 of 173,720 at both corners

From ``make spare-shift-power``:

.. code-block:: text

   corner   total mW  internal  switching   leakage   clock  macros  annotated
   slow        26.25     20.14       6.04     0.074    5.23    6.99    100.0%
   fast        39.47     30.81       8.62     0.034    8.22   11.22    100.0%
   PASS VDD drop at the slow (1.08 V, 125 C, max RC) corner: 0.392 mV, 0.036% of 1.08 V (at most 1.0%; the solver reports 0.392 mV)
   PASS VSS drop at the slow (1.08 V, 125 C, max RC) corner: 0.516 mV, 0.048% of 1.08 V (at most 1.0%; the solver reports 0.516 mV)
   PASS VDD drop at the fast (1.32 V, -40 C, min RC) corner: 0.462 mV, 0.035% of 1.32 V (at most 1.0%; the solver reports 0.462 mV)
   PASS VSS drop at the fast (1.32 V, -40 C, min RC) corner: 0.644 mV, 0.049% of 1.32 V (at most 1.0%; the solver reports 0.644 mV)
   SHIFT PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (1.08 V)
     - Fast (1.32 V)
     - Release 1.1, slow and fast
   * - Total power
     - 26.25 mW
     - 39.47 mW
     - 26.25 and 39.46 mW
   * - Clock tree, flops, other logic, SRAMs
     - 5.23, 10.48, 3.55, 6.99 mW
     - 8.22, 14.77, 5.27, 11.22 mW
     - same within 0.01 mW
   * - Worst VDD drop
     - 0.392 mV (0.036%)
     - 0.462 mV (0.035%)
     - 0.392 and 0.461 mV
   * - Worst VSS drop
     - 0.516 mV (0.048%)
     - 0.644 mV (0.049%)
     - 0.516 and 0.644 mV
   * - Limit
     - 10.8 mV (1%)
     - 13.2 mV (1%)
     - same

Shift draws 41% of the full load's power at the slow corner (26.25 against release 1.1's 64.70 mW
from ``make eco-power-loads``). Per cycle it takes about twice the full load's energy (1.05 against
0.56 nJ), because every flop shifts and both ports of every SRAM are clocked in every cycle, with
whatever enables the chains happen to hold. The drop stays about twenty times under the 1% share at
both corners. ``make spare-shift-power`` took 26 s with the compiled simulation reused, of which the
2,400 cycles took 15 s and each corner's analysis 7 to 8 s.

We ran the same analysis once, outside the make targets, on release 1.1's full-load activity at the typical corner
with the nominal SPEF. It gave 1.62 mV on VDD and 1.77 mV on VSS at 78.4 mW, where sign-off's drop
check gave 0.96 and 1.14 mV at 72.4 mW. Our drop per milliwatt is 1.4 to 1.6 times sign-off's, and
we have not found the cause. The shift figures are therefore likely on the high side, and at twice
their value they would still be under 0.1%.

Bad input
---------

``make spare-shift-power-bad`` reuses the activity and sets the limit to 0.001% of the supply, which
no layout meets. It passes only if the check fails on both nets at both corners and on nothing else.
It took 9 s:

.. code-block:: text

   FAIL VDD drop at the slow (1.08 V, 125 C, max RC) corner: 0.392 mV, 0.036% of 1.08 V (at most 0.001%; the solver reports 0.392 mV)
   FAIL VSS drop at the slow (1.08 V, 125 C, max RC) corner: 0.516 mV, 0.048% of 1.08 V (at most 0.001%; the solver reports 0.516 mV)
   FAIL VDD drop at the fast (1.32 V, -40 C, min RC) corner: 0.462 mV, 0.035% of 1.32 V (at most 0.001%; the solver reports 0.462 mV)
   FAIL VSS drop at the fast (1.32 V, -40 C, min RC) corner: 0.644 mV, 0.049% of 1.32 V (at most 0.001%; the solver reports 0.644 mV)
   SHIFT FAIL

Release 1.3
-----------

Run ``shift-1v3`` is ``make eco13-shift-power`` with the scripts of commit ba896fa on release 1.3's
layout in ``build/eco13`` (outputs in ``build/eco13/shift``). The simulation shifted through chains
of 1,012 to 1,027 flops. The figures are release 1.2's to 0.02 mW and 1 uV: of the 53 spare cells
that release 1.3 uses, the four flops join three chains, and the rest is a few gates behind them:

.. code-block:: text

   corner   total mW  internal  switching   leakage   clock  macros  annotated
   slow        26.27     20.15       6.05     0.074    5.23    6.99    100.0%
   fast        39.49     30.82       8.64     0.034    8.22   11.22    100.0%
   PASS VSS drop at the slow (1.08 V, 125 C, max RC) corner: 0.516 mV, 0.048% of 1.08 V (at most 1.0%; the solver reports 0.516 mV)
   PASS VSS drop at the fast (1.32 V, -40 C, min RC) corner: 0.644 mV, 0.049% of 1.32 V (at most 1.0%; the solver reports 0.644 mV)
   SHIFT PASS

``make eco13-shift-power`` has no ``-bad`` target of its own; the check is the same script.

What was not judged
-------------------

- Capture cycles. Only shift is simulated, with ``scan_en`` high throughout, so a pattern's capture
  cycle is not in the activity.
- Glitch power. The simulation has zero delay, and a net is sampled once in each half period.
- The typical corner, and current density in the grid.
- The SRAMs at -40 C, for which the kit has no Liberty (the -55 C one stands in).
- The full load's power on release 1.2's final layout. The 41% above uses release 1.1's.
- The chip's own grid above the feed points, as for the functional drop.
