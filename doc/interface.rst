Seaboard-GMP interface
======================

This document gives what is seen at the ports and registers of ``seaboard_gmp``, fully enough to
verify the block from outside. The arithmetic behind the map values is in the specification's
Processing section, and the reference model follows it bit for bit.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``proc_clk``
     - in
     - 1
     -
     - Processing clock, 115 MHz (8.695 ns), or 130 MHz (7.692 ns) in release 2.0. 25 MHz in
       scan shift.
   * - ``proc_rst_n``
     - in
     - 1
     - async
     - Processing reset, active low. Asserted asynchronously, released through a synchronizer.
       ``proc_clk`` may be stopped while it is low.
   * - ``pc_valid``
     - in
     - 1
     - proc_clk
     - A sample is offered.
   * - ``pc_ready``
     - out
     - 1
     - proc_clk
     - The block takes the offered sample at this edge.
   * - ``pc_data``
     - in
     - 48
     - proc_clk
     - Σ I [47:36], Σ Q [35:24], Δ I [23:12], Δ Q [11:0], 12-bit two's complement each.
   * - ``pc_pulse_start``
     - in
     - 1
     - proc_clk
     - The sample is the first of a pulse.
   * - ``pc_dwell_start``
     - in
     - 1
     - proc_clk
     - The sample is the first of a dwell (and of its first pulse).
   * - ``md_valid``
     - out
     - 1
     - proc_clk
     - A drain beat is offered.
   * - ``md_ready``
     - in
     - 1
     - proc_clk
     - The map memory controller takes the beat at this edge.
   * - ``md_data``
     - out
     - 128
     - proc_clk
     - Word b of map banks 0 to 3 in bits [31:0], [63:32], [95:64] and [127:96].
   * - ``md_last``
     - out
     - 1
     - proc_clk
     - Marks beat 511, the last of a tile.
   * - ``hclk``
     - in
     - 1
     -
     - Register clock, 50 MHz, asynchronous to proc_clk.
   * - ``hresetn``
     - in
     - 1
     - hclk
     - Register reset, active low, released in step with hclk as AHB requires.
   * - ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
       ``ahb_hwdata[31:0]``, ``ahb_hready``
     - in
     -
     - hclk
     - AHB-Lite slave inputs. Bursts are taken as single transfers.
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     -
     - hclk
     - AHB-Lite slave outputs, all from registers.
   * - ``dwell_irq``
     - out
     - 1
     - hclk
     - Level interrupt, high while any enabled event is pending.
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - both
     - Scan shift enable and test mode. Both must be 0 in functional operation.
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - 8
     - both
     - Eight scan chains. While ``scan_en`` is low, ``scan_out[k]`` carries the last flop of chain
       k, so it has no fixed value in functional operation. Each release stitches its own chains.

Samples
-------

A dwell is ``DOPPLER_BINS`` pulses of 2048 / ``DOPPLER_BINS`` range gates, 2,048 samples in all
(8 pulses of 256 gates as built). A sample is transferred in a cycle where both ``pc_valid`` and
``pc_ready`` are high. The source holds data and markers while ``pc_ready`` is low.

The first sample of a dwell carries ``pc_dwell_start``, and the first sample of every other pulse
carries ``pc_pulse_start``. Streams that break this rule are repaired as follows, and each repair
sets an event bit.

.. list-table::
   :header-rows: 1
   :widths: 22 50 18

   * - Case
     - Outcome
     - Event
   * - Pulse marker before the pulse has all its gates
     - The marked sample is taken, the rest of the pulse is filled with zeros, with ``pc_ready``
       low, and the marked sample then starts the next pulse. If the short pulse was the dwell's
       last, the dwell is then complete and the marked sample is dropped with LONG_DWELL.
     - SHORT_PULSE
   * - A pulse other than the dwell's last has all its gates and the next sample has no marker
     - That sample and all that follow are dropped until the next marker.
     - LONG_PULSE, once per pulse
   * - Dwell marker before the dwell has 2,048 samples, within a pulse too
     - The marked sample is taken and the new dwell begins at that edge (below). The rest of the
       old dwell is then filled with zeros, with ``pc_ready`` low, and the marked sample enters
       the new dwell after the fill.
     - SHORT_DWELL alone
   * - Samples after a dwell's 2,048th without a dwell marker
     - Dropped, pulse markers included.
     - LONG_DWELL, once per dwell
   * - Samples before the first dwell marker after ``proc_rst_n``
     - Dropped.
     - none

A dropped sample is still transferred (``pc_ready`` high) and has no effect. The block takes the
marked sample first and then holds ``pc_ready`` low for one cycle per missing sample, or one fewer
where the marked sample of a short last pulse is dropped.

A dwell begins at the edge that takes its first sample, also when that sample cuts the previous
dwell short and waits behind the fill (release 1.5 on; earlier releases begin such a dwell only
after the fill and any hold). That edge decides the dwell's set, its place in a tile, its
order against a FLUSH, the DRAIN_BUSY close and NCO_CURRENT. A COMMIT or FLUSH that reaches the
processing side after that edge applies to the following dwell, although the marked dwell's
samples enter the block only after the fill and any hold.

EVENTS shows each of the four bits above 49 to 69 ns after the ``proc_clk`` edge that causes it
(one ``proc_clk`` cycle to its toggle and two to three hclk cycles through the synchronizer, one
more when a synchronizer resolves late). The edge is the one that takes the marked sample for
SHORT_PULSE and SHORT_DWELL, the one that takes the first dropped sample for LONG_PULSE and
LONG_DWELL, and for a marked sample dropped after a short last pulse the one that takes the last
zero of the fill, so that LONG_DWELL comes only after the fill.

``pc_ready`` is low while the processing side is in reset, until it holds a configuration set after
reset, while zero filling, while the first dwell of a new tile is held (see Tile drain), for the
first sample of a new dwell while three closed tiles wait behind a stalled drain, and while
sample i of a dwell waits for read i of the previous dwell. Inside a dwell the port stays open
while three tiles wait, so a dwell marker that cuts that dwell short is still taken. Its dwell
takes the fourth place from the edge that takes the marker and waits behind the fill until a tile
has drained. In back-to-back operation the last case
never stalls: the first samples of consecutive dwells of one tile are exactly 2,048 cycles apart.

Tile drain
----------

The block accumulates dwells into a 64 x 32 tile of 32-bit saturating accumulators. A tile ends
after ``DWELLS_PER_TILE`` dwells or after a FLUSH command. Once the tile's last map write has
landed, the tile leaves on the north port as 512 beats of 128 bits. Beat b carries word b of the
four map banks, and map cell (x, y) lies in bank 2·y[0] + x[0] at word 32·y[4:1] + x[5:1]. Every
word is cleared as it is drained, so the next tile starts from zero.

With ``md_ready`` high the first beat follows the tile's last sample by at most 2,150 cycles, and
the 512 beats leave in 512 consecutive cycles. The first dwell of the next tile is held at the
south port, so that its first sample is taken no earlier than 565 + ``DOPPLER_BINS`` cycles after
the previous tile's last sample (573 as built), and its own read starts as soon as its last sample
arrives. A marked sample that cuts the previous dwell short is taken at once and waits in the block
through the fill and the hold (see Samples). When ``md_ready`` is low the drain waits, and the next
tile's read waits for the drain to end.

Registers
---------

The registers are 32-bit words on the AHB-Lite slave, at byte offsets from the block's base.
Read-write registers reset to 0 on ``hresetn``, and unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 64

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x5347_0000 plus ``DOPPLER_BINS`` (0x5347_0008 as built).
   * - 0x004
     - CTRL
     - RW
     - [0] LOCK_EN enables the clutter lock. [1] LOAD_NCO loads NCO_WORD at the set's first dwell.
   * - 0x008
     - NCO_WORD
     - RW
     - [23:0] NCO phase step per pulse, in units of 2^-24 of a turn.
   * - 0x00C
     - LOCK
     - RW
     - [15:0] LOCK_STEP, unsigned, the NCO step of one lock decision. [23:16] LOCK_FRACTION, the
       imbalance threshold in 1/256 of the total power.
   * - 0x010
     - THRESHOLD
     - RW
     - [23:0] \|Σ\|² threshold. Cells below it skip the ratio and the map.
   * - 0x014
     - ANGLE
     - RW
     - [11:0] BORESIGHT, in 1/4096 of a turn. [27:16] SLOPE, signed, angle units per unit ratio.
   * - 0x018
     - RANGE
     - RW
     - [15:0] RANGE_START and [23:16] RANGE_STEP, in 1/16 map cell.
   * - 0x01C
     - ORIGIN
     - RW
     - [15:0] ORIGIN_X and [31:16] ORIGIN_Y, signed, in 1/16 map cell.
   * - 0x020
     - TILE
     - RW
     - [7:0] DWELLS_PER_TILE (0 acts as 1).
   * - 0x024
     - COMMAND
     - WO
     - [0] COMMIT, [1] FLUSH. Write 1 to act. Reads 0.
   * - 0x028
     - STATUS
     - RO
     - [0] COMMIT_BUSY, [1] PROC_IN_RESET, [2] FLUSH_BUSY, [3] DRAIN_BUSY (release 1.3 on).
   * - 0x02C
     - EVENTS
     - RW1C
     - [0] DWELL_DONE, [1] TILE_DONE, [2] SHORT_PULSE, [3] LONG_PULSE, [4] SHORT_DWELL,
       [5] LONG_DWELL, [6] PROC_RESET, [7] TILE_LOST, [8] MAP_SATURATED (release 1.1 on).
   * - 0x030
     - IRQ_ENABLE
     - RW
     - Same bits as EVENTS.
   * - 0x034
     - NCO_CURRENT
     - RO
     - [23:0] NCO word of the newest dwell begun. A read whose address phase ends less than 114 ns
       after the edge that takes a dwell's first sample shows the previous word, and one that ends
       155 ns or more after it shows the dwell's word. That is up to 250 ns when the previous word
       is still crossing, and up to 0.5 us (0.7 us with ``DOPPLER_BINS`` = 16 or 32) for a dwell
       whose marker cuts short a dwell of fewer than 64 samples, while the lock decision three
       dwells back finishes. It reads 0 from the first read that shows PROC_IN_RESET until a dwell
       begins. After ``hresetn`` it reads 0 for up to eight hclk cycles, then the newest word.
   * - 0x038
     - DWELL_COUNT
     - RO
     - [15:0] DWELL_DONE events since ``hresetn``, wrapping.
   * - 0x03C
     - TILE_COUNT
     - RO
     - [15:0] TILE_DONE events since ``hresetn``, wrapping.

CTRL to TILE are staging registers. They take effect only through COMMIT, which copies all of
them at once into the committed set on the hclk side and then hands that set to the processing
side. The set takes effect at the first sample of the next dwell and stays with that dwell to the
end of its processing, so a dwell is always processed with one complete committed set.
COMMIT_BUSY reads 1 from the data phase of a COMMIT write until the processing side has
acknowledged the copy, and during the copy that follows a processing reset.

DWELL_DONE is set for every dwell when its processing has ended, after its last map write if it
has any. TILE_DONE is set when the beat with ``md_last`` is taken. PROC_RESET is set when
``proc_rst_n`` is asserted, and TILE_LOST when that reset cut a drain short. ``dwell_irq`` is high
while ``EVENTS & IRQ_ENABLE`` is not zero.

MAP_SATURATED (release 1.1 on) is set in the same hclk cycle as a tile's TILE_DONE when at least
one map write of that tile clipped, that is, when the word's sum exceeded 0xFFFF_FFFF and
0xFFFF_FFFF was written in its place. An update that leaves a word at exactly 0xFFFF_FFFF, or
adds 0 to a word already there, does not clip. The flag covers the writes of the tile's own dwells
and nothing else, so a host that reads EVENTS after each TILE_DONE knows whether the tile just
drained holds a clipped word. Release 1.0 reads 0 in bit 8 of EVENTS and IRQ_ENABLE and ignores
writes to it, so software can tell release 1.1 by writing 1 to IRQ_ENABLE[8] and reading it back.
A driver that writes 1 to unused bits of IRQ_ENABLE must clear EVENTS[8] too, or ``dwell_irq``
stays high after the first clipped tile.

Drain busy
----------

DRAIN_BUSY (release 1.3 on) reads 1 while a closed tile waits for its drain or drains, and while a
FLUSH is on its way to the processing side. A tile closes at the ``proc_clk`` edge that takes the
first sample of its ``DWELLS_PER_TILE``-th dwell, or when the processing side takes the FLUSH that
ends it, an empty tile included. It stops counting at the edge that takes its beat with
``md_last``. The bit is a level with no time-out, so it stays 1 for as long as ``md_ready`` holds a
drain. Reading STATUS has no side effect, and bits 3 to 0 of one read come from one hclk edge.

The bit lags the ports. A close or a taken last beat reaches the processing side's level two
``proc_clk`` cycles after its port edge, and the level reaches STATUS through three hclk flops. A
read shows the level as the third hclk edge before the end of its address phase sampled it, so a
change shows from 77 to 97 ns after the port edge that causes it, and up to 130 ns when the level
changes within a setup time of an hclk edge. A FLUSH counts from the edge that completes its write.
A STATUS read in the data phase of that write already returns 1, and the bit then stays 1 until
the flushed tile has taken its last beat.

A read that returns DRAIN_BUSY 0 means:

- Every tile that closed at least 130 ns before the end of the read's address phase has taken its
  last beat, and its TILE_DONE, with MAP_SATURATED where due, is already set in EVENTS. A reset
  right after the read loses neither.
- No FLUSH written before the read is outstanding.
- A tile that closes by count after that point offers its first beat no earlier than 4,148
  ``proc_clk`` cycles after its close (36.07 us), and its drain starts inside the block four cycles
  before the first beat.

So a ``proc_rst_n`` that falls within 35 us of the read, with no FLUSH written in between, cuts no
drain and sets no TILE_LOST. The 35 us are the drain's 36.03 us less the read's largest lag,
rounded down. They hold as built (115 MHz, 8 bins) and grow at 16 and 32 bins. In release 2.0,
at 130 MHz, the 4,148 cycles take 31.91 us and the window is 31 us. A 0 read says
nothing about a reset more than 35 us later, which needs a new read. DRAIN_BUSY at 0 means that
no TILE_LOST will come, not that nothing is lost: the reset still discards the open tile and every
dwell in flight without an event.

DRAIN_BUSY can read 0 for a moment between two tiles. With ``DWELLS_PER_TILE`` at 2 and dwells back
to back, for example, the next tile closes about eight ``proc_clk`` cycles after the previous tile's
last beat, and a read may or may not fall in that gap.

Releases before 1.3 read 0 in bit 3. From release 1.3 on DRAIN_BUSY reads 1 in every read that
shows FLUSH_BUSY, so a driver can tell release 1.3 by reading STATUS after a FLUSH it writes
anyway. A driver that waits for COMMIT_BUSY or FLUSH_BUSY must test those bits alone, since
DRAIN_BUSY stays 1 while ``md_ready`` holds a drain. DRAIN_BUSY has no meaning while ``test_mode``
or ``scan_en`` is 1, nor after power-up or test mode until ``hresetn`` has been applied and
``proc_clk`` has run with ``proc_rst_n`` low.

Transfers
---------

A transfer with no error completes with no wait state, except for the COMMAND writes below. An
ERROR response takes two cycles (HRESP high with HREADYOUT low, then with HREADYOUT high) and
the access has no effect. The following give ERROR:

- an offset of 0x040 or more, or one that is not a multiple of 4,
- HSIZE other than a word,
- a write to ID, STATUS, NCO_CURRENT, DWELL_COUNT or TILE_COUNT.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - COMMIT while the previous copy is still in progress
     - The write gets wait states until the copy is acknowledged, then starts a new copy.
   * - COMMIT or FLUSH while the processing side is in reset
     - The write gets wait states until the reset has ended and, for COMMIT, until the copy that
       follows reset has been acknowledged.
   * - COMMAND write in the first two hclk cycles after ``proc_rst_n`` falls
     - The reset reaches the hclk side through a synchronizer, so STATUS.PROC_IN_RESET reads 1 in
       every read whose address phase ends at the third hclk edge after ``proc_rst_n`` falls or
       later. A write completed before that counts as written before the reset. A COMMIT's set
       arrives with the copy that follows the reset, and a FLUSH is lost with the tile that the
       reset clears.
   * - Staging write during a copy
     - Taken at once. The copy reads the committed set, not the staging registers, so the write
       only affects the next COMMIT.
   * - Two updates of one map word in consecutive cycles, or up to three cycles apart
     - Both land. The later one adds to the earlier one's sum.
   * - FLUSH while a dwell is being taken in, read or processed
     - The tile ends after the newest dwell whose first sample has been accepted. The next dwell
       starts a new tile and is held at the south port as after a counted tile.
   * - FLUSH with no dwell of the current tile in flight
     - The drain starts at once. A tile with no dwell drains 512 beats of zeros, after any drain
       in progress. After ``proc_rst_n`` the drain also waits until the map has been cleared, so no
       beat is offered in the first 512 cycles after the reset is released.
   * - FLUSH while the current tile is still empty and the previous tile's last dwell is in
       flight
     - No effect. The newest dwell already ends a tile.
   * - FLUSH in the cycle in which a dwell's first sample is taken
     - The tile ends before that dwell.
   * - FLUSH or COMMIT while a dwell marker that cut the previous dwell short waits behind the
       fill (release 1.5 on)
     - A FLUSH that reaches the processing side from the edge that took the marker on waits,
       with FLUSH_BUSY set, until that dwell has begun inside the block, and then ends the tile
       after it. A COMMIT is copied as usual and applies to the next dwell, because the waiting
       dwell keeps the set that stood at its marker's edge.
   * - FLUSH while the previous FLUSH is still crossing (FLUSH_BUSY 1)
     - The write gets wait states until the previous FLUSH has been acknowledged, and then acts as
       a FLUSH of its own.
   * - FLUSH while three closed tiles already wait behind a stalled drain
     - The flush stays pending, with FLUSH_BUSY set, until a tile has drained, and keeps its place
       ahead of a dwell whose marker is taken meanwhile. A further FLUSH write gets wait states
       until then. ``pc_ready`` also stays low for the first sample of a new dwell while three
       tiles wait. The one dwell whose marker cuts a running dwell short takes the fourth place at
       the edge that takes the marker.
   * - LOAD_NCO in a set while clutter-lock steps are pending
     - The loaded word takes priority at its dwell, and every step decided by an earlier dwell is
       cancelled, including steps whose sums are not finished yet.
   * - ``proc_rst_n`` alone
     - The processing side returns to reset, ``pc_ready`` and ``md_valid`` fall, and the map is
       cleared. A drain in progress ends without ``md_last`` and sets TILE_LOST. A drain counts as
       in progress from its first beat on. A reset that comes after a drain has started inside the
       block but before any hclk edge has seen it, at most about one hclk cycle before the first
       beat, may end it without TILE_LOST. The registers keep their values, and an event made at
       least one ``proc_clk`` cycle before the reset still reaches EVENTS (release 1.5 on). A
       request that the reset clears shows COMMIT_BUSY or FLUSH_BUSY at 0 from the first read that
       shows PROC_IN_RESET. On release, the processing side fetches the committed set, keeps
       ``pc_ready`` low until it has it, and drops samples until the next dwell marker.
   * - MAP_SATURATED, a tile closed by FLUSH
     - The flag covers the dwells that the flushed tile holds. A tile with no dwell, which drains
       512 beats of zeros, never sets MAP_SATURATED.
   * - MAP_SATURATED, closed tiles waiting behind a stalled drain
     - The map holds one tile at a time. The dwells of a waiting tile are read and written to the
       map only after the drain ahead of it has read and cleared its last word, and a drain starts
       only once the previous tile's beat with ``md_last`` has been taken. Each tile's TILE_DONE
       therefore carries the flag of its own writes, whatever waits in the queue and however long
       ``md_ready`` stays low.
   * - MAP_SATURATED, TILE_DONE and a clear in one cycle
     - A write of 1 to EVENTS bit 1 or bit 8 in the cycle in which TILE_DONE and MAP_SATURATED are
       set leaves both set, as for every event.
   * - ``proc_rst_n`` during a tile or its drain
     - The reset clears the map and the clip record of the tile in progress. A drain cut short sets
       TILE_LOST and neither TILE_DONE nor MAP_SATURATED. Clips before the reset never reach a later
       tile. A tile whose last beat was taken at least one ``proc_clk`` cycle before the reset sets
       TILE_DONE, and MAP_SATURATED with it if it clipped. A reset in the cycle after that beat may
       lose both. A reset less than two hclk cycles (40 ns) after the last beat was taken may also
       set TILE_LOST, although every beat was taken. Releases before 1.5 clear the event toggles
       with the reset: there a tile-done event within four hclk cycles of the reset may be lost,
       a reset less than two hclk cycles after the last beat may set TILE_LOST in its place, and
       one from two to four hclk cycles after it may set neither.
   * - ``hresetn`` alone
     - The registers, the committed set and the counters return to reset. The processing side
       keeps its configuration, its NCO word, the map and the stream. A copy in progress is
       discarded and the processing side keeps the set it had. The first transfer after release
       is taken.
   * - ``hresetn`` while the processing side fetches its set after ``proc_rst_n`` (``pc_ready``
       still low)
     - The processing side gets either the set committed before ``hresetn`` or the reset values,
       whole, and keeps it until the next COMMIT.
   * - ``hresetn`` during a tile or its drain
     - EVENTS, with MAP_SATURATED, returns to 0. The processing side keeps the tile's clip record,
       so a tile that drains after the release sets TILE_DONE, and MAP_SATURATED if any of its
       writes clipped, including writes made before or during the reset. A tile whose last beat is
       taken from three hclk cycles before ``hresetn`` falls to three ``proc_clk`` cycles after it
       rises may set both TILE_DONE and MAP_SATURATED, or neither. MAP_SATURATED is never set
       without TILE_DONE.
   * - STATUS read in the data phase of a FLUSH write (release 1.3 on)
     - DRAIN_BUSY and FLUSH_BUSY both read 1 in that read.
   * - ``proc_rst_n`` while a tile is closed or drains (release 1.3 on)
     - DRAIN_BUSY does not read 0 before PROC_IN_RESET has read 1, and reads 0 from at most two
       hclk cycles after the first read that shows PROC_IN_RESET. TILE_LOST, if the reset cut a
       drain, is set in the cycle in which PROC_IN_RESET first reads 1. DRAIN_BUSY then reads 0
       until PROC_IN_RESET has read 0 again. Closed tiles that had not started their drain are
       discarded without an event.
   * - ``proc_rst_n`` while a FLUSH crosses (release 1.3 on)
     - A FLUSH that the processing side has not yet taken is lost with the reset, and DRAIN_BUSY
       stops counting it from the first read that shows PROC_IN_RESET (at once before release
       1.5).
   * - ``hresetn`` while a tile is closed or drains (release 1.3 on)
     - ``hresetn`` does not change the state that DRAIN_BUSY reports. DRAIN_BUSY reads 1 in every
       read whose address phase ends at one of the first three hclk edges after the release, and
       the processing side's level in later reads.
       A ``proc_rst_n`` within two hclk cycles after the release may cut a drain without
       TILE_LOST, as in release 1.0, because ``hresetn`` also clears the hclk copy of the drain's
       busy flag.
   * - ``hresetn`` after a FLUSH write (release 1.3 on)
     - A FLUSH still held behind three waiting tiles (FLUSH_BUSY 1) is discarded. Any other
       FLUSH completed at least 40 ns before ``hresetn`` falls has been taken, and its tile drains
       and shows in DRAIN_BUSY after the release. One completed later may be taken or dropped, and
       from release 1.5 on it is taken whole or dropped whole.
