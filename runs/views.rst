Hand-off views: stand-alone constraints and shift-mode models
=============================================================

Until this run the delivered SDCs were copies of ``constraints/*.sdc``. Those files source the
sign-off command's budget procedures to find each clock's reference register, and branch on whether
the clock tree is built and on the flow's ``TEST_PINS_FREE`` setting, so a chip team that has only
the views could not read them. The timing models also covered the functional mode alone.

``make views`` now writes each mode's SDC from the routed layout, with the reference registers
named, and writes shift-mode models at the slow and fast corners. All views come from the routed
database and SPEF in ``build/flow``, which were not rebuilt for this run.

Delivered constraints
---------------------

The generator reads ``6_final.odb`` and ``6_final.spef`` in the place-and-route tool, and sources the
mode's constraints as the flow does after the tree, with the scan pins held as the mode says. It
records what each call of ``at_mean_arrival`` returns, and then copies the source item by item: the
sourced file and the variables are left out, each variable's words go back where it is used, and
each branch keeps only the body that held. The budgets of both modes count from the same two
registers:

.. code-block:: text

   # proc_clk budgets count from the clock at u_map_bank1.read_data_q[14]$_DFFE_PP_/CLK, 1.638 to 1.811 ns at slow and 0.723 to 0.799 ns at fast
   set_input_delay -clock proc_clk -reference_pin [get_pins {u_map_bank1.read_data_q[14]$_DFFE_PP_/CLK}] -max 3.1 [get_ports {pc_valid pc_data[*] pc_pulse_start pc_dwell_start}]

The same session times the layout under the source constraints and keeps the worst setup and hold
slack of every path group, and of the port paths in each clock's group, at both corners. The check
then reads the delivered file in a fresh session that has only the netlist and SPEF views and the
kit's Liberty at slow and fast, SRAMs included. Each command first runs in an interpreter that
has no variables and no commands but the SDC's, so a branch, a sourced file, a variable or the
environment each show as an error. The file is then read for real and timed, and every figure must
equal the layout's within 1 ps. Both files passed, with no figure off by as much as 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup proc_clk
     - Setup hclk
     - Hold proc_clk
     - Hold hclk
   * - Functional
     - slow
     - 0.905
     - 5.380
     - 0.297
     - 0.344
   * - Functional
     - fast
     - 3.634
     - 7.822
     - 0.099
     - 0.103
   * - Shift
     - slow
     - 18.644
     - 18.689
     - 0.297
     - 0.179
   * - Shift
     - fast
     - 19.328
     - 19.126
     - 0.099
     - 0.057

Slack is in ns. The functional mode also has the asynchronous group (4.734 ns setup and 0.502 ns
hold at slow) and the bounded paths (3.097 ns at slow). Both differ from ``6_final.timing``, where the
flow leaves the scan pins free.

``make views-sdc-bad`` runs the same check on ``constraints/seaboard_gmp.sdc`` and passes only if
the check refuses it on the sourced file. It found 28 faults:

.. code-block:: text

   views sdc: constraints/seaboard_gmp.sdc line 12: invalid command name "if"
   views sdc: constraints/seaboard_gmp.sdc line 35: invalid command name "source"
   views sdc: constraints/seaboard_gmp.sdc line 36: invalid command name "at_mean_arrival"
   views sdc: constraints/seaboard_gmp.sdc line 41: can't read "proc_outside": no such variable

We also ran the check once, outside the make targets, on a copy of the delivered functional SDC with the proc_clk
reference moved to ``u_tile_drain.md_valid$_DFFE_PP0P_/CLK``. That file is plain, and the timing
comparison refused it on 11 figures, such as
``port slow hold proc_clk input: 0.3666 ns here, 0.3153 ns in the flow``.

Shift-mode models
-----------------

``seaboard_gmp_shift_slow_1p08V_125C.lib`` and ``seaboard_gmp_shift_fast_1p32V_m40C.lib`` are written
like the functional ones, one corner a session, from a copy of the delivered shift SDC without
``set_driving_cell``. The functional models now come from the delivered SDC too, and the model
figures of the check are the same as before to the picosecond (for example, slow proc_clk setup
1.909 ns, hold 1.220 ns, clock to output 2.289 to 3.556 ns). The shift models give the same worst
arcs as the functional ones. Their port paths have the same delays in the flat timing as well,
because the data input's check at a scan flop stays timed while ``scan_en`` is held at 1.

The check of the models now runs once per mode, in the place-and-route tool rather than OpenROAD.
Besides its checks of the arcs, it times the top of one instance at slow and fast with the mode's
budgets, drivers and loads as the SDC check read them. Each budget is moved by the reference
register's clock arrival, since the model does not show that register.

The first version of the top left its ports undriven. The SDC drives every input through
``sg13g2_buf_4``, the clock pins included, and that driver slows the clock into the block (at slow,
hclk reaches its first buffer 0.077 ns after the edge, with a slower slope). The model's arcs count
from the clock pin and are looked up by its slope, so the undriven top clocked every register early.
Hold at the ports then read up to 0.122 ns better than the flat timing (shift, slow, hclk, on the
path from ``scan_in[4]``). The top now drives and loads its ports as the SDC does.

.. list-table::
   :header-rows: 1

   * - Port slack (ns)
     - Flat timing
     - Model, undriven top
     - Model, driven top
   * - Shift, slow, hclk hold
     - 0.179
     - 0.301
     - 0.174
   * - Functional, slow, proc_clk hold
     - 0.315
     - 0.368
     - 0.315
   * - Functional, slow, hclk setup
     - 5.380
     - 5.276
     - 5.392

Slack summary
-------------

``build/flow/views_slack.txt`` holds the summary. Block is the worst slack of the clock's path group
in the flat timing of the views, ports is the worst over the port paths of that group, and model is
the same port paths timed on the models. The figures below are for the layout of run ``closure``,
from ``make views`` on commit 99bd603. The first version of this record, on the layout of run
``full``, read within 0.2 ns of them.

.. code-block:: text

   mode  corner clock      setup: block  ports  model   hold: block  ports  model
   func  slow   hclk               5.545  5.545  5.556           0.348  0.348  0.343
   func  slow   proc_clk           0.914  1.457  1.461           0.287  0.354  0.353
   func  fast   hclk               7.899  7.899  7.907           0.102  0.102  0.097
   func  fast   proc_clk           3.628  3.628  3.631           0.098  0.109  0.108
   shift slow   hclk              18.692 25.545 25.556           0.295  0.306  0.302
   shift slow   proc_clk          18.613 26.056 26.061           0.287  0.354  0.353
   shift fast   hclk              19.127 27.899 27.907           0.102  0.102  0.097
   shift fast   proc_clk          19.317 28.207 28.209           0.098  0.109  0.108

The models read setup at the ports up to 11 ps better than the flat timing and hold up to 5 ps worse.
A top that times the block on its models should therefore keep 12 ps of setup margin at the ports.
The worst hold at a port is 0.097 ns on the model, at the fast corner in both modes, on the hclk
port paths.

Views in the repository
-----------------------

``make views-commit`` copies the text views into ``views/``: the LEF, both SDCs and the five
Liberty files. The abstract and the models are written with a first line that names the tool, and
the make rules replace it in the built file with ``Generated by make views from the routed layout
6_final.odb``, so the built and committed copies are equal byte for byte. A second build of a
model and of an SDC gave identical files. GDS, netlist and SPEF stay in ``build/flow/views``.

Rebuilding every view but the copied netlist, SPEF and GDS took 31 s on four threads: 3 to 4 s for
each SDC and each model, and 1 to 2 s for each check.

Not checked
-----------

- The first build of these views came from the routed database of run ``full`` with ``make -o`` on
  the ``6_final`` files, so that the block was not routed again. The views now kept were rebuilt by
  ``make views`` from the layout of run ``closure``, and sign-off's ``rebuilt`` check passed on them
  in that run.
- The typical model gets its arc checks but no slack row, because the flow times only slow and
  fast.
- The agreement between model and flat port slack is reported, not bounded by the check.

Kit extraction for the models (run ``views-rcx``)
--------------------------------------------------

Until this run the timing models, the delivered SDCs and the delivered SPEF of releases 1.0 to 1.3
came from ``6_final.spef``, the flow's own extraction of its routed database. That database keeps
the resistances that the flow sets for its estimates, and one SPEF served every corner. Against
sign-off's extraction of release 1.0 its nets have a median 84% less resistance (1.90 MΩ against
8.50 MΩ summed over 47,563 nets) and 3.7% more capacitance, and sign-off also scales capacitance
by 1.12 at the slow corner and 0.88 at the fast one.

Measurement
~~~~~~~~~~~

We wrote each release's five models a second time with ``views.tcl`` and the same model
constraints (``views_model/*.sdc``), one corner a session, with only the parasitics changed: the
SPEF of the matching corner from sign-off runs ``full``, ``eco``, ``spare`` and ``eco13``
(``build/signoff/RUN/parasitics``). ``scripts/compare_models.py`` then holds every table of every
arc against the committed model: setup and hold, clock to output with its transitions, clock tree
path, pulse width and period. The block has no combinational arc. Where the two tables have
different index points (1,854 of 1,858 tables, since the slew and load axes follow the port
nets), the new table is read at the committed points by the timer's bilinear interpolation. An
entry is over tolerance when it differs by more than 1% and more than 0.5 ps. As a control, the
same sessions with ``6_final.spef`` gave all 20 committed models again, byte for byte.

Every release was far outside the tolerance, at every corner and in both modes:

.. list-table::
   :header-rows: 1

   * - Release
     - Corner
     - Before: largest difference
     - Before: arcs over tolerance, func and shift
     - After: largest difference
     - After: arcs over tolerance
   * - 1.0
     - slow
     - +257.9 ps (5.3%)
     - 581 of 584, 575 of 578
     - 0.0 ps
     - 0
   * - 1.0
     - typ
     - +100.6 ps (23.2%)
     - 583 of 584
     - 0.0 ps
     - 0
   * - 1.0
     - fast
     - -109.5 ps (12.5%)
     - 525 of 584, 519 of 578
     - 0.0 ps
     - 0
   * - 1.1
     - slow
     - +252.3 ps (5.1%)
     - 581, 575
     - 0.0 ps
     - 0
   * - 1.1
     - typ
     - +102.1 ps (23.6%)
     - 582
     - 0.0 ps
     - 0
   * - 1.1
     - fast
     - -110.1 ps (13.0%)
     - 526, 520
     - 0.0 ps
     - 0
   * - 1.2
     - slow
     - +252.2 ps (5.1%)
     - 581, 575
     - 0.0 ps
     - 0
   * - 1.2
     - typ
     - +102.2 ps (23.6%)
     - 582
     - 0.0 ps
     - 0
   * - 1.2
     - fast
     - -110.1 ps (13.0%)
     - 526, 520
     - 0.0 ps
     - 0
   * - 1.3
     - slow
     - +407.3 ps (5.9%)
     - 580, 574
     - 0.0 ps
     - 0
   * - 1.3
     - typ
     - +102.4 ps (23.5%)
     - 582
     - 0.0 ps
     - 0
   * - 1.3
     - fast
     - -186.5 ps (6.0%)
     - 529, 523
     - 0.0 ps
     - 0

The percentage is that of the entry with the largest difference. Each shift model's largest
difference lies within 0.05 ps of the functional model's at the same corner. The worst arcs of
release 1.0, from the script's output:

.. code-block:: text

   release 1.0 slow func: 584 arcs, 1858 tables (1854 on other index points), 60412 entries
     proc_clk -> scan_out[0] rising_edge cell_rise[0,3]: 4.86060 -> 5.11848 ns (+257.88 ps, 5.31%)
   release 1.0 typ func: 584 arcs, 1858 tables (1854 on other index points), 60348 entries
     proc_clk -> hresetn hold_rising rise_constraint[0,8]: -0.43381 -> -0.33318 ns (+100.63 ps, 23.20%)
     - -> proc_clk max_clock_tree_path positive_unate cell_fall[0,0]: 1.09458 -> 1.18802 ns (+93.44 ps, 8.54%)
   release 1.0 fast func: 584 arcs, 1858 tables (1854 on other index points), 60328 entries
     hclk -> ahb_haddr[4] setup_rising rise_constraint[1,5]: 0.87652 -> 0.76703 ns (-109.49 ps, 12.49%)

At the typical corner, where sign-off does not scale capacitance and the flow's SPEF has even more
of it, the missing via and wire resistance moves the clock tree by 93 ps. In release 1.3 the worst entry is the hclk minimum
period at slow, 6.967 ns before and 7.374 ns after.

Fix
~~~

``make views`` now extracts the routed layout first. ``flow/seaboard_gmp/views_rcx.tcl`` reads
``6_final.def`` with the kit's LEFs, sets the via resistances that sign-off sets (Cont 22 Ω, Via1
to Via4 20 Ω, TopVia1 4 Ω, TopVia2 2.2 Ω a cut), extracts with the kit's
``IHP_rcx_patterns.rules`` and writes ``views_rcx/CORNER.spef`` in the layout's folder for the
slow, typical and fast corners, with the capacitance unit scaled by 1.12, 1 and 0.88. The models
and the delivered SDCs are written from these files, one corner each, and the SDC check reads their
delivered copies. The script runs in OpenROAD, as sign-off's extraction does. The router's own
extraction of release 1.0 with the same rules and via resistances gave capacitance a median 6%
above sign-off's and net resistance up to 25% off, and models written from it missed the sign-off
models by up to 64.6 ps, with 245 of 584 arcs over tolerance at slow. OpenROAD's SPEFs of all four releases equal sign-off's byte for byte but for the
date line, which the script blanks so that a rebuild gives the same files. The extraction takes
about 40 s a release.

The delivered parasitics are now the kit extraction too, one file a corner, named like the models:
``seaboard_gmp_slow_1p08V_125C.spef``, ``seaboard_gmp_typ_1p20V_25C.spef`` and
``seaboard_gmp_fast_1p32V_m40C.spef``. A single file cannot carry sign-off's corner scaling, and the
check of the delivered SDCs must read the parasitics that the layout's reference timing used, so
``seaboard_gmp.spef`` is no longer built, and the old copies were removed from the build folders.
The new files' SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - Release
     - Corner
     - SHA-256
   * - 1.0
     - slow
     - ``8a28cb89cce6c2484a38761b19fe789752e4014c60c5280abca552a9adf63849``
   * - 1.0
     - typ
     - ``ec1e9b93cdf15989cd77fed22372a08832f27a293be2d57a401212dd218da1e3``
   * - 1.0
     - fast
     - ``f59f704b57f1055deeb63bac3e5f3f9fa9fc2b2e9b0d1302d7f24db2b7df462f``
   * - 1.1
     - slow
     - ``3a5927e8788379fc7f1301ed567476949fa327dbc549bfe13078b33913584985``
   * - 1.1
     - typ
     - ``c49e677852278100f4ec6ba6ef9d021b66a9ff717291d53276a235220d520a13``
   * - 1.1
     - fast
     - ``8d4ba0120f68e2abeeccf03dce04a9f4e0c099744e12c8a27d9bc34b283b1954``
   * - 1.2
     - slow
     - ``2c4ae571035abf0d689534e7a3ff8ce2152b86dfb0f54ecf439d583032124772``
   * - 1.2
     - typ
     - ``54733690921baa259ee6efa9a57f3066625d3242856427e538e5a158994ac910``
   * - 1.2
     - fast
     - ``e6a8d186b87a1662e35788f5c7c796d48eacec2d109b3e11df24de05fcc72014``
   * - 1.3
     - slow
     - ``c998c1f88a89580845716d875be9cfc67c94ea67f17fe9c8a206743d813a1807``
   * - 1.3
     - typ
     - ``e0d911be6b8b0dee2c06df9af25ddacf3d7f34d6601a5febef2d49de5b6b398f``
   * - 1.3
     - fast
     - ``5e0561c707ef57a9e2e40be439103c949a6f9a63cb734c7308b022f0f033b7a4``

Rebuilt views
~~~~~~~~~~~~~

All four releases' views were written again, in an export of commit 24f030d with these changes,
by ``make views ECO_VIEWS=1 FLOW_DIR=build/flow`` and the same with ``build/eco``, ``build/spare``
and ``build/eco13``, which is what ``eco-views``, ``spare-views`` and ``eco13-views`` run. With
``ECO_VIEWS`` the routed databases were read as they stand and no layout stage ran. Each took 71 to
81 s on four threads, and a second ``make views`` found everything up to date. The rebuilt models
equal the models of the measurement byte for byte, and the script finds 0 arcs over tolerance
against them. The text views were then copied into ``views/`` and ``views_1v1/`` to
``views_1v3/``, and each committed file equals its built copy. The abstracts did not change.

The delivered SDCs name other reference registers, because the mean clock arrival moved with the
extraction. In release 1.0 proc_clk now counts from ``u_scatter.s3_range[7]$_DFFE_PP_/CLK`` at
1.720 to 1.902 ns at slow (before ``u_scatter.s7_far_x[24]`` at 1.634 to 1.806 ns), and hclk from
``u_regs.ahb_hrdata[22]$_DFFE_PN0P_/CLK`` at 1.716 to 1.897 ns. The reference registers of the four
releases lie within 6 ps of each other.

Both checks passed on every release. The SDC check of release 1.0, in part:

.. code-block:: text

   views sdc: seaboard_gmp.sdc       slow setup proc_clk       0.861 ns
   views sdc: seaboard_gmp.sdc       slow hold  proc_clk       0.307 ns
   views sdc: seaboard_gmp.sdc       fast hold  proc_clk       0.074 ns
   views sdc: seaboard_gmp.sdc       fast hold  hclk           0.092 ns
   views sdc: seaboard_gmp.sdc is plain SDC and times as the layout does
   views sdc: seaboard_gmp_shift.sdc is plain SDC and times as the layout does

``views-sdc-bad`` refused the source constraints with the same 28 faults as before. The check of
the models, for release 1.0 and release 1.3:

.. code-block:: text

   views: func  slow proc_clk setup  1.998 ns (pc_valid), hold  1.241 ns (md_ready), clock to output 2.360 to 3.830 ns (scan_out[7])
   views: func  fast hclk     setup  0.743 ns (ahb_haddr[4]), hold  0.557 ns (scan_in[4]), clock to output 0.961 to 1.099 ns (ahb_hreadyout)
   views: func  slow hclk     setup  3.763 ns (ahb_haddr[4]), hold  1.180 ns (ahb_hwdata[30]), clock to output 2.284 to 2.765 ns (scan_out[1])
   views: func  slow proc_clk setup  1.998 ns (pc_valid), hold  1.243 ns (md_ready), clock to output 2.362 to 3.849 ns (scan_out[0])

Before, release 1.0 read clock to output 2.279 to 3.582 ns at slow. The slack summary of release 1.0
now reads:

.. code-block:: text

   mode  corner clock      setup: block  ports  model   hold: block  ports  model
   func  slow   hclk               5.338  5.338  5.358           0.359  0.359  0.347
   func  slow   proc_clk           0.861  1.314  1.320           0.307  0.379  0.377
   func  fast   hclk               7.986  7.986  7.997           0.092  0.092  0.082
   func  fast   proc_clk           3.678  3.678  3.682           0.074  0.074  0.072

The flat hold at the fast corner, 0.074 ns on proc_clk, now equals the sign-off figure of release
1.0 (+0.074 ns). In all four releases the models read setup at the ports up to 20 ps better than the flat
timing (11 ps before) and hold up to 12 ps worse (5 ps before), so a top that times the block on
its models should keep 20 ps of setup margin at the ports. The worst port hold on the models is
now 0.082 ns (hclk, fast), against 0.097 ns in the old views.

The comparison script
~~~~~~~~~~~~~~~~~~~~~

``python3 scripts/compare_models.py --release 1.0 views DIR ...`` takes one committed folder and one
folder of new models a release, prints each model's largest difference, its arcs over tolerance
and the worst three, and a summary table. It exits 1 if any arc is over tolerance and 2 on input
that it cannot read. It was run once on four planted faults in copies of release 1.0's slow model,
and refused each with exit status 2:

.. code-block:: text

   error: pin md_last is only in views/seaboard_gmp_slow_1p08V_125C.lib
   error: .../bad/table/seaboard_gmp_slow_1p08V_125C.lib:3066: a value that is not a number in '0.7737,0.76425,O.75379,...'
   error: .../bad/count/seaboard_gmp_slow_1p08V_125C.lib:3066: values do not fill a 9 x 9 table
   error: .../bad/cut/seaboard_gmp_slow_1p08V_125C.lib:7472: cannot read '"1.15162,1.1426,1.13'

The first lacks the pin ``md_last``, the second has a letter O in a value, the third a row one
entry short, and the fourth is cut off after 300,000 bytes. A missing model file stops it the same
way.

Not checked
~~~~~~~~~~~

- No sign-off run was made. Sign-off's ``rebuilt`` check was not run on the new views, and the
  committed and built copies were compared with ``cmp`` alone.
- The integration notes, the README and the release record still name ``seaboard_gmp.spef``, and
  the release record's digests are those of the old file.
- Release 1.0's views were made with ``ECO_VIEWS=1``, so ``make views`` without it, which also
  checks the layout stages, was not run.
- The typical model still gets its arc checks but no slack row.
