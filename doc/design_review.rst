Design review
=============

The plan was reviewed before any RTL was written, by reading it against the requirements and
working concrete cases through it. A second reading later added cases S1 to S3. Each row gives the
case that failed, how serious it was, what changed in the plan, and the test or run that covers it.
Test names are runs of the top-level testbench (``test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Reading a dwell only after all of it was written put consecutive dwells 2,049 to 2,057
       cycles apart, so pc_ready fell once per dwell.
     - Serious
     - The reader starts a dwell in the cycle after its last sample is accepted. Sample i of a
       dwell is accepted only once read i of the previous dwell has been issued.
     - ``FIGURE dwell_cycles`` in ``workload`` (goal 2,048), gaps at every position near a dwell
       boundary in ``markers``.
   * - R2
     - With the sum registered, the map write lands at t+3, so an update reading the same word
       at t+3 lost the first update. Forwarding covered only t+1 and t+2.
     - Serious
     - Write at t+3 from a register, forward the sum from the youngest of three updates in
       flight, and do not issue the colliding read.
     - Murphi model of the read-modify-write pipeline, ``hazards`` (same word 1 to 4 cycles
       apart in every bank).
   * - R3
     - The delay-feedback FFT releases a frame only while the next one enters, so the last
       frame of a dwell stayed inside and a tile drain deadlocked.
     - Serious
     - The FFT and everything after it run one frame of invalid samples after each dwell's
       last read.
     - A one-dwell tile followed by idle in ``workload`` and ``drain``.
   * - R4
     - Holding the next dwell's read for a 512-beat drain put its last map write about 2,690
       cycles after its last sample, against 2,150.
     - Serious
     - The next tile's first dwell is held at the south port, its first sample no earlier than
       565 + DOPPLER_BINS cycles after the previous tile's last sample (573 as built), so that
       its read starts when its last sample arrives.
     - ``FIGURE drain_cycles`` in ``workload`` (goal 2,150), which includes a one-dwell tile
       right after a drain.
   * - R5
     - Intake, reader and back-end tail can hold three dwells at once, so two configuration
       sets gave the oldest dwell's last cells the next dwell's settings.
     - Serious
     - Three live sets selected by a 2-bit dwell tag that travels with the data.
     - ``commit`` (a COMMIT before every dwell changing every field).
   * - R6
     - Full-scale samples wrapped in 12 bits, and the model wrapped the same way.
     - Serious
     - Every rounding to 12 bits saturates, in the RTL and the model.
     - ``fullscale`` (45 degree derotation, alternating signs into the FFT), model unit tests.
   * - R7
     - A proc_clk reset alone left the proc_clk side on reset values and dropped a pending
       COMMIT.
     - Serious
     - On leaving reset the proc_clk side requests the committed set and holds pc_ready low
       until it has it. COMMIT and FLUSH get wait states during the reset.
     - ``resets``.
   * - R8
     - A synchronizer on hresetn kept the slave in reset through the first address phase, and
       that write was lost.
     - Serious
     - The hclk domain uses hresetn directly. It is synchronized only into proc_clk.
     - ``resets`` (a write and a read in the first cycle after hresetn).
   * - R9
     - hresetn in the middle of a configuration copy left a mix of new and reset values on the
       proc_clk side.
     - Serious
     - A copy that overlaps an hclk reset is discarded and the previous set stays.
     - ``resets`` (hresetn during a COMMIT copy).
   * - R10
     - Backpressure from a full write queue came 8 samples too late.
     - Lesser
     - A full queue stalls the front-end pipeline, and an RTL assertion checks the bound of two
       entries in every run.
     - The assertion in every run, the queue study in the model, the Murphi model of the write
       queues.
   * - R11
     - The drain's clear collided with its own read on the two-port macro.
     - Lesser
     - The clear comes at least one edge after the read.
     - Every drain checked against the model.
   * - R12
     - The NCO word had two owners.
     - Lesser
     - The clutter lock owns it, and a COMMIT loads it only with LOAD_NCO.
     - ``lock``.
   * - R13
     - About 450 SRAM inputs need 0.85 to 1.05 ns of hold at the slow corner.
     - Lesser
     - About 1,500 hold cells are in the cell estimate.
     - Hold report into the SRAM inputs at placement.
   * - R14
     - Metal5 runs parallel to the Metal1 rails, so it cannot feed them.
     - Lesser
     - Rails reach TopMetal1 through via stacks, and Metal5 is used over the SRAMs only.
     - Static IR-drop run.
   * - R15
     - A drain cut by a proc_clk reset had no defined end.
     - Lesser
     - The drain ends without md_last and TILE_LOST is recorded.
     - ``resets``.
   * - S1
     - A host flush during back-to-back dwells had no defined last dwell. Ending the tile with
       the dwell being read pushed the following dwell's last map write about 2,630 cycles past
       its last sample, and ending it later changed the tile's contents.
     - Serious
     - A flush ends the tile after the newest dwell whose first sample has been accepted, if
       that dwell is still live. The next dwell is held as after a counted tile. With no dwell
       live the drain starts at once.
     - ``drain`` (flush in mid-dwell and with no dwell live), checked against the model.
   * - S2
     - After a proc_clk reset the copy read the staging registers, so a half-written,
       uncommitted configuration became live.
     - Serious
     - COMMIT copies the staging registers into a committed set on the hclk side. Every copy to
       proc_clk, the one after reset included, reads only the committed set.
     - ``resets`` (staging registers changed but not committed before proc_rst_n).
   * - S3
     - Clutter-lock steps pending when a LOAD_NCO took effect had no defined outcome.
     - Lesser
     - LOAD_NCO takes priority at its dwell and cancels every step decided by earlier dwells,
       including those whose sums are not finished yet.
     - ``lock``, model unit tests.

Release 1.1 change
------------------

The map saturation flag of release 1.1 was read the same way before its patch was written, from
the change and the specification alone. Cases at resets, flushes, a stalled drain and the crossing
to hclk were worked through cycle by cycle. Rows C1 to C7 are the result. Runs named here are
runs of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The mark of a tile's very last write reaches the clip record one edge after the write,
       and the drain may start on that edge. Moving only the record into the drain's flag would
       lose the mark or charge it to the next tile.
     - Serious
     - At the drain start the flag takes the record together with any mark of that cycle, and
       the record clears.
     - ``saturation`` (the one clip of the run is its tile's last update, followed by a clean
       tile).
   * - C2
     - The plan let the next tile be read while the previous tile's beat with md_last waited in
       the skid buffer. A second drain starting then would overwrite the single drain flag
       before the first tile's TILE_DONE.
     - Serious
     - No change to the mechanism. A drain starts only once the previous tile's last beat has
       been taken, which release 1.0 already does, and the specification now says so.
     - ``saturation_edges`` (md_ready low after beat 509, with an empty FLUSH behind a clipped
       tile, and a clean tile behind a long stall followed by a clipped one).
   * - C3
     - A mark register that loads only on a valid stage would keep its last value while the
       bank idles and set the cleared record again.
     - Lesser
     - The mark is a one-cycle pulse with an update's write, never with a drain clear or the map
       clear, and proc_rst_n resets it.
     - ``saturation_edges`` (clip on a bank's last update, then 3,000 idle cycles and a clean
       tile).
   * - C4
     - The plan did not say how either reset treats the tile-done toggle, so a lost, doubled or
       late TILE_DONE with a stale flag could not be ruled out.
     - Lesser
     - Either reset clears both halves of the toggle at once, as in release 1.0. An event still
       crossing is lost together with its flag. The held bit is read only when a toggle
       arrives.
     - ``saturation_resets`` (proc_rst_n swept over the cycles after a clipped tile's last
       beat).
   * - C5
     - The window in which hresetn loses a tile-done event was not exact.
     - Lesser
     - The interface gives the window and states that MAP_SATURATED never comes without
       TILE_DONE.
     - ``saturation_resets`` (hresetn swept across a clipped tile's last beat).
   * - C6
     - IRQ_ENABLE[8] becomes writable, so a release 1.0 driver that writes ones to unused bits
       and clears only EVENTS[7:0] would keep dwell_irq high.
     - Lesser
     - The interface tells drivers how to detect release 1.1 and to clear EVENTS[8].
     - ``saturation`` (IRQ_ENABLE reads back 0x1FF after a write of all ones).
   * - C7
     - The testbench checked event counts only, and a clip that arises through a forwarded sum
       was not named.
     - Lesser
     - The testbench checks MAP_SATURATED against the model at every TILE_DONE, and one case
       clips only through the forwarded sum.
     - ``saturation_edges`` (one word updated 1, 2 and 3 cycles apart).

Release 1.3 change
------------------

STATUS.DRAIN_BUSY of release 1.3 was read the same way, from the change and the specification
alone, before its patch was written. Rows D1 to D11 are the result. Where a fix would have changed
another register, a port or a figure, the fix was kept inside bit 3's own logic or the limit is
stated in the interface instead. Runs named here are runs of the patched testbench.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - "A closed tile waits to drain" had no defined start. A level taken from the drain alone,
       or from the last map write, rose less than one crossing lag before the first beat, so a 0
       read promised nothing.
     - Serious
     - The level counts a tile from the edge that takes the first sample of its closing dwell,
       through the queue and the drain, to its last beat. A tile closed by count offers its first
       beat at least 4,148 cycles after its close.
     - Every STATUS read of the four ``drain_busy`` runs against the model, and the bound at
       every tile closed by count in them.
   * - D2
     - The end of busy was not defined, so a bit that fell with the drain sequencer read 0 while
       beats waited in the skid buffer behind a stalled map controller.
     - Serious
     - Busy ends only after the beat with ``md_last`` is taken. The bit has no time-out.
     - ``drain_busy_stall`` (``md_ready`` low from beat 505, and at beat 511 alone, each for
       10,000 cycles, with a reset in the first stall).
   * - D3
     - A FLUSH still crossing to ``proc_clk``, the empty tile included, read as 0.
     - Serious
     - Bit 3 is ORed with FLUSH_BUSY as STATUS shows it, which holds until the flushed tile's level
       has crossed. FLUSH_BUSY itself is unchanged.
     - ``drain_busy_flush`` (STATUS in the FLUSH write's data phase, an empty tile, a dwell's
       tail, no effect, three tiles waiting, the map clear after a reset).
   * - D4
     - An OR of the queue and the drain flag, sampled by hclk, could show a 0 glitch at the
       handover between two tiles.
     - Serious
     - One flop drives the first synchronizer stage, and the draining tile counts until its last
       beat. The short real 0 between tiles is stated in the interface.
     - ``drain_busy`` (back-to-back tiles of one, two and three dwells, read in every cycle).
   * - D5
     - A 0 read carried no time limit, so a tile that closed just after it could drain before a
       late reset.
     - Serious
     - The interface gives the lag (up to 130 ns) and the 35 us within which a reset after a 0
       read cuts no drain.
     - ``drain_busy_resets`` (a tile closing right after a 0 read, resets 35.0 and 36.6 us after
       it). Release 2.0's bench scales the two times with the period (30.97 and 32.39 us at
       130 MHz), since at 7.692 ns the drain starts before 35 us.
   * - D6
     - The level and the tile-done toggle crossed side by side, so a 0 could come one hclk cycle
       before TILE_DONE, and a reset at once lost the event.
     - Minor
     - The level falls one ``proc_clk`` cycle after the toggle flips and crosses one stage more.
     - ``drain_busy_resets`` (``proc_rst_n`` right after the first 0 read, at four phases).
   * - D7
     - Clearing the hclk side with ``proc_rst_n`` gave a 0 before PROC_IN_RESET and TILE_LOST.
     - Minor
     - ``proc_rst_n`` clears only the source, and the crossing has one stage more than the reset
       synchronizer.
     - ``drain_busy_resets`` (resets swept from the held last beat to ten cycles after it), and a
       check in every drain-busy run.
   * - D8
     - The interface did not say what a reset discards without an event.
     - Minor
     - The interface says that a 0 read means no TILE_LOST, not no loss.
     - ``drain_busy_stall`` (a reset with a tile held at its last beat and one waiting).
   * - D9
     - ``hresetn`` could clear the level, and a read right after it returned 0 during a drain.
     - Serious
     - The crossing stages are reset to busy by ``hresetn``, and the source sees no ``hresetn``.
       The interface says which FLUSH writes ``hresetn`` drops.
     - ``drain_busy_resets`` (``hresetn`` in mid-drain, with a last beat held, and 13 ns, three
       and ten hclk cycles after a FLUSH).
   * - D10
     - A driver could not tell release 1.3, and one that waits for STATUS to read 0 hangs behind
       a stalled drain.
     - Minor
     - No STATUS[4], which would change bits that read 0 in every release. DRAIN_BUSY reads 1
       with FLUSH_BUSY from release 1.3 on, and the interface tells drivers to test COMMIT_BUSY
       and FLUSH_BUSY alone.
     - Every run (bits 31 to 4 read 0, and DRAIN_BUSY with FLUSH_BUSY in every STATUS read).
   * - D11
     - The bit in test mode and scan was not defined.
     - Minor
     - The interface says when the bit has no meaning. The first stage is a ``gmp_sync`` first
       stage, which the scan rule keeps off a chain's end.
     - ``drain_busy_resets`` (reads after test mode and both resets). The flow's scan checks run
       with the release's layout.

Releases 1.2 and 1.3 after hand-off
-----------------------------------

A review of the two releases' records and views found four gaps. None changed a layout. The views
of every release were written again, and the checks and records below were added.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - H1
     - The timing views of releases 1.0 to 1.3 came from the flow's extraction with the
       platform's wire resistance, and their port arcs were never measured against the kit's.
     - Serious
     - Measured: up to 0.41 ns and over 500 arcs a corner beyond the rebuilt tolerance. The views
       are written from the kit's extraction, one SPEF a corner, for every release.
     - Run ``views-rcx`` and ``scripts/compare_models.py``; sign-off's ``rebuilt`` entries.
   * - H2
     - Sign-off counted 1,650 cells added for release 1.2 and the stage 1,800, with the 150 not
       named.
     - Minor
     - They are the 75 spare tie-high cells and 75 antenna diodes, which sign-off's figure leaves
       out (``runs/spare_cells.rst``).
     - The netlists and DEFs of releases 1.1 and 1.2, compared by master.
   * - H3
     - The chain-end check knew a synchronizer's first stage by its name, so a spare flop used as
       one was not seen.
     - Serious
     - The check also takes a flop whose data comes from a flop of the other clock as a first
       stage. Its rule that a first stage drives only its second stage still goes by name, and
       release 1.3's spare first stage also drives a scan input, which that rule does not see.
     - ``make check-floorplan-bad`` (a planted chain end on a spare first stage), and the floorplan
       check of every release.
   * - H4
     - No picture showed the spare clusters.
     - Minor
     - ``runs/spare_cells.png`` marks the 75 clusters of release 1.2.
     - ``make spare-picture``, which fails on a layout without spares.

Release 1.4 plan
----------------

The plan of release 1.4, power recovery at 115 MHz, was read against the requirements and the run
records on power, sizing and placement before its first layout. Each finding has its case, its fix
and the run that covers it. P5 to P7 are lesser findings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding
     - Severity
     - Fix
     - Covered by
   * - P1
     - The sign-off power goal did not follow from the cell target: release 1.3 reads 72.47 mW in
       sign-off and 64.67 mW in the project's analysis, and 88% of the cells saves only 4.81 mW,
       which would leave sign-off above a goal of 67.4 mW.
     - Serious
     - The goal is 68.1 mW, the gap kept plus 0.4 mW for its movement, and the table by class
       gives the bound of each lever in both analyses.
     - ``runs/power_plan.rst``; ``make lp-power-recovery``; sign-off's ``power_mw`` in run ``lp1``
       (66.71 mW).
   * - P2
     - A change of power tool alone would meet the target: two analyses of the same activity read
       release 1.0 at 73.28 and 64.64 mW.
     - Serious
     - Both releases are measured by one make target in one run, with the same tool, Liberty
       files, bench runs and extraction, and release 1.3 is measured again.
     - ``make lp-power-recovery`` and its planted case ``lp-power-recovery-bad``.
   * - P3
     - The plan's split of cell power was wrong, and layout levers alone were bounded well below
       the saving needed.
     - Serious
     - The table splits flop clock pins, flop data, the clock tree above, between and below the
       gates, the gates, the logic by unit, hold and repair cells and the SRAMs, with a bound for
       each lever and the count of flops clocked while D equals Q by unit.
     - ``runs/power_plan.rst`` (``make eco13-power-classes``). The layout levers reached 87.4%;
       the RTL gating that the plan budgets was tried in one layout and not released.
   * - P4
     - The glitch measurement could pass on a window with no glitch sources.
     - Serious
     - One fixed window in steady state, cycles 4,352 to 6,143 of ``workload``, timed and zero
       delay, every transition that the simulator makes, the same delays and pulse handling.
     - ``make glitch-power`` and ``make glitch-power-bad`` on releases 1.3 and 1.4, run
       ``glitch-1.4`` (``runs/glitch_power.rst``), in ``make signoff``. The timed runs clock the
       block ahead of the bench by its port registers' latency, since the bench's fixed drive
       point broke release 1.4's timed run.
   * - P5
     - ``scan_out`` carries each chain's last flop while ``scan_en`` is low; the interface said
       that it reads 0.
     - Minor
     - The interface and the integration notes are corrected for every release, and the notes
       say that each release stitches its own chains.
     - The scan shift run through release 1.4's chains (``make lp-scan-sim``).
   * - P6
     - SRAM power follows the activity at the macro pins, so "not above release 1.3's" is a
       target to measure.
     - Minor
     - Measured in the same run as the cells.
     - ``make lp-power-recovery``: 24.51 against 24.52 mW.
   * - P7
     - Tapping the macro clocks about 1 ns ahead of their launching flops is five to seven tree
       levels at the slow corner, and delaying the launching flops only moves the hold cells.
     - Minor
     - The clock tree script taps the SRAM clock pins high in the tree by query, 1.0 ns ahead of
       the mean of their launching flops with 0.4 ns tolerance (specification, Clocking).
     - The clock report of ``make lp-fill`` and ``make lp-check-clocks``; hold cells on SRAM
       inputs fell from 1,044 to 300.

Release 1.5 repairs
-------------------

Four defects of the RTL, which every release from 1.0 to 1.4 and release 2.0 carry, came to light
after release 1.4. Release 1.5 repairs all four and is laid out again. Items F3 and F4 cannot show in a zero-delay simulation,
so the project's reset reach check lists, for each reset, the flops that it clears asynchronously
and that feed logic which it does not clear.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - A dwell marker that cut the running dwell short was taken at once, but the dwell began only
       after the fill and any hold. A COMMIT written 60 cycles after the marker gave the dwell the
       new set, a FLUSH in the fill ended the tile before it, DRAIN_BUSY read 0 and NCO_CURRENT
       kept the old word for up to 18 us.
     - Serious
     - The dwell is announced at the edge that takes its marker: the configuration sets keep a
       copy of the pending set, the tile control marks the close for DRAIN_BUSY, the clutter lock
       works out the word for NCO_CURRENT, and the crossing holds back a FLUSH that reaches it
       from that edge on until the dwell begins inside the block (G1).
     - ``short_dwell_order`` and ``short_dwell_status``, which fail on the RTL of releases 1.3
       and 1.4.
   * - F2
     - While three closed tiles waited behind a stalled drain, ``pc_ready`` stayed high inside a
       dwell and a dwell marker was taken, against the documents.
     - Minor
     - The port stays open inside a dwell, which release 1.0's ``drain`` run relies on, and the
       one dwell whose marker is taken then takes the fourth place from that edge (F1). The
       documents say so.
     - ``queue_full_intake``.
   * - F3
     - ``hresetn``, through its synchronizer into proc_clk, cleared ``flush_req`` asynchronously in
       mid-cycle. Its loads in the tile control saw the fall at different times, so a FLUSH could
       be half taken.
     - Serious
     - Each side's handshake flops are cleared asynchronously by their own reset alone, and
       synchronously by the other reset once it has passed two more flops. A FLUSH near
       ``hresetn`` is taken whole or dropped whole.
     - ``make r15-reset-reach`` (no cross reach under ``hresetn``), its failing case on release
       1.3's RTL, and ``drain_busy_resets``.
   * - F4
     - ``proc_rst_n`` cleared hclk-side handshake flops and the event synchronizers
       asynchronously, so HREADYOUT, EVENTS and the counters could take a change in mid-cycle,
       for example a partial increment of DWELL_COUNT.
     - Serious
     - As F3 on the hclk side. The event toggles are cleared by ``hresetn`` alone, and the NCO
       toggle is masked at hclk while the reset is seen, so no change that a processing reset
       makes reaches an hclk register in mid-cycle.
     - ``make r15-reset-reach`` (no cross reach under ``proc_rst_n``) and the reset runs of the
       bench.

Release 1.6 repair
------------------

Release 1.5's repair of F1 brought in a defect of its own, which releases 1.0 to 1.4 and 2.0 do not
have. Release 1.6 repairs it and is laid out again with release 1.5's settings.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The crossing held every FLUSH while a dwell marker waited in the intake, also one that had
       been waiting for room behind three closed tiles before the marker was taken. That FLUSH
       was then taken after the held dwell had begun and ended a tile after it, so every later
       tile boundary moved by one or two dwells.
     - Serious
     - A flop in the crossing records a FLUSH that the processing side saw before the marker's
       edge, and that FLUSH keeps its place ahead of the held dwell. The tile control judges the
       held dwell's close for DRAIN_BUSY on the count after such a FLUSH.
     - ``queue_flush_order``, which fails on release 1.5's RTL (``make r16-flush-order-1v5``).
