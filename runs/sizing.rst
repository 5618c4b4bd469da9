Sizing: first full synthesis at 8, 16 and 32 bins
=================================================

Run ``sizing``, on commit 967b7b8 (the first complete RTL), synthesis at the slow corner with
inferred clock gates, once for each ``DOPPLER_BINS``.

The plan sets the parameter to the value that comes nearest 32,000 placed cells. We synthesized the
full RTL at all three sizes and counted the netlist as written, macros aside. Logic cells leave out
buffers, inverters, delay cells and ties, as the sign-off size check counts them.

.. list-table::
   :header-rows: 1

   * - DOPPLER_BINS
     - Cells
     - Logic cells
     - Flops
     - Clock gates
     - Flops behind a gate
   * - 8
     - 37,090
     - 32,821
     - 8,104
     - 1,050
     - 95.4%
   * - 16
     - 42,191
     - 37,483
     - 8,611
     - 1,115
     - 95.7%
   * - 32
     - 48,984
     - 43,505
     - 9,522
     - 1,231
     - 96.1%

Placement adds to these counts: the scan-enable tree (1,310 buffers at 8 bins, since every buffer may
drive at most eight loads), hold buffers on about 450 SRAM inputs, and the clock trees. Even 8 bins
therefore lands above the plan's 32,000 placed cells, and 16 bins would land near 46,000. We set
``DOPPLER_BINS`` to 8. A dwell is then 8 pulses of 256 gates, and the latency budget has more margin
than at 16 (the FFT takes 12 cycles instead of 22).

The size does not come from any one unit. At 16 bins the two FFTs were 5,700 cells each, the scatter
8,400 (two sine tables, the range multipliers and about 1,000 enabled flops), the dwell buffer 6,000
and the derotation 5,300.
