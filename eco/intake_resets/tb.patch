diff -ru a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -78,6 +78,26 @@
 PROC_IN_RESET at 1 before it. Their polls read STATUS back to back, with one idle hclk cycle
 between batches of 2 to 64 reads.
 
+From release 1.5 on, the bench also looks at the first sample of a dwell whose marker cuts the
+previous dwell short. The block takes that sample before it fills the rest of the previous dwell
+with zeros, and the new dwell counts as begun from that edge. An action reads STATUS and
+NCO_CURRENT in turn from before such a sample until 200 ns past the NCO_CURRENT bound, each read
+timed by the hclk edge that ends its address phase. NCO_CURRENT must show the word shown ahead of
+the sample in reads before 114 ns, the new dwell's word from 160 ns on, or from 500 ns where the
+marker cuts short a dwell of fewer than 64 samples, and one of the two in between. Where the case says that the dwell
+closes its tile, DRAIN_BUSY must read 0 in the last read ahead of the sample and 1 from 130 ns on,
+the longest lag that the interface allows. The bench finds the edge of each first sample in the
+dwell table by its first index. With ``+report_all`` a dwell that fails is listed in a ``FIRST``
+line and the run fails at the end.
+
+A case can also mark the dwell whose first sample leaves three closed tiles waiting behind a
+stalled drain. The port stays open inside that dwell, and the one marker that cuts it short takes
+the fourth place. Any other dwell marker taken before an action raises ``md_ready`` fails the run,
+the first sample of a dwell that follows the complete marked one included. From the second
+``proc_clk`` edge after the marker that took the fourth place, ``pc_ready`` must be low at every
+edge until ``md_ready`` rises, and the run fails if that marker never comes. The action prints a
+``QUEUE`` line with the samples taken meanwhile.
+
 At the end of each run the bench waits for the last tile, checks DWELL_COUNT, TILE_COUNT and the
 EVENTS bits (bit 8 must be clear by then), and checks that ``dwell_irq`` follows all nine bits of
 EVENTS and IRQ_ENABLE. The last line is ``BENCH PASS``, or ``BENCH FAIL`` with the test, the time
@@ -210,9 +230,34 @@
        must keep TILE_DONE and TILE_COUNT and set no TILE_LOST. A tile
        closing just after DRAIN_BUSY reads 0, with ``proc_rst_n`` 35 us after the read (no drain,
        no TILE_LOST) and 36.6 us after it (TILE_LOST), printed as ``SAFE`` lines. ``hresetn`` in
-       mid-drain and with a last beat held, 1.5 ``proc_clk`` periods after a FLUSH, which is
-       dropped, and three and ten hclk cycles after one, which is taken, each with STATUS read
-       from the first transfer after the release.
+       mid-drain and with a last beat held, 1 ns after a FLUSH, which is dropped, and three and
+       ten hclk cycles after one, which is taken, each with STATUS read from the first transfer
+       after the release. (Release 1.3's bench had the first 1.5 ``proc_clk`` periods after the
+       FLUSH, which release 1.5 takes whole.)
+   * - ``short_dwell_order``
+     - A dwell of 523 samples cut short by the next marker, and a COMMIT written about 60 cycles
+       after that marker was taken, while the zero fill holds ``pc_ready`` low. The set belongs to
+       the dwell after the new one, so the new dwell keeps its tile of one and the next three make
+       a tile under the new set, and NCO_CURRENT shows each set's word once its dwell is under
+       way. A FLUSH while the last of them is read has no effect. In a tile of four, a FLUSH
+       written in the same way ends the tile after the new dwell. Last, dwells of one sample back
+       to back, so that a marker waits while an earlier fill holds ``pc_ready`` low, each followed
+       by the next dwell's COMMIT. The generator checks that each of these sets and the FLUSH,
+       given to the dwell before its own, would change a tile.
+   * - ``short_dwell_status``
+     - Reads after a first sample (above) where a marker cuts a dwell short, closes a tile of three
+       with no tile closed before it and loads a new NCO word. Then in a tile of four, at a dwell
+       of one sample that cuts the previous one short, and at the next marker. That marker waits
+       through the fill, its set is committed after the marker before it, and it closes the tile.
+       Each of the three dwells loads a new word.
+   * - ``queue_full_intake``
+     - ``md_ready`` low from the start. A tile's drain stops at its first beat, two FLUSH writes
+       close two empty tiles behind it, and the next dwell's first sample closes a third. That
+       dwell's 600 samples and the next marker, which takes the fourth place, are taken, with reads
+       after that marker (above) for its NCO word. A set committed after the marker belongs to the
+       dwell after it. ``md_ready`` rises 2,000 cycles after the marker, and every tile then drains
+       against the model. The same again with the third tile's dwell complete, so that the next
+       first sample must wait until ``md_ready`` rises.
 
 Sign-off takes at most twelve runs of a bench from the design file, and release 1.0 has eleven.
 The design file of release 1.1 therefore lists those eleven and ``saturation``, which covers the
diff -ru a/tb/seaboard_gmp_tb.sv b/tb/seaboard_gmp_tb.sv
--- a/tb/seaboard_gmp_tb.sv
+++ b/tb/seaboard_gmp_tb.sv
@@ -68,6 +68,8 @@
     localparam int ACT_STALL_RESET    = 33;
     localparam int ACT_LAST_BEAT_RESET = 34;
     localparam int ACT_HRESET_POLL    = 35;
+    localparam int ACT_FIRST_READS    = 36;
+    localparam int ACT_QUEUE_RELEASE  = 37;
 
     // Ends of a STATUS poll
     localparam int POLL_CYCLES  = 0;
@@ -259,6 +261,26 @@
     realtime     zero_read_time = 0.0;
     realtime     sweep_start_time = 0.0;
 
+    // Edge that took each dwell's first sample. The driver's dwell pointer moves on at a dwell's
+    // 2,048th index and so misses a dwell whose marker cuts the one before it short, which is why
+    // these times are found by first index alone.
+    realtime     dwell_first_time [0:MAX_DWELLS-1];
+    int          first_pointer = 0;
+
+    // Three closed tiles wait behind a stalled drain from the first sample of a marked dwell until an
+    // action raises md_ready. Inside that dwell the port stays open, and one marker that cuts it
+    // short takes the fourth place. No other marker may be taken, and from the second edge after
+    // the fourth place is taken pc_ready must stay low.
+    bit          queue_watch = 1'b0;
+    int          queue_dwell;
+    longint      queue_from;
+    longint      queue_fourth;
+    int          queue_ready_edges;
+    int          queue_samples;
+
+    // Reads after a first sample that went wrong, listed under +report_all
+    int          reads_failed = 0;
+
     // AHB transfer lists
     logic        xfer_write [0:MAX_XFERS-1];
     logic [11:0] xfer_addr  [0:MAX_XFERS-1];
@@ -682,6 +704,31 @@
                 end while (!taken);
                 accepted = virtual_index + 1;
 
+                if (queue_watch && word[49]) begin
+                    if (queue_fourth < 0 && virtual_index < dwells[queue_dwell][127:96] + 2048)
+                        queue_fourth = cycle;
+                    else
+                        fail($sformatf("a dwell marker was taken %0d cycles after the first sample of dwell %0d, while three closed tiles waited, %s",
+                                       cycle - queue_from, queue_dwell,
+                                       queue_fourth < 0 ? "after that dwell had all its samples" : "after the fourth place was taken"));
+                end else if (queue_watch && queue_fourth < 0) begin
+                    queue_samples++;
+                end
+
+                while (first_pointer < n_dwells && dwells[first_pointer][127:96] < virtual_index)
+                    first_pointer++;
+                if (first_pointer < n_dwells && dwells[first_pointer][127:96] == virtual_index) begin
+                    dwell_first_time[first_pointer] = $realtime - period_ns * 0.2;
+                    if (dwells[first_pointer][5]) begin
+                        queue_dwell = first_pointer;
+                        queue_from = cycle;
+                        queue_fourth = -1;
+                        queue_ready_edges = 0;
+                        queue_samples = 1;
+                        queue_watch = 1'b1;
+                    end
+                end
+
                 if (dwell_pointer < n_dwells && dwells[dwell_pointer][127:96] == virtual_index) begin
                     dwell_first_cycle[dwell_pointer] = cycle;
                     if (drain_checks && dwells[dwell_pointer][3])
@@ -865,6 +912,17 @@
         end
     end
 
+    // pc_ready once the fourth place is taken, as the edge after each sample point will see it
+    initial begin
+        wait (bench_started);
+        forever begin
+            proc_drive_point();
+            proc_sample_point();
+            if (queue_watch && queue_fourth >= 0 && cycle >= queue_fourth + 1 && pc_ready !== 1'b0)
+                queue_ready_edges++;
+        end
+    end
+
     // AHB-Lite master
 
     task automatic ahb_drive_address(input int slot);
@@ -1742,8 +1800,8 @@
         ahb_write(REG_EVENTS, 32'h1C2);
     endtask
 
-    // hresetn for two hclk cycles, alone (mode 0) or after a FLUSH: 1.5 proc_clk periods after it,
-    // before the processing side can take it (mode 1), ten hclk cycles after it (mode 2), or three
+    // hresetn for two hclk cycles, alone (mode 0) or after a FLUSH: 1 ns after it, before the
+    // processing side can take it (mode 1), ten hclk cycles after it (mode 2), or three
     // hclk cycles after it, when the processing side has taken it and its acknowledge is still high
     // (mode 3). STATUS is read from the first transfer after the release.
     task automatic hresetn_poll(input int mode, input int reads);
@@ -1753,7 +1811,7 @@
                 flush_expect(mode != 1);
             ahb_write(REG_COMMAND, 32'h2);
             if (mode == 1)
-                #(period_ns * 1.5 - 4.0);
+                #1.0;
             else
                 wait_hclk(mode == 2 ? 10 : 3);
         end
@@ -1764,6 +1822,150 @@
         saturation_after_hresetn();
     endtask
 
+    // STATUS and NCO_CURRENT read in turn from before a dwell's first sample until 200 ns past the
+    // NCO bound after the edge that took it, each read timed by the end of its address phase.
+    // NCO_CURRENT must show the word shown ahead of the sample until 114 ns, the dwell's word from
+    // 160 ns on, or 500 ns where the marker cuts short a dwell of fewer than 64 samples, and one of
+    // the two in between. Where the case says that the dwell closes its tile, DRAIN_BUSY must read
+    // 0 in the last read ahead of the sample and 1 from 130 ns on.
+    task automatic first_reads(input int dwell, input logic [23:0] word);
+        realtime     taken;
+        realtime     read_time;
+        realtime     since;
+        realtime     last_since;
+        realtime     busy_from;
+        realtime     busy_zero;
+        realtime     word_from;
+        realtime     wrong_at;
+        realtime     early_at;
+        logic [23:0] shown;
+        logic [23:0] wrong_word;
+        bit          have_shown;
+        bit          busy_ahead;
+        bit          closes;
+        realtime     bound;
+        string       problems;
+        int          batches;
+        closes = dwells[dwell][6];
+        bound = dwells[dwell][7] ? 500.0 : 160.0;
+        have_shown = 1'b0;
+        busy_ahead = 1'b0;
+        busy_from = -1.0;
+        busy_zero = -1.0;
+        word_from = -1.0;
+        wrong_at = -1.0;
+        early_at = -1.0;
+        last_since = -1.0;
+        batches = 0;
+        while (last_since < bound + 200.0) begin
+            batches++;
+            if (batches > 4000)
+                fail($sformatf("the first sample of dwell %0d was never taken", dwell));
+            for (int i = 0; i < 8; i++)
+                xfer_set(i, 1'b0, i % 2 ? REG_NCO_CURRENT : REG_STATUS, 32'h0);
+            ahb_run(8);
+            taken = dwell_first_time[dwell];
+            for (int i = 0; i < 8; i++) begin
+                if (xfer_error[i] || xfer_waits[i] != 0)
+                    fail($sformatf("read %0d after the first sample of dwell %0d: error %b, %0d wait states", i, dwell,
+                                   xfer_error[i], xfer_waits[i]));
+                read_time = hclk_edge_time[xfer_edge[i] % 256];
+
+                // ahead of the sample
+                if (taken < 0.0 || read_time < taken) begin
+                    if (i % 2) begin
+                        shown = xfer_rdata[i][23:0];
+                        have_shown = 1'b1;
+                    end else begin
+                        busy_ahead = xfer_rdata[i][3] !== 1'b0;
+                    end
+                    continue;
+                end
+
+                since = read_time - taken;
+                last_since = since;
+                if (i % 2) begin
+                    if (xfer_rdata[i][23:0] === word) begin
+                        if (word_from < 0.0)
+                            word_from = since;
+                        if (since < 114.0 && have_shown && shown !== word && early_at < 0.0)
+                            early_at = since;
+                    end else if (wrong_at < 0.0 && (since >= bound || !have_shown || xfer_rdata[i][23:0] !== shown)) begin
+                        wrong_at = since;
+                        wrong_word = xfer_rdata[i][23:0];
+                    end
+                end else if (closes) begin
+                    if (xfer_rdata[i][3] === 1'b1) begin
+                        if (busy_from < 0.0)
+                            busy_from = since;
+                    end else if (since >= 130.0 && busy_zero < 0.0) begin
+                        busy_zero = since;
+                    end
+                end
+            end
+        end
+
+        problems = "";
+        if (!have_shown)
+            problems = {problems, ", no read ahead of it"};
+        if (closes && busy_ahead)
+            problems = {problems, ", DRAIN_BUSY already 1 in the last read ahead of it"};
+        if (busy_zero >= 0.0)
+            problems = {problems, $sformatf(", DRAIN_BUSY 0 in a read %0.1f ns after it, where it closes its tile", busy_zero)};
+        if (early_at >= 0.0)
+            problems = {problems, $sformatf(", NCO_CURRENT %06h in a read %0.1f ns after it, before its crossing can bring it (114 ns)",
+                                            word, early_at)};
+        if (wrong_at >= 0.0)
+            problems = {problems, $sformatf(", NCO_CURRENT %06h in a read %0.1f ns after it, expected %06h from %0.0f ns (%06h ahead of it)",
+                                            wrong_word, wrong_at, word, bound, shown)};
+        if (problems.len() > 0) begin
+            problems = $sformatf("dwell %0d, reads after its first sample%s", dwell, problems);
+            if (!report_all)
+                fail(problems);
+            else
+                $display("FIRST %s", problems);
+            reads_failed++;
+        end else if (closes) begin
+            $display("FIRST dwell %0d: NCO_CURRENT %06h from %0.1f ns after its first sample (%06h ahead of it), DRAIN_BUSY 1 from %0.1f ns",
+                     dwell, word, word_from, shown, busy_from);
+        end else begin
+            $display("FIRST dwell %0d: NCO_CURRENT %06h from %0.1f ns after its first sample (%06h ahead of it)", dwell, word,
+                     word_from, shown);
+        end
+    endtask
+
+    // md_ready rises a number of proc_clk cycles after the first sample that left three closed tiles
+    // waiting, or with fourth set after the marker that took the fourth place, which must come. From
+    // the second edge after that marker pc_ready must have stayed low.
+    task automatic queue_release(input bit fourth, input int cycles);
+        longint start;
+        int     waits;
+        waits = 0;
+        while (!queue_watch || (fourth && queue_fourth < 0)) begin
+            waits++;
+            if (waits > 20000 && !queue_watch)
+                fail("the dwell that leaves three closed tiles waiting never began");
+            if (waits > 20000)
+                fail($sformatf("no dwell marker was taken inside dwell %0d while three closed tiles waited, after %0d of its samples",
+                               queue_dwell, queue_samples));
+            hclk_drive_point();
+        end
+        start = fourth ? queue_fourth : queue_from;
+        while (cycle < start + cycles)
+            hclk_drive_point();
+        queue_watch = 1'b0;
+        if (queue_ready_edges > 0)
+            fail($sformatf("pc_ready high at %0d edges from the second one after the marker that cut dwell %0d short took the fourth place",
+                           queue_ready_edges, queue_dwell));
+        if (fourth)
+            $display("QUEUE dwell %0d: %0d samples taken with three closed tiles waiting, the next marker took the fourth place, pc_ready low for %0d cycles after it",
+                     queue_dwell, queue_samples, cycles - 1);
+        else
+            $display("QUEUE dwell %0d: %0d samples taken with three closed tiles waiting, and no marker in %0d cycles from its first sample",
+                     queue_dwell, queue_samples, cycles);
+        ready_mode = READY_HIGH;
+    endtask
+
     task automatic run_action(input int index);
         int op;
         logic [31:0] arg;
@@ -2082,6 +2284,14 @@
                 hresetn_poll(arg[7:0], arg[31:16]);
             end
 
+            ACT_FIRST_READS: begin
+                first_reads(arg[31:24], arg[23:0]);
+            end
+
+            ACT_QUEUE_RELEASE: begin
+                queue_release(arg[16], arg[15:0]);
+            end
+
             default: fail($sformatf("unknown action %0d", op));
         endcase
     endtask
@@ -2329,6 +2539,7 @@
         for (int i = 0; i < MAX_DWELLS; i++) begin
             dwell_first_cycle[i] = 0;
             dwell_last_cycle[i] = 0;
+            dwell_first_time[i] = -1.0;
         end
         for (int i = 0; i < MAX_TILES; i++)
             tile_first_cycle[i] = 0;
@@ -2374,6 +2585,8 @@
             report_figures();
         if (tiles_failed > 0)
             fail($sformatf("%0d tiles differ from the model", tiles_failed));
+        if (reads_failed > 0)
+            fail($sformatf("the reads after a first sample failed at %0d dwells", reads_failed));
         if (!failed)
             $display("BENCH PASS");
         $finish;
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -26,6 +26,10 @@
  HRESET_AROUND_LAST, HRESET_LATER, PRESET_LATER, PRESET_AFTER_FIRST) = range(1, 28)
 (POLL_STATUS, ZERO_READ, RESET_AFTER_ZERO, FLUSH_POLL, FLUSH_NOWAIT, STALL_RESET, LAST_BEAT_RESET,
  HRESET_POLL) = range(28, 36)
+FIRST_READS, QUEUE_RELEASE = range(36, 38)
+
+# A QUEUE_RELEASE waits for the marker that takes the fourth place and counts from its edge
+QUEUE_FOURTH = 1 << 16
 
 # Ends of a STATUS poll
 POLL_CYCLES, POLL_TILES, POLL_SAMPLES, POLL_BEATS = range(4)
@@ -166,6 +170,9 @@
         self.final_events = None
         self.timeout = None
         self.checks = []
+        self.queue_dwells = set()
+        self.read_dwells = set()
+        self.busy_reads = set()
 
     @property
     def segment(self):
@@ -249,6 +256,24 @@
         """Read STATUS in every hclk cycle until the end given, each read checked against the model."""
         return self.action(POLL_STATUS, (end << 24) | value, start, done)
 
+    def first_reads(self, dwell, start, drain_busy=False):
+        """Read STATUS and NCO_CURRENT from before a played dwell's first sample until after it, and
+        with drain_busy expect DRAIN_BUSY to rise, since the dwell closes its tile."""
+        index = len(self.segments) - 1
+        segment = self.segment
+        self.read_dwells.add((index, dwell))
+        if drain_busy:
+            self.busy_reads.add((index, dwell))
+
+        def arg():
+            row = sum(len(s.first) for s in self.segments[:index]) + dwell
+            return (row << 24) | segment.result.nco_words[dwell]
+        return self.action(FIRST_READS, arg, start, segment.first[dwell] + 1)
+
+    def queue_full(self, dwell):
+        """Three closed tiles wait from a played dwell's first sample until a QUEUE_RELEASE action."""
+        self.queue_dwells.add((len(self.segments) - 1, dwell))
+
     def check_nco(self, offset=64):
         segment = self.segment
         dwell = len(segment.first) - 1
@@ -380,6 +405,17 @@
                     flags |= 8
                     if tile < keep + int(segment.cut):
                         flags |= 16
+                # three closed tiles wait from this dwell's first sample, the reads after it expect
+                # DRAIN_BUSY to rise, and its marker cuts short a dwell of fewer than 64 samples, for
+                # which NCO_CURRENT may take longer
+                if (segment_index, d) in self.queue_dwells:
+                    flags |= 32
+                if (segment_index, d) in self.busy_reads:
+                    if d not in result.closing:
+                        raise ValueError(f"{self.name}: dwell {d} does not close its tile by count")
+                    flags |= 64
+                if (segment_index, d) in self.read_dwells and d > 0 and first - starts[d - 1] < 64:
+                    flags |= 128
                 rows.append((first, last, base + tile, flags))
         return rows
 
@@ -1631,6 +1667,186 @@
     return case
 
 
+# Dwells cut short and the queue of closed tiles
+
+def short_block(block, count):
+    """The first samples of a stored dwell, played as a dwell that the next marker cuts short."""
+    start, _, samples = block
+    return start, count, samples[:count]
+
+
+def taken_early(case, sets=(), flushes=()):
+    """Generator check that each listed set or FLUSH would change a tile if the dwell before its own
+    took it, as it does in a block that begins a cut-short dwell only after the fill."""
+    segment = case.segment
+
+    def check():
+        for dwell in sets:
+            configs = dict(segment.configs)
+            configs[dwell - 1] = configs.pop(dwell)
+            if run(segment.stream, configs, segment.flushes, case.points).tiles == segment.result.tiles:
+                raise ValueError(f"{case.name}: the set of dwell {dwell} one dwell early changes no tile")
+        for dwell in flushes:
+            moved = [d - 1 if d == dwell else d for d in segment.flushes]
+            if run(segment.stream, segment.configs, moved, case.points).tiles == segment.result.tiles:
+                raise ValueError(f"{case.name}: the FLUSH after dwell {dwell} one dwell early changes no tile")
+    case.checks.append(check)
+
+
+def short_dwell_order(points):
+    case = Case("short_dwell_order", points, 2020)
+    blocks = []
+    for _ in range(3):
+        sigma, delta = spectral_scene(case.rng, points, case.gates, 150)
+        blocks.append(case.store(dwell_samples(sigma, delta)))
+    first = case.segment.first
+
+    # C's marker cuts B short. The COMMIT of S2, written while the fill of B holds pc_ready low,
+    # comes after C's first sample and so belongs to D. C closes a tile of its own under S1, and D,
+    # E and F make a tile under S2. Each set loads its own NCO word, which NCO_CURRENT shows once
+    # the dwell is under way. The FLUSH while F is read has no effect, because F already ends its
+    # tile, so it is not passed on to the model.
+    case.config(geometry(points, dwells_per_tile=1, threshold=3000, load_nco=True, nco_word=0x001111))
+    case.dwell(blocks[0])
+    case.dwell(short_block(blocks[1], 523))
+    cut = case.dwell(blocks[2])
+    case.config(geometry(points, dwells_per_tile=3, threshold=100, origin_x=560, origin_y=40, load_nco=True,
+                         nco_word=0x002222), start=first[cut] + 1)
+    case.check_nco()
+    for k in range(3):
+        last = case.dwell(blocks[k])
+        if k == 0:
+            case.check_nco()
+    case.action(FLUSH, 0, first[last] + 100)
+    taken_early(case, sets=[cut + 1])
+
+    # In a tile of four that G begins, I's marker cuts H short, and a FLUSH written during the fill
+    # of H ends the tile after I
+    case.config(geometry(points, dwells_per_tile=4, boresight=300))
+    case.dwell(blocks[0])
+    case.dwell(short_block(blocks[1], 900))
+    cut = case.dwell(blocks[2])
+    case.flush(start=first[cut] + 1)
+    case.dwell(blocks[0])
+    case.dwell(blocks[1])
+    case.flush()
+    taken_early(case, flushes=[cut])
+
+    # Markers back to back in tiles of one. M's marker cuts L short, and M is its marker alone, so
+    # N's marker waits while the fill of L holds pc_ready low. N is its marker alone too, so O's
+    # waits through the fill of M. Each set from N's on is committed after the marker of the dwell
+    # before its own.
+    def placed(k):
+        return geometry(points, boresight=200 * k, origin_x=480 + 24 * k, load_nco=True, nco_word=0x10000 * k)
+
+    case.config(placed(1))
+    case.dwell(short_block(blocks[2], 300))
+    case.config(placed(2))
+    marker = case.dwell(short_block(blocks[0], 1))
+    case.config(placed(3), start=first[marker] + 1)
+    marker = case.dwell(short_block(blocks[1], 1))
+    case.config(placed(4), start=first[marker] + 1)
+    cut = case.dwell(short_block(blocks[2], 400))
+    case.config(placed(5), start=first[cut] + 1)
+    case.dwell(blocks[0])
+    taken_early(case, sets=[cut - 1, cut, cut + 1])
+    return case
+
+
+def short_dwell_status(points):
+    case = Case("short_dwell_status", points, 2121)
+    blocks = []
+    for _ in range(3):
+        sigma, delta = spectral_scene(case.rng, points, case.gates, 150)
+        blocks.append(case.store(dwell_samples(sigma, delta)))
+    first = case.segment.first
+
+    def loaded(word, tiles):
+        return geometry(points, dwells_per_tile=tiles, load_nco=True, nco_word=word)
+
+    # C's marker cuts B short and closes the tile of A, B and C, with no tile closed before it.
+    # C's set loads a new NCO word.
+    case.config(loaded(0x012345, 3))
+    case.dwell(blocks[0])
+    case.dwell(short_block(blocks[1], 700))
+    case.config(loaded(0x0ABCDE, 3))
+    closing = [case.dwell(blocks[2])]
+    case.first_reads(closing[0], first[closing[0]] - 100, drain_busy=True)
+
+    # A tile of four, of which the first drains the tile before. F is its marker alone and cuts
+    # E short, and G's marker waits while the fill of E holds pc_ready low. G's set is committed
+    # after F's marker, and G closes the tile.
+    case.config(loaded(0x234567, 4))
+    case.dwell(blocks[0])
+    case.dwell(short_block(blocks[1], 300))
+    case.config(loaded(0x3456AB, 4))
+    marker = case.dwell(short_block(blocks[2], 1))
+    case.first_reads(marker, first[marker] - 100)
+    case.config(loaded(0x456789, 4), start=first[marker] + 1)
+    closing.append(case.dwell(blocks[0]))
+    case.first_reads(closing[1], first[closing[1]], drain_busy=True)
+
+    def words_change():
+        result = case.segment.result
+        read = {d for _, d in case.read_dwells}
+        if any(result.nco_words[d] == result.nco_words[d - 1] for d in read):
+            raise ValueError(f"short_dwell_status: NCO words {result.nco_words} do not change at every read dwell")
+        if read & result.closing != set(closing):
+            raise ValueError(f"short_dwell_status: dwells {sorted(read & result.closing)} close their tiles")
+
+    case.checks.append(words_change)
+    return case
+
+
+def queue_full_intake(points):
+    case = Case("queue_full_intake", points, 2222)
+    case.ready = (READY_LOW, 0)
+    blocks = []
+    for _ in range(3):
+        sigma, delta = spectral_scene(case.rng, points, case.gates, 150)
+        blocks.append(case.store(dwell_samples(sigma, delta)))
+    first = case.segment.first
+
+    def loaded(k):
+        return geometry(points, boresight=300 * k, origin_x=496 + 16 * k, load_nco=True, nco_word=0x020000 * k + 0x1357)
+
+    # md_ready is low from the start, so A's drain stops at its first beat, and two FLUSH writes
+    # close two empty tiles behind it. X1's first sample closes a third. The port stays open inside
+    # X1, so its 600 samples and X2's marker are taken, and X2 takes the fourth place at that edge,
+    # with its own set and NCO word. The set committed after X2's marker is X3's. md_ready rises
+    # 2,000 cycles after X2's marker, and every tile then drains against the model.
+    case.config(loaded(1))
+    drained = case.dwell(blocks[0])
+    case.action(WAIT_DWELLS, drained + 1)
+    case.flush()
+    case.flush()
+    filling = case.dwell(short_block(blocks[1], 600))
+    case.queue_full(filling)
+    case.config(loaded(2))
+    fourth = case.dwell(blocks[2])
+    case.first_reads(fourth, first[fourth] - 100)
+    case.config(loaded(3), start=first[fourth] + 1)
+    case.action(QUEUE_RELEASE, QUEUE_FOURTH | 2000, first[fourth] + 1)
+    after = case.dwell(blocks[0])
+    taken_early(case, sets=[after])
+
+    # The same queue again, but Y1, whose first sample closes the third tile, is complete. Y2's
+    # first sample after it is the first of a new dwell and must wait until md_ready rises 3,000
+    # cycles after Y1's first sample.
+    case.action(WAIT_TILES, 6, first[after] + 10)
+    case.action(SET_READY, READY_LOW, first[after] + 10)
+    drained = case.dwell(blocks[1])
+    case.action(WAIT_DWELLS, drained + 1)
+    case.flush()
+    case.flush()
+    filling = case.dwell(blocks[2])
+    case.queue_full(filling)
+    release = case.action(QUEUE_RELEASE, 3000, first[filling] + 1)
+    after = case.dwell(blocks[0])
+    release[3] = first[after] + 1
+    return case
+
+
 def trim(case, lost):
     """Cut the newest samples, so that the segment ends in the middle of its newest dwell."""
     case.length -= lost
@@ -1647,7 +1863,7 @@
 
 SCENARIOS = [workload, partial, idle, resets, markers, hazards, fullscale, commit, drain, ahb, lock,
              saturation, unsaturated, saturation_edges, saturation_resets, drain_busy, drain_busy_stall,
-             drain_busy_flush, drain_busy_resets]
+             drain_busy_flush, drain_busy_resets, short_dwell_order, short_dwell_status, queue_full_intake]
 
 
 def main():
