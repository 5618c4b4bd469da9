diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -64,6 +64,20 @@
 An action can hold a tile's last beat (``md_ready`` low on beat 511) and release it at a chosen
 time. The reset sweeps of ``saturation_resets`` use this and print a ``SWEEP`` line for each point.
 
+From release 1.3 on, every STATUS read must show 0 in bits 31 to 4, DRAIN_BUSY wherever it shows
+FLUSH_BUSY, and FLUSH_BUSY at 0 from the release of ``hresetn`` until the next FLUSH write. The runs whose cases ask for it also check DRAIN_BUSY in every STATUS read
+against the model's rule for the bit (``DrainBusy`` in ``model/gmp_model.py``). The bench feeds the
+rule with the edges that move the level: the edge that takes the first sample of a dwell that
+closes its tile by count (marked in the case's dwell table), the edge that takes a last beat, the
+first ``proc_clk`` edge of a processing reset, and the hclk edge that completes a FLUSH write that
+the case says closes a tile. A read whose address phase ends at hclk edge E must show the level as
+it stood just before edge E - 3, either value when an event lies within 0.2 ns of that edge, and 1
+in the first three reads after ``hresetn`` rises. These runs also fail when a tile closed by count
+offers its first beat sooner after its close than the model's bound (4,148 cycles at 8 bins), and
+when DRAIN_BUSY reads 0 within 120 ns after ``proc_rst_n`` cut a closed tile without a read of
+PROC_IN_RESET at 1 before it. Their polls read STATUS back to back, with one idle hclk cycle
+between batches of 2 to 64 reads.
+
 At the end of each run the bench waits for the last tile, checks DWELL_COUNT, TILE_COUNT and the
 EVENTS bits (bit 8 must be clear by then), and checks that ``dwell_irq`` follows all nine bits of
 EVENTS and IRQ_ENABLE. The last line is ``BENCH PASS``, or ``BENCH FAIL`` with the test, the time
@@ -172,6 +186,33 @@
        one before, so that the releases fall at different points of the hclk period. Each COMMIT
        moves the spot, and the dwell after the reset must land where its set puts it
        (``COMMIT during proc_rst_n`` lines).
+   * - ``drain_busy``
+     - Idle reads, then back-to-back tiles of one, two and three dwells, two of each, with STATUS
+       read in every cycle and each set committed in the dwell before it. A tile closes while the
+       one before it drains, so DRAIN_BUSY must stay 1 across the last beat, and tiles of two
+       and three dwells show the short real 0 between tiles where the model has it.
+   * - ``drain_busy_stall``
+     - ``md_ready`` low from beat 505 for more than 10,000 cycles with STATUS read in every cycle,
+       then ``proc_rst_n`` (TILE_LOST). ``md_ready`` low at beat 511 alone for 10,000 cycles, then
+       high. Last, a tile held at beat 511 with the next tile closed behind it, and
+       ``proc_rst_n``: one TILE_LOST, no TILE_DONE, and the waiting tile dropped (``STALL`` lines).
+   * - ``drain_busy_flush``
+     - An empty tile flushed while idle, with STATUS read in the FLUSH write's data phase and in
+       every cycle after it. A FLUSH in the back-end tail of a dwell that opened a tile of two. A
+       FLUSH with no effect while a tile closed by count is read. Five FLUSH writes with
+       ``md_ready`` low, so one tile drains, three wait and the fifth FLUSH is held back. Last, a
+       FLUSH written during ``proc_rst_n``, whose empty tile waits for the map clear.
+   * - ``drain_busy_resets``
+     - Reads right after test mode and both resets. ``proc_rst_n`` as soon as DRAIN_BUSY reads 0
+       after an empty tile's last beat, taken at four points of the hclk period, then 0 to 10
+       ``proc_clk`` edges after the last beat, in the cycle of the last beat at five points of
+       the hclk period, and with the beat still held (``SWEEP`` lines). A 0 read before the reset
+       must keep TILE_DONE and TILE_COUNT and set no TILE_LOST. A tile
+       closing just after DRAIN_BUSY reads 0, with ``proc_rst_n`` 35 us after the read (no drain,
+       no TILE_LOST) and 36.6 us after it (TILE_LOST), printed as ``SAFE`` lines. ``hresetn`` in
+       mid-drain and with a last beat held, 1.5 ``proc_clk`` periods after a FLUSH, which is
+       dropped, and three and ten hclk cycles after one, which is taken, each with STATUS read
+       from the first transfer after the release.
 
 Sign-off takes at most twelve runs of a bench from the design file, and release 1.0 has eleven.
 The design file of release 1.1 therefore lists those eleven and ``saturation``, which covers the
@@ -180,12 +221,14 @@
 with the same top and bench file. The bench check runs the twelve runs of the design file. The
 coverage and mutants checks run the second entry as well, and the mutants check fails if any
 run fails with no mutant in. A release run leaves the entry out, so its three runs count only
-when release 1.1 is signed off with its full configuration.
+when release 1.1 is signed off with its full configuration. The configuration of release 1.3's
+patched copy puts its four runs into that second entry, behind release 1.1's three.
 
 Cases from the review and the models
 ------------------------------------
 
-These cases come from the design review, its release 1.1 rows C1 to C7 among them, and from
+These cases come from the design review, its release 1.1 rows C1 to C7 and release 1.3 rows D1
+to D11 among them, and from
 counterexamples of the Murphi models of the map bank and the dwell buffer, each run on a model
 variant that breaks one rule of the plan.
 
@@ -225,6 +268,28 @@
      - ``saturation``
    * - One word updated 1, 2 and 3 cycles apart, clipping only through the forwarded sum (C7)
      - ``saturation_edges``
+   * - A tile closed by count offers its first beat no sooner than the model's bound after its
+       close, checked at every such tile (D1, D5)
+     - ``drain_busy``, ``drain_busy_stall``, ``drain_busy_resets``
+   * - ``md_ready`` held low from beat 505 and at beat 511 for 10,000 cycles (D2)
+     - ``drain_busy_stall``
+   * - FLUSH and a STATUS read in the next transfer, an empty tile, a dwell's tail, no effect,
+       three tiles waiting, and the map clear after a reset (D3)
+     - ``drain_busy_flush``
+   * - Back-to-back tiles of one, two and three dwells read in every cycle (D4)
+     - ``drain_busy``
+   * - A tile closing just after a 0 read, and ``proc_rst_n`` 35 and 36.6 us later (D5)
+     - ``drain_busy_resets``
+   * - ``proc_rst_n`` in the cycle after the first 0 read, and swept across the last beat
+       (D6, D7)
+     - ``drain_busy_resets``
+   * - ``proc_rst_n`` with a tile held at its last beat and another waiting (D8)
+     - ``drain_busy_stall``
+   * - ``hresetn`` in mid-drain, with a last beat held and after a FLUSH, read from the first
+       transfer after it, and the reads after test mode (D9, D11)
+     - ``drain_busy_resets``
+   * - Bits 31 to 4 of STATUS at 0, and DRAIN_BUSY with FLUSH_BUSY in one read (D10)
+     - every run
 
 Known mutant survivors
 ----------------------
diff -ru a/tb/seaboard_gmp_tb.sv b/tb/seaboard_gmp_tb.sv
--- a/tb/seaboard_gmp_tb.sv
+++ b/tb/seaboard_gmp_tb.sv
@@ -60,6 +60,23 @@
     localparam int ACT_HRESET_LATER   = 25;
     localparam int ACT_PRESET_LATER   = 26;
     localparam int ACT_PRESET_AFTER_FIRST = 27;
+    localparam int ACT_POLL_STATUS    = 28;
+    localparam int ACT_ZERO_READ      = 29;
+    localparam int ACT_RESET_AFTER_ZERO = 30;
+    localparam int ACT_FLUSH_POLL     = 31;
+    localparam int ACT_FLUSH_NOWAIT   = 32;
+    localparam int ACT_STALL_RESET    = 33;
+    localparam int ACT_LAST_BEAT_RESET = 34;
+    localparam int ACT_HRESET_POLL    = 35;
+
+    // Ends of a STATUS poll
+    localparam int POLL_CYCLES  = 0;
+    localparam int POLL_TILES   = 1;
+    localparam int POLL_SAMPLES = 2;
+    localparam int POLL_BEATS   = 3;
+
+    // Case flag of the runs that check DRAIN_BUSY against the model
+    localparam int FLAG_DRAIN_BUSY = 8;
 
     // md_ready patterns
     localparam int READY_HIGH     = 0;
@@ -205,6 +222,43 @@
     bit          race_writes = 1'b0;
     int          race_slot = -1;
 
+    // DRAIN_BUSY model. Each event carries the time at which it reaches the flop that hclk
+    // samples: two proc_clk edges after the edge that takes a closing sample or a last beat, the
+    // first proc_clk edge of a processing reset, and at once for a FLUSH that closes a tile.
+    localparam int DRAIN_EVENTS = 1024;
+    localparam int DRAIN_CLOSE  = 0;
+    localparam int DRAIN_LAST   = 1;
+    localparam int DRAIN_FLUSH  = 2;
+    localparam int DRAIN_RESET  = 3;
+    localparam int DRAIN_STAGES = 3;
+    bit          drain_checks = 1'b0;
+    realtime     drain_time [0:DRAIN_EVENTS-1];
+    int          drain_kind [0:DRAIN_EVENTS-1];
+    int          drain_count = 0;
+    longint      drain_released = -100;
+    realtime     hclk_edge_time [0:255];
+    int          close_offer_cycles;
+    int          tile_closer [0:MAX_TILES-1];
+    longint      tile_offer_cycle [0:MAX_TILES-1];
+
+    // Whether each FLUSH write closes a tile, in the order of the writes
+    bit          flush_outcome [0:63];
+    int          flush_queued = 0;
+    int          flush_taken = 0;
+
+    // After proc_rst_n cuts a closed tile, DRAIN_BUSY must not read 0 before PROC_IN_RESET reads 1
+    realtime     reset_fall_time = -1.0;
+    bit          reset_watch = 1'b0;
+
+    // hresetn clears the FLUSH handshake, so FLUSH_BUSY reads 0 until the next FLUSH write
+    bit          flush_since_hreset = 1'b0;
+
+    // STATUS reads of the reset sweeps
+    bit          sweep_active = 1'b0;
+    bit          zero_before_reset = 1'b0;
+    realtime     zero_read_time = 0.0;
+    realtime     sweep_start_time = 0.0;
+
     // AHB transfer lists
     logic        xfer_write [0:MAX_XFERS-1];
     logic [11:0] xfer_addr  [0:MAX_XFERS-1];
@@ -215,6 +269,7 @@
     logic [31:0] xfer_rdata [0:MAX_XFERS-1];
     logic        xfer_error [0:MAX_XFERS-1];
     int          xfer_waits [0:MAX_XFERS-1];
+    longint      xfer_edge  [0:MAX_XFERS-1];
     bit          other_data_phase;
     bit          other_ready;
 
@@ -288,6 +343,7 @@
             @(posedge hclk);
             hclk_cycle = hclk_cycle + 1;
             hclk_rise_time = $realtime;
+            hclk_edge_time[hclk_cycle % 256] = $realtime;
         end
     end
 
@@ -350,6 +406,18 @@
         if (saturated[0] != n_tiles)
             fail($sformatf("%s_saturated.hex lists %0d tiles, the case has %0d", test_name, saturated[0], n_tiles));
 
+        // DRAIN_BUSY: the dwell whose first sample closes each tile by count
+        drain_checks = (flags & FLAG_DRAIN_BUSY) != 0;
+        close_offer_cycles = meta[18];
+        for (int i = 0; i < MAX_TILES; i++) begin
+            tile_closer[i] = -1;
+            tile_offer_cycle[i] = -1;
+        end
+        for (int d = 0; d < n_dwells; d++) begin
+            if (dwells[d][4] && dwells[d][63:32] < MAX_TILES)
+                tile_closer[dwells[d][63:32]] = d;
+        end
+
         // Earliest pending deadline from each action on
         action_done_min[n_actions] = 32'h7FFF_FFFF;
         for (int i = n_actions - 1; i >= 0; i--) begin
@@ -386,6 +454,151 @@
         end
     end
 
+    // DRAIN_BUSY model
+
+    // Events are kept in time order, since a close or a last beat is known before it arrives
+    task automatic drain_event(input int kind, input realtime at);
+        int i;
+        if (drain_count >= DRAIN_EVENTS)
+            fail("more DRAIN_BUSY events than the bench keeps");
+        i = drain_count;
+        while (i > 0 && drain_time[i - 1] > at) begin
+            drain_time[i] = drain_time[i - 1];
+            drain_kind[i] = drain_kind[i - 1];
+            i--;
+        end
+        drain_time[i] = at;
+        drain_kind[i] = kind;
+        drain_count++;
+    endtask
+
+    // The level as the flop held it just before sample, with the FLUSH writes done by read_time
+    function automatic bit drain_level(input realtime sample, input realtime read_time);
+        int count;
+        count = 0;
+        for (int i = 0; i < drain_count; i++) begin
+            if (drain_kind[i] == DRAIN_FLUSH ? drain_time[i] > read_time + 0.01 : drain_time[i] > sample)
+                continue;
+            case (drain_kind[i])
+                DRAIN_RESET: count = 0;
+                DRAIN_LAST:  count = count > 0 ? count - 1 : 0;
+                default:     count++;
+            endcase
+        end
+        return count > 0;
+    endfunction
+
+    // What a read whose address phase ends at hclk edge read_edge must show: 0, 1, or 2 for either
+    // when an event lies within 0.2 ns of the edge that sampled it
+    function automatic int drain_expected(input longint read_edge);
+        realtime sample;
+        realtime read_time;
+        bit      low;
+        bit      high;
+        if (read_edge <= drain_released + DRAIN_STAGES)
+            return 1;
+        if (read_edge < DRAIN_STAGES || hclk_cycle - read_edge > 200)
+            return 2;
+        sample = hclk_edge_time[(read_edge - DRAIN_STAGES) % 256];
+        read_time = hclk_edge_time[read_edge % 256];
+        low = drain_level(sample - 0.2, read_time);
+        high = drain_level(sample + 0.2, read_time);
+        return low == high ? int'(low) : 2;
+    endfunction
+
+    // A tile closed by count offers its first beat no earlier than the model's bound after its close
+    task automatic first_offer(input int tile);
+        int closer;
+        tile_offer_cycle[tile] = cycle;
+        closer = tile_closer[tile];
+        if (closer >= 0 && cycle - dwell_first_cycle[closer] < close_offer_cycles)
+            fail($sformatf("tile %0d offered its first beat %0d cycles after its close, under %0d", tile,
+                           cycle - dwell_first_cycle[closer], close_offer_cycles));
+    endtask
+
+    task automatic flush_expect(input bit closes);
+        flush_outcome[flush_queued % 64] = closes;
+        flush_queued++;
+    endtask
+
+    task automatic flush_seen();
+        if (!drain_checks)
+            return;
+        if (flush_taken >= flush_queued)
+            fail("a FLUSH write that the case gives no outcome for");
+        if (flush_outcome[flush_taken % 64])
+            drain_event(DRAIN_FLUSH, hclk_edge_time[hclk_cycle % 256]);
+        flush_taken++;
+    endtask
+
+    // Every STATUS read: bits 31 to 4 read 0, DRAIN_BUSY covers FLUSH_BUSY from the same edge,
+    // FLUSH_BUSY stays 0 after hresetn until a FLUSH is written, and in the runs that ask for it
+    // DRAIN_BUSY follows the model
+    task automatic status_seen(input logic [31:0] data, input longint read_edge);
+        int      expected;
+        realtime edge_time;
+        if (data[31:4] !== 28'd0)
+            fail($sformatf("STATUS %08h: bits 31 to 4 are not 0", data));
+        if (data[2] === 1'b1 && data[3] !== 1'b1)
+            fail($sformatf("STATUS %08h: FLUSH_BUSY without DRAIN_BUSY", data));
+        if (data[2] !== 1'b0 && !flush_since_hreset && read_edge > drain_released)
+            fail($sformatf("STATUS %08h at hclk edge %0d: FLUSH_BUSY after hresetn with no FLUSH written since",
+                           data, read_edge));
+        if (!drain_checks)
+            return;
+        expected = drain_expected(read_edge);
+        if (expected != 2 && data[3] !== expected[0])
+            fail($sformatf("STATUS %08h at hclk edge %0d: DRAIN_BUSY %b, the model gives %0d", data, read_edge,
+                           data[3], expected));
+        edge_time = hclk_edge_time[read_edge % 256];
+        if (reset_watch && edge_time > reset_fall_time && edge_time < reset_fall_time + 120.0) begin
+            if (data[1] === 1'b1)
+                reset_watch = 1'b0;
+            else if (data[3] !== 1'b1)
+                fail($sformatf("STATUS %08h %0.1f ns after proc_rst_n cut a closed tile: DRAIN_BUSY 0 before PROC_IN_RESET",
+                               data, edge_time - reset_fall_time));
+        end
+        if (sweep_active && data[3] === 1'b0 && data[1] === 1'b0
+            && (reset_fall_time < sweep_start_time || edge_time < reset_fall_time)) begin
+            if (!zero_before_reset)
+                zero_read_time = edge_time;
+            zero_before_reset = 1'b1;
+        end
+    endtask
+
+    task automatic transfer_seen(input int slot);
+        if (xfer_error[slot])
+            return;
+        if (!xfer_write[slot] && xfer_addr[slot] == REG_STATUS)
+            status_seen(xfer_rdata[slot], xfer_edge[slot]);
+        if (xfer_write[slot] && xfer_addr[slot] == REG_COMMAND && xfer_wdata[slot][1]) begin
+            flush_since_hreset = 1'b1;
+            flush_seen();
+        end
+    endtask
+
+    // A processing reset reaches the level at its first proc_clk edge
+    initial begin
+        wait (bench_started);
+        forever begin
+            @(negedge proc_rst_n);
+            reset_fall_time = $realtime;
+            reset_watch = drain_checks && drain_level(reset_fall_time, reset_fall_time);
+            @(posedge proc_clk);
+            if (drain_checks)
+                drain_event(DRAIN_RESET, $realtime);
+        end
+    end
+
+    // hresetn clears the three stages, which read as busy until the level has passed them
+    initial begin
+        forever begin
+            @(posedge hresetn);
+            drain_released = hclk_cycle;
+            flush_since_hreset = 1'b0;
+        end
+    end
+
     // South port driver
 
     // The first dwell of a tile is read only once the previous tile has drained, and the second
@@ -471,6 +684,8 @@
 
                 if (dwell_pointer < n_dwells && dwells[dwell_pointer][127:96] == virtual_index) begin
                     dwell_first_cycle[dwell_pointer] = cycle;
+                    if (drain_checks && dwells[dwell_pointer][3])
+                        drain_event(DRAIN_CLOSE, $realtime + period_ns * 1.8);
                     if (dwells[dwell_pointer][2])
                         check_read_order(dwell_pointer);
                 end
@@ -578,6 +793,10 @@
                     fail($sformatf("tile %0d beat %0d changed or was withdrawn while md_ready was low",
                                    tile_index, beat_index));
 
+                if (drain_checks && md_valid === 1'b1 && beat_index == 0 && tile_index < MAX_TILES
+                    && tile_offer_cycle[tile_index] < 0)
+                    first_offer(tile_index);
+
                 if (md_valid === 1'b1 && md_ready) begin
                     logic [127:0] expected;
                     if (tile_index >= n_tiles || (segment_index + 1 < n_segments
@@ -613,6 +832,8 @@
 
                         // the beat is taken at the coming edge
                         last_beat_time[tile_index] = $realtime + period_ns * 0.2;
+                        if (drain_checks)
+                            drain_event(DRAIN_LAST, last_beat_time[tile_index] + 2 * period_ns);
                         done_tiles[done_taken] = tile_index;
                         done_taken++;
                         if (hold_tile == tile_index)
@@ -724,6 +945,8 @@
 
             hclk_drive_point();
             if (completed) begin
+                if (!xfer_other[data_slot])
+                    transfer_seen(data_slot);
                 data_slot = -1;
                 other_data_phase = 1'b0;
             end else if (data_slot >= 0 && xfer_other[data_slot] && other_left <= 0) begin
@@ -733,6 +956,7 @@
             // the address phase moves on at an edge with HREADY high
             if (moved) begin
                 data_slot = address_slot;
+                xfer_edge[data_slot] = hclk_cycle;
                 address_slot = -1;
                 error_first = 1'b0;
                 bus_lfsr = lfsr_next(bus_lfsr);
@@ -1269,6 +1493,277 @@
         saturation_judged(tile, 16'(seen_after));
     endtask
 
+    // STATUS reads back to back, each judged by status_seen
+    task automatic poll_status(input int reads);
+        int chunk;
+        while (reads > 0) begin
+            chunk = reads > MAX_XFERS ? MAX_XFERS : reads;
+            for (int i = 0; i < chunk; i++)
+                xfer_set(i, 1'b0, REG_STATUS, 32'h0);
+            ahb_run(chunk);
+            for (int i = 0; i < chunk; i++) begin
+                if (xfer_error[i] || xfer_waits[i] != 0)
+                    fail($sformatf("STATUS read %0d of a poll: error %b, %0d wait states", i, xfer_error[i],
+                                   xfer_waits[i]));
+            end
+            reads -= chunk;
+        end
+    endtask
+
+    // Polls STATUS for a number of hclk cycles, until a number of tiles have taken their last beat
+    // (and for the fall of DRAIN_BUSY after it), until a number of samples have been taken, or
+    // until the tile being drained has taken a number of beats
+    task automatic poll_until(input int mode, input int value);
+        longint deadline;
+        deadline = hclk_cycle + 400000;
+        case (mode)
+            POLL_CYCLES: begin
+                poll_status(value);
+            end
+            POLL_TILES: begin
+                while (tile_index < value) begin
+                    if (hclk_cycle > deadline)
+                        fail($sformatf("STATUS poll: %0d of %0d tiles drained", tile_index, value));
+                    poll_status(16);
+                end
+                poll_status(12);
+            end
+            POLL_SAMPLES: begin
+                while (accepted < value) begin
+                    if (hclk_cycle > deadline)
+                        fail($sformatf("STATUS poll: %0d of %0d samples taken", accepted, value));
+                    poll_status(16);
+                end
+            end
+            POLL_BEATS: begin
+                while (beat_index < value) begin
+                    if (hclk_cycle > deadline)
+                        fail($sformatf("STATUS poll: tile %0d at beat %0d of %0d", tile_index, beat_index, value));
+                    poll_status(4);
+                end
+            end
+            default: fail($sformatf("unknown poll end %0d", mode));
+        endcase
+    endtask
+
+    // Polls STATUS until DRAIN_BUSY reads 0, and keeps the time of that read's edge
+    task automatic zero_read();
+        int polls;
+        polls = 0;
+        zero_before_reset = 1'b0;
+        sweep_start_time = $realtime;
+        sweep_active = 1'b1;
+        while (!zero_before_reset) begin
+            polls++;
+            if (polls > 20000)
+                fail("DRAIN_BUSY never read 0");
+            poll_status(1);
+        end
+        sweep_active = 1'b0;
+    endtask
+
+    // Reads TILE_COUNT and EVENTS back to back into transfers 0 and 1
+    task automatic read_count_events();
+        xfer_set(0, 1'b0, REG_TILE_COUNT, 32'h0);
+        xfer_set(1, 1'b0, REG_EVENTS, 32'h0);
+        ahb_run(2);
+    endtask
+
+    // Clears the events of a reset and reads TILE_COUNT
+    task automatic reset_events_clear(output logic [15:0] count);
+        logic [31:0] data;
+        ahb_write(REG_EVENTS, 32'h1C2);
+        ahb_read(REG_TILE_COUNT, data);
+        count = data[15:0];
+        ahb_read(REG_EVENTS, data);
+        if ((data & 32'h1C2) != 0)
+            fail($sformatf("EVENTS %03h after clearing them", data[8:0]));
+    endtask
+
+    // proc_rst_n a given time after DRAIN_BUSY read 0, while a tile closed just after that read
+    // waits for its drain. TILE_LOST must come only once the drain has started.
+    task automatic reset_after_zero(input int after_ns, input bit lost_expected);
+        logic [15:0] count;
+        realtime     fall;
+        settle_saturation("before proc_rst_n");
+        reset_events_clear(count);
+        while ($realtime < zero_read_time + after_ns - 100.0)
+            poll_status(2);
+        #(zero_read_time + after_ns - $realtime);
+        @(posedge proc_clk);
+        #(period_ns * 0.4);
+        proc_rst_n = 1'b0;
+        proc_reset_active = 1'b1;
+        fall = $realtime;
+        repeat (20) @(posedge proc_clk);
+        #(period_ns * 0.4);
+        proc_rst_n = 1'b1;
+        proc_reset_active = 1'b0;
+        hclk_drive_point();
+        poll_status_clear(32'h3, "after proc_rst_n");
+        read_count_events();
+        $display("SAFE proc_rst_n %0.3f us after DRAIN_BUSY read 0: EVENTS %03h", (fall - zero_read_time) / 1000.0,
+                 xfer_rdata[1][8:0]);
+        if (xfer_rdata[1][6] !== 1'b1 || xfer_rdata[1][7] !== lost_expected || xfer_rdata[1][1] !== 1'b0)
+            fail($sformatf("EVENTS %03h after proc_rst_n %0.3f us after DRAIN_BUSY read 0, expected TILE_LOST %b",
+                           xfer_rdata[1][8:0], (fall - zero_read_time) / 1000.0, lost_expected));
+        if (xfer_rdata[0][15:0] != count)
+            fail($sformatf("TILE_COUNT %0d after proc_rst_n, %0d before", xfer_rdata[0][15:0], count));
+        ahb_write(REG_EVENTS, 32'h1C2);
+    endtask
+
+    // proc_rst_n while md_ready holds a drain, after polling STATUS for a number of proc_clk cycles
+    task automatic stall_reset(input int cycles);
+        logic [15:0] count;
+        longint      deadline;
+        int          held_tile;
+        int          held_beat;
+        settle_saturation("before proc_rst_n");
+        reset_events_clear(count);
+        if (md_valid !== 1'b1 || md_ready !== 1'b0)
+            fail("no drain is held by md_ready");
+        deadline = cycle + cycles;
+        while (cycle < deadline)
+            poll_status(16);
+        if (md_valid !== 1'b1 || md_ready !== 1'b0)
+            fail("the held drain moved");
+        held_tile = tile_index;
+        held_beat = beat_index;
+        proc_reset_request = 60;
+        while (!proc_reset_active)
+            poll_status(1);
+        poll_status(16);
+        while (proc_reset_active)
+            hclk_drive_point();
+        hclk_drive_point();
+        poll_status_clear(32'h3, "after proc_rst_n cut a held drain");
+        read_count_events();
+        $display("STALL proc_rst_n after %0d polled cycles of md_ready low at tile %0d beat %0d: EVENTS %03h", cycles,
+                 held_tile, held_beat, xfer_rdata[1][8:0]);
+        if (xfer_rdata[1][7:6] !== 2'b11 || xfer_rdata[1][1] !== 1'b0)
+            fail($sformatf("EVENTS %03h after proc_rst_n cut a held drain, expected PROC_RESET and TILE_LOST",
+                           xfer_rdata[1][8:0]));
+        if (xfer_rdata[0][15:0] != count)
+            fail($sformatf("TILE_COUNT %0d after proc_rst_n cut a held drain, %0d before", xfer_rdata[0][15:0],
+                           count));
+        ahb_write(REG_EVENTS, 32'h1C2);
+    endtask
+
+    // proc_rst_n around a tile's last beat while STATUS is read in every cycle. The beat is taken
+    // at a proc_clk edge phase_ns to phase_ns + 3 into the hclk period and the reset falls `after`
+    // proc_clk edges later. A negative `after` leaves the beat held and cuts the drain; 127 drops the
+    // reset as soon as DRAIN_BUSY has read 0. A 0 read before the reset must keep TILE_DONE.
+    task automatic last_beat_reset(input int tile, input int phase_ns, input int after);
+        logic [15:0] count;
+        realtime     offset;
+        bit          sequence_done;
+        bit          arrived;
+        settle_saturation("before proc_rst_n");
+        saturation_paused = 1'b1;
+        hold_last_beat(tile);
+        reset_events_clear(count);
+        zero_before_reset = 1'b0;
+        sweep_start_time = $realtime;
+        sweep_active = 1'b1;
+        sequence_done = 1'b0;
+        fork
+            begin
+                for (int edges = 0; ; edges++) begin
+                    if (edges > 100)
+                        fail($sformatf("no proc_clk edge %0d ns after an hclk edge", phase_ns));
+                    @(posedge proc_clk);
+                    offset = $realtime + 2 * period_ns - hclk_rise_time;
+                    while (offset >= 20.0)
+                        offset -= 20.0;
+                    if (offset >= phase_ns && offset < phase_ns + 3.0)
+                        break;
+                end
+                if (after >= 0) begin
+                    #(period_ns * 0.5);
+                    hold_release_at = hclk_cycle;
+                    wait (hold_tile != tile);
+                    @(posedge proc_clk);
+                    if (after == 127) begin
+                        wait (zero_before_reset);
+                    end else begin
+                        repeat (after) @(posedge proc_clk);
+                        #(period_ns * 0.4);
+                    end
+                end else begin
+                    repeat (-after) @(posedge proc_clk);
+                    #(period_ns * 0.4);
+                end
+                proc_rst_n = 1'b0;
+                proc_reset_active = 1'b1;
+                repeat (20) @(posedge proc_clk);
+                #(period_ns * 0.4);
+                proc_rst_n = 1'b1;
+                proc_reset_active = 1'b0;
+                sequence_done = 1'b1;
+            end
+            begin
+                // short batches only where the reset must follow the first 0 read at once
+                while (!sequence_done)
+                    poll_status(after == 127 ? 2 : 16);
+            end
+        join
+        sweep_active = 1'b0;
+        hclk_drive_point();
+        poll_status_clear(32'h3, "after proc_rst_n");
+        read_count_events();
+        arrived = xfer_rdata[1][1];
+        if (after == 127)
+            $display("SWEEP proc_rst_n after the first 0 read behind the last beat of tile %0d, phase %0d ns: EVENTS %03h",
+                     tile, phase_ns, xfer_rdata[1][8:0]);
+        else
+            $display("SWEEP proc_rst_n %0d proc_clk edges after the last beat of tile %0d, phase %0d ns: EVENTS %03h, DRAIN_BUSY read 0 before it %b",
+                     after, tile, phase_ns, xfer_rdata[1][8:0], zero_before_reset);
+        if (xfer_rdata[1][6] !== 1'b1)
+            fail("PROC_RESET not set");
+        if (after < 0) begin
+            hold_tile = -1;
+            saturation_paused = 1'b0;
+            if (zero_before_reset)
+                fail($sformatf("DRAIN_BUSY read 0 while the last beat of tile %0d was held", tile));
+            if (xfer_rdata[1][7] !== 1'b1 || arrived || xfer_rdata[0][15:0] != count)
+                fail($sformatf("EVENTS %03h, TILE_COUNT %0d after proc_rst_n cut tile %0d at its last beat",
+                               xfer_rdata[1][8:0], xfer_rdata[0][15:0], tile));
+        end else begin
+            if (xfer_rdata[0][15:0] != count + 16'(arrived))
+                fail($sformatf("TILE_COUNT %0d with EVENTS %03h, %0d before", xfer_rdata[0][15:0], xfer_rdata[1][8:0],
+                               count));
+            if (after == 127 && !zero_before_reset)
+                fail("the reset after the first 0 read came without one");
+            if (zero_before_reset && (!arrived || xfer_rdata[1][7]))
+                fail($sformatf("EVENTS %03h after DRAIN_BUSY read 0 before proc_rst_n: TILE_DONE lost or TILE_LOST set",
+                               xfer_rdata[1][8:0]));
+            saturation_judged(tile, xfer_rdata[0][15:0]);
+        end
+        ahb_write(REG_EVENTS, 32'h1C2);
+    endtask
+
+    // hresetn for two hclk cycles, alone (mode 0) or after a FLUSH: 1.5 proc_clk periods after it,
+    // before the processing side can take it (mode 1), ten hclk cycles after it (mode 2), or three
+    // hclk cycles after it, when the processing side has taken it and its acknowledge is still high
+    // (mode 3). STATUS is read from the first transfer after the release.
+    task automatic hresetn_poll(input int mode, input int reads);
+        settle_saturation("before hresetn");
+        if (mode != 0) begin
+            if (drain_checks)
+                flush_expect(mode != 1);
+            ahb_write(REG_COMMAND, 32'h2);
+            if (mode == 1)
+                #(period_ns * 1.5 - 4.0);
+            else
+                wait_hclk(mode == 2 ? 10 : 3);
+        end
+        hresetn = 1'b0;
+        wait_hclk(2);
+        hresetn = 1'b1;
+        poll_status(reads);
+        saturation_after_hresetn();
+    endtask
+
     task automatic run_action(input int index);
         int op;
         logic [31:0] arg;
@@ -1281,6 +1776,8 @@
             end
 
             ACT_FLUSH: begin
+                if (drain_checks)
+                    flush_expect(arg[8]);
                 ahb_write(REG_COMMAND, 32'h2);
                 poll_status_clear(32'h4, "FLUSH");
             end
@@ -1428,6 +1925,8 @@
                 ahb_read(REG_STATUS, data);
                 if (data[1] !== 1'b1)
                     fail($sformatf("STATUS %08h during proc_rst_n", data));
+                if (drain_checks)
+                    flush_expect(arg[8]);
                 xfer_set(0, 1'b1, REG_COMMAND, 32'h2);
                 ahb_run(1);
                 if (xfer_error[0])
@@ -1445,6 +1944,10 @@
 
             ACT_FLUSH_PAIR: begin
                 // the second FLUSH waits while the first is still pending
+                if (drain_checks) begin
+                    flush_expect(arg[8]);
+                    flush_expect(arg[9]);
+                end
                 xfer_set(0, 1'b1, REG_COMMAND, 32'h2);
                 xfer_set(1, 1'b1, REG_COMMAND, 32'h2);
                 ahb_run(2);
@@ -1534,6 +2037,51 @@
                 poll_status_clear(32'h3, "after proc_rst_n");
             end
 
+            ACT_POLL_STATUS: begin
+                poll_until(arg[31:24], arg[23:0]);
+            end
+
+            ACT_ZERO_READ: begin
+                zero_read();
+            end
+
+            ACT_RESET_AFTER_ZERO: begin
+                reset_after_zero(arg[30:0], arg[31]);
+            end
+
+            ACT_FLUSH_POLL: begin
+                // the first STATUS read is in the FLUSH write's data phase
+                if (drain_checks)
+                    flush_expect(arg[8]);
+                xfer_set(0, 1'b1, REG_COMMAND, 32'h2);
+                for (int i = 1; i <= arg[7:0]; i++)
+                    xfer_set(i, 1'b0, REG_STATUS, 32'h0);
+                ahb_run(arg[7:0] + 1);
+                for (int i = 0; i <= arg[7:0]; i++) begin
+                    if (xfer_error[i] || (i > 0 && xfer_waits[i] != 0))
+                        fail($sformatf("FLUSH and STATUS transfer %0d: error %b, %0d wait states", i, xfer_error[i],
+                                       xfer_waits[i]));
+                end
+            end
+
+            ACT_FLUSH_NOWAIT: begin
+                if (drain_checks)
+                    flush_expect(arg[8]);
+                ahb_write(REG_COMMAND, 32'h2);
+            end
+
+            ACT_STALL_RESET: begin
+                stall_reset(arg);
+            end
+
+            ACT_LAST_BEAT_RESET: begin
+                last_beat_reset(arg[31:16], arg[15:8], $signed(arg[7:0]));
+            end
+
+            ACT_HRESET_POLL: begin
+                hresetn_poll(arg[7:0], arg[31:16]);
+            end
+
             default: fail($sformatf("unknown action %0d", op));
         endcase
     endtask
diff -ru a/tests/gen_cases.py b/tests/gen_cases.py
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -13,7 +13,7 @@
 sys.path.insert(0, str(ROOT))
 
 from model.gmp_model import (  # noqa: E402
-    ACC_MAX, Config, Sample, clipped_updates, map_updates, pack, run, scatter,
+    ACC_MAX, Config, Sample, clipped_updates, close_to_first_beat, map_updates, pack, run, scatter,
 )
 
 HEADER = "// Generated by tests/gen_cases.py from the reference model; edit the generator, not this file"
@@ -24,6 +24,14 @@
  HRESET, COMMIT_HRESET, PRESET, COMMIT_PRESET, PRESET_COMMIT, CHECK_COUNTS, FLUSH_PAIR,
  IRQ_CHECK, SET_IRQ_ENABLE, STAGE, PRESET_FLUSH, IRQ_READBACK, SATURATION_RACE, PRESET_AFTER_LAST,
  HRESET_AROUND_LAST, HRESET_LATER, PRESET_LATER, PRESET_AFTER_FIRST) = range(1, 28)
+(POLL_STATUS, ZERO_READ, RESET_AFTER_ZERO, FLUSH_POLL, FLUSH_NOWAIT, STALL_RESET, LAST_BEAT_RESET,
+ HRESET_POLL) = range(28, 36)
+
+# Ends of a STATUS poll
+POLL_CYCLES, POLL_TILES, POLL_SAMPLES, POLL_BEATS = range(4)
+
+# A FLUSH action's argument says whether the FLUSH closes a tile
+CLOSES = 0x100
 
 # md_ready patterns
 READY_HIGH, READY_RANDOM, READY_LOW, READY_BEATS, READY_PERIODIC = range(5)
@@ -39,6 +47,7 @@
 FLAG_FIGURES = 1
 FLAG_REGISTER_CHECKS = 2
 FLAG_IDLE_CHECKS = 4
+FLAG_DRAIN_BUSY = 8
 
 RESET_FLAG = 1 << 50
 SAMPLES_PER_DWELL = 2048
@@ -232,9 +241,13 @@
         """The set the next dwell uses without a commit of its own (after a reset)."""
         self.segment.configs[len(self.segment.first)] = config
 
-    def flush(self, start=None):
+    def flush(self, start=None, op=FLUSH, arg=0):
         self.segment.flushes.append(len(self.segment.first) - 1)
-        self.action(FLUSH, 0, start)
+        self.action(op, arg | (CLOSES if self.flags & FLAG_DRAIN_BUSY else 0), start)
+
+    def poll(self, end, value, start=None, done=None):
+        """Read STATUS in every hclk cycle until the end given, each read checked against the model."""
+        return self.action(POLL_STATUS, (end << 24) | value, start, done)
 
     def check_nco(self, offset=64):
         segment = self.segment
@@ -361,6 +374,12 @@
                 if (d >= 2 and result.dwell_tile[d - 1] == tile and result.dwell_tile[d - 2] != tile
                         and result.dwell_tile[d - 2] < keep):
                     flags |= 4
+                # the dwell's first sample closes its tile, which DRAIN_BUSY shows from then on, and
+                # the tile offers beats unless a reset discards it first
+                if self.flags & FLAG_DRAIN_BUSY and d in result.closing:
+                    flags |= 8
+                    if tile < keep + int(segment.cut):
+                        flags |= 16
                 rows.append((first, last, base + tile, flags))
         return rows
 
@@ -379,6 +398,8 @@
             len(self.sets), len(self.segments), len(dwells), self.final_counts[0],
             self.final_counts[1], self.final_events, timeout, self.flags, self.seed,
         ]
+        if self.flags & FLAG_DRAIN_BUSY:
+            meta.append(close_to_first_beat(self.points))
         self._emit("meta", [f"{word & 0xFFFFFFFF:08x}" for word in meta])
         self._emit("stim", [f"{word:013x}" for word in self.words])
         self._emit("play", [f"{start:08x}{count:08x}" for start, count in self.play])
@@ -1401,6 +1422,215 @@
     return case
 
 
+# STATUS.DRAIN_BUSY
+
+def drain_busy(points):
+    case = Case("drain_busy", points, 1616)
+    case.flags = FLAG_DRAIN_BUSY
+    blocks = []
+    for _ in range(3):
+        sigma, delta = spectral_scene(case.rng, points, case.gates, 150)
+        blocks.append(case.store(dwell_samples(sigma, delta)))
+
+    # Idle reads, then back-to-back tiles of one, two and three dwells with STATUS read in every
+    # hclk cycle. A tile's close and the previous tile's last beat meet at each boundary. Each set
+    # is committed in the last part of the dwell before it.
+    case.poll(POLL_CYCLES, 40, start=0)
+    count = 0
+    for per_tile in (1, 2, 3):
+        config = geometry(points, dwells_per_tile=per_tile, boresight=300 * per_tile)
+        if case.segment.first:
+            case.config(config, start=case.segment.first[-1] + 1900)
+        else:
+            case.config(config)
+        for k in range(2 * per_tile):
+            dwell = case.dwell(blocks[count % 3])
+            first = case.segment.first[dwell]
+            count += 1
+            if k == 2 * per_tile - 1:
+                case.poll(POLL_SAMPLES, first + 1900, start=first + 1)
+            else:
+                case.poll(POLL_SAMPLES, case.length + 1, start=first + 1, done=case.length + 2)
+    case.poll(POLL_TILES, 6)
+    return case
+
+
+def drain_busy_stall(points):
+    case = Case("drain_busy_stall", points, 1717)
+    case.flags = FLAG_DRAIN_BUSY
+    case.timeout = 150000
+    rng = case.rng
+    blocks = []
+    for _ in range(3):
+        sigma, delta = spectral_scene(rng, points, case.gates, 150)
+        blocks.append(case.store(dwell_samples(sigma, delta)))
+    home = geometry(points, dwells_per_tile=1)
+    case.config(home)
+
+    # A: md_ready low from beat 505, STATUS read in every cycle, and proc_rst_n at a random point
+    # more than 10,000 cycles into the stall
+    case.action(SET_READY, (505 << 8) | READY_BEATS)
+    case.dwell(blocks[0])
+    case.poll(POLL_BEATS, 505)
+    case.action(STALL_RESET, 10000 + int(rng.integers(0, 3000)))
+    case.segment.keep = 0
+    case.segment.cut = True
+    case.new_segment()
+    case.expect_set(home)
+
+    # B: md_ready low at beat 511 alone for 10,000 cycles, then high
+    case.action(SET_READY, (511 << 8) | READY_BEATS)
+    case.dwell(blocks[1])
+    case.poll(POLL_BEATS, 511)
+    case.poll(POLL_CYCLES, 4400)
+    case.action(SET_READY, READY_HIGH)
+    case.poll(POLL_TILES, 2)
+
+    # C: held at beat 511 with the next tile closed behind it. proc_rst_n sets TILE_LOST for the
+    # held tile and discards the waiting one without an event.
+    case.action(SET_READY, (511 << 8) | READY_BEATS)
+    case.dwell(blocks[2])
+    case.dwell(blocks[0])
+    case.poll(POLL_BEATS, 511)
+    case.action(STALL_RESET, 8000 + int(rng.integers(0, 3000)))
+    case.segment.keep = 1
+    case.segment.cut = True
+    case.new_segment()
+    case.expect_set(home)
+
+    # D: a tile after the reset
+    case.action(SET_READY, READY_HIGH)
+    case.dwell(blocks[1])
+    case.poll(POLL_TILES, 4)
+    case.final_counts = (5, 2)
+    return case
+
+
+# hclk cycles from a dwell's last sample to a FLUSH in its back-end tail (reads of the dwell end
+# 2,048 cycles after it, and its last update lands about 50 cycles later)
+TAIL_POLL = 880
+
+
+def drain_busy_flush(points):
+    case = Case("drain_busy_flush", points, 1818)
+    case.flags = FLAG_DRAIN_BUSY
+    blocks = []
+    for _ in range(2):
+        sigma, delta = spectral_scene(case.rng, points, case.gates, 150)
+        blocks.append(case.store(dwell_samples(sigma, delta)))
+    pair = geometry(points, dwells_per_tile=2)
+    single = geometry(points, dwells_per_tile=1, boresight=500)
+
+    # an empty tile flushed while idle, with STATUS read in the FLUSH write's data phase and in
+    # every cycle after it
+    case.config(pair)
+    case.flush(start=0, op=FLUSH_POLL, arg=40)
+    case.poll(POLL_TILES, 1, start=0)
+
+    # a FLUSH in the back-end tail of a dwell that opened a tile of two ends the tile there
+    tail = case.dwell(blocks[0])
+    end = case.segment.first[tail] + SAMPLES_PER_DWELL
+    case.config(single)
+    case.poll(POLL_CYCLES, TAIL_POLL, start=end)
+    case.flush(start=end, op=FLUSH_POLL, arg=40)
+    case.poll(POLL_TILES, 2, start=end)
+
+    # no effect: a FLUSH while the dwell that closed its tile by count is read
+    case.dwell(blocks[1])
+    case.poll(POLL_CYCLES, 130)
+    case.action(FLUSH_POLL, 40)
+    case.poll(POLL_TILES, 3)
+
+    # four FLUSH writes while md_ready is low: one tile drains, three wait, and a fifth FLUSH is
+    # held back until a place frees
+    case.action(SET_READY, READY_LOW)
+    for _ in range(5):
+        case.flush(op=FLUSH_NOWAIT)
+    case.poll(POLL_CYCLES, 300)
+    case.action(SET_READY, READY_HIGH)
+    case.poll(POLL_TILES, 8)
+
+    # a FLUSH written during proc_rst_n waits out the reset, and its empty tile waits for the map
+    # clear after it
+    case.action(PRESET_FLUSH, CLOSES)
+    case.new_segment()
+    case.expect_set(single)
+    case.segment.flushes.append(-1)
+    case.poll(POLL_TILES, 9)
+    case.final_counts = (2, 9)
+    return case
+
+
+def drain_busy_resets(points):
+    case = Case("drain_busy_resets", points, 1919)
+    case.flags = FLAG_DRAIN_BUSY
+    sigma, delta = spectral_scene(case.rng, points, case.gates, 150)
+    block = case.store(dwell_samples(sigma, delta))
+    home = geometry(points, dwells_per_tile=1)
+
+    # the first reads after test mode and both resets, then the set
+    case.poll(POLL_CYCLES, 12, start=0)
+    case.config(home)
+    listed = 0
+
+    def next_segment(keep, cut):
+        nonlocal listed
+        case.segment.keep = keep
+        case.segment.cut = cut
+        listed += keep + int(cut)
+        case.new_segment()
+        case.expect_set(home)
+
+    # proc_rst_n around the last beat of an empty tile: as soon as DRAIN_BUSY has read 0, with the
+    # beat taken at four points of the hclk period, then at 0 to 10 proc_clk edges after it, and
+    # with the beat still held. A reset in the cycle of tile_done, which holds the level one more
+    # edge, is repeated at five points of the hclk period.
+    sweep = [(127, phase) for phase in (0, 6, 12, 18)]
+    sweep += [(after, 8) for after in (0, 1, 2, 3, 4, 5, 6, 8, 10)]
+    sweep += [(0, phase) for phase in (0, 4, 12, 16)]
+    sweep += [(-1, 8), (-4, 14)]
+    for after, phase in sweep:
+        case.flush(op=FLUSH_NOWAIT)
+        case.action(LAST_BEAT_RESET, (listed << 16) | (phase << 8) | (after & 0xFF))
+        next_segment(0 if after < 0 else 1, after < 0)
+
+    # a tile closes just after DRAIN_BUSY reads 0: proc_rst_n 35 us after that read finds no drain
+    # started, and 36.6 us after it cuts the drain
+    for after_ns, lost in ((35000, False), (36600, True)):
+        case.action(ZERO_READ)
+        case.dwell(block)
+        case.action(RESET_AFTER_ZERO, (int(lost) << 31) | after_ns)
+        next_segment(0, lost)
+
+    # hresetn in the middle of a drain, and with its last beat held
+    case.dwell(block)
+    case.poll(POLL_BEATS, 200)
+    case.action(HRESET_POLL, (60 << 16) | 0)
+    case.poll(POLL_TILES, listed + 1)
+    case.config(home, start=case.length)
+    case.action(SET_READY, (511 << 8) | READY_BEATS)
+    case.dwell(block)
+    case.poll(POLL_BEATS, 511)
+    case.action(HRESET_POLL, (60 << 16) | 0)
+    case.action(SET_READY, READY_HIGH)
+    case.poll(POLL_TILES, listed + 2)
+
+    # hresetn 1.5 proc_clk periods after a FLUSH, which drops it, and three and ten hclk cycles
+    # after one, which the processing side has taken by then. At three cycles its acknowledge is
+    # still on the way back, and FLUSH_BUSY must read 0 after the release all the same.
+    case.action(HRESET_POLL, (40 << 16) | 1)
+    case.flush(op=HRESET_POLL, arg=(40 << 16) | 3)
+    case.poll(POLL_TILES, listed + 3)
+    case.flush(op=HRESET_POLL, arg=(40 << 16) | 2)
+    case.poll(POLL_TILES, listed + 4)
+
+    # the counts restart with one more hresetn
+    case.action(HRESET_LATER, 0)
+    case.flush()
+    case.final_counts = (0, 1)
+    return case
+
+
 def trim(case, lost):
     """Cut the newest samples, so that the segment ends in the middle of its newest dwell."""
     case.length -= lost
@@ -1416,7 +1646,8 @@
 
 
 SCENARIOS = [workload, partial, idle, resets, markers, hazards, fullscale, commit, drain, ahb, lock,
-             saturation, unsaturated, saturation_edges, saturation_resets]
+             saturation, unsaturated, saturation_edges, saturation_resets, drain_busy, drain_busy_stall,
+             drain_busy_flush, drain_busy_resets]
 
 
 def main():
