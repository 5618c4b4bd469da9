Power and static drop in scan shift
===================================

The integration notes give the block 1% of the chip's 3% static-drop budget per rail. Release 1.1
measured 0.095% at full load in functional mode. The tester shifts at only 25 MHz, but in shift every
clock gate is open and every scan flop takes new data on each edge. So we measured power and static
drop in the shift mode (both clocks at 40 ns, as the shift constraints give them) while random data
shifts through all eight chains of release 1.1's routed netlist. The slow corner is the one the
targets are set at, and the fast corner (1.32 V, -40 C) draws the most current.

All figures below come from run ``shift-1v1``, which is ``make shift-power`` on release 1.1's layout
in ``build/eco`` (netlist, DEF, SPEF and chain report), with its outputs in ``build/shift``.

Why the sign-off command does not measure it
--------------------------------------------

We first tried the sign-off command's own power and drop checks in the shift mode. The trial used a
shortened copy of release 1.1's configuration, kept in ``build/shift/trial`` and not in the
repository, with ``mode = "shift"`` and ``corner = "slow_1p08V_125C"`` under ``[power]``. It ran as
``--only power,ir`` into ``build/signoff/shift_trial``. Each workload failed for its own reason:

- Our shift bench, given as an extra bench with its run named ``test=shift``, is not accepted. The
  power workload is always a run of the design's own testbench::

     error run: power.workload is plusargs, or one of the bench's runs: test=workload, test=partial,
     test=idle, ... test=lock, test=saturation

- The design's testbench has no shift run, and it holds ``scan_en`` at 0 in every run. The workload
  ``+test=shift`` stops at once::

     error run: the workload +test=shift fails on the final netlist: BENCH FAIL test=shift at 0.0 ns:
     no case files for test shift

- The command adds ``+period_ns=8.695`` (the design's first clock) behind the workload's plusargs.
  In the workload ``+test=idle +period_ns=40`` the bench's own period comes first and wins for
  proc_clk, but the testbench runs hclk at a fixed 20 ns, which the shift mode does not allow::

     fail period/hclk: the workload +test=idle +period_ns=40 runs hclk at 20 ns, and the mode shift
     signs it off at 40 ns; pass the bench that period in power.workload

For the command to measure shift power, the design's testbench would need a shift run, selected by a
plusarg, that raises ``scan_en`` and ``test_mode``, runs hclk at the shift period and shifts random
data. The power check's netlist model (in ``build/signoff/eco_full/activity``) reads ``scan_en``
straight from the port, with no hold on it, so such a run could drive it. We did not add one,
because it would change the testbench of a signed-off release. The 1% share can't be given to the
command either. A configuration that includes the limits file and sets ``ir_drop_pct = 1`` is
refused, because the limits file already sets 3%. So our own analysis below stands in.

How the figures are made
------------------------

The shift bench drives both clock pins from one 40 ns clock, holds ``test_mode`` and ``scan_en``
high and the resets released, and leaves the functional inputs at rest. Each chain gets its own
pseudo-random stream at the falling edge. The bench first shifts 1,200 cycles, more than the longest
chain (1,026 flops), so that every flop holds random data, and then shifts 1,200 more, which are
measured. It fails if any ``scan_out`` toggles on fewer than 40% or more than 60% of the measured
cycles.

The routed netlist runs with zero delay in the two-state simulator. A probe samples every net a
quarter period after each clock edge, as for the power at three loads, but its clock runs only in
the measured stretch. The counts become a SAIF file. The place-and-route tool then reads the DEF,
the SPEF, the shift constraints and the SAIF once for each corner, reports power, and solves the
static drop of VDD and VSS. Each net is fed at the sign-off configuration's feed points, on a 2.2 um
square (the TopMetal1 strap width), at the corner's supply for VDD and at 0 V for VSS.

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

Activity
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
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
     - 47.9% of the cycles on average
   * - Pins with activity from the run
     - 170,345 of 170,345 at both corners

Results
-------

.. code-block:: text

   corner   total mW  internal  switching   leakage   clock  macros  annotated
   slow        26.25     20.14       6.03     0.073    5.23    6.99    100.0%
   fast        39.46     30.81       8.62     0.034    8.22   11.22    100.0%
   PASS VDD drop at the slow (1.08 V, 125 C, max RC) corner: 0.392 mV, 0.036% of 1.08 V (at most 1.0%; the solver reports 0.392 mV)
   PASS VSS drop at the slow (1.08 V, 125 C, max RC) corner: 0.516 mV, 0.048% of 1.08 V (at most 1.0%; the solver reports 0.516 mV)
   PASS VDD drop at the fast (1.32 V, -40 C, min RC) corner: 0.461 mV, 0.035% of 1.32 V (at most 1.0%; the solver reports 0.461 mV)
   PASS VSS drop at the fast (1.32 V, -40 C, min RC) corner: 0.644 mV, 0.049% of 1.32 V (at most 1.0%; the solver reports 0.644 mV)
   SHIFT PASS

.. list-table::
   :header-rows: 1

   * - Power (mW)
     - Slow
     - Fast
   * - Total
     - 26.25
     - 39.46
   * - Internal
     - 20.14
     - 30.81
   * - Switching
     - 6.03
     - 8.62
   * - Leakage
     - 0.073
     - 0.034
   * - Clock tree
     - 5.23
     - 8.22
   * - Flops
     - 10.48
     - 14.76
   * - Other logic
     - 3.55
     - 5.26
   * - SRAMs
     - 6.99
     - 11.22

.. list-table::
   :header-rows: 1

   * - Worst static drop
     - Slow (1.08 V)
     - Fast (1.32 V)
     - Limit
   * - VDD
     - 0.392 mV (0.036%)
     - 0.461 mV (0.035%)
     - 1% (10.8 mV slow, 13.2 mV fast)
   * - VSS
     - 0.516 mV (0.048%)
     - 0.644 mV (0.049%)
     - 1% (10.8 mV slow, 13.2 mV fast)

Shift draws 41% of the full load's power at the slow corner (26.25 against 64.70 mW from ``make
eco-power-loads`` on the same layout). Per cycle it takes about twice the full load's energy (1.05
against 0.56 nJ), because every flop shifts and both ports of every SRAM are clocked in every cycle,
with whatever enables the chains happen to hold. The SRAMs draw 7 mW of it at the slow corner. The
drop stays about twenty times under the 1% share at both corners. ``make shift-power`` took 42 s, of
which the simulation took 19 s and the two corners' analyses, side by side, 9 s.

Comparison with sign-off's drop
-------------------------------

We ran the same analysis once by hand (``build/shift/crosscheck``) on release 1.1's full-load
activity, the SAIF of ``make eco-power-loads``, at the typical corner with the nominal SPEF. It gave
78.4 mW and worst drops of 1.62 mV on VDD and 1.77 mV on VSS. Sign-off's drop check of release 1.1
gave 0.96 and 1.14 mV at 72.4 mW. Our drop per milliwatt is 1.4 to 1.6 times sign-off's, and we have
not found the cause. The shift figures above are therefore likely on the high side, and at twice
their value they would still be under 0.1%.

Bad input
---------

``make shift-power-bad`` reuses the activity and sets the limit to 0.001% of the supply, which no
layout meets. It passes only if the check fails on both nets at both corners and on nothing else.
It took 8 s:

.. code-block:: text

   FAIL VDD drop at the slow (1.08 V, 125 C, max RC) corner: 0.392 mV, 0.036% of 1.08 V (at most 0.001%; the solver reports 0.392 mV)
   FAIL VSS drop at the slow (1.08 V, 125 C, max RC) corner: 0.516 mV, 0.048% of 1.08 V (at most 0.001%; the solver reports 0.516 mV)
   FAIL VDD drop at the fast (1.32 V, -40 C, min RC) corner: 0.461 mV, 0.035% of 1.32 V (at most 0.001%; the solver reports 0.461 mV)
   FAIL VSS drop at the fast (1.32 V, -40 C, min RC) corner: 0.644 mV, 0.049% of 1.32 V (at most 0.001%; the solver reports 0.644 mV)
   SHIFT FAIL

What was not judged
-------------------

- Capture cycles. Only shift is simulated, with ``scan_en`` high throughout, so a pattern's capture
  cycle is not in the activity.
- Glitch power. The simulation has zero delay, and a net is sampled once in each half period.
- The typical corner, and current density in the grid.
- The SRAMs at -40 C, for which the kit has no Liberty (the -55 C one stands in).
- Release 1.2. The target takes its layout with ``SHIFT_FLOW_DIR=build/spare`` and was not run on it.
- The chip's own grid above the feed points, as for the functional drop.
