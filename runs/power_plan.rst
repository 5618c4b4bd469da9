Power by class on release 1.3's layout
======================================

Release 1.4 lays out release 1.3's function again at 115 MHz to draw less power at full load. Its
standard cells may draw at most 88% of release 1.3's at the slow corner, which is 35.34 mW of
40.16 mW, a saving of 4.82 mW. Sign-off's own figure must come down from 72.47 mW to at most
68.1 mW, a saving of 4.37 mW. Before any layout we split release 1.3's full-load power by class of
cell, in the project's analysis and in sign-off's, so that each lever of the plan gets its share and
an upper bound from measured figures. This record gives the table and those figures. The last
columns of the summary at the end give the fix that each lever got and the saving that it was seen
to make.

How the table is made
---------------------

``make eco13-power-classes`` runs ``scripts/power_classes.py`` on release 1.3's routed netlist and
DEF in ``build/eco13``. It reads three sets of results of that layout:

- the full-load activity of ``make eco13-power-loads``, which simulates the bench's ``workload`` run
  on the routed netlist with zero delay (20,816 proc_clk cycles, 181.0 us), with its parasitics at
  the slow corner (max RC) and the typical corner,
- sign-off's instance table, activity and power figure from ``make eco13-signoff-power``, which
  runs sign-off's power check alone on the release 1.3 configuration in
  ``build/signoff/eco13_power``,
- the kit's Liberty files at both corners and the SRAM LEF files.

The project's analysis runs in the place-and-route tool, once per corner and side by side, with the
same reads as the power-loads check and one more report, the power of every instance. Sign-off's
analysis is OpenROAD's, at the typical corner, over the whole workload run (24,323 proc_clk cycles,
211.5 us) with its own extraction and activity. Its figure is the one that the goal of 68.1 mW
applies to.

Each of the 184,625 placed instances (48,983 netlist cells and 135,642 fill cells) takes the first
of these rules that applies to it. Connectivity and the Liberty function of the cell decide, and
names decide only where the tool that made a cell named it for what it is.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Class
     - Rule
   * - SRAM by bank
     - The eight macros, each named after its bank.
   * - Fill and antenna cells
     - Cells with no output pin, and placed cells that the netlist leaves out.
   * - Unused spare cells
     - ``spare_*`` cells whose outputs reach neither a port nor any cell other than an unused spare.
       The spares that release 1.3 wired in are classed like any other cell.
   * - Tie cells
     - Cells with a constant output and no input.
   * - Clock gates
     - Integrated clock-gating cells. The 15 gates that have other gates in their output tree are
       counted apart from the 1,035 of the last level.
   * - Clock tree
     - Buffers and inverters reached from ``proc_clk`` or ``hclk`` through buffers, inverters and
       the gates' clock pins. They lie above the gates with no gate upstream, between gates with one
       upstream and one downstream, and below the gates otherwise.
   * - Flops
     - Cells with a flop or latch in Liberty, split into a clock-pin part and a data part (below).
   * - Hold cells
     - Delay cells off the clock tree, and the buffers that the hold repair inserted, which it names
       ``hold*``.
   * - Scan-enable buffers
     - Buffers and inverters in the fan-out tree of ``scan_en``.
   * - Port buffers
     - The buffer nearest each data port, past any hold cells.
   * - Repair buffers
     - Other buffers and inverters, unless synthesis (``_N_`` and ``u_*`` names) or an ECO
       (``eco_cell_*`` and the wired spares) placed them.
   * - Logic of each unit
     - Every other cell. Its unit is its own ``u_*`` prefix, or else the unit that most of its loads
       belong to, traced through combinational cells to the registers, SRAMs and ports that it
       feeds. Synthesis leaves 26,503 logic cells without a prefix.

The clock-pin part of a flop is its clock edge rate times the internal energy per edge of the
quiet flops of its cell in the same analysis. A quiet flop is one whose other inputs and output
change on fewer than one edge in a thousand, so its whole internal power belongs to its clock pin.
At the slow corner 1,070 quiet ``sg13g2_sdfrbpq_1`` flops give 16.95 fJ per edge (both clock
transitions), which is 1.95 uW for a flop clocked every cycle at 115 MHz. This matches the
1.92 uW of ``u_cdc.copy_hold[105]`` traced in "Power at three loads at the slow corner" (section
"Change of the power analysis"), and the fit of flop power by pin below gives 17.00 fJ. The typical
corner gives 21.29 fJ, and sign-off's analysis 41.59 fJ from 1,057 quiet flops, because OpenROAD
charges the output's clock-to-Q energy at every edge as well. The data part is the rest of the
flops' power.

The script refuses a layout whose inputs don't belong together. The power runs' netlist must be the
routed one, every netlist instance must be placed as such in the DEF, and the SAIF must carry the
counted run's toggles on every one of its 173,773 pins. Sign-off's report must name the DEF's
digest, and its table must list exactly the DEF's components. Every pin must have activity from the
run, and the classes must add up to each analysis' total within 0.5%. Here they add up exactly.
``make eco13-power-classes-bad`` plants five bad inputs and passes only if each is refused for its
own reason:

.. code-block:: text

   CLASSES FAIL: .../eco13/power/partial.saif is not this layout's full-load activity: it lasts
     219496580 ps, and the counted run 41632 half periods
   CLASSES FAIL: .../bad/one_pin.saif is not this layout's full-load activity: its toggle counts
     differ from the counted run on 1 of 173773 pins (173773 expected)
   CLASSES FAIL: sign-off's instance table does not list the DEF's components (5000 missing,
     0 others)
   CLASSES FAIL: the classes in sign-off, typical add up to 67.406 mW, and its total is 72.466 mW
   CLASSES FAIL: missing sign-off instance table .../bad/absent/power/instances.tsv
   the table refused all five planted inputs

The table
---------

Power is in mW at full load. The share is of the standard cells' power, and for an SRAM of the
SRAMs' power. Leakage is in the totals (0.07 mW at the slow corner, 0.02 mW at typical), and the
typical column of the project's analysis stands beside sign-off's, which is at the same corner.

.. list-table::
   :header-rows: 1

   * - Class
     - Cells
     - Slow int.
     - Slow sw.
     - Slow total
     - Share
     - Typical total
     - Sign-off int.
     - Sign-off sw.
     - Sign-off total
     - Share
   * - Flops, clock pins
     - 7,735
     - 8.21
     - 0.00
     - 8.21
     - 20.4%
     - 10.31
     - 17.46
     - 0.00
     - 17.46
     - 34.5%
   * - Flops, data
     - 8,131
     - 7.86
     - 2.51
     - 10.39
     - 25.9%
     - 11.36
     - 7.58
     - 2.48
     - 10.06
     - 19.9%
   * - Clock tree above the gates
     - 141
     - 0.58
     - 0.76
     - 1.35
     - 3.4%
     - 1.65
     - 0.75
     - 0.89
     - 1.64
     - 3.2%
   * - Clock tree between gates
     - 245
     - 1.17
     - 1.40
     - 2.57
     - 6.4%
     - 3.18
     - 1.28
     - 1.42
     - 2.70
     - 5.3%
   * - Clock tree below the gates
     - 1,621
     - 4.18
     - 2.55
     - 6.74
     - 16.8%
     - 8.48
     - 4.58
     - 2.58
     - 7.17
     - 14.2%
   * - Clock gates with gates below
     - 15
     - 0.04
     - 0.03
     - 0.07
     - 0.2%
     - 0.09
     - 0.04
     - 0.03
     - 0.08
     - 0.2%
   * - Clock gates, last level
     - 1,035
     - 1.85
     - 0.94
     - 2.79
     - 6.9%
     - 3.58
     - 2.13
     - 1.00
     - 3.13
     - 6.2%
   * - Logic, ``u_scatter``
     - 5,567
     - 0.47
     - 0.91
     - 1.39
     - 3.5%
     - 1.72
     - 0.52
     - 0.94
     - 1.46
     - 2.9%
   * - Logic, ``u_derotate``
     - 4,701
     - 0.42
     - 0.69
     - 1.12
     - 2.8%
     - 1.39
     - 0.46
     - 0.72
     - 1.18
     - 2.3%
   * - Logic, ``u_divider``
     - 2,341
     - 0.26
     - 0.34
     - 0.60
     - 1.5%
     - 0.75
     - 0.29
     - 0.35
     - 0.65
     - 1.3%
   * - Logic, ``u_fft_sigma``
     - 1,761
     - 0.21
     - 0.38
     - 0.59
     - 1.5%
     - 0.74
     - 0.22
     - 0.40
     - 0.62
     - 1.2%
   * - Logic, ``u_fft_delta``
     - 1,721
     - 0.21
     - 0.37
     - 0.58
     - 1.4%
     - 0.72
     - 0.22
     - 0.39
     - 0.61
     - 1.2%
   * - Logic, ``u_monopulse``
     - 1,905
     - 0.19
     - 0.34
     - 0.54
     - 1.3%
     - 0.67
     - 0.21
     - 0.36
     - 0.57
     - 1.1%
   * - Logic, ``u_dwell_buffer``
     - 1,500
     - 0.08
     - 0.31
     - 0.39
     - 1.0%
     - 0.45
     - 0.08
     - 0.30
     - 0.38
     - 0.8%
   * - Logic, ``u_angle``
     - 677
     - 0.06
     - 0.08
     - 0.14
     - 0.3%
     - 0.17
     - 0.06
     - 0.09
     - 0.15
     - 0.3%
   * - Logic, ``u_clutter_lock``
     - 1,926
     - 0.04
     - 0.07
     - 0.11
     - 0.3%
     - 0.14
     - 0.05
     - 0.07
     - 0.12
     - 0.2%
   * - Logic, ``u_map_bank3``
     - 416
     - 0.03
     - 0.06
     - 0.09
     - 0.2%
     - 0.11
     - 0.04
     - 0.06
     - 0.10
     - 0.2%
   * - Logic, ``u_map_bank0``
     - 434
     - 0.03
     - 0.05
     - 0.08
     - 0.2%
     - 0.10
     - 0.04
     - 0.05
     - 0.09
     - 0.2%
   * - Logic, ``u_map_bank1``
     - 399
     - 0.03
     - 0.04
     - 0.08
     - 0.2%
     - 0.10
     - 0.04
     - 0.05
     - 0.08
     - 0.2%
   * - Logic, ``u_map_bank2``
     - 408
     - 0.03
     - 0.04
     - 0.08
     - 0.2%
     - 0.09
     - 0.04
     - 0.04
     - 0.08
     - 0.2%
   * - Logic of ``u_intake``, ``u_tile_drain``, ``u_nco``, ``u_regs``, ``u_cdc``, ``u_config_sets``
       and the top level
     - 2,902
     - 0.02
     - 0.01
     - 0.03
     - 0.1%
     - 0.04
     - 0.02
     - 0.01
     - 0.03
     - 0.1%
   * - Hold cells
     - 1,583
     - 0.36
     - 0.13
     - 0.49
     - 1.2%
     - 0.62
     - 0.41
     - 0.13
     - 0.53
     - 1.1%
   * - Repair buffers
     - 4,309
     - 0.22
     - 1.52
     - 1.74
     - 4.3%
     - 2.05
     - 0.24
     - 1.50
     - 1.74
     - 3.4%
   * - Scan-enable buffers
     - 1,324
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
   * - Port buffers
     - 234
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
   * - Tie cells
     - 1,932
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
   * - Unused spare cells
     - 1,671
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
   * - Fill and antenna cells
     - 135,718
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
     - 0.00
     - 0.00
     - 0.00
     - 0.00
     - 0.0%
   * - Standard cells
     -
     -
     -
     - 40.16
     - 100%
     - 48.49
     -
     -
     - 50.62
     - 100%
   * - SRAM, dwell bank 0
     - 1
     - 0.47
     - 0.00
     - 0.47
     - 1.9%
     - 0.59
     - 0.39
     - 0.00
     - 0.39
     - 1.8%
   * - SRAM, dwell bank 1
     - 1
     - 0.47
     - 0.00
     - 0.47
     - 1.9%
     - 0.59
     - 0.39
     - 0.00
     - 0.39
     - 1.8%
   * - SRAM, dwell bank 2
     - 1
     - 0.47
     - 0.00
     - 0.47
     - 1.9%
     - 0.59
     - 0.39
     - 0.00
     - 0.39
     - 1.8%
   * - SRAM, dwell bank 3
     - 1
     - 0.47
     - 0.00
     - 0.47
     - 1.9%
     - 0.59
     - 0.39
     - 0.00
     - 0.40
     - 1.8%
   * - SRAM, map bank 0
     - 1
     - 5.65
     - 0.00
     - 5.65
     - 23.1%
     - 6.89
     - 5.06
     - 0.00
     - 5.06
     - 23.2%
   * - SRAM, map bank 1
     - 1
     - 5.65
     - 0.01
     - 5.66
     - 23.1%
     - 6.90
     - 5.06
     - 0.01
     - 5.07
     - 23.2%
   * - SRAM, map bank 2
     - 1
     - 5.65
     - 0.00
     - 5.65
     - 23.1%
     - 6.89
     - 5.06
     - 0.00
     - 5.06
     - 23.2%
   * - SRAM, map bank 3
     - 1
     - 5.65
     - 0.00
     - 5.66
     - 23.1%
     - 6.89
     - 5.06
     - 0.00
     - 5.07
     - 23.2%
   * - SRAMs
     -
     -
     -
     - 24.52
     - 100%
     - 29.91
     -
     -
     - 21.84
     - 100%
   * - Total
     -
     -
     -
     - 64.67
     -
     - 78.39
     -
     -
     - 72.47
     -

At the slow corner the flops take 46.3% of the cells' power, 8.21 mW at their clock pins and 10.39
mW in their data. The clock tree takes 26.5% and the gates 7.1%, so the clock network from the ports
to the flops' clock pins takes 21.73 mW, 54.1% of the cells. Logic takes 14.5% (five sixths of it in
the scatter, derotation, divider, FFT and monopulse units), repair buffers 4.3% and hold cells 1.2%.
Scan-enable, port, tie and spare cells draw almost nothing at full load. The eight SRAMs draw all
their power as internal power, and the four map banks take 92% of it.

At the same corner, sign-off's figures for the clock tree, gates, logic and buffers are 12% to 15%
below ours. That follows from its longer run, which also covers setup and the last drain. On average
it clocks the ``sg13g2_sdfrbpq_1`` flops 3,620 times per cycle against our 4,175, and its SRAMs draw
27% less. Its flop clock pins, however, read 17.46 mW against 10.31 mW, because each edge costs 41.6
fJ there and 21.3 fJ here. A clock edge removed from a flop is therefore worth 2.2 times as much in
sign-off's figure as in our slow-corner figure, while a layout lever on buffers or gates is worth
about the same in both.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Slow
     - Typical
     - Sign-off
     - Sign-off less typical
   * - Flops
     - 18.60
     - 21.66
     - 27.51
     - +5.85
   * - Clock tree
     - 10.66
     - 13.32
     - 11.50
     - -1.82
   * - Clock gates
     - 2.86
     - 3.67
     - 3.21
     - -0.46
   * - Logic
     - 5.81
     - 7.17
     - 6.12
     - -1.05
   * - Hold and repair buffers
     - 2.23
     - 2.67
     - 2.27
     - -0.40
   * - SRAMs
     - 24.52
     - 29.91
     - 21.84
     - -8.07
   * - Total
     - 64.67
     - 78.39
     - 72.47
     - -5.93

Flop power by pin
-----------------

A least-squares fit over the 7,687 clocked ``sg13g2_sdfrbpq_1`` flops splits their internal power
into an energy per clock edge, per change of Q and per toggle of each input that toggles often
enough to be told apart (D and SCD). In our analysis the fit reproduces their internal power, and
it shows that most of the data part is input energy. A toggle of D costs about as much as a clock
edge, whether the flop is clocked or not, and a toggle of SCD, which follows the previous flop of
the chain, costs almost as much even with ``scan_en`` low.

.. list-table::
   :header-rows: 1

   * - Term
     - Rate (a cycle)
     - Slow
     - Typical
     - Sign-off
   * - Clock edge
     - 4,175 (3,620)
     - 17.00 fJ, 8.16 mW
     - 21.34 fJ, 10.25 mW
     - 40.48 fJ, 16.85 mW
   * - Change of Q
     - 1,260 (1,078)
     - 8.67 fJ, 1.26 mW
     - 10.98 fJ, 1.59 mW
     - -6.88 fJ, -0.85 mW
   * - Toggle of D
     - 1,533 (1,315)
     - 19.99 fJ, 3.52 mW
     - 20.57 fJ, 3.63 mW
     - 41.03 fJ, 6.21 mW
   * - Toggle of SCD
     - 1,247 (1,067)
     - 19.30 fJ, 2.77 mW
     - 20.14 fJ, 2.89 mW
     - 18.56 fJ, 2.28 mW
   * - Internal power, fitted and reported
     -
     - 15.71 mW
     - 18.35 mW
     - 24.49 mW

Rates in parentheses are sign-off's. Its fit gives a negative energy to Q, because its analysis
charges Q's energy at every clock edge, so Q changes add nothing of their own and the fit trades
them against D. The sum still holds. Every Q reaches the next flop's SCD, so the chain order cannot
remove the SCD term. Holding D still on flops whose clock is off would cut the D term, which at
3.52 mW is twice the cost of the near-constant registers' idle edges below.

Flops clocked while D equals Q
------------------------------

From the full-load run, an edge is idle when it leaves the flop unchanged (edges less changes of Q,
per flop). Of 4,209 edges per cycle on the 8,131 flops and latches, 2,938 (70%) are idle. They cost
5.73 mW at the slow corner and 12.25 mW in sign-off's analysis (2,562 idle edges per cycle in its
run), which bounds what any gating of flops can save. In the table, edges and changes are per
proc_clk cycle, an always-clocked flop is clocked on at least 99% of the cycles, and the last two
columns give what the idle edges cost.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Edges
     - Changes
     - Idle edges
     - Always clocked
     - Idle, slow (mW)
     - Idle, sign-off (mW)
   * - ``u_scatter``
     - 1,015
     - 799.0
     - 221.3
     - 577.7
     - 0
     - 1.126
     - 2.364
   * - ``u_divider``
     - 870
     - 684.9
     - 195.6
     - 489.2
     - 0
     - 0.954
     - 2.002
   * - ``u_cdc``
     - 439
     - 237.0
     - 0.0
     - 237.0
     - 210
     - 0.462
     - 1.133
   * - ``u_dwell_buffer``
     - 1,440
     - 328.9
     - 122.2
     - 206.7
     - 0
     - 0.403
     - 0.846
   * - ``u_map_bank0``
     - 246
     - 206.3
     - 52.8
     - 153.5
     - 0
     - 0.299
     - 0.628
   * - ``u_map_bank2``
     - 238
     - 199.0
     - 52.8
     - 146.2
     - 0
     - 0.285
     - 0.598
   * - ``u_map_bank1``
     - 238
     - 199.0
     - 53.0
     - 146.0
     - 0
     - 0.285
     - 0.597
   * - ``u_map_bank3``
     - 238
     - 199.0
     - 53.1
     - 146.0
     - 0
     - 0.285
     - 0.597
   * - ``u_monopulse``
     - 266
     - 209.4
     - 73.3
     - 136.1
     - 0
     - 0.265
     - 0.557
   * - ``u_fft_sigma``
     - 348
     - 255.9
     - 121.2
     - 134.8
     - 0
     - 0.263
     - 0.552
   * - ``u_fft_delta``
     - 319
     - 248.2
     - 117.8
     - 130.5
     - 0
     - 0.254
     - 0.534
   * - ``u_derotate``
     - 244
     - 192.0
     - 87.4
     - 104.6
     - 0
     - 0.204
     - 0.428
   * - ``u_tile_drain``
     - 601
     - 67.9
     - 1.8
     - 66.2
     - 52
     - 0.129
     - 0.307
   * - ``u_intake``
     - 130
     - 103.2
     - 39.4
     - 63.8
     - 15
     - 0.124
     - 0.271
   * - ``u_clutter_lock``
     - 405
     - 82.4
     - 20.2
     - 62.2
     - 0
     - 0.121
     - 0.255
   * - ``u_nco``
     - 192
     - 97.7
     - 37.8
     - 59.9
     - 0
     - 0.117
     - 0.245
   * - ``u_angle``
     - 94
     - 74.0
     - 21.9
     - 52.1
     - 0
     - 0.102
     - 0.213
   * - ``u_regs``
     - 416
     - 22.0
     - 0.0
     - 22.0
     - 1
     - 0.043
     - 0.105
   * - ``u_proc_reset_sync``
     - 2
     - 2.0
     - 0.0
     - 2.0
     - 2
     - 0.004
     - 0.010
   * - Outside the units
     - 3
     - 1.9
     - 0.0
     - 1.9
     - 1
     - 0.004
     - 0.009
   * - ``u_config_sets``
     - 387
     - 0.0
     - 0.0
     - 0.0
     - 0
     - 0.000
     - 0.000
   * - All
     - 8,131
     - 4209.7
     - 1271.5
     - 2938.2
     - 281
     - 5.729
     - 12.254

Figures for the levers
----------------------

Each lever below gets the figures from which its upper bound follows, in our slow-corner analysis
and in sign-off's. The bounds overlap where two levers act on the same cells, so they do not add
up.

Leaf buffers resized
~~~~~~~~~~~~~~~~~~~~

The 1,515 leaf buffers under the gates of ``proc_clk`` drive 7,249 flops and the 12 SRAM clock
pins. Their internal energy per edge depends on the size and hardly on the load (buf_2 leaves with
one to four flops take 15.3 fJ, those with five to eight 15.8 fJ), so we give it by size. Edges are
those at the leaf's input, per proc_clk cycle.

.. list-table::
   :header-rows: 1

   * - Leaf cell
     - Leaves
     - Flops a leaf
     - Edges a cycle
     - Energy per edge, slow (sign-off)
     - Input capacitance, slow
     - Power, slow (sign-off)
   * - sg13g2_buf_2
     - 995
     - 3.56
     - 0.550
     - 15.3 fJ (19.6 fJ)
     - 2.45 fF
     - 2.11 mW (2.23 mW)
   * - sg13g2_buf_4
     - 13
     - 3.69
     - 0.666
     - 28.9 fJ (36.8 fJ)
     - 3.46 fF
     - 0.07 mW (0.07 mW)
   * - sg13g2_buf_8
     - 14
     - 5.29
     - 0.523
     - 58.4 fJ (74.4 fJ)
     - 8.00 fF
     - 0.11 mW (0.11 mW)
   * - sg13g2_buf_16
     - 481
     - 7.46
     - 0.495
     - 111.9 fJ (143.7 fJ)
     - 15.92 fF
     - 4.31 mW (4.62 mW)
   * - sg13g2_buf_1 (SRAM clocks)
     - 12
     - 1.00
     - 0.707
     - 9.2 fJ (11.5 fJ)
     - 2.12 fF
     - 0.02 mW (0.02 mW)

The 481 buf_16 leaves alone take 10.7% of the cells' power. Their inputs also load the gates. The
gates' output nets switch 0.97 mW at the slow corner (1.03 mW in sign-off's analysis), and 0.69 mW
(0.76 mW) of it is the leaves' input capacitance. With the 514 buf_8 and buf_16 leaves at the
energy per edge of buf_4, and their input capacitance cut to buf_4's on the nets above them, the
bound is 2.30 mW of internal power and 0.41 mW of switching, 2.71 mW in all (2.99 mW in sign-off's
analysis). As buf_2 it is 3.12 mW (3.45 mW). The leaf nets' own switching does not change. The
bound ignores slew. A leaf net must stay within 150 ps, a drive-1 buffer on eight flops gave 188 ps,
and the buf_16 leaves drive 7.5 flops each.

Fewer leaves
~~~~~~~~~~~~

Of the 1,050 gates, 469 drive exactly two leaves and nothing else, with 3,407 flops under them
(7.3 a gate), and 467 of these pairs hold at most eight loads together. Dropping the smaller leaf
of each pair and moving its flops to the other saves at most that leaf's internal power, 0.41 mW
(0.45 mW), and its input capacitance on the gate net, 0.08 mW (0.08 mW), so 0.49 mW (0.53 mW) in
all. The remaining leaf then drives twice the load, which the resizing above must allow for.

Fewer gates
~~~~~~~~~~~

The 1,035 last-level gates clock 7,438 flops, 7.2 a gate, and all but two of them clock at most
eight. Each gate costs 1.78 uW of internal power (2.06 uW in sign-off's analysis) and 0.49 uW
(0.57 uW) of switching on the net above it, for the capacitance of its clock pin (4.61 fF). Its
own output net, 0.91 uW (0.97 uW), would stay, since a merged gate drives the same leaves. If gates
held 16 bits, about 516 would go, a bound of 1.18 mW (1.36 mW). A merged gate opens whenever either
half's enable is set, so halves with different enables would add idle edges.

Near-constant registers gated in the RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register is near-constant when its bits are clocked on at least 30% of the cycles and change on
fewer than 10% of their edges. The 345 such registers (1,043 bits) take 851 idle edges per cycle,
1.66 mW at the slow corner and 3.71 mW in sign-off's analysis (776 idle edges per cycle in its run).
The energy per idle edge is the quiet flops' of each analysis. ``u_cdc.copy_hold`` and
``u_cdc.nco_hold`` are clocked every cycle and never change, because synthesis left their enables
as multiplexers. Scatter's per-dwell fields and the range-gate number (the ``*_gate`` registers)
ride the pipelines with valid and change at most once per range gate. Edges and changes are per
cycle for the whole register.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Edges
     - Changes
     - Idle edges
     - Slow (mW)
     - Sign-off (mW)
   * - ``u_cdc.copy_hold``
     - 162
     - 162.0
     - 0.00
     - 162.0
     - 0.316
     - 0.775
   * - ``u_cdc.nco_hold``
     - 24
     - 24.0
     - 0.00
     - 24.0
     - 0.047
     - 0.115
   * - ``u_scatter.s3_range``
     - 17
     - 13.4
     - 0.20
     - 13.2
     - 0.026
     - 0.054
   * - ``u_scatter.s2_origin_y``
     - 16
     - 12.6
     - 0.00
     - 12.6
     - 0.025
     - 0.052
   * - ``u_scatter.s3_origin_y``
     - 16
     - 12.6
     - 0.00
     - 12.6
     - 0.025
     - 0.052
   * - ``u_scatter.s4_origin_y``
     - 16
     - 12.6
     - 0.00
     - 12.6
     - 0.025
     - 0.052
   * - ``u_scatter.s2_origin_x``
     - 16
     - 12.6
     - 0.00
     - 12.6
     - 0.025
     - 0.052
   * - ``u_scatter.s2_range_start``
     - 16
     - 12.6
     - 0.00
     - 12.6
     - 0.025
     - 0.052
   * - ``u_scatter.s3_origin_x``
     - 16
     - 12.6
     - 0.00
     - 12.6
     - 0.025
     - 0.052
   * - ``u_scatter.s4_origin_x``
     - 16
     - 12.6
     - 0.00
     - 12.6
     - 0.025
     - 0.052
   * - ``u_cdc.nco_current``
     - 24
     - 10.4
     - 0.00
     - 10.4
     - 0.020
     - 0.050
   * - ``u_tile_drain.hold_left``
     - 10
     - 10.0
     - 0.44
     - 9.6
     - 0.019
     - 0.046
   * - ``u_nco.nco_cosine``
     - 12
     - 9.4
     - 0.01
     - 9.4
     - 0.018
     - 0.039
   * - ``u_nco.nco_sine``
     - 12
     - 9.4
     - 0.01
     - 9.4
     - 0.018
     - 0.039
   * - ``u_tile_drain.slot_tag``
     - 8
     - 8.0
     - 0.00
     - 8.0
     - 0.016
     - 0.038
   * - ``u_tile_drain.tile_count``
     - 8
     - 8.0
     - 0.00
     - 8.0
     - 0.016
     - 0.038
   * - ``u_scatter.eod``
     - 9
     - 7.1
     - 0.01
     - 7.1
     - 0.014
     - 0.029
   * - The 20 ``*_gate`` registers
     - 160
     - 125.9
     - 3.91
     - 122.0
     - 0.238
     - 0.499
   * - 308 others
     - 485
     - 380.8
     - 1.16
     - 379.6
     - 0.740
     - 1.628
   * - All 345
     - 1,043
     - 856.6
     - 5.73
     - 850.9
     - 1.659
     - 3.710

The always-clocked registers sit on the 43 ungated leaves of ``proc_clk``, which take 0.27 mW
(0.33 mW) more. Gating those registers would stop most of that too. Each new gate adds about
2.3 uW at the slow corner.

Hold cells
~~~~~~~~~~

The 1,583 hold cells take 0.49 mW at the slow corner (0.53 mW in sign-off's analysis), and the
whole class is the bound. 1,119 of them, 0.38 mW (0.40 mW), end on SRAM inputs, which the macro
clocks tapped high in the tree would free. 397 end on flops, 0.11 mW (0.13 mW), and 65 on ports.

Repair buffers
~~~~~~~~~~~~~~

The 4,309 repair buffers take 1.74 mW in both analyses, and the whole class is the bound. The
timing repair's rebuffering placed 3,831 of them (1.55 mW), and fan-out repair 407 (0.16 mW), 40 of
which drive reset pins. Only 0.22 mW (0.24 mW) of the class is internal power. The rest is the
switching of the nets that the buffers drive, and most of that capacitance stays with the driver if
a buffer goes, so the true saving lies nearer the internal power.

SRAMs by bank
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bank
     - Slow, internal
     - Slow, switching
     - Sign-off, internal
     - Sign-off, switching
   * - Dwell banks 0 to 3, each
     - 0.47
     - 0.00
     - 0.39
     - 0.00
   * - Map banks 0 to 3, each
     - 5.65
     - 0.00 to 0.01
     - 5.06
     - 0.00 to 0.01
   * - All eight
     - 24.48
     - 0.03
     - 21.82
     - 0.02

Power in mW. The SRAMs' power is internal, and their switching is only that of the read-data nets.
The switching of their input nets is charged to the cells that drive them. The four map banks are
equal within 0.01 mW and take 92% of the SRAMs' power. Their internal power follows the activity at
the macro pins, as the partial load showed, so the SRAM target is to be measured on release 1.4
rather than assumed.

Summary
-------

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 12 16 10 10

   * - Lever
     - Class, slow (share)
     - Bound, slow
     - Bound, sign-off
     - Planned fix
     - Saving, slow
     - Saving, sign-off
   * - Idle clock edges of near-constant registers
     - Flops, clock pins, 8.21 mW (20.4%)
     - 1.66 + 0.27
     - 3.71 + 0.33
     - RTL clock gates, drafted, not in release 1.4
     - 1.19 (trial)
     - not run
   * - Every idle clock edge
     - Flops, clock pins, 8.21 mW (20.4%)
     - 5.73
     - 12.25
     - as above
     -
     -
   * - D inputs held still (every toggle of D)
     - Flops, data, 10.39 mW (25.9%)
     - 3.52
     - 6.21
     - none
     -
     -
   * - Leaf buffers as buf_4 (as buf_2)
     - Clock tree below the gates, 6.74 mW (16.8%)
     - 2.71 (3.12)
     - 2.99 (3.45)
     - tree root buffer buf_4
     - 4.53
     -
   * - One leaf per gate where a gate drives two
     - Clock tree below the gates, 6.74 mW (16.8%)
     - 0.49
     - 0.53
     - skew bound 0.25 ns
     - 1.17
     -
   * - Gates of 16 bits
     - Clock gates, 2.86 mW (7.1%)
     - 1.18
     - 1.36
     - synthesis with power weight 1
     - 1.96
     -
   * - Hold cells removed
     - Hold cells, 0.49 mW (1.2%)
     - 0.49
     - 0.53
     - SRAM clocks tapped early
     - 0.26
     -
   * - Repair buffers removed
     - Repair buffers, 1.74 mW (4.3%)
     - 1.74
     - 1.74
     - none
     -
     -
   * - SRAMs
     - SRAMs, 24.52 mW
     - not bounded
     - not bounded
     - none
     - 0.01
     -
   * - Needed
     -
     - 4.82 of the cells
     - 4.37 of the total
     - release 1.4 (run lp1)
     - 5.07 of the cells
     - 5.76 of the total

The savings are measured layout to layout, each routed layout against the one before it, in the
project's analysis at the slow corner and full load (record "Release 1.4 at 115 MHz for power").
They do not start from release 1.3's 40.16 mW: a fresh layout of release 1.3's RTL with release
1.3's settings drew 42.99 mW, because release 1.3 was tuned as a metal-only change of a layout
that release 1.0 had already cut down. Against release 1.3 the settings of release 1.4 saved 5.07
mW of cells (35.09 against 40.16 mW, 87.4%) and 5.76 mW of sign-off's typical figure (66.71
against 72.47 mW). Sign-off's savings by lever were not measured; only the whole layout was run.
The RTL clock gates were tried in one layout only, with 33.90 mW of cells, and are not part of
release 1.4, because the review of the change that the plan asks for before it is applied had not
been completed.

Bounds are in mW. The first bound of the near-constant registers is their idle edges, and the second
the ungated leaves that they keep running. The D bound counts every toggle of D, including those
that a clocked flop then captures, and its sign-off figure comes from the fit.

What was not judged
-------------------

- Glitches. Both runs have zero delay and count at most one change a net per half period.
- The fit of sign-off's flop energies, which gives Q a negative energy. Its clock-pin part comes
  from the quiet flops and does not rest on the fit.
- The units of logic cells that synthesis left without a prefix rest on their loads. A cell that
  feeds two units counts for the one with more loads.
- The resize and merge bounds ignore slew and wire changes, and the gate bound ignores the enables.
- No bound was drawn from the records for the wire capacitance of the busiest nets, and the SRAM
  row has none. SRAM power rests on the kit's Liberty models of the two macros.

Run
---

The figures come from ``make eco13-signoff-power``, ``make eco13-power-classes`` and ``make
eco13-power-classes-bad`` with the scripts of this record on release 1.3's layout, and the
activity of an earlier ``make eco13-power-loads`` of the same layout. The project's analysis ran
in the place-and-route tool at version 0.25.0 (source a6fef608b6be) at both corners, and sign-off
was ``signoff 1.6d``.

.. list-table::
   :header-rows: 1

   * - Target
     - Time
     - Peak memory
   * - ``make eco13-signoff-power`` (sign-off's power check, ``-j 4``)
     - 300 s
     - 2.0 GB
   * - ``make eco13-power-classes`` (two corners, two threads each)
     - 22 to 24 s
     - 0.5 GB
   * - ``make eco13-power-classes-bad``
     - 46 s
     - 0.5 GB
