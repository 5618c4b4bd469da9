Seaboard-GMP integration notes
==============================

Seaboard-GMP is delivered as a hard macro of 3,466.56 x 1,152.90 um in IHP SG13G2, built with
``DOPPLER_BINS`` = 8. These notes are for the chip team that places it between the pulse compressor
(south) and the map memory controller (north). Ports and registers are in the interface document.

Views
-----

``make views`` writes the hand-off views of release 1.0 under ``build/flow/views/`` from the routed
block. The text views that a chip team takes (the abstract, the five timing models and both
constraint files) are also kept under ``views/``, and sign-off holds each equal to the one just
built. The layout, netlist and parasitics are built only, and the release record lists their SHA-256
sums.

Release 1.1 adds EVENTS[8] MAP_SATURATED. It is an ECO on the routed block of release 1.0, so its
outline, pins, pin order, supply straps and placement are those of release 1.0, and a chip that
placed release 1.0 takes release 1.1 without a floorplan change. ``make eco-views`` writes its views
under ``build/eco/views/`` with the same names, and its text views are kept under ``views_1v1/``.
The timing models and constraints of the two releases differ slightly, since the ECO adds nine flops
and some hold buffers. The port budgets of release 1.1 count from other reference registers whose
clock arrivals lie within 4 ps of release 1.0's, so a chip must take the SDC and the models of the
release whose layout it places.

Release 1.2 adds spare cells to release 1.1's routed block and changes nothing else: its function,
netlist apart from the spares, placement, pins and outline are those of release 1.1. ``make
spare-views`` writes its views under ``build/spare/views/`` and its text views are kept under
``views_1v2/``. The chip takes release 1.2's base layers, so that a later fix to the block can be
made in metal.

Release 1.3 adds STATUS[3] DRAIN_BUSY as such a fix. It rewires 53 of release 1.2's spare cells and
changes only the masks Via1, Metal2, Via2, Metal3, Via3, Metal4, Via4 and Metal5, so a chip built on
release 1.2's base layers takes release 1.3 with new metal masks alone. ``make eco13-views`` writes
its views under ``build/eco13/views/``, and its text views are kept under ``views_1v3/``. The
abstract is the same as release 1.2's. The timing models and the registers that the delivered
SDC counts its port budgets from differ slightly, since four spare flops join clock leaves and 130
nets are routed again, so a chip takes the SDC and models of the release whose metal it builds.

Release 2.0 is a second grade of release 1.3 for a chip that runs ``proc_clk`` at 130 MHz. It has
release 1.3's function and is laid out again from synthesis, in the same outline, with the same
pins shape for shape, the same pin order, the same TopMetal1 supply straps and the same eight
SRAMs, so it drops into the place that releases 1.0 to 1.3 take. Its base layers are new, so a chip
changes every mask to take it, and its spare clusters are its own. ``make g130-views`` writes its
views under ``build/g130/final/views/``, and its text views are kept under ``views_2v0/``. A chip
that runs ``proc_clk`` at 115 MHz can take either grade.

Release 1.4 is release 1.3's function at 115 MHz, laid out again from synthesis to draw less power.
Like release 2.0 it keeps release 1.3's outline, pins shape for shape, pin order, supply straps and
SRAM places, and it has new base layers and spare clusters of its own, so a chip changes every mask
to take it. Its scan chains are stitched anew, eight of 1,013 to 1,025 flops, so the scan patterns
of release 1.3 do not apply and the chip's test program takes release 1.4's netlist. Its clock tree
is deeper, and a chip must time its ports with release 1.4's views (see "Timing at the ports").
``make lp-views`` writes its views under ``build/lp/final/views/``, and its text views are kept
under ``views_1v4/``.

Release 1.5 repairs four defects of the RTL that releases 1.0 to 1.4 and 2.0 carry, and is laid
out again with release 1.4's settings in the same outline, pins shape for shape, pin order, supply
straps and SRAM places. A chip changes every mask to take it, and its test program takes release
1.5's netlist and chains. Its software sees three changes (interface, "Samples" and "Requests that
meet"): a dwell whose marker cuts the previous dwell short takes the set and the tile of the edge
that takes its marker, a FLUSH written while such a dwell waits behind the fill ends the tile after
it, and an event made before a processing reset still reaches EVENTS. ``make r15-views`` writes its
views under ``build/r15/final/views/``, and its text views are kept under ``views_1v5/``.

Release 1.6 repairs a defect that release 1.5 brought in, and is laid out again with release 1.5's
settings in the same outline, pins shape for shape, pin order, supply straps and SRAM places. A chip
changes every mask to take it, and its test program takes release 1.6's netlist and chains, eight of
1,038 to 1,055 flops. Its software sees one change against release 1.5: a FLUSH that waits behind
three closed tiles keeps its place ahead of a dwell marker taken after it, as releases 1.0 to 1.4
do (interface, "Requests that meet"). ``make r16-views`` writes its views under
``build/r16/final/views/``, and its text views are kept under ``views_1v6/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout, filled
     - ``seaboard_gmp.gds``
   * - Abstract
     - ``seaboard_gmp.lef``
   * - Timing, functional mode, slow, typical and fast
     - ``seaboard_gmp_slow_1p08V_125C.lib``, ``seaboard_gmp_typ_1p20V_25C.lib``,
       ``seaboard_gmp_fast_1p32V_m40C.lib``
   * - Timing, shift mode, slow and fast
     - ``seaboard_gmp_shift_slow_1p08V_125C.lib``, ``seaboard_gmp_shift_fast_1p32V_m40C.lib``
   * - Netlist
     - ``seaboard_gmp.v``
   * - Parasitics, slow, typical and fast, from the kit's extraction
     - ``seaboard_gmp_slow_1p08V_125C.spef``, ``seaboard_gmp_typ_1p20V_25C.spef``,
       ``seaboard_gmp_fast_1p32V_m40C.spef``
   * - Constraints, functional and shift
     - ``seaboard_gmp.sdc``, ``seaboard_gmp_shift.sdc``

Each timing model was written in a session with only its own corner loaded, from the kit's
extraction of the routed layout at that corner and the mode's delivered constraints without the
driving cell, so that the chip's own drivers are not counted
twice. The arcs include the block's clock tree, so read the models with propagated clocks, one
corner per session, and drive and load the ports as the constraints do. The functional model leaves
out the 18.695 ns bound on ``hresetn`` into proc_clk (17.692 ns in release 2.0), so a top times
that input as an ordinary one-cycle path. The views of releases 1.0 to 1.3 were written again from
the kit's extraction when their arcs were found up to 0.41 ns away from it (the run record of the
views), so a chip that took the earlier files takes them again.

The delivered constraints are plain SDC, written from the routed layout. The port budgets count from
the clock at one named register of each clock, whose arrival is the mean over the port registers,
so the files need nothing but the netlist and the kit's Liberty. A check reads each file into a
fresh timer session with only the views and the kit, and its slack equals the flow's.

Fill
----

The block comes filled. ``flow/fill.py`` adds square and rectangular fill shapes on each layer's
filler datatype in the block's top cell: Activ clear of every cell and SRAM, and Metal1 to Metal5
and TopMetal1 at least 0.5 um (3.5 um on TopMetal1) from every drawn shape and 10 um from the
SRAMs. The abstract obstructs every layer that the block uses, so the chip's fill does not enter
it. Densities over the die after fill, from the fill script on the layout of this release:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before fill
     - After fill
     - 800 um windows after fill
     - Kit's range, global
   * - Activ
     - 32.8%
     - 36.6%
     - 32.9% to 38.2%
     - 35% to 55%
   * - GatPoly (no fill)
     - 24.0%
     - 24.0%
     - 22.5% to 29.0%
     - at least 15%
   * - Metal1
     - 25.8%
     - 38.0%
     - 35.4% to 39.2%
     - 35% to 60%
   * - Metal2
     - 15.3%
     - 38.0%
     - 30.9% to 43.3%
     - 35% to 60%
   * - Metal3
     - 18.2%
     - 38.0%
     - 31.1% to 42.7%
     - 35% to 60%
   * - Metal4
     - 16.2%
     - 38.0%
     - 36.9% to 38.4%
     - 35% to 60%
   * - Metal5
     - 10.0%
     - 38.0%
     - 35.5% to 46.8%
     - 35% to 60%
   * - TopMetal1
     - 5.6%
     - 29.9%
     - 21.8% to 36.5%
     - 25% to 70%
   * - TopMetal2
     - none
     - none
     - none
     - 25% to 70%, the chip's

TopMetal2 over the block is the chip's to fill and strap. The block draws nothing on it, and its
own fill script fails on any TopMetal2 shape, because the chip's straps cross the block's TopMetal1
pins there. The kit's density rules are global rules over a filled die, so they belong to the
chip's sign-off, not to the block's. The chip's check counts on the block's fill for Activ,
Metal1 to Metal5 and TopMetal1, since the abstract closes those layers to the chip's own fill. The
last run of the kit's density deck on the block alone, ``closure2`` on this layout, passed every
rule but TM2.c, which found 0% TopMetal2 against its global 25%.

The block's timing, and so its timing views, was extracted without the fill. An extraction of
release 1.2 with its fill in, the tiles held at ground, takes the worst setup slack at the slow
corner from +0.815 to +0.730 ns and the worst hold slack at the fast corner from +0.072 to +0.070
ns, timed with the sign-off constraints and corner factors (run ``fill-1v2``, in the run record
*Metal fill coupling*). On release 1.3 the same extraction gives +0.815 to +0.732 ns and +0.071 to
+0.070 ns (run ``fill-1v3``). Holding the tiles at ground makes these losses an upper limit of their
load.
The chip needs no margin for the block's own fill beyond these figures.

Pins
----

The south port (``pc_*``, ``proc_clk``, ``proc_rst_n``) comes in on Metal2 through a channel between
dwell banks 1 and 2, about 1,590 to 1,877 um from the west edge. The north port (``md_*``) leaves on
Metal2 between map banks 1 and 2, about 1,617 to 1,848 um from the west edge. The AHB port,
``hclk``, ``hresetn``, ``dwell_irq`` and the scan pins are on the west edge on Metal3, between 216 and
905 um from the bottom. Every switching port has its own buffer beside the pin.

Signals route on Metal1 to Metal5 inside the block, and the block leaves TopMetal2 to the chip.

Timing at the ports
-------------------

The port budgets count from the mean clock arrival at the block's port registers, which is about
1.7 ns after the clock pin at the slow corner and 0.75 ns at the fast one. The timing views carry
these latencies. In release 2.0 the mean is about 1.97 ns and 0.87 ns, and the budgets in ns are
the same as at 115 MHz, so they take a larger share of the shorter period.

Release 1.4's tree is deeper. Its reference register for proc_clk is clocked 2.24 ns after the pin
at the slow corner without derates, against 1.86 ns in release 1.3, and its timing model asks the
inputs to hold for up to 2.40 ns after the clock pin at the slow corner (``pc_data[21]``), against
1.76 ns for release 1.3 (``md_ready``). A chip that drives the south port 1.739 ns after the clock
pin, as the testbench does, misses that hold by up to 0.66 ns, and the block then takes those
inputs a cycle early without any timing check seeing it in simulation. The chip's timing with
release 1.4's views shows the miss, and its tree or hold repair must be balanced to them.

Release 1.5's proc_clk registers are clocked 2.20 ns after the pin on average at the slow corner and
0.96 ns at the fast one (``make r15-check-clocks``). Its timing model asks the inputs to hold for up
to 2.20 ns after ``proc_clk`` at the slow corner (``pc_data[16]``) and up to 2.38 ns after
``hclk`` (``hresetn``, and 2.31 ns for ``ahb_hwdata[28]``), against 2.40 and 1.97 ns for release
1.4. Release 1.6's proc_clk registers are clocked 2.34 ns after the pin on average at the slow corner
and 1.03 ns at the fast one (``make r16-check-clocks``), and its timing model asks for up to 2.27 ns
of hold after ``proc_clk`` (``md_ready``) and 2.40 ns after ``hclk`` (``ahb_hwdata[31]``). A chip
times its ports with the views of the release that it takes.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input and output delay (outside the block)
     - Load
   * - South, ``pc_*``
     - proc_clk
     - 3.1 ns
     - 10 fF
   * - North, ``md_*``
     - proc_clk
     - 3.3 ns
     - 10 fF
   * - West, ``ahb_*``, ``dwell_irq``
     - hclk
     - 10 ns
     - 20 fF
   * - Scan, shift mode
     - both at 40 ns
     - 10 ns
     - 10 fF

``proc_rst_n`` is asynchronous and bounded to one proc_clk period from the pin. ``hresetn`` must be
released in step with hclk. In functional operation ``scan_en`` and ``test_mode`` must be held at 0.

Operation
---------

Back-to-back dwells of one tile are taken in exactly 2,048 cycles apart, one sample per cycle. At a
tile end the first dwell of the next tile is held at the south port (``pc_ready`` low before its
first sample) while the 512-beat drain runs, so that its first sample is taken no earlier than
565 + ``DOPPLER_BINS`` cycles after the previous tile's last sample (573 as built). The pulse
compressor must buffer or stall for that gap. A marked sample that cuts the previous dwell short is
taken at once and waits in the block through the fill and the hold (see the interface's Samples
section). With ``md_ready`` high, the first drain beat follows the tile's last sample by 2,102
cycles in the workload run, against the map controller's bound of 2,150. If ``md_ready`` falls
during a drain, the next tile's read waits for it.

After ``proc_rst_n`` the block fetches the committed configuration before ``pc_ready`` rises, and drops
samples until the next dwell marker. It also clears its map, which takes 512 cycles. No read of a
dwell and no drain starts before that clear has ended.

Scan
----

Scan has eight chains, ``scan_in[k]`` to ``scan_out[k]``, of 1,011 to 1,025 flops each. Shift with
``test_mode`` and ``scan_en`` high and both clocks at 25 MHz from one source. ``test_mode`` bypasses the
reset synchronizers, so the reset pins control every flop's reset during test. Four lockup latches sit
where chains pass between hclk and proc_clk flops. While ``scan_en`` is low, ``scan_out`` carries the
last flop of each chain, so it follows that flop in functional operation and reads its reset value
only during reset. On release 1.3 ``scan_out[0]`` follows ``u_map_bank3.clipped``, for example.

In release 1.2, 150 spare flops sit on no chain, with their clock, reset and scan pins tied low.
Release 1.3 uses four of them and leaves 146 so. Shifting at 25 MHz through all eight chains with
random data draws 26.3 mW at the slow corner and 39.5 mW at the fast one (1.32 V, -40 C), and drops
at most 0.52 mV (0.048%) and 0.64 mV (0.049%) on VSS, within the block's 1% share (run
``shift-1v2``, in the run record *Power and static drop in scan shift*). Release 1.3's four flops
sit on three of the chains, and its shift figures are the same to 0.02 mW and 1 uV (run
``shift-1v3``).

Release 1.4 (and release 2.0) stitch their own chains, so the patterns of release 1.3 do not apply.
Release 1.4 has eight chains of 1,013 to 1,025 flops, three lockup latches and 154 spare flops off
the chains. In shift it draws 24.5 mW at the slow corner and 36.5 mW at the fast one, and drops at
most 0.041% and 0.040% (run ``release-1.4``).

Spare cells
-----------

Release 1.2 holds 75 clusters of spare cells, ``spare_c00`` to ``spare_c74``, so that a fix can be
made in metal alone. The specification's section on spare cells gives what a cluster holds, how far
every logic cell is from one, and how a fix joins a spare flop to the clock tree and a scan chain.
Every spare input is tied low and every output is open, so the spares draw only leakage. Their
names start with ``spare_``, and a chip-level check that lists unconnected outputs or constant nets
can waive them by that prefix.

Power
-----

The supply pins are vertical TopMetal1 straps, VDD and VSS, 2.2 um wide, alternating every 37.8 um
(75.6 um between straps of one net). The chip's TopMetal2 straps cross them. Our drop analysis
assumes horizontal TopMetal2 straps every 100 um, alternating VDD and VSS, so each net is fed at the
crossings every 200 um up the block. ``signoff/seaboard_gmp.feeds.toml`` lists those feed points and
``scripts/feed_points.py`` makes it from the routed layout. A chip with a coarser TopMetal2 pitch must
run the analysis again with its own feed points.

The drops of the chip's grid and of the block's grid add, so the 3% static-drop limit per rail is
shared out between them. The block takes 1% per rail (12 mV at 1.2 V), from its TopMetal1 pins down
to the cells, and leaves 2% to the chip's grid from the bumps to those pins. Sign-off measured
0.095% (1.14 mV) in the block, at the typical corner with the full-load run's power and each rail
fed as ideal sources at the assumed TopMetal2 crossings. The block's sign-off limit stays at 3%, and
the 1% share is the figure that the chip's analysis should add to its own.

Release 2.0 at 130 MHz draws more for its faster clock. On the same bench its full load takes
74.55 mW at the slow corner and 90.43 mW at the typical one, against 64.67 and 78.39 mW for
release 1.3 at 115 MHz, and idle takes 2.98 and 3.62 mW. Its static drop at the typical corner is
0.086%, and at the fast corner the worst supply segment carries 21.7% of the kit's DC limit
(``runs/grade_130.rst``).

Release 1.4 draws less at 115 MHz. On the same bench its full load takes 59.59 mW at the slow corner
(35.09 mW in the standard cells) and 71.84 mW at the typical one, against 64.67 and 78.39 mW for
release 1.3, and idle takes 2.03 and 2.42 mW. Sign-off's whole-run figure at the typical corner is
66.71 mW. Its static drop is 0.092%, and the worst supply segment carries 13.6% of the kit's DC
limit at the fast corner (run ``release-1.4``, ``runs/release.rst``).

At the fast corner (1.32 V, -40 C), where the block draws the most current, the full-load run takes
90.2 mW and drops 0.098% (1.29 mV) on release 1.2. We held every segment and via of that analysis
against the kit's DC current-density limits (DCCURRENTDENSITY AVERAGE of the technology LEF, per cut
on via layers), with the same feed points (run ``current-1v2``, in the run record *Current density
of the supply grid*). Release 1.3 gives the same worst figures to 0.01 points (run ``current-1v3``):

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst use of the DC limit
   * - Metal1
     - 15.4% in cell supply pins, 11.8% on the rails
   * - Metal4 (SRAM supply pins)
     - 2.1%
   * - Metal5
     - 2.0%
   * - TopMetal1
     - 1.3%
   * - Via1 to Via4
     - 3.0%
   * - TopVia1
     - 3.6%

A chip that feeds the block at fewer points must run the check again with its own feed points. The
kit gives no AC limit for signal and clock wires. As an estimate, the average current in one
direction (C V f for clocks, C V f/2 for signals) of the heaviest clock net is 12.4% of the DC limit
of its narrowest wire, and of the heaviest signal net 5.1%.
