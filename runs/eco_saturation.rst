Release 1.1 ECO: map saturation flag
====================================

Release 1.1 adds EVENTS[8] MAP_SATURATED as a functional ECO on the routed database of release
1.0. The RTL, model and testbench changes are patches in ``eco/map_saturation/``, which ``make
eco-src`` applies to a copy in ``build/eco/src``. The patched copy is synthesized with the release's
own script (``make eco-synth``), and ``make eco-layout`` patches the difference into
``build/flow/6_final.odb``. Everything the ECO writes is in ``build/eco/``.

Estimate
--------

``make eco-estimate`` was run before the first layout. The synthesis counts of the two netlists
differ by only 43 cells net, because synthesis restructures:

.. code-block:: text

   cells 37131 -> 37174 (+43)
   flops 8114 -> 8123 (+9)
   clock_gates 1050 -> 1051 (+1)
   logic_cells 32845 -> 32838 (-7)
   repeaters 4284 -> 4334 (+50)

The functional comparison of the two synthesized netlists gives the gross figure. It simulates
both on 32,768 random patterns, with the same values on ports, register outputs and SRAM outputs,
and compares every endpoint. It found the nine new registers, two changed endpoints (the D pins of
``u_regs.ahb_hrdata[8]`` and ``u_regs.dwell_irq``) and no changed clock enable, and 39 cells to add
(9 registers and 30 gates). The new clock gate of the patched synthesis needs no new cell, since
each new flop joins a gate of release 1.0 with the same enable, or the ungated tree.

The goals of the ECO's sign-off configuration were set from this estimate before the release runs.
``cells_added`` may be at most 78, the 39 cells and one buffer or delay cell for each, for fanout
splits and hold. ``nets_rerouted`` may be at most 234, since every pin of a new cell is on a net
that is routed again, and a cell has at most six pins. ``cells_moved`` must be 0.

The layout stage
----------------

``scripts/eco_cones.py`` copies each changed endpoint's cone from the patched netlist down to the
first net that the routed netlist already has, or its complement through an inverter. It sweeps the
gates left without a load, stitches the new flops into the scan chains, places each new cell at the
mean of what it connects to (a new flop twice as strongly toward its nearest clock leaf) and fits it
into a run of fill cells. Before it writes the patch it simulates the patched routed netlist again
and stops unless every endpoint and clock enable matches the patched synthesis. The layout stage,
``flow/seaboard_gmp/eco_map_saturation.tcl``, applies the patch with every other cell locked,
repairs timing only where it misses, destroys the wires of the touched nets, reroutes them
incrementally, puts the fill cells back and writes ``6_final``. On commit a4b2789 it took 15 s, and
the fill of the GDS 133 s.

.. code-block:: text

   eco: patch adds 52 cells and touches 123 nets
   route: 0 router violations, 0 antenna violations
   eco: 0 cells added by repair
   eco: cells removed 4 (_34464_ _34465_ _34467_ _34468_)
   eco: cells resized 0
   eco: cells moved 0
   eco: nets rerouted 142 of 47611
   eco: setup worst slow before 0.914 ns, after 0.913 ns
   eco: hold worst fast before 0.098 ns, after 0.098 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Cells added
     - n/a
     - 52: 9 scan flops, 21 gates, 9 inverters, 1 tie cell and 12 fanout buffers
   * - Cells removed, resized, moved
     - n/a
     - 4, 0, 0
   * - Nets rerouted
     - n/a
     - 142 of 47,611
   * - Worst setup, slow corner (layout's extraction)
     - +0.914 ns
     - +0.913 ns
   * - Worst hold, fast corner (layout's extraction)
     - +0.098 ns
     - +0.098 ns

The patch adds 13 cells more than the estimate: 12 buffers that split nets already at the kit's
fanout limit of eight (data nets and ``scan_en`` leaves), and the tie cell of the held bit, which
has no reset. The four removed gates are the old read-data and interrupt gates that the new cones
replace. The nine flops are stitched one to a chain, two on chain 5, each ahead of ``scan_out``, and
the held bit ahead of its chain's last flop.

What failed on the way
----------------------

- The first comparison flagged all 128 ``md_data`` registers as changed. A register under a clock
  gate only needs its data to match while the gate is open, so D is now compared under the enable,
  and everywhere where random patterns rarely open it.
- Inferred clock gates are numbered afresh by each synthesis, so a new flop is hung on a gate of
  release 1.0 by its enable function, not by its name.
- Release 1.0 marks the ``scan_en`` nets don't-touch, which refused the new scan enables. The patch
  clears the mark around each connection and sets it again.
- The first sign-off electrical run failed on two data nets at fanout nine, which the split
  buffers fixed.
- The release's hold repair moved about 1,800 placed cells to make room for its buffers, which
  failed the frozen placement. The stage now locks every cell during the repair and takes the fill
  cells out to free sites for it.
- The four-state check of the ECO's netlist found ``scan_out[3]`` unknown after reset: the held
  clip bit, which has no reset by design, had been stitched last on chain 3. A flop without a reset
  now goes in ahead of a chain's last flop (commit 353436c).
- That layout added 73 cells, 23 of them for hold, and lost 0.21 ns of setup at the D pin of
  ``u_map_bank2.clipped``. Sign-off's clock check then failed on 410 ps of clock slew at
  ``u_map_bank3.clipped`` (limit 150 ps), 18 pins over. The patch had placed that flop at x =
  1,203 um, 1,380 um from its clock leaf, since the choice of a reset and a scan-enable leaf
  anchored it at the westernmost candidate. Those choices no longer pull on a cell, and a new flop
  moves toward its nearest clock leaf. The project's clock check next found one flop clocked
  0.27 ns early, on the net into a clock gate, so only nets that already clock flops are taken.
  With both fixes (commit a4b2789) the repair adds nothing, and the slack of release 1.0 stands.
- The patched testbench lost TILE_DONE when ``proc_rst_n`` fell 61 ns after the last beat at one
  hclk phase, where the interface allowed a loss within 60 ns. The event takes a proc_clk cycle to
  its toggle and up to three hclk cycles to EVENTS, about 69 ns, so the interface now gives four
  hclk cycles. Release 1.0's logic is unchanged.
- Sign-off allows twelve bench runs in the design file, and release 1.0 has eleven. The design file
  of release 1.1 adds ``saturation``, and the other three saturation runs form an extra bench entry,
  which the coverage and mutants checks run and a release run leaves out.

Checks on the layout
--------------------

On the layout of commit a4b2789 the project's checks pass: the equivalence job proves the ECO's
netlist equal to the patched RTL, the four-state check finds no unknown control output, the scan
shift passes through eight chains of 1,012 to 1,026 flops, and the clock check passes 34 of 34
(proc_clk skew 0.295 ns at slow, as in release 1.0). Sign-off's ``frozen``, ``equiv``, ``clocks``,
``slack``, ``electrical``, ``placement``, ``routing`` and ``antenna`` checks pass, with setup
+0.868 ns and hold +0.072 ns.

Sign-off
--------

Run ``eco_full`` is ``signoff run signoff/seaboard_gmp_eco.toml --record -j 6`` on commit 2ff45b5,
the layout of commit a4b2789, with the kit's extra DRC rules. It took 59 minutes and gave SIGNOFF
PASS, with 31 checks passed. The patched copy of the bench was renewed in the build folder 23
minutes into the run, while the bench for commit 6025ff1 was being written, so its gate-level and
mutant runs may have read either version of the bench. The release run below, from a clean clone,
judged the committed one. It wrote the figures of release 1.1 to ``runs/signoff.csv``. The
``frozen`` and ``goals`` lines:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 211 s
           note: placement: frozen.except allows 4 changes
           note: clock_tree: frozen.except allows 9 changes
   PASS  mutants      2 of 2 items passed, 1974 s
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 85.0% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 3553 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS seaboard_gmp_eco: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - Goal
     - Bound
     - Sign-off's figure
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_added``
     - 78
     - 52
   * - ``nets_rerouted``
     - 234
     - 148
   * - ``cells_removed``, ``cells_resized``
     - no bound
     - 4, 0

Sign-off counts 148 rerouted nets where the layout stage counts 142 (it compares the wires of the
start DEF with the final one). Setup is +0.868 ns and hold +0.072 ns, against +0.870 and +0.074 ns
in release 1.0. The static drop is 0.095% (1.14 mV), and coverage 99.8% of lines and 98.5% of
branches. With the three extra bench runs every drawn mutant is caught. The ECO's own checks in
``make signoff`` passed on the same layout, and the power at three loads is the same as release
1.0's to 0.1 point: idle cells 6.2% and partial load 38.4% of full load at the slow corner (2.49 of
40.13 mW cells, 24.85 of 64.65 mW).

Mutants of the changed code
---------------------------

Sign-off's mutants check draws 30 mutants over every module and 20 more in control logic, so few
land in the patch. ``signoff/seaboard_gmp_eco_changed.toml`` includes the configuration of release
1.1 and keeps every module that the change leaves alone free of mutants, so that the whole draw
falls on ``gmp_map_bank``, ``gmp_tile_drain``, ``gmp_cdc``, ``gmp_regs`` and the top. Run
``eco_changed`` (``--only coverage,mutants`` on commit a4b2789) caught 26 of 30 and 17 of 20, with
99.8% of lines and 98.5% of branches covered, and every mutant in the lines that the patch adds was
caught. Its seven survivors are all in logic of release 1.0.

Two of their reasons were claims about internal signals that no run checked, and a third was
wrong. The inverted ``data_index == REG_COMMAND`` in ``command_phase`` does more than move the
automatic copy after a processing reset. It lets that copy start in the data phase of a COMMIT
that waited out the reset, one hclk cycle before the COMMIT writes the committed set. The two
requests merge into one copy, and when the processing side takes the set within that cycle the
COMMIT's set is lost. The interface leaves the cycle of the copy free (Requests that meet,
``proc_rst_n`` alone), but not this outcome. A COMMIT written during the reset waits for it to
end, and its set arrives with the copy that follows the reset (Requests that meet, COMMIT or FLUSH
while the processing side is in reset, and COMMAND write in the first two hclk cycles after
``proc_rst_n`` falls). The one such COMMIT in ``resets`` happened to miss the window, so
``saturation_resets`` now ends with ten of them, each under a reset one ``proc_clk`` cycle longer
than the one before. Each moves the spot, and the dwell after the reset must land where the new
set puts it. With ``+report_all``, the mutant loses the COMMIT at three of the ten releases:

.. code-block:: text

   COMMIT during proc_rst_n of 151 cycles, released 8.4 ns after hclk rose
   tile 31: 1 beats differ from the model
   COMMIT during proc_rst_n of 157 cycles, released 18.6 ns after hclk rose
   tile 37: 1 beats differ from the model
   COMMIT during proc_rst_n of 158 cycles, released 8.1 ns after hclk rose
   tile 38: 2 beats differ from the model
   BENCH FAIL test=saturation_resets at 2692137.3 ns: 3 tiles differ from the model

The other two claims are now assertions in ``tb/seaboard_gmp_checks.sv``, which the bench patch
adds. Its checker modules are bound into ``gmp_regs`` and ``gmp_tile_drain``. One asserts that
``set_wanted`` and ``proc_in_reset`` are never high together at an hclk edge, which is all that
the automatic copy's ``!proc_in_reset`` term guards against. The other asserts that no dwell is
live before the first ``dwell_begin`` after a reset, so that ``newest_tag`` is never compared while
it holds its reset value. Sign-off's design check refuses them, in the bench file and in a bench
file of their own alike:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 2 s
           fail bench/inside: 2 places where the bench reaches inside the design:
           tb/seaboard_gmp_tb.sv:1859 bind gmp_regs, tb/seaboard_gmp_tb.sv:1893 bind gmp_tile_drain

The design check does accept the file among the design's own files, but it would then be part
of the RTL that the ECO synthesizes, which this change leaves alone. So the checks stay out of
sign-off. ``make eco-checks`` builds them beside the bench in the patched copy and runs every run
of the design file and of the extra entry with them, and ``make signoff`` runs it for release 1.1,
whose bench release 1.2 shares. All fifteen runs pass. ``make eco-checks-bad`` plants the first
fault below in a copy of the patched RTL and passes only if the first assertion fires in
``resets``:

.. code-block:: text

   the check fired as expected:
   [148973300] %Error: seaboard_gmp_checks.sv:16: Assertion failed in seaboard_gmp_tb.dut.u_regs.u_checks:
   set_wanted and proc_in_reset high together

The second assertion was seen to fire once, outside the make targets, on a fresh copy with the reset of ``live``
removed from ``rtl/gmp_tile_drain.v``:

.. code-block:: text

   [148906000] %Error: seaboard_gmp_checks.sv:50: Assertion failed in seaboard_gmp_tb.dut.u_tile_drain.u_checks:
   a dwell is live before the first dwell_begin after reset, so newest_tag is compared

The first keeps ``proc_in_reset`` one hclk cycle longer than the synchronizer of ``set_wanted``
allows, and the second leaves a dwell of the previous stream live after the reset.

Run ``mut_a`` is ``signoff run signoff/seaboard_gmp_eco_changed.toml --only
design,bench,coverage,mutants -j 4`` on commit da02b0a with the bench patch and cases of this
change, on a copy patched as ``make eco-src`` patches ``build/eco/src`` and with the
configuration's paths moved to that copy. It passed the design, bench and coverage checks with the
same coverage, drew the same 50 mutants and caught 26 of 30 and 18 of 20. Three mutants were
proved equivalent and replaced, one each in ``gmp_cdc``, ``gmp_map_bank`` and ``gmp_tile_drain``.

.. list-table::
   :header-rows: 1

   * - Module
     - ``eco_changed``, caught
     - ``mut_a``, caught
   * - ``gmp_regs``
     - 14 of 16
     - 15 of 16
   * - ``gmp_tile_drain``
     - 16 of 17
     - 16 of 17
   * - ``gmp_map_bank``
     - 8 of 11
     - 8 of 11
   * - ``gmp_cdc``
     - 4 of 5
     - 4 of 5
   * - ``seaboard_gmp``
     - 1 of 1
     - 1 of 1
   * - Draw over all modules, control logic
     - 26 of 30, 17 of 20
     - 26 of 30, 18 of 20

The COMMIT sweep is in an extra bench run, which a release run leaves out. By the design's own
bench alone the control draw is still 17 of 20 (85.0%). The six survivors:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no run sees it
   * - ``gmp_map_bank.v``: bank 0's ``clear_busy`` stuck at 0
     - listed for release 1.0 in the testbench's notes
   * - ``gmp_map_bank.v``: bank 2's ``upd_valid`` stuck at 1 in the read issue
     - listed for release 1.0 in the testbench's notes
   * - ``gmp_map_bank.v``: bank 2's ``p1_drain`` stuck at 1 in the unit clock's enable
     - a clock gate's enable, which changes only power
   * - ``gmp_tile_drain.v``: ``newest_tag`` never reset
     - no dwell is live before the first ``dwell_begin`` after a reset, so the live check reads 0
       whatever the tag and a flushed tile is pushed ready, and the reset value is never compared
       (asserted by ``gmp_tile_drain_checks``)
   * - ``gmp_regs.v``: ``!proc_in_reset`` stuck at 1 in the automatic copy
     - ``set_wanted`` and ``proc_in_reset`` follow the hclk reset synchronizer of ``proc_rst_n``
       through two-flop synchronizers, and the synchronizer of ``set_wanted`` is held in reset
       while that output is low, so the two are never high together at an hclk edge (asserted by
       ``gmp_regs_checks``)
   * - ``gmp_cdc.v``: ``drain_busy_hclk`` stuck at 0 in the TILE_LOST logic
     - the reset clears the drain's busy flag as it enters hclk, so in simulation that
       synchronizer reads 0 whenever TILE_LOST is decided and only the history term counts

Commit 6025ff1 added four drains cut 20 to 40 ns after their first beat to ``saturation_resets``
for the last survivor. The run passes and the survivor stands, for the reason above: only a
synchronizer that resolves differently from its neighbour in silicon would show the difference.

The internal checks run in no sign-off check and no make target, so only the commands above run
them. The gate-level runs were not repeated with the changed bench, whose runs of the design file
differ only in larger case memories and one more printed line in ``resets``. The releases of the
COMMIT sweep fall where the timing of the run before them puts them, so a change earlier in
``saturation_resets`` can move them.
