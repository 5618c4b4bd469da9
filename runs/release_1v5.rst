Release 1.5: intake and reset repairs
=====================================

Release 1.5 repairs four defects of the RTL that every release from 1.0 to 1.4 and release 2.0
carry (design review, "Release 1.5 repairs", F1 to F4), and is laid out again from synthesis with
release 1.4's settings in the same outline and pins. The RTL and bench changes are the patches in
``eco/intake_resets/``, applied after release 1.3's.

The repairs
-----------

F1 and F2, the intake. A dwell marker that cuts the running dwell short is still taken at once and
held while the old dwell is filled with zeros, but the intake now raises ``begin_held`` in the cycle
after the edge that takes it. The configuration sets keep a copy of the pending set for that dwell,
the tile control marks DRAIN_BUSY if the dwell closes its tile, the clutter lock works out the
dwell's NCO word for NCO_CURRENT, and the crossing holds any FLUSH back until the dwell's own
``dwell_begin``. Closing the port inside a dwell while three tiles wait, as the documents then read,
was tried first: release 1.0's ``drain`` run raises ``md_ready`` only after 2,048 samples of the
dwell that closed the third tile, so the bench stopped on its watchdog
(``16386 of 26624 samples taken, tile 9 beat 0``). The port stays open, and the one marker taken
then takes the fourth place from its edge, as the interface now says.

F3 and F4, the crossings. Each side's handshake flops are cleared asynchronously by their own
domain's reset alone, and synchronously by the other reset once it has passed its synchronizer and
two more flops (``hreset_clear``, ``proc_down``). A first try gave the event toggles a third hclk
stage and masked them at a processing reset. That cost one hclk cycle of event latency, and
``saturation_resets`` failed (``TILE_DONE of tile 1 missing before hresetn, its last beat 68.5 ns
before the fall``), so the event toggles are now cleared by ``hresetn`` alone on both sides, and the
NCO toggle alone keeps the extra stage and the mask. A short reset can end before the other side has
seen it, so the processing side takes no request for 15 cycles after its release and hclk ignores
acknowledges for two cycles after ``hresetn``.

Release 1.3's ``drain_busy_resets`` put ``hresetn`` 1.5 ``proc_clk`` periods after a FLUSH and
expected the FLUSH to be dropped, which the asynchronous clear made certain. The repaired block
clears the processing side two to three cycles after ``hresetn`` falls and takes that FLUSH whole,
as the interface allows for a FLUSH less than 40 ns before ``hresetn``. The run's case lists no
tile for it, so the patched bench puts ``hresetn`` 1 ns after the FLUSH, where it is dropped.

New runs
--------

Each new run fails on the RTL of releases 1.3 and 1.4 and passes on release 1.5's, in the
simulator's four-state runs and in Verilator:

.. code-block:: text

   short_dwell_order   BENCH FAIL ... NCO word of the newest dwell: register 034 reads 00002222,
                       expected 00001111
   short_dwell_status  BENCH FAIL ... dwell 2, reads after its first sample, DRAIN_BUSY 0 in a read
                       168.0 ns after it, where it closes its tile, NCO_CURRENT 012345 in a read
                       188.0 ns after it, expected 0abcde from 160 ns (012345 ahead of it)
   queue_full_intake   BENCH FAIL ... dwell 2, reads after its first sample, NCO_CURRENT 021357 in a
                       read 186.4 ns after it, expected 041357 from 160 ns (021357 ahead of it)

On release 1.5 the same reads gave:

.. code-block:: text

   FIRST dwell 2: NCO_CURRENT 0abcde from 148.0 ns after its first sample (012345 ahead of it), DRAIN_BUSY 1 from 88.0 ns
   FIRST dwell 6: NCO_CURRENT 456789 from 374.7 ns after its first sample (3456ab ahead of it), DRAIN_BUSY 1 from 114.7 ns
   QUEUE dwell 1: 600 samples taken with three closed tiles waiting, the next marker took the fourth place, pc_ready low for 1999 cycles after it

Dwell 6 is a marker that cuts short a dwell of one sample, whose word waits for the lock decision
of the dwell three back.

Reset reach
-----------

``scripts/reset_reach.py`` elaborates the RTL with Yosys and follows, for each reset, every flop
that it clears asynchronously, directly or through a reset synchronizer, through logic to the flops
that it reaches. A reach is a cross reach when the load belongs to the other clock or is cleared by
the other reset alone. Reaches into a synchronizer's first stage, into a toggle flop whose only other
loads are first stages, and into the capture that sign-off's crossing table qualifies are counted
apart, and so are loads in the same domain without a reset (datapath registers, which are written
before they are read). The check fails on any cross reach.

Release 1.3's RTL, which release 1.4 carries (``make r15-reset-reach-bad``):

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Reset
     - Cleared flop
     - Loads that the reset does not clear
   * - ``proc_rst_n``
     - ``u_cdc.commit_request``, ``u_cdc.flush_request``, ``u_cdc.u_sync_commit_ack.stage2``,
       ``u_cdc.u_sync_flush_ack.stage2``, ``u_cdc.u_sync_set_wanted.stage2``
     - ``u_regs.ahb_hreadyout``, ``u_regs.ahb_hrdata``
   * - ``proc_rst_n``
     - ``u_cdc.event_seen``, ``u_cdc.u_sync_events.stage2``
     - ``u_regs.events``, ``u_regs.dwell_count``, ``u_regs.tile_count``, ``u_regs.dwell_irq``,
       ``u_regs.ahb_hrdata``
   * - ``proc_rst_n``
     - ``u_cdc.nco_seen``, ``u_cdc.u_sync_nco_toggle.stage2``
     - ``u_cdc.nco_current``
   * - ``hresetn``
     - ``u_cdc.flush_req``
     - ``u_tile_drain.tile_count``, ``hold_armed``, ``slot_valid[3:0]``, ``slot_ready[3:0]``,
       ``slot_tag[7:0]``, ``slot_successor[3:0]``
   * - ``hresetn``
     - ``u_cdc.commit_ack``, ``u_cdc.u_sync_commit_request.stage2``
     - ``u_cdc.copy_stage``

That is 42 cross reaches, 22 under ``proc_rst_n`` and 20 under ``hresetn``. Release 1.5's RTL
(``make r15-reset-reach``) has none:

.. code-block:: text

   proc_rst_n: cross 0; into a synchronizer 6; into a toggle source of a synchronizer 6
               (the intake's four error pulses, the map bank's dwell end and the tile-done
               pulse into u_cdc.event_toggle); same domain, no reset 777 pairs
   hresetn:    cross 0; into a synchronizer 4; qualified crossing 1
               (u_regs.committed_set into u_cdc.copy_hold)
   reset-reach: 0 cross

The toggle flop ``u_cdc.event_toggle`` is cleared by ``hresetn`` alone, and a processing reset near
a clock edge can only make it take or drop one event. The copy of the committed set reaches the
pending set only after three cycles with ``hresetn`` seen high, as before.

Layouts
-------

Each row is one layout of ``make r15-fill``, with the fixes of the rows above. Timing is the flow's
own after the post-route stage.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Layout
     - What it showed, and the fix that followed
   * - First repaired RTL
     - Routed with setup +1.433 ns and hold +0.081 ns, but the floorplan check failed sync-stages:
       synthesis now gated the clock of ``u_cdc.copy_hold``, whose D then came straight from the
       hclk flops of the committed set, so it read as 162 synchronizer first stages. Synthesis
       keeps that register's enable multiplexer, as it did when an untimed clear reached the
       enable.
   * - The same
     - hclk's settle register, a shift register tied to 1, read as a reset synchronizer whose first
       stage drove a lockup latch. It is a counter now.
   * - Counter
     - The clock stage stopped: map bank 1's tap came out 1.404 ns ahead of its launches, against
       1.0 ns within 0.4 ns, and a later try put map bank 2 at 2.016 ns. The levels between some
       gates and the root are full, so the nearest free net lay over 1 ns past the target. Moves
       past the early tolerance are left out since.
   * - No overshoot
     - Map bank 2 stopped 0.527 ns ahead, short of the band: the moves of later gates had loaded
       the nets that earlier ones took. A second sweep takes the gates again.
   * - Two sweeps, 0.6 ns
     - The clock stage passed with taps from 0.48 to 1.51 ns ahead. The first sign-off run failed
       hold in scan shift on three crossings (``u_cdc.flush_request`` to its synchronizer,
       -0.032 ns at the fast corner), which the functional constraints cut. The post-route stage
       now repairs hold on the crossings with the cut lifted.
   * - Crossing hold
     - The floorplan check failed bank-logic: map bank 0's logic was centred at x 711 um, past its
       macro's end at 701 um, pulled east toward the scatter. Each bank's logic is held in a strip
       beside its macro during global placement since.
   * - Strips 120 um deep
     - Sign-off failed port skew: the intake's port registers were clocked 0.607 ns after the mean
       (limit 0.5 ns). A tap had moved a gate's long wire onto a tree net that then drove 0.53 pF
       through a buf_4 with 0.84 ns of delay. A buffer at each tap now drives that wire alone.
   * - Tap buffers
     - Taps 0.59 to 0.87 ns ahead and port skew within its limit, but the spare check failed: the
       placer closes a strip to every other cell, so the strips, which were still in the database,
       kept the spares out (one flop moved 188 um), and the bank logic spread over the strips'
       depth, 90 um from the pin edge against about 40. The strips now go once placement is legal,
       and are 60 um deep. A try with strips that reached the middle of the band left the other
       logic no room at all (125% utilization outside them).
   * - Strips 60 um deep
     - Bank logic 45 to 50 um from the pin edge. Release 1.4's spare plan, 170 um on 5 um bins,
       took 82 clusters, 3.09% of the logic area, over the 3% limit, so the plan also drops the
       clusters that the others cover: 77 clusters, 2.90%, worst reach 194.5 um. Release 1.5: setup +1.145 ns and hold +0.072 ns in the flow's own timing, and SIGNOFF PASS in run ``r15_record``.

Sign-off
--------

The whole run ``r15_record`` judged that layout (commit da99d07, whose layout files 1b83bed keeps)
with ``--record`` and the kit's extra DRC rules, and gave SIGNOFF PASS in 3,268 s, 51 minutes of
them in the extra rules. In part:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 206 s
   PASS  slack        36 of 36 items passed, 291 s
   PASS  clocks       16 of 16 items passed, 432 s
   PASS  coverage     3 of 3 items passed, 472 s
   PASS  lvs          11 of 11 items passed, 793 s
   PASS  ir           2 of 2 items passed, 810 s
   PASS  mutants      2 of 2 items passed, 1046 s
   PASS  drc          3 of 3 items passed, 3072 s
   figures: ... power_mw=66.617 period_ns=8.695 setup_slack_ns=1.12 hold_slack_ns=0.069587 ...
   SIGNOFF PASS seaboard_gmp_1v5: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.5 (``r15_record``)
     - Release 1.4 (``lp1``)
   * - Setup, hold
     - +1.120 ns, +0.070 ns
     - +1.499 ns, +0.063 ns
   * - ``power_mw``, typical corner (goal at most 68.1 mW)
     - 66.62 mW
     - 66.71 mW
   * - Cells, slow corner, full load; idle and partial against it
     - 35.09 mW; 6.2%, 37.0%
     - 35.09 mW; 5.6%, 36.7%
   * - Static IR drop
     - 0.079%
     - 0.092%
   * - Coverage, lines and branches
     - 99.8%, 98.7%
     - 99.8%, 98.5%
   * - Mutants caught, all and control
     - 96.7%, 95.0%
     - 96.7%, 90.0%
   * - Scan chains; flops on ungated clocks
     - 1,038 to 1,051 flops; 3.7%
     - 1,013 to 1,025 flops; 4.9%
   * - Spare clusters: area, reach
     - 77, 2.90%, 194.5 um
     - 75, 2.97%, 194.6 um
   * - Current density, worst segment; drop in scan shift
     - 16.2% (Metal1); 0.039% slow, 0.036% fast
     - 13.6% (Metal1); 0.041% slow, 0.040% fast
   * - Slack with fill coupling
     - +0.883 ns setup, +0.074 ns hold
     - +1.301 ns setup, +0.064 ns hold
   * - Placed cells, of them spares
     - 49,913, 1,848
     - 48,576 as rebuilt at this commit, 1,848

The project's checks on the same layout passed with their planted cases (``make r15-*``): spare
clusters, equivalence of the routed netlist, reset reach, four-state on the RTL and the netlist,
scan shift, floorplan and scan (71 of 71), clocks, power at three loads, shift power, fill coupling,
current density, worst paths, the extra bench entry under the coverage check, and mutants drawn
from the modules that the repairs touch. The worst-path step first failed on the parasitics of an
earlier, stopped sign-off run (74,060 nets without parasitics) and passed on those of
``r15_record``.

The draw of mutants from the repaired modules caught 26 of 30 (86.7%) and 19 of 20 (95.0%), with
four others proved equivalent. The survivors all lie in logic that release 1.0 already had and were
not analysed further: the tile-lost look-back of ``gmp_cdc`` (which differs only when two
synchronizers resolve differently, as release 1.1's record found), bit 1 of the clutter lock's
difference and a constant bit of its negation, its step cancel at a LOAD_NCO begin, and the intake's
long-pulse flag. Two survivors of a first whole run on the repaired code, ``nco_shown`` loaded every
cycle and ``nco_load`` held at 1, are caught since the new runs check NCO_CURRENT's read windows
on both sides.

``make signoff`` in a clean clone of 1b83bed, beside the locked limits, with an empty build folder
and an empty ``HOME``, rebuilt this layout byte for byte and passed all 32 steps in 42 minutes,
with SIGNOFF PASS from the sign-off command with ``--release`` (run ``release-1.5``,
``release.rst``). ``make ci`` in a clean clone of the same commit passed 14 of 14 steps in 424 s.


Not run or not judged
---------------------

The glitch-power comparison and the power recovery against release 1.3, which are release 1.4's own
targets, were not run on release 1.5. The kit's extra DRC rules ran only in run ``r15_record``.
Items F3 and F4 are covered by the reset reach check and by the reset runs of the bench, which are
zero-delay simulations: the timing of a reset against a clock edge is not simulated.
