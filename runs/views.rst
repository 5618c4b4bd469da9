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

We also ran the check once by hand on a copy of the delivered functional SDC with the proc_clk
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
