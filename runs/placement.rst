Placement at 8 bins
===================

Run ``place-8``, on commit 3f2d9f5 with ``DOPPLER_BINS`` = 8 (commit cb4d8b0), ``make place`` with
eight threads: synthesis 14 s, floorplan and grid 2 s, placement 9 s.

The floorplan is derived from the synthesized cell area. With 684,016 um² of cells, 117,631 um² of
expected scan growth and 1,203,010 um² of macros at 52% utilization, the core is 3,433.92 x 1,122.66
um and the die 3,464.64 x 1,152.90 um (3:1). The dwell row leaves a 285 um channel between banks 1
and 2 for the south port, and the map row 230 um for the north port, both well over the plan's 80 um.

Placement swapped 8,104 flops to scan flops and stitched eight chains of 1,010 to 1,020 flops, with
four lockup latches and the 19 synchronizer first stages each directly ahead of its second stage.
The scan_en tree has 1,310 buffers in four levels, since no buffer may drive more than eight loads.

Slow-corner timing with placement parasitics, the constraints' 5% derates and ideal clocks:

.. code-block:: text

   setup proc_clk       worst    0.756 ns  total      0.000 ns  endpoints 25468
   setup hclk           worst    6.104 ns  total      0.000 ns  endpoints 1018
   setup asynchronous   worst   -0.343 ns  total     -5.295 ns  endpoints 1662
   setup path delay     worst    3.434 ns  total      0.000 ns  endpoints 738
   hold  SRAM inputs    worst   -0.678 ns  failing 323 of 448

proc_clk met at placement by 0.76 ns, well inside the goal of a WNS no worse than -0.43 ns (5% of the
period). The asynchronous group is recovery on the reset tree, from ``test_mode`` through the reset
bypass, which the flow leaves free so that the bypass is repaired too. It moved between -0.16 and
+0.67 ns from run to run and is repaired once the clock trees exist. 323 of the 448 SRAM inputs miss
hold at placement, by up to 0.68 ns, as the design review expected (R13); hold is repaired after the
clock tree, with 0.1 ns of extra margin on the SRAM inputs.
