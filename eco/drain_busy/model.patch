diff -ru a/model/gmp_model.py b/model/gmp_model.py
--- a/model/gmp_model.py
+++ b/model/gmp_model.py
@@ -52,6 +52,7 @@
     cells: list = field(default_factory=list)
     saturated: list = field(default_factory=list)
     dwell_sets: list = field(default_factory=list)
+    closing: set = field(default_factory=set)
 
 
 # Arithmetic primitives
@@ -410,6 +411,87 @@
     return tiles, current is None
 
 
+def closing_dwells(dwell_sets, flush_after):
+    """Dwells whose first sample closes their tile by count. A FLUSH closes every other tile."""
+    tiles, _ = group_tiles(dwell_sets, flush_after)
+    return {members[-1] for members in tiles
+            if members and len(members) >= max(dwell_sets[members[-1]].dwells_per_tile, 1)}
+
+
+# STATUS.DRAIN_BUSY (release 1.3)
+# A proc_clk flop is low while a closed tile waits or drains. It follows a tile's close (the first
+# sample of its closing dwell taken at the port) and the taking of its last beat two proc_clk edges
+# later, and goes high at the first proc_clk edge of a processing reset. hclk samples it through
+# three flops that hresetn clears to busy, so a read whose address phase ends at hclk edge E shows
+# the flop as it was just before edge E - 3. A FLUSH shows from the edge that completes its write.
+DRAIN_SOURCE_EDGES = 2
+DRAIN_HCLK_STAGES = 3
+
+# Back-end latency from a dwell's last read to its tile's first beat, from the specification's
+# latency budget, by Doppler filter count
+BACK_END_CYCLES = {8: 54, 16: 64, 32: 82}
+
+
+def close_to_first_beat(points):
+    """Fewest proc_clk cycles from the edge that takes a tile's closing sample to the first offer
+    of its first beat, when a count closes the tile: 2,048 samples in, then 2,048 reads and the
+    back end."""
+    return 2 * SAMPLES_PER_DWELL - 2 + BACK_END_CYCLES[points]
+
+
+class DrainBusy:
+    """Reference of STATUS.DRAIN_BUSY, fed with the times in ns of the edges that move it."""
+
+    def __init__(self, proc_period_ns):
+        self.delay = DRAIN_SOURCE_EDGES * proc_period_ns
+        self.events = []
+        self.released = None
+
+    def close(self, edge_ns):
+        """The sample that closes a tile by count is taken at this proc_clk edge."""
+        self.events.append((edge_ns + self.delay, "close"))
+
+    def last_beat(self, edge_ns):
+        """A tile's last beat is taken at this proc_clk edge."""
+        self.events.append((edge_ns + self.delay, "last"))
+
+    def flush(self, edge_ns):
+        """A FLUSH that closes a tile completes its write at this hclk edge."""
+        self.events.append((edge_ns, "flush"))
+
+    def proc_reset(self, edge_ns):
+        """This proc_clk edge is the first one after proc_rst_n fell."""
+        self.events.append((edge_ns, "reset"))
+
+    def hreset(self, edge):
+        """hresetn rises after this hclk edge."""
+        self.released = edge
+
+    def level(self, sample_ns, read_ns):
+        """1 while a closed tile waits or drains, as the flop was just before sample_ns, with the
+        FLUSH writes completed by read_ns."""
+        count = 0
+        for time, kind in sorted(self.events, key=lambda event: event[0]):
+            if time > (read_ns if kind == "flush" else sample_ns):
+                continue
+            if kind == "reset":
+                count = 0
+            elif kind == "last":
+                count = max(count - 1, 0)
+            else:
+                count += 1
+        return int(count > 0)
+
+    def read(self, hclk_edges_ns, edge, margin_ns=0.2):
+        """The values that a read whose address phase ends at hclk_edges_ns[edge] may show: both
+        when an event lies within margin_ns of the edge that samples it."""
+        if self.released is not None and edge <= self.released + DRAIN_HCLK_STAGES:
+            return {1}
+        sample = hclk_edges_ns[edge - DRAIN_HCLK_STAGES]
+        read = hclk_edges_ns[edge]
+        return {self.level(sample - margin_ns, read), self.level(sample + margin_ns, read)}
+
+
 def run(stream, configs, flush_after=(), doppler_bins=16):
     if doppler_bins not in (8, 16, 32):
         raise ValueError("doppler_bins must be 8, 16 or 32")
@@ -452,7 +534,8 @@
 
     # tiles
     tiles, last_ended = group_tiles(dwell_sets, flush_after)
-    result = Result(nco_words=nco_words, cells=cells, dwell_sets=dwell_sets)
+    result = Result(nco_words=nco_words, cells=cells, dwell_sets=dwell_sets,
+                    closing=closing_dwells(dwell_sets, flush_after))
     result.dwell_tile = [0] * begun
     for index, members in enumerate(tiles):
         for dwell in members:
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,8 +10,9 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
 from model.gmp_model import (  # noqa: E402
-    ACC_MAX, Config, Intake, Sample, angle, clipped_updates, derotate, divide, fft_bins, fft_frame,
-    map_updates, monopulse, pack, run, scatter, unpack,
+    ACC_MAX, Config, DrainBusy, Intake, Sample, angle, clipped_updates, close_to_first_beat,
+    closing_dwells, derotate, divide, fft_bins, fft_frame, map_updates, monopulse, pack, run, scatter,
+    unpack,
 )
 
 
@@ -353,6 +354,66 @@
     assert result.tiles[1][35] >> 64 & ACC_MAX and result.tiles[2][35] >> 64 & ACC_MAX
 
 
+# STATUS.DRAIN_BUSY
+
+def test_closing_dwells_by_count_only():
+    sets = [Config(dwells_per_tile=2)] * 3 + [Config(dwells_per_tile=0)] * 2 + [Config(dwells_per_tile=3)] * 2
+    # tiles {0, 1}, {2} flushed, {3}, {4}, then {5, 6} still open
+    assert closing_dwells(sets, [2]) == {1, 3, 4}
+    # a flush right after a counted close adds an empty tile and leaves the close to the count
+    assert closing_dwells(sets, [1, 1]) == {1, 3, 4}
+    result = run([s for _ in range(2) for s in dwell_samples(tone_dwell(8, 0), 8)],
+                 {0: Config(dwells_per_tile=1)}, flush_after=[-1], doppler_bins=8)
+    assert result.closing == {0, 1} and len(result.tiles) == 3
+
+
+def test_close_to_first_beat():
+    # the workload run's 2,102 cycles from a tile's last sample to its first beat taken
+    assert close_to_first_beat(8) == 2047 + 2102 - 1
+    assert close_to_first_beat(32) - close_to_first_beat(8) == 28
+
+
+HCLK = [3.3 + 20.0 * k for k in range(64)]
+PERIOD = 8.695
+
+
+def test_drain_busy_lags_three_hclk_edges():
+    model = DrainBusy(PERIOD)
+    model.close(100.0)
+    # the flop falls at 117.39 ns, so hclk edge 6 (123.3 ns) is the first to sample it
+    assert [model.read(HCLK, edge) for edge in range(7, 11)] == [{0}, {0}, {1}, {1}]
+    model.last_beat(300.0)
+    assert model.read(HCLK, 18) == {1} and model.read(HCLK, 19) == {0}
+
+
+def test_drain_busy_holds_across_back_to_back_tiles():
+    model = DrainBusy(PERIOD)
+    model.close(100.0)
+    model.close(2000.0)
+    model.last_beat(2500.0)
+    model.last_beat(7000.0)
+    assert all(model.read(HCLK, edge) == {1} for edge in range(9, 60))
+
+
+def test_drain_busy_edge_margin_and_flush():
+    model = DrainBusy(PERIOD)
+    model.close(HCLK[10] - 2 * PERIOD)
+    assert model.read(HCLK, 13) == {0, 1}
+    model = DrainBusy(PERIOD)
+    model.flush(HCLK[20])
+    assert model.read(HCLK, 19) == {0} and model.read(HCLK, 20) == {1}
+
+
+def test_drain_busy_resets():
+    model = DrainBusy(PERIOD)
+    model.close(100.0)
+    model.proc_reset(500.0)
+    assert model.read(HCLK, 27) == {1} and model.read(HCLK, 28) == {0}
+    # hresetn reads as busy in the three reads after its release
+    model.hreset(40)
+    assert [model.read(HCLK, edge) for edge in range(41, 45)] == [{1}, {1}, {1}, {0}]
+
+
 # Unit functions against the whole-dwell path
 
 @pytest.mark.parametrize("points", [8, 16, 32])
