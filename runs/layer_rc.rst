Wire estimates against the kit's extraction
===========================================

Before detailed routing the flow times and repairs the block on estimated wires. ``read_constraints``
sources the platform's ``setRC.tcl``, and the estimates take their values from it:
``estimate_parasitics -placement`` multiplies Steiner lengths by the ``set_wire_rc`` values, and
``estimate_parasitics -global_routing`` prices each global route by the ``set_layer_rc`` values of
its layers and vias. Sign-off extracts the routed layout with the kit's rules and 20 ohm per via cut
(22 ohm for contacts). Its three SPEF files are one extraction written with capacitance units of
1.12, 1.0 and 0.88 pF for the slow, typical and fast corner, so only the capacitance differs by
corner. This record measures how far the platform's values lie from that extraction, layer by layer,
on release 1.3's routed layout, and derives the values in ``flow/seaboard_gmp/layer_rc_130.tcl``.

The figures are from run ``layer-rc-1v3``::

   python3 scripts/layer_rc.py --layout-tool "$PNR" --write flow/seaboard_gmp/layer_rc_130.tcl \
       --out /var/cache/seaboard/work/layer_rc/final

with ``PNR`` the place-and-route command of ``tools/tools.mk``. It read ``build/eco13/6_final.def``,
``.odb`` and ``.spef`` and sign-off's ``build/signoff/eco13/parasitics/*.spef``, took 2 minutes 8
seconds with four sessions of the place-and-route tool at four threads, and wrote ``layer_rc.txt``,
``nets.csv`` and the session logs and estimated SPEF files to its output folder. The side runs below
are in folders beside it.

Method
------

The script takes every net's routed length on each layer and its vias on each cut layer from the
DEF, and its total resistance and capacitance from each SPEF. Over the 44,976 routed signal nets it
fits the resistance on lengths and vias, and the capacitance on lengths, by least squares with no
coefficient below zero. The fit is not weighted, so it keeps the sum of the capacitance and the
long nets weigh most. An exploratory fit that weighted each net by its own size gave the same
median error but fell 6.7% short of the kit's capacitance in sum. Metal1 carries no routed wire in
this layout (signals route on Metal2 to Metal5), so it is not measured and keeps the platform's
values.

For the placement estimate the script reads the estimate's own SPEF. Its Steiner length per net is
the estimated capacitance over the platform's value, and the kit's capacitance is fitted on that
length. Most of the kit's net resistance lies in vias, which add 6.7 Mohm to 1.1 Mohm of metal over
all signal nets. Fitted to total resistance the wire would take about 3 ohm/um, although the vias
sit mostly at the pins, where they delay little. The wire resistance is therefore fitted to the
kit's Elmore delays of 101,860 sinks, with the estimate's pin vias at the kit's value. Clock wires
take the same resistance, and their capacitance is fitted on the routed length of the 3,059 clock
nets.

Per layer
---------

Resistance in ohm/um and per via, capacitance in fF/um. The ratio is the kit's value over the
platform's.

=========  ==========  ========  ========  =====  ========  ========  =====  ========  =====
Layer      um or vias  R, plat.  R, kit    Ratio  C, plat.  C, slow   Ratio  C, fast   Ratio
=========  ==========  ========  ========  =====  ========  ========  =====  ========  =====
Metal1     0           8.546     n/a       n/a    0.0000    n/a       n/a    n/a       n/a
Metal2     564,997     2.535     0.438     0.17   0.1691    0.1309    0.77   0.1028    0.61
Metal3     927,043     1.543     0.442     0.29   0.1828    0.1906    1.04   0.1497    0.82
Metal4     306,360     0.631     0.435     0.69   0.1665    0.1061    0.64   0.0833    0.50
Metal5     704,209     0.684     0.441     0.64   0.0857    0.1629    1.90   0.1280    1.49
Via1       156,336     2.0       20.11     10.1
Via2       145,536     2.0       20.03     10.0
Via3       23,029      2.0       20.05     10.0
Via4       10,477      2.0       20.12     10.1
=========  ==========  ========  ========  =====  ========  ========  =====  ========  =====

Lengths and via counts are those of the signal nets. The typical corner's capacitance is the slow
one over 1.12. The signal wire before routing takes 0.601 ohm/um and 0.1644 fF/um at slow (0.1292 at
fast), against the platform's 2.073 ohm/um and 0.1731 fF/um. The clock wire takes 0.601 ohm/um and
0.1171 fF/um at slow, against 2.486 and 0.1448.

The platform's values come from a correlation on other designs (its header names aes, gcd, ibex,
riscv32i and spi). Its metal resistance is 1.4 to 5.8 times the kit's, its vias one tenth, and its
Metal5 capacitance about half.

Fit quality
-----------

Relative error of the net totals under the fit, over the signal nets:

- Resistance: median 0.1%, 90th percentile 0.4%, sum 0.0%. The kit's extraction is 0.44 ohm/um on
  every layer and 20 ohm per via cut.
- Capacitance: median 14.2%, 90th percentile 32.4%, sum -0.7% (clock nets 6.7%, 18.5%, -1.9%).

The capacitance error comes from each net's surroundings, which no value per layer can see. Long
Metal5 nets (500 um and more, 80% of it on Metal5) range from 0.111 to 0.217 fF/um at slow between
the 10th and 90th percentile. Nets with 90% of their length on one layer give 0.146, 0.166, 0.144 and 0.155
fF/um on Metal2 to Metal5. The joint fit puts more on Metal3 and less on Metal4 than these.

The flow's own extraction (``6_final.spef``) uses the kit's rules, and its net capacitance lies
within 7.0% of the kit's typical at the median and 3.4% above it in sum. Its vias come out at 2.0
ohm, however: the place-and-route tool's extraction takes the via resistance from the platform's
``set_layer_rc -via`` lines, as ``runs/fill_coupling.rst`` found for its database. A side run
extracted the layout again in the same tool (``extract/``), once as the flow does, which reproduced
``6_final.spef`` byte for byte, and once after sourcing the new file. The second gave 20.0 ohm per
via and net resistance within 0.1% of the kit's.

Timing
------

Worst slack of the routed layout at 115 MHz (``constraints/seaboard_gmp.sdc`` with its derates),
setup at the slow corner and hold at the fast one, all in the place-and-route tool's timer. Sign-off
gave +0.868 and +0.071 ns on the same layout. The flow's extraction serves both corners at nominal
capacitance, as the flow reads it.

================================  ========  ========  ====================================
Wires                             Setup ns  Hold ns   Worst setup endpoint
================================  ========  ========  ====================================
(a) kit's extraction              +0.860    +0.073    ``u_map_bank1.read_data_q[9]``
(b) placement, platform           +0.155    +0.052    ``u_tile_drain.drain_saturated``
(c) placement, new values         +0.439    +0.057    ``u_map_bank3.p4_write`` (recovery)
(b) global routes, platform       +0.840    +0.057    ``u_map_bank1.read_data_q[10]``
(c) global routes, new values     +0.667    +0.061    ``u_map_bank3.p4_write`` (recovery)
Flow's extraction                 +0.913    +0.098    ``u_map_bank1.read_data_q[9]``
Flow's extraction, new vias       +0.894    +0.072    (side run)
================================  ========  ========  ====================================

At the 1,000 endpoints with the least setup slack under (a), the slack less that under (a) was
(10th percentile, median, 90th percentile, in ns):

==============================  ==========================  ==========================
Wires                           Platform                    New values
==============================  ==========================  ==========================
Placement                       -0.394, -0.176, -0.072      -0.266, -0.095, -0.024
Global routes                   -0.087, -0.028, +0.057      -0.203, -0.035, +0.047
==============================  ==========================  ==========================

On the nets themselves the new values come closer for both estimates. The global-route estimate's
net capacitance errs by 14.2% at the median and -3.9% in sum (platform 14.9%, -14.0%), and its
Elmore delays above 10 ps come out 1.08 times the kit's at the median (platform 0.79). The placement
estimate's long-wire delays drop from 2.74 to 0.86 times the kit's.

The placement estimate lands nearer (a), 0.42 ns off against 0.70 ns, and so does hold in both
estimates. The global-route estimate does not: 0.19 ns off against 0.02 ns. Its worst path with the
new values is the reset tree into ``u_map_bank3.p4_write``, whose slack under (a) is +0.927 ns. That
tree runs on long Metal5 nets with few neighbours, at 0.094 to 0.139 fF/um in the kit's slow
extraction, and the estimate gives its four longest nets 24% to 50% more capacitance than the kit.
Its 223 reset endpoints read 0.154 ns low at the median, while the 776 data endpoints read 0.007 ns
low (platform 0.023 ns). With the clock nets taken from the kit's SPEF the new values still read
+0.717 ns (``clk/``). The platform's low Metal5 capacitance keeps that tree fast (+0.956 ns), so its
worst path is the SRAM read, as under (a).

So the new values serve the placement estimate, hold, and the flow's own extraction, whose vias they
correct. For the setup slack of the global-route estimate they are not fit on this layout, because
the scatter of single nets sets it.

Corners
-------

The file holds one set of values, at the slow corner's capacitance. In an earlier run of the script
that wrote separate values for slow and fast (``run1/``), the global-route estimate changed the
wiring it assumes and overstated short nets. Net capacitance then erred by 36.8% at the median,
148% at the 90th percentile and +14.7% in sum, and setup read +0.280 ns. As a result the fast
corner's estimates now read 1.27 times the kit's capacitance. Hold with the new values still read
lower than under (a), and nearer it than with the platform's.

Side runs
---------

Removing the routed wires left both estimates unchanged, so the global-route estimate works from the
global routes stored in the database. After a new global route it read +0.858 ns with the
platform's values and +0.695 ns with the new ones (``unrouted/``). The place-and-route tool can also
estimate from the kit's extraction rules through a command of its own. On this layout that read
+0.860 ns from placement, +0.872 ns from the stored global routes and +0.785 ns after a new global
route, with the median endpoint within 2 ps of (a) (``rules/``).

Given sign-off's release 1.2 SPEF files with release 1.3's layout (``--kit-spef
slow=build/signoff/spare/parasitics/slow_1p08V_125C.spef`` and the fast one), the script stops with
exit code 1 before any estimate:

.. code-block:: text

   layer_rc: FAIL the kit's slow SPEF /var/cache/seaboard/build/signoff/spare/parasitics/slow_1p08V_125C.spef lacks 53 of 48035 routed nets of the layout, such as eco_net_11, eco_net_13, eco_net_15, eco_net_17, eco_net_19

Not checked
-----------

- The values are fitted and checked on the same layout. No flow run has used them yet, and the
  130 MHz constraints were not timed.
- Estimates were run in the place-and-route tool only, not in OpenROAD, whose global-route estimate
  may wire differently.
- The tool prices clock trunks by the layer values, so the ``-clock`` line acts only where a clock
  estimate uses it. Its own effect was not isolated.
- Metal1, TopMetal1 and the TopMetal vias carry no signal wire here and were not measured.
