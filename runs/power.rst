Power at three loads at the slow corner
=======================================

The power targets are set at the slow corner (1.08 V, 125 C), and until now we had measured them at
the typical corner only. ``make power-loads`` now gives the three loads at both corners from one set
of simulations and judges the two ratios at the slow corner. The typical figures are printed beside
them for comparison. The run below is on the layout of run ``full``, using its final netlist and DEF.
Parasitics are extracted afresh from the DEF for each corner, and the flow's own SPEF is not read.

How the figures are made
------------------------

The testbench's ``workload``, ``partial`` and ``idle`` runs are simulated on the routed netlist with
zero delay. A probe samples every net a quarter period after each clock edge, and the toggle counts
become a SAIF file for each load. The activity of all 169,947 cell pins and ports comes from the
runs, so none is propagated. The power analysis then reads the DEF, the SAIF files and the
parasitics once per corner, and the two corners run side by side.

.. list-table::
   :header-rows: 1

   * - Corner
     - Liberty (cells and SRAMs)
     - Wire capacitance
   * - slow
     - ``slow_1p08V_125C``
     - kit's extraction rules times 1.12 (max RC)
   * - typical
     - ``typ_1p20V_25C``
     - kit's extraction rules (nominal RC)

The kit's extraction rules are nominal only. We take max RC as their capacitance times 1.12, as the
timing sign-off does, and apply the factor through the capacitance unit of the extracted SPEF.

Results
-------

.. code-block:: text

   corner   load        total mW  cells mW  macros mW  annotated
   slow     workload       64.64     40.12      24.52    100.0%
   slow     partial        24.83     21.25       3.59    100.0%
   slow     idle            2.56      2.48       0.08    100.0%
   typical  workload       78.35     48.44      29.91    100.0%
   typical  partial        30.06     25.69       4.37    100.0%
   typical  idle            3.10      3.03       0.07    100.0%
   PASS idle cells / full-load cells at the slow corner (1.08 V, 125 C, max RC): 6.2% (at most 15%)
   PASS partial / full load at the slow corner (1.08 V, 125 C, max RC): 38.4% (at most 55%)
   POWER PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow (judged)
     - Typical
     - Limit
   * - Full load, total
     - 64.64 mW
     - 78.35 mW
     -
   * - Partial load, total
     - 24.83 mW
     - 30.06 mW
     -
   * - Idle, total
     - 2.56 mW
     - 3.10 mW
     -
   * - Idle cells against full-load cells
     - 6.2% (2.48 of 40.12 mW)
     - 6.2% (3.03 of 48.44 mW)
     - 15%
   * - Partial load against full load
     - 38.4% (24.83 of 64.64 mW)
     - 38.4% (30.06 of 78.35 mW)
     - 55%

The slow corner draws less than the typical one because switching and internal energy fall with the
square of the supply, and at 125 C leakage still stays under 0.1 mW. So both ratios come out nearly
the same at the two corners. ``make power-loads`` took 88 s (77 s once the simulation model is
compiled). The workload simulation takes 62 s of that and each corner's analysis 12 s.
``make power-loads-bad`` reuses the activity, replaces the idle activity with the full load's, and
fails as it must, in 13 s:

.. code-block:: text

   FAIL idle cells / full-load cells at the slow corner (1.08 V, 125 C, max RC): 100.0% (at most 15%)
   POWER FAIL

Change of the power analysis
----------------------------

The earlier figures came from OpenROAD's power analysis. The analysis now runs in the place-and-route
tool, as the other layout steps do. With the same activity and extraction rules, the two tools agree
on combinational, clock-tree and SRAM power to within 4%. For the flops, however, the place-and-route
tool reports about a third less internal power (16.05 against 24.32 mW at full load, slow corner).

We traced the difference on one flop (``u_cdc.copy_hold[105]``, a ``sg13g2_sdfrbpq_1`` on the
free-running ``proc_clk`` whose D and Q never switch in the workload run). Its clock-pin energy in
the slow Liberty, in the state that applies (D, Q and SCE low, RESET_B high), is 8.46 fJ on a rising
edge and 8.24 fJ on a falling one at a 0.1 ns slew. At 115 MHz this gives 1.92 µW. The
place-and-route tool reports 1.919 µW, and OpenROAD reports 3.866 µW. The extra 1.95 µW matches the
unconditioned clock-to-Q energy of pin Q (16.5 fJ rising, 17.4 fJ falling) once in every cycle,
although Q never switches. The overcount applies to every flop whose clock runs. In the idle load
few flop outputs switch, so there it about doubles the internal power of the flops (0.75 against
1.49 mW at the slow corner).

.. list-table::
   :header-rows: 1

   * - Typical corner
     - Before (OpenROAD)
     - After
   * - Full load, total (cells)
     - 88.81 mW (58.93)
     - 78.35 mW (48.44)
   * - Partial load, total (cells)
     - 35.87 mW (31.51)
     - 30.06 mW (25.69)
   * - Idle, total (cells)
     - 4.05 mW (3.97)
     - 3.10 mW (3.03)
   * - Idle cells against full-load cells
     - 6.7%
     - 6.2%
   * - Partial load against full load
     - 40.4%
     - 38.4%

OpenROAD's own figures at the slow corner, with the same rules and scaling, also meet both limits
(6.6% and 40.5%, with 73.28 mW at full load).

Layout of run ``closure``
-------------------------

``make power-loads`` on the layout of run ``closure`` (commit 99bd603), as one of the own checks of
that layout, gave the same ratios:

.. code-block:: text

   corner   load        total mW  cells mW  macros mW  annotated
   slow     workload       64.62     40.10      24.52    100.0%
   slow     partial        24.82     21.24       3.59    100.0%
   slow     idle            2.56      2.48       0.08    100.0%
   typical  workload       78.33     48.42      29.91    100.0%
   typical  partial        30.05     25.68       4.37    100.0%
   typical  idle            3.10      3.02       0.07    100.0%
   PASS idle cells / full-load cells at the slow corner (1.08 V, 125 C, max RC): 6.2% (at most 15%)
   PASS partial / full load at the slow corner (1.08 V, 125 C, max RC): 38.4% (at most 55%)
   POWER PASS

What was not judged
-------------------

- Glitch power. The simulation has zero delay, and a net is sampled once in each half period, so
  at most one change per half period is counted.
- The fast corner and the scan shift mode, which have no power target.
- The parasitic corner itself. The kit also contains a second set of extraction rules for min,
  nominal and max RC (``ihp-sg13g2.*.magic.rules``). These give about 2.5 times the wire capacitance
  of the rules used here (1,088 pF against 437 pF at max RC). At that capacitance the two
  slow-corner ratios were 5.9% and 40.7%, so the verdict does not depend on the choice.
- SRAM power, which rests on the kit's Liberty models of the two macros at each corner and was not
  compared with any other model.
