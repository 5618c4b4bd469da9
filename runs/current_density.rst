Current density of the supply grid
==================================

The block's supply grid carries the current of the full-load workload from the TopMetal1 pins down
through TopVia1 and the via stacks to the Metal5 stripes over the SRAMs and the Metal1 rails. We
hold every segment and via of that grid against the kit's DC limit for its layer, at the corner
where the block draws the most current, and estimate the same for the heaviest signal and clock
nets. The figures are from run ``current-1v2`` on release 1.2's layout (``build/spare/6_final.def``),
which is release 1.1 with the spare-cell clusters added. Release 1.1's figures from the same
analysis are given beside them.

Method
------

The sign-off drop analysis writes the current of every resistor of its grid model to
``ir/VDD.current.csv`` and ``ir/VSS.current.csv``. ``scripts/current_density.py grid`` rebuilds the
metal of each supply net from the routed DEF (special wires, vias, block pins) and from the cell and
SRAM LEFs (supply pins of every placed instance). Each metal segment is matched to the shapes that
hold both its nodes, and its width is the width of those shapes across the segment, the narrower of
two when the segment passes from one shape into another. Each via edge is given to the nearest via
of its layer pair whose metal holds or touches the metal under both nodes. The analysis sometimes
ends a via edge on a node up to 2.5 um from the via itself, so the search reaches 10 um. A via is
judged on the summed current of its edges, split equally among its cuts. The check fails on any
element over its limit, on any line it cannot read, on any segment or via edge that it cannot match
to a shape, and when the sign-off run did not read the DEF as it is now.

The grid carries the most current at the fast corner. On release 1.2 the block draws 90.17 mW at
1.32 V there, 68.3 mA per rail. Release 1.1's typical-corner run drew 72.4 mW at 1.20 V (60.4 mA).
The slow corner was not run. The sign-off configuration takes the power corner from its ``[vars]``
entry ``power_corner``, whose default is the typical corner, so one configuration serves both:

.. code-block:: text

   make spare-current-ir              # power and drop at fast_1p32V_m40C into build/signoff/spare_current_fast
   make spare-current-density         # the grid check on that output
   make spare-current-wires           # the estimate for signal and clock nets
   make spare-current-density-bad     # the check on two planted faults

The same targets without the ``spare-`` prefix analyse release 1.1 (``build/eco``) into
``build/signoff/current_fast``. ``CURRENT_LAYOUT`` (or ``CURRENT_DEF``), ``CURRENT_SIGNOFF_CONFIG``,
``CURRENT_CORNER`` and ``CURRENT_SIGNOFF_OUT`` (or ``CURRENT_IR_DIR``) select another layout,
configuration, corner or output folder. The reports go to ``build/current/<output folder>/``.

Limits
------

The limits are the ``DCCURRENTDENSITY AVERAGE`` values of the kit's technology LEF. We read the
cut-layer values as mA per cut. Read per square micron of cut, Via1 would allow 0.014 mA, far below
the 0.4 mA of a minimum Metal2 wire, which is not plausible.

.. list-table::
   :header-rows: 1

   * - Layer
     - DC limit
   * - Metal1
     - 1 mA/um
   * - Metal2 to Metal5
     - 2 mA/um
   * - TopMetal1
     - 15 mA/um
   * - Via1 to Via4
     - 0.4 mA per cut
   * - TopVia1
     - 1.4 mA per cut

Supply grid
-----------

Run ``current-1v2`` is ``signoff run --only power,ir`` on the full-load workload at
fast_1p32V_m40C (``-D power_corner``), made on commit 4ab45f2's layout into
``build/signoff/spare_current_fast``. The feed points are those of ``signoff/seaboard_gmp.feeds.toml``
(TopMetal2 straps every 100 um, alternating VDD and VSS, so each net is fed every 200 um up each of
its TopMetal1 pins). Both checks of the run passed. Its ``report.json`` lists
``build/spare/6_final.def`` among its inputs with the hash of the DEF that the grid check read.

All 683,328 segments and vias were matched, and none is over its limit. That is 12,348 more than
on release 1.1, all of them on Metal1. The spare cells change no worst figure by more than 0.02
points.

.. list-table:: Worst use of the DC limit at the fast corner
   :header-rows: 1

   * - Layer
     - Release 1.2
     - Release 1.1
     - Worst element on release 1.2
   * - Metal1, cell pins
     - 15.38%
     - 15.39%
     - 0.040 mA in a 0.26 um supply finger of ``sg13g2_nand2b_1``
   * - Metal1, rails
     - 11.78%
     - 11.78%
     - 0.052 mA in a 0.44 um rail
   * - Metal4, SRAM pins
     - 2.05%
     - 2.05%
     - 0.115 mA in a 2.81 um VDD pin of a map bank
   * - Metal5
     - 2.01%
     - 2.01%
     - 0.081 mA in a 2 um stripe
   * - TopMetal1
     - 1.30%
     - 1.30%
     - 0.431 mA in a 2.2 um strap
   * - Via1 to Via4
     - 2.95%
     - 2.95%
     - 0.059 mA over a stack of five-cut vias
   * - TopVia1
     - 3.61%
     - 3.61%
     - 0.101 mA over two cuts

Release 1.1's typical-corner run stayed below these on every layer, at most 14.53% in a cell pin.
The same run of release 1.2 gives the static drop at the fast corner as 1.14 mV on VDD and 1.29 mV
on VSS (0.098% of 1.32 V), against 1.05 and 1.29 mV on release 1.1.

The worst Metal1 figure is rail current that the analysis routes through a node inside a cell's
supply finger. It is judged at the finger's 0.26 um rather than the rail's 0.44 um, so it overstates
the real density. From ``build/current/spare_current_fast/grid.txt``:

.. code-block:: text

   Metal1     cell pin      15.38 %  0.0400 mA  VDD Metal1 (1886.7850 261.1500) Metal1 (1886.9350 260.4900) in sg13g2_nand2b_1 VDD
   Metal1     grid wire     11.78 %  0.0518 mA  VSS Metal1 (1772.8350 287.2800) Metal1 (1773.3800 287.2800) in followpin Metal1
   TopVia1    via            3.61 %  0.1011 mA  VDD via5_6_2200_2000_1_2_840_840 at (1281.660 1049.760)
   683328 segments and vias checked, 0 over the limit, 0 unmatched, 0 other failures; 0 grid vias carry no current in the analysis
   PASS current density

``make spare-current-density-bad`` copies the run's output twice. In one copy the strongest VDD wire
current is raised a thousandfold, and in the other a VSS Metal5 segment is moved off the die. The
check failed on each fault and on nothing else:

.. code-block:: text

   FAIL over VDD TopMetal1 (1659.6600 49.1400) TopMetal1 (1659.6600 56.7000) in stripe TopMetal1: 1221.8 % of the TopMetal1 limit
   FAIL unmatched VSS Metal5 (26.6450 2000.0000) Metal5 (34.2600 2000.0000): no Metal5 shape of the net holds this segment

Signal and clock wires
----------------------

The kit gives no limit for bidirectional current, so we compare the average current in one
direction with the DC limit, and call the result an estimate. A clock net charges its capacitance
once a cycle, so I = C V f. A signal net is taken to change at most once a cycle, so it charges at
most every second cycle and I = C V f/2 with f = 115 MHz. The full-load workload's busiest signal
net changes 0.674 times per proc_clk cycle, within that bound, and glitches are not counted. C is
the net's total from the extraction, plus the Liberty capacitance of its load pins and 20 fF at each
output port. The clock of each clock net is traced from its port. On release 1.2, 2,898 nets run at
115 MHz, 161 at 50 MHz, and 44,927 are signal nets (375 more than release 1.1, the spare cells' tie
nets). The net's whole current is put through its narrowest wire, although only the wire next to
the driver carries all of it. Every routed net uses 0.2 um wires on Metal2 to Metal5 and single
cuts, so its limit is 0.4 mA.

.. list-table:: Estimate at the fast corner (1.32 V), from ``build/current/spare_current_fast/wires.txt``
   :header-rows: 1

   * - Net
     - Kind
     - C (pF)
     - I (mA)
     - Use of limit
     - Release 1.1, max-RC capacitance
   * - ``clknet_1_0__f_proc_clk``
     - proc_clk tree
     - 0.327
     - 0.050
     - 12.4%
     - 14.9%
   * - ``clknet_0__00520_``
     - gated proc_clk tree
     - 0.324
     - 0.049
     - 12.3%
     - 14.7%
   * - ``net3314``
     - signal, four loads
     - 0.270
     - 0.021
     - 5.1%
     - 6.4%
   * - ``net2072``
     - signal
     - 0.261
     - 0.020
     - 5.0%
     - 6.2%

The fast extraction has the smallest wire capacitance. The last column was made on release 1.1 with
the slow, max-RC extraction of ``eco_full`` and the same 1.32 V, as a bound. These nets differ by
at most 0.1 fF between the two releases. At the typical corner release 1.1's worst clock net was
at 12.2%.

Release 1.3
-----------

Run ``current-1v3`` is ``make eco13-current-ir``, ``make eco13-current-density`` and ``make
eco13-current-wires`` with the scripts of commit ba896fa on release 1.3's layout
(``build/eco13/6_final.def``), into ``build/signoff/eco13_current_fast``. Both checks of the
sign-off run passed, and the block drew 90.19 mW at the fast corner (release 1.2: 90.17 mW). Release
1.3 draws no supply metal of its own, so the same 683,328 segments and vias were matched, none of
them over its limit. The worst use per layer is that of release 1.2 to 0.01 points: Metal1 15.38%
(a cell pin), Metal4 2.05%, Metal5 2.01%, TopMetal1 1.30%, TopVia1 3.61%, Via1 to Via4 2.95%. The
wire estimate puts the worst clock net at 12.51% (``clknet_1_0__f_proc_clk``) and the worst signal
net at 5.11% (``net3314``), and no net over the limit. The ``-bad`` target was not run again on
release 1.3; it tests the check, which is unchanged.

Not checked
-----------

The slow and typical corners and the max-RC bound were not run on release 1.2. The SRAMs' grids
inside the macros are not in the analysis, only their pin metal. The kit's LEF gives one limit per
layer with no temperature, so the figures were not derated for temperature, and no RMS or peak
limit was checked. TopMetal2 and TopVia2 over the block belong to the chip's analysis.
