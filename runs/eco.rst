Post-route ECO stage
====================

Until commit df16ab0 one session routed the block, repaired it again on extracted wires, filled it
and wrote the final views. The post-route fixes now form a stage of their own, ``eco.tcl``, which
reads the routed database ``5_route`` and writes ``6_final``. It extracts ``5_route`` with the kit's
rules, buffers the SRAM clock pins that are still early against their flops, repairs hold on the
extracted wires, routes the changed nets, places the fill cells and writes its own record,
``build/flow/6_final.eco``. A later ECO starts from the same routed database.

The run below is the frozen netlist through the split flow with eight threads (``make fill`` on
commit 99bd603, the layout that run ``closure`` signed off). The whole layout, from floorplan to
``6_final``, took 60 s, and the ECO stage alone 15 s.

.. code-block:: text

   eco: before, setup worst 1.045 ns, hold worst 0.084 ns
   eco: 7 buffers ahead of SRAM clock pins
   [INFO RSZ-0032] Inserted 244 hold buffers.
   route: 0 router violations, 0 antenna violations
   eco: cells inserted 251 (251 sg13g2_buf_1)
   eco: nets rerouted 556 of 47563
   eco: setup worst before 1.045 ns, after 0.914 ns
   eco: hold worst before 0.084 ns, after 0.098 ns

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stage (``5_route``)
     - After the stage (``6_final``)
   * - Worst setup, both corners
     - +1.045 ns
     - +0.914 ns
   * - Worst hold, both corners
     - +0.084 ns
     - +0.098 ns
   * - Cells inserted
     - n/a
     - 251 ``sg13g2_buf_1``: 7 ahead of SRAM clock pins, 244 for hold
   * - Nets rerouted
     - n/a
     - 556 of 47,563
   * - Router and antenna violations
     - 0, 0
     - 0, 0

Slack here comes from the stage's own extraction, one for both corners. Seven SRAM clock pins (dwell
banks 0 to 2 and both ports of map banks 1 and 2) were still more than 0.10 ns ahead of their flops'
mean at the slow corner and got one buffer each. Later clocks at the SRAMs give their read paths
less time, which is where setup fell by 0.131 ns: the worst setup path after the stage is map bank
1's read into ``read_data_q``, whose clock now passes one of these buffers. The 244 hold buffers lift
the SRAM inputs to the 0.10 ns margin that hold repair keeps on them. A net counts as rerouted
when its wire's length or shape count changed, so the count includes neighbours that the router
moved.

The split did not change the result: the same netlist through the one-session flow of run ``full``
gave setup +0.905 ns and hold +0.099 ns on the same kind of extraction, and the two layouts differ
only in the repairs that follow each session's own reading of the routed database.
