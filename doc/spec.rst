Seaboard-GMP specification
==========================

Seaboard-GMP is the monopulse ground-map processor of an airborne weather and terrain radar SoC.
It sits between the pulse compressor and the map memory controller and turns each radar dwell into
updates of a Cartesian map tile, at one Doppler cell per cycle. Samples arrive on the south edge,
one Σ/Δ pair per cycle, pulse after pulse. We derotate them against the clutter Doppler, store the
dwell, read it back gate by gate through two Doppler FFTs, form the monopulse ratio of every
Doppler cell, and accumulate each cell's power into a 64 x 32 tile with bilinear weights. Finished
tiles leave on the north edge. A host programs and watches the block over AHB-Lite on the west
edge.

The block is one flat level, ``seaboard_gmp``, closed as an IHP SG13G2 hard macro at 115 MHz,
and in release 2.0 at 130 MHz.
The ports, registers and host-visible outcomes are in the interface document. This document covers
the processing, the microarchitecture, clocking, floorplan and power grid, and how they were sized.

Dwell geometry
--------------

``DOPPLER_BINS`` (N) is the top-level parameter. A dwell is N pulses of G = 2048 / N range gates,
so it always holds 2,048 samples and the stream is always one cell per cycle. N may be 8, 16 or 32.
The plan estimated about 32,000 placed cells, and N was to be the value that comes nearest to it.
The first synthesis of the full RTL gave 37,090 cells at 8 bins, 42,191 at 16 and 48,984 at 32, so
every value lies above the estimate and the block is built with the smallest, N = 8: 8 pulses of
256 gates. The layout adds the scan-enable tree (1,311 buffers), the clock trees (about 3,000
buffers), repair buffers and about 1,500 hold buffers, and the routed block of run ``full`` has
47,012 placed cells. The function is the same at every N.

Within a dwell, sample k = pulse · G + gate has an 11-bit index. Widths follow from N:
log2(N) bits of pulse and bin, 11 - log2(N) bits of gate.

Processing
----------

All arithmetic is two's complement. Rounding is always ``rnd(x, s) = (x + 2^(s-1)) >>> s``, that
is, add half an LSB and shift arithmetically. Every result that is rounded to 12 bits saturates to
-2048..2047, so full-scale returns cannot wrap. The reference model in ``model/`` follows every
step below bit for bit, and the sine and twiddle tables of the RTL are generated from the model's
own table functions.

Sine table
~~~~~~~~~~

One quarter-wave table serves the NCO and the scatter stage. T[i] = floor(2047 · sin(π i / 512) +
0.5) for i = 0 to 256. For a 10-bit phase m with quadrant q = m[9:8] and index i = m[7:0], SIN(m) is
T[i], T[256 - i], -T[i] or -T[256 - i] for q = 0, 1, 2, 3, and COS(m) = SIN(m + 256 mod 1024).

Derotation
~~~~~~~~~~

Each dwell uses one NCO word W of 24 bits. Pulse p of the dwell is derotated by the phase
p · W mod 2^24, whose top ten bits give m. With c = COS(m) and s = SIN(m), each of Σ and Δ becomes

.. code-block:: text

   yi = sat12(rnd(xi·c + xq·s, 11))
   yq = sat12(rnd(xq·c - xi·s, 11))

Dwell buffer
~~~~~~~~~~~~

Four single-port banks hold exactly one dwell, so the buffer is an in-place corner turn. The
reader fetches the dwell gate by gate: read j takes gate j div N of pulse j mod N. Each new dwell
is written in the order in which the previous one is read. For dwell d, counted from the first
dwell after a processing reset, sample k lives at the 11-bit address A = k rotated left by
d · log2(G) mod 11. This works because read j of dwell d - 1 and write j of dwell d fall on the
same address, and a rotate needs no table.

The bank of an address is {b1, b0}, where b0 is the XOR of the even address bits and b1 the XOR of
the odd ones, and the word is A[10:2]. This spreads both the write order and the read order over
the four banks. The reader has priority. Each bank has a write queue of three entries, and a write
waits while its bank is being read. The queue study in the model runs all eleven rotations at 8,
16 and 32 bins, back to back and with random input gaps, and never sees more than two entries in a
queue. An RTL assertion checks that bound in every simulation. If a queue ever fills, the front end
stalls and ``pc_ready`` falls with it.

A sample of dwell d is accepted only in a cycle in which read i of dwell d - 1 has been issued, so
a write can never pass the read of its address. The reader starts a dwell in the cycle after its
last sample is accepted, once the previous read has ended. In back-to-back operation the first
samples of consecutive dwells are then exactly 2,048 cycles apart.

Doppler FFT
~~~~~~~~~~~

Each of Σ and Δ has a streaming radix-2 FFT with single-path delay feedback, decimation in
frequency. A frame is the N pulses of one gate in pulse order. Stage s (0 to log2(N) - 1) pairs
elements L = N / 2^(s+1) apart:

.. code-block:: text

   sum  = sat12(rnd(a + c, 1))        per component
   diff = sat12(rnd(a - c, 1))        per component
   out  = sum, diff · W_N^(j · 2^s)   j = position within the pair block

The twiddle W_N^e comes from a 32-entry table of 13-bit values, wr = floor(2048 cos(2π t / 32) +
0.5) and wi = floor(-2048 sin(2π t / 32) + 0.5) at t = e · 32 / N. The product is
``re = sat12(rnd(zr·wr - zi·wi, 11))`` and ``im = sat12(rnd(zr·wi + zi·wr, 11))``. Output position p
of a frame holds bin bitrev(p), so bins leave in bit-reversed order with their natural number
alongside.

A delay-feedback stage releases a frame only while the next one enters. The FFT state therefore
advances on every valid input and, after the last frame of each dwell, for one more frame of
invalid samples, so no frame is left behind when the stream pauses.

Monopulse ratio and angle
~~~~~~~~~~~~~~~~~~~~~~~~~

For each Doppler cell we form P = \|Σ\|² = ΣI² + ΣQ² (24 bits, unsigned) and R = Re(ΔΣ*) = ΔI·ΣI +
ΔQ·ΣQ (25 bits, signed). A cell passes when P ≥ THRESHOLD and P ≠ 0. Cells that fail skip the
divider and the scatter, and the operands of those units are held so that they do not toggle.
Every cell, passing or not, feeds the clutter lock.

The divider gives ratio = clamp(floor((R · 2^12 + P) / (2P)), -2048, 2047), that is R / P rounded
half up in 11 fraction bits and saturated. The angle is (BORESIGHT + rnd(SLOPE · ratio, 11)) mod
4096, where a full turn is 4096.

Scatter
~~~~~~~

The cell's range is r = RANGE_START + gate · RANGE_STEP, in 1/16 of a map cell. With m = angle[11:2],
the map position is px = ORIGIN_X + rnd(r · SIN(m), 11) and py = ORIGIN_Y + rnd(r · COS(m), 11),
again in 1/16 cell. The integer parts ix = px >>> 4 and iy = py >>> 4 and the fractions fx, fy
(the low four bits) give four neighbours:

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Weight (sum 256)
   * - (ix, iy)
     - (16 - fx)(16 - fy)
   * - (ix + 1, iy)
     - fx (16 - fy)
   * - (ix, iy + 1)
     - (16 - fx) fy
   * - (ix + 1, iy + 1)
     - fx · fy

Each neighbour inside the tile (0 ≤ x ≤ 63, 0 ≤ y ≤ 31) receives u = (P · w + 128) >> 8. The
neighbour's bank is 2·y[0] + x[0] and its word is 32·y[4:1] + x[5:1], so the four neighbours of a
cell always fall in four different banks, and every bank takes one update per cycle.

Map banks
~~~~~~~~~

Each of the four two-port banks holds 512 saturating 32-bit accumulators. Port A reads and port B
writes. An update reads its word at edge t, captures the data at t + 1, registers the saturated
sum at t + 2 and writes it at t + 3. The sum cannot drive the macro's write data directly, since
the macro needs about 1 ns of hold. An update that reads the same word at t + 1, t + 2 or t + 3
takes the forwarded sum of the youngest update in flight. At t + 3 the read would collide with
the write, which the macro does not resolve, so that read is not issued at all. Saturating
addition of non-negative values does not depend on order, so the model can add a dwell's updates
in any order.

Tiles
~~~~~

A tile collects dwells until one of them is the ``DWELLS_PER_TILE``-th of the tile or a later
one, counted at each dwell's first sample with that dwell's own set, or until a FLUSH. A flush ends
the tile after the newest dwell whose first sample has been accepted, if that dwell is still in
flight. Otherwise the drain starts at once.

A dwell marker that cuts the running dwell short is taken at once and held in the intake's capture
register while the rest of the old dwell is filled with zeros, and the new dwell's samples enter
the pipeline only after the fill and any hold of a new tile. The dwell still begins at the edge
that takes its marker (release 1.5 on). The cycle after that edge the intake raises ``begin_held``:
the configuration sets keep a copy of the pending set for the dwell, the tile control marks
DRAIN_BUSY if the dwell closes its tile, and the clutter lock works out the dwell's NCO word for
NCO_CURRENT once the step it applies has been decided. Until the dwell's own ``dwell_begin`` the
crossing holds back a FLUSH that reaches the processing side from the edge that took the marker on,
so that it ends the tile after that dwell. A FLUSH seen there before that edge, while it waits for
room in the queue, keeps its place ahead of the held dwell, and the tile control judges the dwell's
close on the count as it stands after that FLUSH. No other dwell can begin in between, so the held
set and the NCO word stay as they were at the marker.

The drain starts once the tile's last map write has landed. It reads word b of all four banks
for beat b, offers the beats through a skid buffer, and clears each word on port B at least one
edge after reading it. The read of the next tile's first dwell may start once the drain has
read and cleared its last word, while the last few beats are still in the skid buffer. The next tile's
first dwell is therefore held at the south port, for a fixed number of cycles after the previous
tile's last sample, so that with ``md_ready`` high its read can start as soon as its own last sample
arrives. If ``md_ready`` falls, the drain waits, and the read of the next tile's first dwell waits
for the drain. Closed tiles wait for the drain in a queue of four. While three wait, the intake takes
no first sample of a new dwell and a flush is held back. The fourth place takes the one dwell that
may already be on its way in, either taken as the third tile closed or marked while a dwell runs,
so no closed tile is lost. After a processing reset all four banks are cleared before
the first read or drain.

Map saturation flag
~~~~~~~~~~~~~~~~~~~

Release 1.1 tells the host, for each drained tile, whether any of its map writes clipped, so that
the host can lower the gain for the next tile. Each bank marks a write whose 33-bit sum had its top
bit set, one stage after the sum, beside the write itself. A mark is a one-cycle pulse that comes
only with the write of an update, never with a drain clear or the map clear, and
``proc_rst_n`` resets it. The tile control keeps one clip record for the tile that the map holds,
set by a mark from any bank. When the drain of a tile starts, the drain's own flag takes the record
together with any mark of that cycle, and the record clears. The interlock of the drain and the
reader already keeps every update of the next tile away from the map until the drain has read its
last word, and the drain starts only after the tile's last write, so the flag holds exactly the
tile's own writes. A drain starts only once the previous tile's beat with ``md_last`` has been
taken, so the next tile's clips can reach the record while that beat waits in the skid buffer, but
never the flag. When the beat with ``md_last`` is taken, the drain's flag is copied into a held bit
beside the tile-done pulse.

The tile-done pulse reaches hclk as a toggle. The held bit changes only at a tile-done pulse,
and two of them are at least 512 cycles apart, so hclk reads it as qualified data in the cycle in
which it sees the toggle, and sets MAP_SATURATED together with TILE_DONE. ``hresetn`` clears both
halves of the toggle, so a tile-done pulse that is still crossing is lost, and MAP_SATURATED with
it. From release 1.5 on a processing reset leaves the toggles alone, so a pulse made before it
still arrives (before, it cleared them too). The held bit has no reset. It is read only in the cycle in which a
toggle arrives, and no toggle arrives without a pulse that wrote it first. A processing reset clears
the record and the drain's flag with the map, so a drain that it cuts short raises TILE_LOST and no
flag, and no clip from before the reset reaches a later tile.

Drain busy level
~~~~~~~~~~~~~~~~

Release 1.3 lets the host see whether a closed tile still waits for its drain or drains, so that
it can pick a moment for ``proc_rst_n`` that cuts no drain. The tile control already holds that
state: the queue of closed tiles, which fills from slot 0, and the drain's busy flag, which runs
from the drain start to the edge that takes the beat with ``md_last``. One more ``proc_clk`` flop,
``drain_idle``, is low while slot 0 holds a tile, while the drain is busy, or while ``tile_done`` is
high. The draining tile counts until its last beat is taken, and by then the next closed tile is
already in the queue, so the flop never rises between two closed tiles. The ``tile_done`` term
keeps it low for one more edge, so that it rises one ``proc_clk`` cycle after the tile-done toggle
flips.

The level crosses to hclk as idle, through the two stages of a ``gmp_sync`` and one more flop. The
three flops are reset by ``hresetn`` alone, to 0, which reads as busy until the processing side's
value has passed them three edges after the release. No reset of ``proc_clk`` reaches them, so a
processing reset shows here one or two edges after PROC_IN_RESET, whose synchronizer has two
stages, and so after TILE_LOST. ``drain_idle`` has no reset of its own: ``rst_n`` clears every input, so the first
``proc_clk`` edge of a processing reset sets it. Release 1.3 is to be made as a metal-only ECO from
the spare cells of release 1.2, whose flops have a reset and no set, which is why the level crosses
inverted and its source has no reset. The extra stage also puts the fall of DRAIN_BUSY at least one
hclk cycle behind the arrival of TILE_DONE.

STATUS bit 3 is the inverted third flop ORed with FLUSH_BUSY as STATUS shows it. A FLUSH joins the
queue only after its request has crossed to ``proc_clk`` and been taken, so without the OR a read
right behind a FLUSH write would return 0 while the empty tile's drain starts a few cycles later.
FLUSH_BUSY stays 1 until the acknowledge has come back, and by then the flushed tile's level has
crossed. The change adds four flops and a few gates to the synthesized netlist (runs record of
release 1.3).

A tile closed by count cannot drain soon after its close. Its closing dwell takes 2,048 cycles to
enter and 2,048 more to read, and the back end adds the rest of the 54-cycle budget, so its first
beat comes at least 4,148 cycles after the edge that takes its first sample, as the workload run's
2,102 cycles from last sample to first beat show. The interface turns this into the time for which
a 0 read of DRAIN_BUSY keeps a processing reset from cutting a drain.

Clutter lock
~~~~~~~~~~~~

Over each dwell the clutter lock sums P of all cells into a total, of bins 1 to N/2 - 1 into P+,
and of bins N/2 + 1 to N - 1 into P-. Bins 0 and N/2 count only toward the total. When the dwell's
LOCK_EN is set and \|P+ - P-\| · 256 > LOCK_FRACTION · total, the dwell decides a step of +LOCK_STEP
if P+ is heavier and -LOCK_STEP otherwise.

In back-to-back operation a dwell's sums finish after the next dwell has started, so a step
decided by dwell d always takes effect at dwell d + 3, whatever the gaps. The clutter lock owns the
NCO word. At the first sample of dwell e, W becomes NCO_WORD if e's set has LOAD_NCO, and otherwise
W plus the step of dwell e - 3. A LOAD_NCO also cancels every step decided by dwells before e,
including those whose sums are not finished yet. W is 0 after a processing reset.

Configuration
~~~~~~~~~~~~~

The host writes staging registers and then COMMIT, which copies them at once into a committed set
on the hclk side and asks the processing side to copy that set. The processing side copies it into
its pending set within a few cycles of seeing the synchronized request, and acknowledges. The
pending set takes effect at the next dwell's first sample. Up to three dwells are live at once
(intake, reader and the back end's tail), so three live sets are held, and a 2-bit dwell tag on
the data selects each unit's set.

Microarchitecture and latency
-----------------------------

The processing stream never stalls after the dwell buffer, so no unit needs a global enable.
Backpressure exists only at the south port and at the north port. Each unit's latency below is a
budget, in proc_clk cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - Unit
     - Module
     - Latency and job
   * - Intake
     - ``gmp_intake``
     - 2. South port, pulse and gate counters, marker checks, zero fill.
   * - NCO and derotation
     - ``gmp_nco``, ``gmp_derotate``
     - 4. Phase per pulse, sine table, complex multiply of Σ and Δ.
   * - Dwell buffer
     - ``gmp_dwell_buffer``
     - 2 to write, 6 to read. Corner turn over four single-port banks.
   * - Doppler FFT
     - ``gmp_fft`` (two)
     - 12 at 8 bins (as built), 22 at 16, 40 at 32.
   * - Monopulse
     - ``gmp_monopulse``
     - 3. \|Σ\|², Re(ΔΣ*), threshold test, operand isolation.
   * - Divider
     - ``gmp_divider``
     - 13. Pipelined, saturated 12-bit ratio.
   * - Angle
     - ``gmp_angle``
     - 2. Boresight plus slope times ratio.
   * - Scatter
     - ``gmp_scatter``
     - 10. Range, sine table, map position, weights, bank swizzle.
   * - Map banks
     - ``gmp_map_bank`` (four)
     - 4. Read-modify-write with forwarding, drain read and clear.
   * - Tile drain
     - ``gmp_tile_drain``
     - 4 to the first beat. Tile control, drain sequencer, skid buffer.
   * - Clutter lock
     - ``gmp_clutter_lock``
     - Off the stream. Power sums, imbalance test, NCO word.
   * - Registers
     - ``gmp_regs``
     - hclk. AHB-Lite slave, staging and committed sets, events.
   * - Crossings
     - ``gmp_cdc``
     - Configuration handshake, events and status between the clocks.
   * - Configuration sets
     - ``gmp_config_sets``
     - Pending set and the three live sets.

The dwell drain bound fixes the budget. The read of a dwell starts in the cycle after its last
sample and takes 2,048 cycles, so 101 cycles remain from the dwell buffer's last read to the first
drain beat. Read, FFT, monopulse, divider, angle, scatter, map bank and drain start add up to
6 + 12 + 3 + 13 + 2 + 10 + 4 + 4 = 54 cycles at 8 bins (64 at 16 and 82 at 32), which leaves 47 cycles
of margin. The workload run measures 2,102 cycles from a tile's last sample to its first beat, which
is 2,048 + 54. Intake and write latency do not count, because the samples still in
flight are read more than 1,700 reads later.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup / hold uncertainty
     - Domain
   * - ``proc_clk``
     - 8.695 ns (115 MHz), 40 ns in shift
     - 0.25 / 0.05 ns
     - everything but the registers
   * - ``hclk``
     - 20 ns (50 MHz), 40 ns in shift
     - 0.50 / 0.05 ns
     - AHB slave, staging and committed sets, events

The two clocks are asynchronous in the functional mode ``func``. In scan shift (``shift``) the tester
drives both at 25 MHz from one source, so they are timed together. Every crossing goes through a
two-flop synchronizer, as a request and acknowledge handshake that qualifies held data, or as a
toggle for an event. Crossing paths are bounded by a maximum delay of one period of the faster
clock instead of being cut.

``proc_rst_n`` is asserted asynchronously and released through ``gmp_reset_sync``. ``hresetn`` is
already released in step with hclk, so the hclk domain uses it directly and takes the first transfer
after it. It is synchronized only where it enters proc_clk, and ``proc_rst_n`` likewise where it
enters hclk. ``test_mode`` bypasses the reset synchronizers so that scan controls the resets. Either
reset alone returns its own domain to reset and clears both halves of every request and
acknowledge handshake that crosses to the other. Each side's flops are cleared asynchronously by
their own domain's reset only. The other domain's reset clears them synchronously, once it has
passed the reset synchronizer and two more flops into their domain (``hreset_clear`` in proc_clk,
``proc_down`` in hclk), so a reset of one domain never changes a flop of the other in mid-cycle,
and a FLUSH or COMMIT near a reset is taken whole or dropped whole (release 1.5 on). The event
toggles are cleared by ``hresetn`` alone on both sides, because their only loads are themselves and
the synchronizers. The NCO toggle is masked at hclk from ``proc_down`` to one cycle after it and
passes one more flop, so that its change at a processing reset arrives only under the mask, and
NCO_CURRENT is cleared at ``proc_down``. A short reset can end before the other side has seen it,
so the processing side takes no request for 15 cycles after its release, and hclk ignores
acknowledges for two cycles after ``hresetn``. The outcomes seen from outside are listed in the
interface document.

The 130 MHz grade
~~~~~~~~~~~~~~~~~

Release 2.0 is a second grade of release 1.3 that runs ``proc_clk`` at 7.692 ns (130 MHz), with
hclk, the shift mode, the uncertainties and the port budgets in ns unchanged. Its constraints are
``constraints/seaboard_gmp_130.sdc``, which also bounds the crossings and ``proc_rst_n`` by the
shorter period. The SRAM read decides the grade. The 2P macro's clock-to-output at the slow corner,
with the 5% derate, is 6.93 ns, and the capture flop needs 0.35 ns of setup, so with 0.25 ns of
uncertainty and the buffer beside the pins the read fits in 7.692 ns only if the capture flops are
clocked after the macro. At 115 MHz the tree clocks the macro 0.19 ns after its captures.

The grade therefore plans the skew around each SRAM (``sram_clock_plan read_skew`` in the layout
settings). A read clock pin keeps the early arrival that it has alone on its clock gate, and the
flops that capture its read data are clocked at least 0.30 ns after it at the slow corner. On the
two-port map banks the flops that launch into the write port move with the captures, and the write
clock ``B_CLK`` is balanced against them, so the read-modify-write loop from ``read_data_q``
through the sum to port B keeps its whole cycle. The clock stage finds these flops by tracing each
macro's read data and write inputs, and puts buffers on their clock leaves. Routed, the targets
and their results are:

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Target, slow corner
     - Routed, slow corner
     - Routed, fast corner
   * - Read clock ``A_CLK`` of every macro
     - early, on its own gate
     - 1.95 to 2.02 ns
     - 0.87 to 0.94 ns
   * - Read captures, and map write launches
     - at least 0.30 ns after ``A_CLK``
     - 0.37 to 0.52 ns after it
     - 0.11 to 0.19 ns after it
   * - Map write clock ``B_CLK``
     - within +0.10 / -0.20 ns of its launches
     - -0.10 to -0.02 ns
     - +0.01 to +0.04 ns
   * - All other flops
     - skew under 0.5 ns
     - mean 1.95 ns, skew 0.29 ns
     - mean 0.86 ns, skew 0.13 ns

The late flops cost hold. Their own inputs from early flops lose the skew, and the flow adds 2,061
hold buffers to the grade against 1,499 in release 1.0, about 220 of them for the write launches.
The late leaves are driven by ``sg13g2_buf_4``, which keeps their slew within sign-off's 150 ps.
The macros' inputs gain, since the macros are clocked earlier than the flops that feed them.

Release 1.4
~~~~~~~~~~~

Release 1.4 runs at 115 MHz like release 1.3 and spends the setup slack that release 1.3 had left
on power. Its tree is built for it (``flow/seaboard_gmp/low_power.tcl``). The root cell of every
branch, behind each clock gate too, is sg13g2_buf_4 instead of sg13g2_buf_16, and the skew bound is
0.25 ns, which lets the builder leave out balancing buffers. The tree is deeper as a result. The
port budgets' reference registers are clocked 2.24 ns after the clock pin at the slow corner,
against 1.86 ns in release 1.3, and the inputs must hold for up to 2.40 ns after the pin instead of
1.76 ns (integration notes, "Timing at the ports").

Each SRAM is clocked about 1 ns ahead of the flops that launch into it, so that its inputs meet the
macro's 0.85 to 1.05 ns of hold without delay cells. The clock stage finds those flops by tracing
back from each macro clock pin's inputs, takes the mean of their slow-corner arrivals, and moves the
pin's clock driver up its branch to the net whose arrival comes closest to 1.0 ns ahead of that
mean, in at most three steps. It never moves a driver above another clock gate or onto a net that
is at the kit's fanout limit of eight, and it stops the flow if a pin ends more than 0.4 ns from the
target at the slow corner. The read data are launched earlier with the macro and reach captures
that stay where they are. After the tree (run ``lp1``):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Target, slow corner
     - After the tree, slow corner
     - After the tree, fast corner
   * - ``A_CLK`` of the dwell banks
     - 1.0 ns ahead of their launching flops, within 0.4 ns
     - 0.78 to 0.95 ns ahead
     - 0.27 to 0.39 ns ahead
   * - ``A_CLK`` and ``B_CLK`` of the map banks
     - as above
     - 0.83 to 1.31 ns ahead
     - 0.34 to 0.56 ns ahead
   * - All other flops
     - the builder's skew bound, 0.25 ns
     - mean 2.39 ns, latest 2.59 ns
     - mean 1.06 ns, latest 1.19 ns

Release 1.5
~~~~~~~~~~~

Release 1.5 keeps release 1.4's tree and adds three settings of its own
(``flow/seaboard_gmp/release_1v5.tcl``). A move of an SRAM clock driver that lands on a net above
the driver's own branch brings a long wire to that net, and in the repaired netlist one such wire
loaded a buf_4 of the tree with 0.53 pF, which clocked the intake's port registers 0.6 ns after the
mean. Each move therefore puts an sg13g2_buf_8 beside the new net's driver, which alone drives the
wire to the gate. A later move can still slow the net that an earlier one took, so the drivers are
taken in two sweeps. No move goes past the target by more than the early tolerance, and the stage
stops the flow if a pin ends more than 0.6 ns from the target, since the tap buffer adds about
0.15 ns that a move's estimate leaves out. On the routed layout (``make r15-check-clocks``):

.. list-table::
   :header-rows: 1

   * - Clock pins
     - Target, slow corner
     - Routed, slow corner
     - Routed, fast corner
   * - ``A_CLK`` of the dwell banks
     - 1.0 ns ahead of their launching flops, within 0.6 ns
     - 0.65 to 0.91 ns ahead
     - 0.25 to 0.38 ns ahead
   * - ``A_CLK`` and ``B_CLK`` of the map banks
     - as above
     - 0.63 to 0.81 ns ahead
     - 0.24 to 0.33 ns ahead
   * - All other flops
     - the builder's skew bound, 0.25 ns
     - mean 2.20 ns, latest 2.34 ns
     - mean 0.96 ns, latest 1.05 ns

Release 1.6 is laid out with the same settings. On its routed layout (``make r16-check-clocks``) the
dwell banks' taps are 0.72 to 0.81 ns ahead at the slow corner and 0.30 to 0.32 ns at the fast one,
the map banks' 0.72 to 0.84 ns and 0.28 to 0.34 ns, and the other flops are clocked 2.34 ns after
the pin on average (latest 2.46 ns) at the slow corner and 1.03 ns (latest 1.09 ns) at the fast one.

Placement holds each SRAM bank's own logic in a strip 60 um deep beside its macro's pin edge during
global placement, and removes the strips once the placement is legal, because the repaired netlist
let the placer pull map bank 0's logic past the end of its macro. In scan shift both clocks come
from one source, so the crossings are timed for hold, which the functional constraints cut. The
post-route stage repairs hold on them with that cut lifted. Both clocks rise at time zero, so the
functional clocks give the same check as shift.

The cost is setup time on the macros' address, enable and write-data inputs, which lose the same
1 ns from the 3 ns or more that they had, and 14 moves of clock drivers. The gain is hold cells. On
the SRAM inputs they fell from 1,044 in release 1.3 to 300, and release 1.4 has 1,604 in all,
since the tighter skew bound adds them on flop data and scan inputs. Routed, release 1.4's worst
setup slack at the slow corner is +1.499 ns and its worst hold slack +0.063 ns (run ``lp1``).

Clock gating and isolation
~~~~~~~~~~~~~~~~~~~~~~~~~~

Gating is fine-grained. Every pipeline register group loads only when its stage's valid is set,
and synthesis turns those enables into integrated clock gates (sg13g2_slgcp_1). Each unit also has
a gate that closes when no dwell is in flight, and the SRAM clocks are gated with their enables.
Multiplier and divider inputs hold when their stage is idle or the cell is below threshold. The goal
is no more than 10% of flops on ungated clocks. The test enable of every gate is ``scan_en``, so
that shift reaches every flop.

Scan
~~~~

Scan is inserted by the flow after the floorplan: every flop becomes its scan twin, and after a
first global placement the flops are stitched by location into eight chains balanced within 10% of
the longest. A chain that passes from hclk to proc_clk flops goes through a lockup latch, and no
chain ends on a synchronizer's first stage. The scan ports are declared in the RTL, with
``scan_out`` tied low until insertion.

Memories
--------

The kit has no 512 x 48 single-port macro, so each dwell bank is an RM_IHPSG13_1P_512x64_c2_bm_bist
with 48 of its 64 columns used. The unused columns are never written, since their bit-mask bits are
0. The map uses RM_IHPSG13_2P_512x32_c2_bm_bist. A_DLY and B_DLY are tied to 1 and the BIST inputs
are tied off.

.. list-table::
   :header-rows: 1

   * - Role
     - Instances
     - Macro
     - Size (um)
   * - Dwell bank
     - ``u_dwell_bank0`` to ``3``
     - 1P_512x64
     - 784.48 x 191.34
   * - Map bank
     - ``u_map_bank0`` to ``3``
     - 2P_512x32
     - 685.49 x 219.77

The eight macros cover 1.203 mm². The read clock-to-output is 6.42 ns (1P) and 6.56 ns (2P) at the
slow corner, against an 8.695 ns period. Read data is therefore captured in flops beside the macro's
pins and used one cycle later, and address, control and write data come straight from flops, also
beside the pins. The macros' inputs need 0.85 to 1.05 ns of hold at the slow corner, so the flow
adds hold buffers on about 450 inputs.

Floorplan
---------

The block is a 3:1 strip between the pulse compressor to the south and the map memory controller
to the north. Utilization counts cells and macros over the core, as the sign-off figure does, and
starts at 52%. The outline is derived from the first full synthesis in the runs record and is fixed
at RTL freeze.

The four dwell banks form a row along the south edge, mirrored so that their pins face north. The
four map banks form a row along the north edge with their pins facing south. Data flows south to
north through the middle band. The south port pins come in through a channel of at least 80 um
between dwell banks 1 and 2, and the north port pins leave between map banks 1 and 2. The AHB
port, hclk and the scan pins are on the west edge within the middle band.

Placement follows the data flow. Intake and the NCO sit at the south channel, the derotator and
dwell control at the centre-south, the monopulse stage and divider at the centre, the scatter at the
west centre below map banks 0 and 1, and the two FFTs east of the centre. Each dwell bank's register
stage and each map bank's read-modify-write sit in a strip beside their macro, so the long runs
along the strip (dwell read data, the scatter's swizzle to the map banks, drain data) end in a
register stage next to the far bank. The outer banks' strips lie toward the centre, overlapping the
inner half of their macros, and the band east of about 2,800 um holds only bank 3's strips. The runs
record "Unit placement against the floorplan" measures this per unit. Spreading the cells or holding
each bank's registers to a region under its macro cost wire, power and slack there, so the compact
placement stands.

Signals route on Metal1 to Metal5. TopMetal2 belongs to the chip.

Power grid
~~~~~~~~~~

The grid is Metal1 rails, Metal5 straps over the SRAMs across their vertical Metal4 supply pins, and
vertical TopMetal1 straps, which are the block's supply pins. Metal5 runs horizontally like the
rails, so over the logic the rails reach TopMetal1 through via stacks, and the TopMetal1 pitch sets
the drop. The limit is 3% static drop per rail, taken over the whole block because it is one level.
The drop analysis feeds each rail at the TopMetal1 straps where the chip's TopMetal2 straps would
cross them, at the pitch given in the integration notes.

Spare cells
~~~~~~~~~~~

From release 1.2 on, the base layers hold clusters of spare cells, so that a later functional fix
can be made by changing metal and via masks alone. A cluster holds what the fixes that this block is
likely to need are built from:

.. list-table::
   :header-rows: 1

   * - Cells
     - Each
     - For
   * - sg13g2_inv_2
     - 2
     - an inverted enable or a polarity fix
   * - sg13g2_nand2_1, sg13g2_nor2_1
     - 2, 2
     - a decode term or a qualifier on a strobe
   * - sg13g2_a21oi_1, sg13g2_o21ai_1
     - 1, 1
     - a set or clear term on a flop's next state
   * - sg13g2_mux2_1
     - 2
     - a mux leg, such as a new read-back bit or a hold on a register
   * - sg13g2_xor2_1, sg13g2_xnor2_1
     - 1, 1
     - a counter bit or a comparison
   * - sg13g2_buf_4, sg13g2_buf_2
     - 1, 1
     - a fanout split, or a load taken off a full net
   * - sg13g2_dlygate4sd3_1
     - 1
     - a hold fix
   * - sg13g2_sdfrbpq_1
     - 2
     - a status or state flop, or a counter bit, with reset and scan
   * - sg13g2_antennanp
     - 1
     - an antenna repair on a rerouted net
   * - sg13g2_tielo, sg13g2_tiehi
     - 5, 1
     - the ties of the 40 spare inputs, and a constant 1 for a fix

A cluster is 24 cells and 342.9 um² of cell area. The flop pair is there because a new event, flag or count needs a register (release 1.1 added
nine), and a crossing into the other clock needs two.

Every logic cell must lie within 200 um (Manhattan) of every cell of one complete cluster, so that a
fix's wires stay short at 115 MHz. At the slow corner a 200 um wire on Metal2 or Metal3 (35 fF and
415 ohm from the flow's layer values) adds about 0.40 ns behind a spare NAND2 and 0.08 ns behind the
spare sg13g2_buf_4, against release 1.1's worst setup slack of 0.868 ns. A cluster covers a diamond
of 2r² around its site, so the 2.65 mm² of the core that the macros leave needs at least 46 clusters
at r = 170 um. The macro rows and the core's edges bring the cover to 75. We plan at 170 um, which
leaves 30 um for the spread of a cluster's own cells after legalization. The 75 clusters add 1,800
cells and 25,719 um², 2.77% of the 927,403 um² of placed standard cells, within the 1% to 3% that
we allow for spares.

Every spare input is tied low through its cluster's sg13g2_tielo cells, at most eight inputs to a
tie, and every spare output is left open. A spare flop's clock, reset, scan enable, scan data and
data pins are all tied, so it sits in reset with a stopped clock and its output holds 0. Spare flops
are on no scan chain. A fix that uses a spare flop joins it to the design in metal:

- Its clock pin moves to a clock-tree leaf net of its clock with fewer than eight sinks. In release
  1.2, 1,372 of the 1,662 leaf nets that clock the flops have room, and the median spare flop lies
  16 um from one (460 um at worst, where the fix has to time the longer wire).
- Its reset pin moves to the domain's reset net at a leaf with fewer than eight loads (813 of 1,404
  have room, at a median of 21 um).
- It joins the nearest chain between two stitched flops: the first one's output goes to the spare's
  scan data pin, and the spare's output to the second one's scan data pin. Nearly every scan-enable
  leaf already has eight loads, so a spare buffer takes one load's place on the leaf and drives that
  load and the spare's scan enable pin. A chain grows by one flop and stays within its balance.

Spare cells carry the names ``spare_cNN_KIND_K`` (cluster NN, kind as in the first column's cell
name, such as ``nand2``, ``flop`` or ``tielo``, and index K), and their tie nets ``spare_cNN_lo_K``.
``make spare-check`` measures the mix and the reach on a layout, and ``make spare-check-bad`` shows it
failing on a layout that lacks cluster c00.

Power
-----

Power is judged at the slow corner (1.08 V, 125 C) on the routed netlist, with the activity of the
bench's runs at three loads. Full load is ``workload``, back-to-back dwells with every cell above
threshold. Partial load is ``partial``, dwells on half the cycles and half their cells under
threshold. Idle is ``idle``, both clocks running and no dwell. The standard cells at idle may draw at
most 15% of their full-load power, and the whole block at partial load at most 55% of its full-load
power. The project's analysis stops at the last drain beat of each run. Sign-off's ``power_mw``
averages the whole ``workload`` run at the typical corner.

Release 1.4 has targets against release 1.3, whose figures are measured again in the same run with
the same tools, Liberty files, bench runs and extraction:

.. list-table::
   :header-rows: 1

   * - Figure, full load
     - Target
     - Release 1.3
     - Release 1.4
   * - Standard cells, slow corner
     - at most 88% of release 1.3
     - 40.16 mW
     - 35.09 mW (87.4%)
   * - SRAMs, slow corner
     - not above release 1.3
     - 24.52 mW
     - 24.51 mW
   * - Sign-off's ``power_mw``, typical corner
     - at most 68.1 mW
     - 72.47 mW
     - 66.71 mW
   * - Standard cells in a timed run of cycles 4,352 to 6,143, slow corner
     - below release 1.3
     - 58.35 mW
     - 51.83 mW
   * - Idle against full-load cells, partial against full load
     - at most 15%, at most 55%
     - 6.2%, 38.5%
     - 5.6%, 36.7%

The timed run counts every transition of the routed netlist with the slow corner's delays, so it
includes the glitches that a zero-delay run leaves out (14.9% of release 1.3's cell power in that
window, 15.8% of release 1.4's). Release 1.4 saves in the clock tree. The root buffer of every
branch, the skew bound, synthesis with a power weight and the early SRAM clocks (section "Release
1.4" above) were chosen from release 1.3's power split by class, in which the flops' clock pins, the
tree below the clock gates and the gates themselves took 44% of the cell power. The RTL is release
1.3's.

Verification
------------

The reference model is bit-exact per map word, drain beat and status register. The top-level testbench drives the ports only and checks every drain beat and the event counts
against the model, MAP_SATURATED at every TILE_DONE from release 1.1 on, and DRAIN_BUSY at every
STATUS read of its drain-busy runs from release 1.3 on.
Its runs are listed in the testbench's own notes. The full-load run ``workload`` prints two figures:
``dwell_cycles``, the largest interval between the first samples of consecutive dwells of one tile
(goal 2,048), and ``drain_cycles``, the largest time from the last sample of a tile's last dwell to
that tile's first drain beat with ``md_ready`` high (goal 2,150). The map read-modify-write pipeline
and the dwell buffer's write queues are model-checked in Murphi (``make model``).

Model checking
~~~~~~~~~~~~~~

Two Murphi models check the two places where requests collide, at the smallest size where they do.

.. list-table::
   :header-rows: 1
   :widths: 18 42 20 20

   * - Model
     - Checks
     - Size
     - States, time
   * - ``map_bank``
     - Every write carries exactly the earlier updates of its word, in order. An idle bank holds
       the expected sums. No read returns undefined data. No deadlock.
     - 2 words, values 0 to 3, one optional update per edge
     - 12,090, under 1 s
   * - ``dwell_queues``
     - Each read finds its own dwell's sample. No write lands before the read of its address. No
       queue overflows, and no queue holds more than two writes. No deadlock, and the intake always
       reaches the next dwell.
     - 4 pulses of 8 gates, 4 banks, queues of 3, 4 front-end stages, random input gaps and reader
       holds
     - 75,294, 3 s

Writing the models settled three points that the plan left open, and the RTL follows them. The
forwarded sum is chosen when the sum is computed, youngest first: the sum register, then the words
written one and two edges before. A full queue stalls the front end on its count before that
cycle's writes. ``pc_ready`` counts a read issued in the same cycle as issued.

``make model`` also runs two broken variants, which must fail. Forwarding from only two updates in
flight loses the second of two updates of one word three cycles apart. A ``pc_ready`` that ignores the
reader lets the first sample of a new dwell overwrite an unread sample when the reader is held at a
tile boundary. Both cases are runs of the testbench (``hazards`` and ``drain``). The models leave out
the drain read and clear, values beyond the small range, resets, the tile hold at the port (input gaps
stand in for it), the full 11-bit address and the real pipeline lengths.
