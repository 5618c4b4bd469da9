First routed layouts: port buffers and scan-shift hold
======================================================

Runs ``route-trial`` (scratch layouts at 16 and then 8 bins, before commit b26cde1) and ``route-1``
(commit 5ce8b03, 8 bins), taken to GDS by ``make gds`` with eight threads and judged by the sign-off
command.

The clock stage builds both trees with leaves of at most eight sinks and holds each SRAM's clock pin
within 0.1 ns of the flops that feed and capture it. The first sign-off run of the trial layout
at 16 bins failed two items (at 8 bins the same check found 128 ports).

.. code-block:: text

   FAIL  electrical   18 of 19 items passed
           fail port_buffers: 134 ports meet logic with no buffer or pad between: ahb_haddr[0], ...
   FAIL  slack        35 of 36 items passed
           fail hold/shift/fast_1p32V_m40C: -0.00648 ns (at least 0), scan_in[4] to u_regs.ahb_hrdata[26]

An earlier trial had failed shift-mode hold on 165 endpoints, by up to 0.153 ns. Shift mode times the
two clocks together, and the hclk tree was about 0.1 ns earlier than the proc_clk tree. The clock
stage now puts buffers ahead of the hclk root until its latest register is clocked just ahead of the
proc_clk mean (0.07 ns at slow, 0.09 ns at fast). The remaining 6 ps miss went away with the port
buffers, which add a cell on each scan input.

The port fault was ours. Placement now runs ``buffer_ports`` after the scan tree, which added 111
input and 174 output buffers. In ``route-1`` the flow's own extraction gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - route-trial
     - route-1
   * - Setup, slow (proc_clk)
     - +0.945 ns
     - +0.966 ns
   * - Hold, fast (worst of both modes)
     - -0.006 ns
     - +0.109 ns
   * - Ports without a buffer
     - 128 (8 bins)
     - 0
   * - Global-route overflow
     - 0
     - 0
   * - Router and antenna violations
     - 0, 0
     - 0, 0

From placement to GDS the flow takes under a minute: clock trees 17 s, routing and final views about
20 s, GDS merge 8 s.
