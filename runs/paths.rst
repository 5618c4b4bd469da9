Worst paths of run ``full``
===========================

These are the worst paths of the layout that run ``full`` signed off, read from its routed netlist
and the sign-off command's own extracted parasitics. ``make worst-paths`` runs one
session of the open timer for each mode and corner, with four threads, and took 132 s for all four. Setup is read at the slow corner and hold at the fast one. Each session writes a
table and the full reports of its paths (``func_slow.txt`` and ``func_slow.rpt``, and so on).

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 8 8 7 7 8

   * - Path
     - Start
     - End
     - Slack (ns)
     - Levels (buffers)
     - Cell (ns)
     - Wire (ns)
     - Sign-off slack (ns)
   * - Setup, ``proc_clk``, functional
     - ``u_map_bank1.u_sram.u_macro/A_DOUT[3]``
     - ``u_map_bank1.read_data_q[3]/D``
     - 0.861
     - 1 (1)
     - 7.130
     - 0.005
     - 0.861
   * - Setup, ``hclk``, functional
     - ``ahb_haddr[4]``
     - ``u_regs.ahb_hreadyout/D``
     - 5.162
     - 10 (1)
     - 3.759
     - 0.049
     - 5.162
   * - Setup, ``proc_clk``, shift
     - ``lockup_3/Q``
     - ``u_cdc.copy_hold[156]/SCD``
     - 18.713
     - 0 (0)
     - 0.484
     - 0.004
     - 18.713
   * - Setup, ``hclk``, shift
     - ``lockup_2/Q``
     - ``u_cdc.u_reset_sync_proc_reset.stage1/SCD``
     - 18.609
     - 2 (0)
     - 0.488
     - 0.004
     - 18.609
   * - Hold, functional
     - ``scan_in[2]``
     - ``u_cdc.u_reset_sync_hreset.stage1/SCD``
     - 0.076
     - 1 (1)
     - 0.088
     - 0.008
     - 0.076
   * - Hold into an SRAM, functional
     - ``u_map_bank1.p3_sum[1]/Q``
     - ``u_map_bank1.u_sram.u_macro/B_DIN[1]``
     - 0.162
     - 4 (2)
     - 0.628
     - 0.021
     - 0.162
   * - Hold, shift
     - ``scan_in[4]``
     - ``u_regs.ahb_hrdata[27]/SCD``
     - 0.076
     - 1 (1)
     - 0.072
     - 0.010
     - 0.076

Register names are shortened by their ``$_DFF...`` suffix. Levels count the cells after the start,
and the cell delay includes the launching register's clock-to-output arc (the SRAM's read access on
the first row). In the functional mode the ``path delay`` group (2.97 ns) and the ``asynchronous``
group (4.66 ns) are both better than ``proc_clk`` and are not listed.

What limits each path
---------------------

The SRAM read dominates the functional ``proc_clk`` path. The access takes 6.97 ns of the 8.695 ns
period (with the 5% late derate), and only one buffer and 5 ps of wire follow it.

.. code-block:: text

                    0.0942    0.0006    1.9436 ^ u_map_bank1.u_sram.u_macro/A_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
     1    0.0194    0.0854    6.9659    8.9096 ^ u_map_bank1.u_sram.u_macro/A_DOUT[3] (RM_IHPSG13_2P_512x32_c2_bm_bist)
     1    0.0210    0.0822    0.1642    9.0758 ^ rebuffer1786/X (sg13g2_buf_2)
                    0.0824    0.0031    9.0789 ^ u_map_bank1.read_data_q[3]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)

The macro clock arrives at 1.944 ns and the capture flop's at 1.747 ns, so the clock costs another
0.20 ns, less the common path. Next we would move the ``read_data_q`` flops onto a leaf that is about
0.2 ns later. Their hold costs nothing, because the read data change only after the access.

- Setup, ``hclk``, functional: the 10 ns input budget takes half the period, and the rest is address
  decoding in ten small cells. The port buffer ``input4997`` (``sg13g2_buf_1`` into 94 fF, 0.50 ns)
  and ``_33406_`` (``sg13g2_nand3_1`` into 64 fF, 0.81 ns) take a third of it. With 5.2 ns left,
  nothing is needed, and upsizing these two would be the first step if the budget ever tightened.
- Setup, shift, both clocks: a lockup latch opens on the falling edge, so a chain that crosses
  clocks has half of the 40 ns cycle. Nothing is needed.
- Hold, functional and shift: the scan inputs have a minimum input delay of 0 ns from the reference
  register (0.756 ns). The capture flops are clocked 0.06 to 0.07 ns later, and only the port buffer
  stands against the hold time and the 0.05 ns uncertainty. If the tree moves these flops later, a
  delay cell behind the port buffer is the fix.
- Hold into an SRAM: the macro needs 0.38 ns of hold, and ``B_CLK`` is 0.09 ns later than the
  launching flop. Hold repair paid for it with a delay cell (``sg13g2_dlygate4sd3_1``, 0.24 ns) and a
  buffer, behind an inverter pair that timing repair had put in. The 0.162 ns is above the 0.10 ns
  that hold repair aims at on SRAM inputs. Any later SRAM clock pin adds delay cells here.

Match with sign-off
-------------------

Every slack in the table matches the sign-off reports to 0.1 ps. The excerpt runs on the open timer
because the place-and-route tool's timer, run on the same netlist and parasitics, read differently.
It found ``read_data_q[9]`` at 0.852 ns as the worst ``proc_clk`` path, which sign-off puts at
0.867 ns, behind ``read_data_q[3]`` at 0.861 ns. It takes the SRAM's output slew from the effective
capacitance of the whole net (0.139 ns at ``A_DOUT[9]``, against sign-off's 0.100 ns), and the
buffer behind it is then up to 15 ps slower. Over every endpoint it never read a register more than
4 ps better than sign-off:

.. list-table::
   :header-rows: 1

   * - Check, mode
     - Register endpoints
     - More than 5 ps lower
     - Largest difference
   * - Setup at slow, functional
     - 19,395
     - 16, all SRAM read data
     - -15 ps (``u_map_bank1.read_data_q[9]``)
   * - Hold at fast, functional
     - 19,366
     - 232
     - -41 ps (``u_monopulse.power[23]``, 0.286 ns in sign-off)
   * - Setup at slow, shift
     - 17,718
     - 16
     - -15 ps
   * - Hold at fast, shift
     - 17,718
     - 228
     - -33 ps

Output ports differed more, by up to 0.18 ns in setup and 0.08 ns in hold, always lower. On
``pc_ready`` (4.340 ns against sign-off's 4.482 ns) that timer takes the reference register's early
clock arrival on the capture side of the output budget, where sign-off takes the late one.

Run ``closure``
---------------

The same excerpt on the layout of run ``closure`` (the split flow with the post-route ECO stage, and
fill), with that run's own parasitics. The paths are the same kind, and the margins moved by at
most 0.18 ns.

.. list-table::
   :header-rows: 1
   :widths: 14 26 26 8 8 7 7 8

   * - Path
     - Start
     - End
     - Slack (ns)
     - Levels (buffers)
     - Cell (ns)
     - Wire (ns)
     - ``full`` (ns)
   * - Setup, ``proc_clk``, functional
     - ``u_map_bank1.u_sram.u_macro/A_DOUT[3]``
     - ``u_map_bank1.read_data_q[3]/D``
     - 0.870
     - 1 (1)
     - 7.113
     - 0.007
     - 0.861
   * - Setup, ``hclk``, functional
     - ``ahb_haddr[4]``
     - ``u_regs.ahb_hrdata[18]/D``
     - 5.338
     - 9 (3)
     - 3.583
     - 0.043
     - 5.162
   * - Setup, ``proc_clk``, shift
     - ``lockup_3/Q``
     - ``u_cdc.copy_hold[156]/SCD``
     - 18.680
     - 0 (0)
     - 0.510
     - 0.005
     - 18.713
   * - Setup, ``hclk``, shift
     - ``lockup_2/Q``
     - ``u_cdc.u_reset_sync_proc_reset.stage1/SCD``
     - 18.610
     - 2 (0)
     - 0.490
     - 0.004
     - 18.609
   * - Hold, functional and shift
     - ``scan_in[2]``
     - ``u_cdc.u_reset_sync_hreset.stage1/SCD``
     - 0.074
     - 1 (1)
     - 0.087
     - 0.007
     - 0.076
   * - Hold into an SRAM, functional
     - ``u_map_bank1.p3_sum[1]/Q``
     - ``u_map_bank1.u_sram.u_macro/B_DIN[1]``
     - 0.154
     - 5 (3)
     - 0.633
     - 0.014
     - 0.162

What limits each path is as for ``full``. The SRAM read still takes most of the period, the
``hclk`` path is address decoding behind the 10 ns input budget, and the hold paths are the scan
inputs behind their port buffers and the SRAM data inputs behind their hold buffers. In shift mode
the worst hold path is now the same ``scan_in[2]`` path as in the functional mode.

Not covered
-----------

Setup at the fast corner, hold at the slow one and the typical corner were not excerpted. The
comparison over all endpoints was made once, by a session outside the make target, and is not
repeated by it.
