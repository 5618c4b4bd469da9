130 MHz grade: release 1.3's layout at 7.692 ns
===============================================

The 130 MHz grade runs proc_clk at 7.692 ns instead of 8.695 ns. Before anything is laid out for
it, we timed release 1.3's routed layout as it stands against the grade's constraints, with the
parasitics that sign-off extracted, and sorted every endpoint into a path class. The result says
which classes fail, by how much, and what limits each of them, and it sizes the SRAM read skew
that the grade's clock plan relies on. Every figure below comes from run ``paths130`` unless
another run is named.

How the run was made
--------------------

``scripts/path_classes.tcl`` reads one layout into the open timer, times it at one corner and
writes a table of path classes. It reads sign-off's database of release 1.3
(``build/signoff/eco13/layout/final.odb``), sign-off's SPEF of the corner, and the Liberty files
that sign-off used there: the kit's standard cells, sign-off's copy of the 1P macro's Liberty and
the kit's 2P Liberty, at ``slow_1p08V_125C`` for setup and at ``fast_1p32V_m40C`` (macros at
``fast_1p32V_m55C``) for hold. Like sign-off, it reads the SPEF again after the SDC, times on-chip
variation with the SDC's 5% derates, and checks recovery, removal and clock gating. The two runs
at 115 MHz match sign-off's own result for release 1.3 (+0.868 ns setup, +0.071 ns hold).

.. code-block:: sh

   so=build/signoff/eco13
   lib=/opt/orfs/flow/platforms/ihp-sg13g2/lib
   sram=/opt/pdk/ihp-sg13g2/libs.ref/sg13g2_sram/lib
   CLASSES_DB=$so/layout/final.odb \
   CLASSES_SPEF=$so/parasitics/slow_1p08V_125C.spef \
   CLASSES_LIBS="$lib/sg13g2_stdcell_slow_1p08V_125C.lib \
       $so/liberty$lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
       $sram/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib" \
   CLASSES_SDC=constraints/seaboard_gmp_130.sdc CLASSES_ROLE=slow \
   CLASSES_OUT=/var/cache/seaboard/work/paths130/setup_130.txt \
   openroad -no_init -threads 4 -exit scripts/path_classes.tcl

The four sessions were setup at the slow corner and hold at the fast corner, each with
``constraints/seaboard_gmp_130.sdc`` and with ``constraints/seaboard_gmp.sdc``. They took about one
minute each and left ``setup_130``, ``hold_130``, ``setup_115`` and ``hold_115`` in
``/var/cache/seaboard/work/paths130/``: the table (``.txt``), the full report of the worst path of
every class and of every SRAM bank (``.rpt``) and one line for each endpoint (``.endpoints``).

A class is chosen for each endpoint by the worst path into it. The asynchronous group gives the
resets, a ``set_max_delay`` bound the crossings and bounds, a port at the start or end the port
classes, and an SRAM's read data at the start or its capture register at the end the SRAM read
classes. The clock gates in front of the capture registers and the gates of the SRAM clocks are
classes of their own, as are the SRAM's input pins by port. Every other endpoint goes by its
register's unit, which is the first level of its name in the netlist (``u_fft_sigma``,
``u_scatter``, ``u_map_bank2`` and so on). In the scatter unit, stages 8 to 10 (``s8_*``, ``s9_*``,
``upd_*``), where the products are swizzled to the banks and copied beside them, are the swizzle,
and stages 1 to 7 the coordinates. Levels count the cells of the worst path after its start,
logic and buffers apart (delay cells count as buffers, inverters as logic).

Each run checks that every loaded net has parasitics, that the SDC defines both clocks, and that
the report of each chosen path gives the slack that the search gave. It was seen to exit with
status 1 on three bad inputs:

.. code-block:: text

   Error: path_classes.tcl, 25 cannot read .../parasitics/no_such.spef
   Error: path_classes.tcl, 64 1 loaded nets have no parasitics in .../bad/slow_missing_net.spef,
          such as {u_dwell_buffer.u_dwell_bank1.u_macro/A_DOUT[28]}
   Error: path_classes.tcl, 80 .../bad/one_clock.sdc defines no clock hclk

The second SPEF is sign-off's slow SPEF less the ``*D_NET`` section of that one net, and the SDC
creates proc_clk alone.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check, corner
     - proc_clk period
     - Endpoints
     - Failing
     - WNS (ns)
     - TNS (ns)
   * - Setup, slow
     - 7.692 ns
     - 19,606
     - 16
     - -0.135
     - -1.076
   * - Setup, slow
     - 8.695 ns
     - 19,606
     - 0
     - +0.868
     - 0
   * - Hold, fast
     - either
     - 19,576
     - 0
     - +0.071
     - 0

Hold does not depend on the period, and the two hold runs give the same table. Every proc_clk
class loses exactly the 1.003 ns by which the period shrinks, and so do the crossings and the
reset bound, whose ``set_max_delay`` values are one proc_clk period.

.. list-table:: Path classes, setup at the slow corner
   :header-rows: 1
   :widths: 16 7 6 7 7 7 8 7 35

   * - Class
     - Endpoints
     - Failing at 130
     - Worst at 130 (ns)
     - TNS at 130 (ns)
     - Worst at 115 (ns)
     - Levels (logic + buffers)
     - Worst hold (ns)
     - Worst path at 130
   * - map SRAM read
     - 255
     - 10
     - -0.135
     - -0.842
     - 0.868
     - 0 + 1
     - 0.114
     - ``u_map_bank1`` ``A_DOUT[3]`` to ``read_data_q[3]``
   * - dwell SRAM read
     - 384
     - 1
     - -0.019
     - -0.019
     - 0.984
     - 0 + 1
     - 0.134
     - ``u_dwell_bank2`` ``A_DOUT[1]`` to ``g_bank[2].capture_data[1]``
   * - read capture clock gates
     - 40
     - 0
     - 4.378
     - 0
     - 5.381
     - 0 + 1
     - 0.318
     - ``g_bank[1].read_return`` to ``clockgate$_416/GATE``
   * - SRAM clock gates
     - 12
     - 0
     - 2.216
     - 0
     - 3.219
     - 3 + 6
     - 0.191
     - ``u_tile_drain.drain_read`` to ``u_map_bank0`` read gate
   * - map RMW registers
     - 1,668
     - 5
     - -0.078
     - -0.215
     - 0.925
     - 37 + 1
     - 0.112
     - ``u_map_bank3.p2_from_p3`` to ``p3_sum[27]``
   * - map SRAM read port
     - 40
     - 0
     - 2.083
     - 0
     - 3.086
     - 5 + 4
     - 0.177
     - ``u_tile_drain.drain_read`` to ``u_map_bank3`` ``A_ADDR[4]``
   * - map SRAM write port
     - 168
     - 0
     - 5.248
     - 0
     - 6.251
     - 0 + 2
     - 0.154
     - ``u_map_bank0.p3_write`` to ``B_MEN``
   * - dwell SRAM ports
     - 240
     - 0
     - 4.845
     - 0
     - 5.848
     - 2 + 0
     - 0.186
     - ``g_bank[0].bank_enable`` to ``u_dwell_bank0`` ``A_MEN``
   * - FFT
     - 1,336
     - 0
     - 0.100
     - 0
     - 1.103
     - 31 + 0
     - 0.093
     - ``u_fft_delta.stage[0].eighth.result_i[0]`` to ``twiddle_q[8]``
   * - divider
     - 1,741
     - 0
     - 0.409
     - 0
     - 1.412
     - 32 + 0
     - 0.114
     - ``u_monopulse.div_power[13]`` to ``u_divider.top_remainder[24]``
   * - angle
     - 189
     - 0
     - 0.206
     - 0
     - 1.209
     - 33 + 0
     - 0.114
     - ``u_angle.cell_tag[0]`` to ``an_angle[11]``
   * - scatter swizzle
     - 814
     - 0
     - 0.169
     - 0
     - 1.172
     - 37 + 0
     - 0.106
     - ``u_scatter.s7_frac_y[2]`` to ``s8_product[3][31]``
   * - scatter coordinates
     - 1,216
     - 0
     - 0.099
     - 0
     - 1.102
     - 34 + 0
     - 0.109
     - ``u_scatter.s6_frac_x[2]`` to ``s7_near_x[27]``
   * - derotation
     - 489
     - 0
     - 0.086
     - 0
     - 1.089
     - 29 + 4
     - 0.113
     - ``u_nco.nco_sine[2]`` to ``u_derotate.sigma_q_sine[22]``
   * - monopulse
     - 529
     - 0
     - 0.287
     - 0
     - 1.290
     - 33 + 0
     - 0.110
     - ``u_fft_sigma.out_i[2]`` to ``u_monopulse.cross_i[22]``
   * - clutter lock
     - 811
     - 0
     - 0.063
     - 0
     - 1.066
     - 37 + 1
     - 0.126
     - ``u_clutter_lock.product[9]`` to ``nco_word[17]``
   * - dwell buffer logic
     - 2,478
     - 0
     - 0.955
     - 0
     - 1.958
     - 9 + 8
     - 0.102
     - ``u_dwell_buffer.fe_stall`` to ``g_bank[0].bank_data[17]``
   * - tile drain
     - 1,064
     - 0
     - 1.551
     - 0
     - 2.554
     - 9 + 2
     - 0.097
     - ``u_tile_drain.slot_valid[0]`` to ``read_next[1]``
   * - ports in
     - 554
     - 0
     - 0.309
     - 0
     - 1.312
     - 7 + 6
     - 0.071
     - ``md_ready`` to ``u_tile_drain.md_data[2]``
   * - ports out
     - 174
     - 0
     - 2.002
     - 0
     - 3.005
     - 0 + 1
     - 0.162
     - ``u_map_bank3.clipped`` to ``scan_out[0]``
   * - crossings and bounds
     - 227
     - 0
     - 1.730
     - 0
     - 2.733
     - 0 + 1
     - none
     - ``scan_in[3]`` to ``u_regs.ahb_hrdata[14]/SCD``
   * - resets
     - 1,677
     - 0
     - 3.581
     - 0
     - 4.584
     - 1 + 13
     - 0.153
     - ``u_proc_reset_sync.stage2`` to ``u_map_bank3.p4_write/RESET_B``
   * - other
     - 3,697
     - 0
     - 0.568
     - 0
     - 1.571
     - 43 + 0
     - 0.103
     - ``u_nco.word[0]`` to ``sine_index[5]``

Register names are shortened by their ``$_DFF...`` suffix and, where the row makes it clear, by
their unit. The hold column is the worst hold slack of the class at the fast corner, where the
class can hold different endpoints, because the worst hold path into a register often comes from
another start than its worst setup path (its scan neighbour, for instance). The class ``other``
holds ``u_nco`` (0.568 ns), the flops and gates named at the top level (1.288 ns), ``u_cdc``
(3.512 ns), ``u_intake`` (4.871 ns), ``u_config_sets`` (6.219 ns), ``u_proc_reset_sync``
(6.675 ns), ``u_regs`` on hclk (14.692 ns) and the spare flops (4.082 ns), all at 130 MHz, so
none of them needs a class of its own. Sixteen endpoints fail: 7 ``read_data_q`` bits of map
bank 1, 3 of map bank 2, one ``capture_data`` bit of dwell bank 2 and 5 ``p3_sum`` bits of map
bank 3.

What limits each class
----------------------

The SRAM read decides the grade. The worst path is a read of map bank 1:

.. code-block:: text

                    0.0893    0.0006    1.9335 ^ u_map_bank1.u_sram.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
     1    0.0046    0.0672    6.9263    8.8597 ^ u_map_bank1.u_sram.u_macro/A_DOUT[3] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     1    0.0342    0.1225    0.1870    9.0467 ^ rebuffer1786/X (sg13g2_buf_2)
                    0.1230    0.0066    9.0533 ^ u_map_bank1.read_data_q[3]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
   ...
                    0.0446    0.0056    9.4345 ^ u_map_bank1.read_data_q[3]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
                             -0.2500    9.1845   clock uncertainty
                              0.0826    9.2670   clock reconvergence pessimism
                             -0.3487    8.9183   library setup time
                                       -0.1351   slack (VIOLATED)

The access takes 6.93 ns with the 5% derate, and the macro is clocked 0.19 ns after its capture
flop (1.933 ns against 1.742 ns). The macro clock pin sits behind its own gate
(``u_map_bank1.u_sram.u_read_gate``) and a buffer, and the flop behind the bank's unit gate and
the gate of its enable (``clockgate$_571``). Only one buffer and 7 ps of wire follow the access. The
dwell read (bank 2) is the same with the 1P macro's 6.78 ns access and its clock 0.14 ns after the
capture.

- map RMW registers: the sum of the read-modify-write. From ``p2_from_p3`` come the forwarding
  select, the 32-bit carry chain, the saturation select on an ``sg13g2_nand2_1`` driving 67 fF
  (0.55 ns, 0.63 ns slew) and the synchronous clear, 37 logic cells and 6.65 ns in all, most of
  them the carry chain. The path from ``read_data_q`` to ``p3_sum`` has 0.016 ns in bank 3 and
  0.072 ns in bank 1.
- FFT: the complex twiddle multiply of stage 0 (two 12-bit products and their sum), its rounding
  and saturation, 31 cells, one of them an ``o21ai_1`` of 0.54 ns driving eight loads.
- scatter coordinates and swizzle: the bilinear weights. The power times the 4-bit x fraction and
  its complement takes 34 cells into ``s7_near_x``, and the y weighting of both, its subtraction
  and the parity select 37 cells into ``s8_product``.
- derotation: the NCO's sine register feeds all four sine products, so 0.97 ns of the path is four
  buffers of its fanout before a 12 x 12 multiply (29 logic cells).
- angle: the dwell tag selects the configuration set (a NAND2 into 65 fF and an inverter into
  eight loads), then slope times ratio plus boresight, 33 cells.
- monopulse: the Re(ΔΣ*) product, 33 cells.
- clutter lock: the imbalance compare against the 43-bit ``product`` register, the step select
  and the 24-bit NCO word add, 37 cells and a buffer.
- divider: the first subtraction from ``u_monopulse.div_power`` into ``top_remainder``, 32 cells,
  with 0.41 ns to spare.
- ports in: the 3.3 ns budget of ``md_ready``, then the select of the ``md_data`` register
  (FIFO head or direct) fanned out to 128 bits through five buffers and two inverters, and a final
  ``nand2_1`` driving 77 fF of wire (0.72 ns) into a flop whose setup grows to 0.54 ns with that
  slew.
- The SRAM port classes, the clock gates, the dwell buffer logic, the tile drain, the output ports,
  the crossings and the resets keep between 0.95 and 5.25 ns and need nothing.

SRAM clock and port pins
------------------------

The Liberty marks four clock pins on ``RM_IHPSG13_2P_512x32_c2_bm_bist`` (``A_CLK``, ``B_CLK``,
``A_BIST_CLK``, ``B_BIST_CLK``) and two on ``RM_IHPSG13_1P_512x64_c2_bm_bist`` (``A_CLK``,
``A_BIST_CLK``). The BIST clocks launch nothing and are tied to 0 in the netlist, so ``A_CLK`` and
``B_CLK`` are the clocks that count. In each map bank, port A is the read port: its ``A_WEN`` is
tied to 0 and all 32 ``A_DOUT`` bits drive ``read_data_q``. Port B is the write port: ``B_WEN`` is
tied to 1 and ``B_DOUT`` has no load. ``A_CLK`` comes from the bank's ``u_sram.u_read_gate`` and
``B_CLK`` from ``u_sram.u_write_gate``, each through one buffer (two in bank 3). Each dwell bank has
the single port A, whose write enable is driven by logic, clocked from its ``u_clock_gate`` through
one or two buffers. The Liberty has no check between ``A_CLK`` and ``B_CLK``, so the skew between
the two clocks of a map bank is not timed.

Sizing the read skew
--------------------

For the worst read (map bank 1) the required time is the period, 7.692 ns, plus the capture clock
of 1.742 ns, less 0.250 ns of uncertainty, plus 0.083 ns of reconvergence credit, less the setup of
0.349 ns, which is 8.918 ns. The data arrive at 1.933 ns of macro clock, plus 6.926 ns of access,
plus 0.194 ns of buffer and wire, which is 9.053 ns. The read therefore needs the capture clocked
0.135 ns later against the macro clock for zero slack, and 0.235 ns for a 0.1 ns margin, so that
the capture comes 0.044 ns after the macro clock instead of 0.191 ns before it. Once the macro's
branch leaves the tree higher up, the credit can fall to the 0.040 ns of the other banks, which
adds 0.043 ns. We plan 0.30 ns for every bank.

.. list-table:: SRAM reads by bank at 130 MHz, slow corner (ns)
   :header-rows: 1

   * - Bank
     - Read slack
     - Macro clock
     - Capture clock
     - Access
     - Setup
     - CRPR
     - Gate to pin
     - Shift for +0.1
     - From captures
     - Into read inputs
     - Into write inputs
   * - map 0
     - 0.099
     - 1.893
     - 1.745
     - 6.952
     - 0.324
     - 0.083
     - 0.114
     - 0.001
     - 0.337
     - 2.118
     - 5.248
   * - map 1
     - -0.135
     - 1.933
     - 1.742
     - 6.926
     - 0.349
     - 0.083
     - 0.136
     - 0.235
     - 0.072
     - 2.855
     - 5.571
   * - map 2
     - -0.017
     - 1.897
     - 1.686
     - 6.963
     - 0.323
     - 0.040
     - 0.145
     - 0.117
     - 0.521
     - 2.990
     - 5.368
   * - map 3
     - 0.106
     - 1.870
     - 1.726
     - 6.955
     - 0.323
     - 0.089
     - 0.208
     - 0
     - 0.016
     - 2.083
     - 5.469
   * - dwell 0
     - 0.079
     - 2.010
     - 1.811
     - 6.777
     - 0.316
     - 0.040
     - 0.229
     - 0.021
     - 2.897
     - 4.845
     - same port
   * - dwell 1
     - 0.098
     - 1.962
     - 1.786
     - 6.774
     - 0.318
     - 0.040
     - 0.227
     - 0.002
     - 3.212
     - 5.426
     - same port
   * - dwell 2
     - -0.019
     - 1.858
     - 1.718
     - 6.778
     - 0.364
     - 0.040
     - 0.133
     - 0.119
     - 6.216
     - 5.384
     - same port
   * - dwell 3
     - 0.028
     - 1.877
     - 1.780
     - 6.769
     - 0.368
     - 0.040
     - 0.208
     - 0.072
     - 5.240
     - 4.942
     - same port

Clock times are arrivals less the edge, the macro's late and the capture's early, with the
derates. The uncertainty is 0.250 ns in every row. "Gate to pin" is the delay of the buffers
between the SRAM clock gate's output and the macro clock pin, read from the reports. "From
captures" is the worst setup slack of any path that starts at the bank's capture flops, and the
last two columns are the worst setup slack into the macro's read-port and write-port inputs (both
port A on a dwell bank), all at 130 MHz. A later capture costs the first of these, and an earlier
macro clock the second and third.

The map banks' captures cannot move later on their own, because ``read_data_q`` feeds the sum,
which has 0.016 ns in bank 3 and 0.072 ns in bank 1. The read inputs (``A_ADDR``, ``A_MEN``, from
the scatter's ``upd_*`` copy and the drain's address) have over 2 ns, and the read gate's enable
2.2 ns. The map banks therefore take the whole 0.30 ns on ``A_CLK``: the buffers behind the read
gate go (0.11 to 0.21 ns) and the read gate is clocked one or two tree levels above the leaf that
clocks it now, where each level is 0.16 to 0.19 ns. ``read_data_q``, the ``p2`` to ``p5``
registers and ``B_CLK`` stay where they are, so the loop from ``read_data_q`` through the sum and
``p3_sum`` to ``B_DIN`` keeps its timing exactly. Should the captures be clocked later after all,
``p3_*``, ``p4_*`` and ``p5_sum`` move with them and ``B_CLK`` stays. That costs the write port
setup (5.2 ns), the forwarding compares from ``p3_addr`` into ``p2`` (5.0 ns) and the collision
test into the read gate (over 2 ns), and gains the write port's hold. ``B_CLK`` must never follow
the captures late. The dwell banks have one clock for reads and writes and over 4.8 ns on every
input and on the gate's enable, so they also take the skew on ``A_CLK``. Their captures can take
what the clock cannot, since the paths from them keep 2.9 ns.

The skew costs hold in these checks, at the fast corner (the same at both periods):

.. list-table::
   :header-rows: 1

   * - Check
     - Hold slack now (ns)
     - Under the plan
   * - SRAM read data into the capture D pins (``A_DOUT`` to ``read_data_q``, ``capture_data``)
     - 2.229 map, 2.188 dwell
     - loses the whole skew, ample
   * - Scan input of the capture flops (``SCD`` from the chain neighbour)
     - 0.114 map, 0.134 dwell
     - loses what the captures move later, repaired on the scan path
   * - Enable of the capture clock gates (``p1_read``, ``read_return`` into ``clockgate$_*/GATE``)
     - 0.354 map, 0.318 dwell
     - loses what the captures move later, if the delay is put ahead of the gate
   * - SRAM inputs, map read port (``A_ADDR``, ``A_MEN``)
     - 0.177
     - gains what ``A_CLK`` moves earlier
   * - SRAM inputs, map write port (``B_DIN``, ``B_ADDR``, ``B_MEN``)
     - 0.154
     - unchanged while ``B_CLK`` stays, lost one for one if it were clocked later
   * - SRAM inputs, dwell ports
     - 0.186
     - gains what ``A_CLK`` moves earlier
   * - Enable of the SRAM clock gates
     - 0.191
     - gains when the gate is clocked earlier

The macro's own hold at the fast corner is 0.33 ns on ``A_ADDR`` and 0.38 ns on ``B_DIN``, so a
write clock made late would need more hold buffers on the 42 write inputs of each bank. Putting
the skew on the macro clocks costs no hold check that is short today, and only a capture delay
reaches the scan inputs at 0.114 ns.

Plan by class
-------------

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Class
     - At 130 (ns)
     - Planned fix
   * - map SRAM read
     - -0.135
     - Useful skew of 0.30 ns on every map bank's ``A_CLK``, as sized above. ``B_CLK`` and the
       captures stay.
   * - dwell SRAM read
     - -0.019
     - The same on the dwell banks' ``A_CLK``, and a later capture for any remainder.
   * - map RMW registers
     - -0.078
     - Size the saturation select (the ``nand2_1`` into 67 fF takes 0.55 ns, and a stronger cell
       should save about 0.3 ns, an estimate), then resynthesis at 7.692 ns for a faster 32-bit
       adder and forwarding select. It cannot be
       pipelined, because each bank takes one update a cycle with same-cell forwarding.
   * - clutter lock
     - 0.063
     - Resynthesis at 7.692 ns. The lock is off the stream, but its step is fixed to take effect at
       dwell d+3, so no stage is added.
   * - derotation
     - 0.086
     - Resynthesis, and sizing or duplicating the sine register's fanout (0.97 ns of buffers), with
       the NCO placed beside the derotator.
   * - scatter coordinates
     - 0.099
     - Resynthesis at 7.692 ns (weight multiplies).
   * - FFT
     - 0.100
     - Resynthesis (twiddle multiply and rounding), and sizing of the 0.54 ns ``o21ai_1``.
   * - scatter swizzle
     - 0.169
     - Resynthesis (products, subtraction and parity select).
   * - angle
     - 0.206
     - Resynthesis, with the set select sized for its fanout.
   * - monopulse
     - 0.287
     - Resynthesis (Re(ΔΣ*) product).
   * - ports in
     - 0.309
     - Just above the 0.3 ns mark. Sizing and placement of the select's last ``nand2_1`` and the
       ``md_data`` flops it drives.

Every logic-depth class was synthesized for 8.695 ns and keeps 1.07 to 1.29 ns at 115 MHz.
Resynthesis at the grade's period, with timing repair and placement on the new netlist, is the
first step for all of them. A pipeline stage in the FFT, monopulse, divider, angle or scatter adds
a cycle to the path from the dwell buffer's read to the first drain beat, which has 48 cycles of
margin (2,102 of 2,150 in release 1.3), so it stays the last resort and would be counted against
that margin.

Not covered
-----------

The figures are release 1.3's netlist and placement, which was synthesized and repaired for
8.695 ns. The grade's own synthesis and layout will move every class, so the plan is checked
again on its first routed layout. The shift mode (40 ns, unchanged by the grade), the typical
corner, setup at the fast corner and hold at the slow corner were not run. The gate-to-pin delays
are read from the reports, and the gain from clocking the gates higher in the tree is estimated
from the present tree's stage delays, not timed. The spread of the capture clocks within a bank
(up to 32 or 48 flops behind several gates) is not in the table. Only the worst path of each bank
and class was read in full.

Outcome
-------

The grade's own layout (``grade_130.rst``) took the skew on the other side. A read clock pin stays
on its own gate, where it already arrives early, and the captures are clocked 0.30 ns or more after
it. Moving ``A_CLK`` itself earlier would have meant tapping the macros higher in the tree. The
grade's synthesis at 7.692 ns gave the path from ``read_data_q`` to ``p3_sum`` 0.77 ns, against
0.016 ns here, and the flops that launch into each map bank's write port move with the captures, so
the loop from ``read_data_q`` to port B keeps its whole cycle. Every class had at least +0.367 ns on
the grade's third layout.
