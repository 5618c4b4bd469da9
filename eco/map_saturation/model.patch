diff -ru a/model/gmp_model.py b/model/gmp_model.py
--- a/model/gmp_model.py
+++ b/model/gmp_model.py
@@ -50,6 +50,8 @@
     events: dict = field(default_factory=dict)
     dwell_tile: list = field(default_factory=list)
     cells: list = field(default_factory=list)
+    saturated: list = field(default_factory=list)
+    dwell_sets: list = field(default_factory=list)
 
 
 # Arithmetic primitives
@@ -223,6 +225,41 @@
     return step, total, positive, negative
 
 
+def map_updates(detail, config, points):
+    """Updates of one processed dwell in the order the banks take them, as (cycle, bank, word, update).
+
+    The cell at output position p of gate g reaches the map at cycle g * points + p of the dwell,
+    and its bin is bitrev(p).
+    """
+    bits = points.bit_length() - 1
+    gates = SAMPLES_PER_DWELL // points
+    updates = []
+    for g in range(gates):
+        for position in range(points):
+            b = bitrev(position, bits)
+            if not detail["passed"][b, g]:
+                continue
+            for bank, word, update in scatter(int(detail["power"][b, g]), int(detail["angle"][b, g]), g, config):
+                updates.append((g * points + position, bank, word, update))
+    return updates
+
+
+def clipped_updates(dwell_updates):
+    """Updates of a tile whose exact sum exceeded ACC_MAX, as (dwell, cycle, bank, word).
+
+    dwell_updates holds the map_updates of the tile's dwells in order.
+    """
+    words = {}
+    clips = []
+    for dwell, updates in enumerate(dwell_updates):
+        for cycle, bank, word, update in updates:
+            total = words.get((bank, word), 0) + update
+            if total > ACC_MAX:
+                clips.append((dwell, cycle, bank, word))
+            words[(bank, word)] = min(total, ACC_MAX)
+    return clips
+
+
 def beats(accumulators):
     """Drain beats of a tile held as a (4, 512) array of bank words."""
     return [int(accumulators[0, b]) | (int(accumulators[1, b]) << 32)
@@ -415,7 +452,7 @@
 
     # tiles
     tiles, last_ended = group_tiles(dwell_sets, flush_after)
-    result = Result(nco_words=nco_words, cells=cells)
+    result = Result(nco_words=nco_words, cells=cells, dwell_sets=dwell_sets)
     result.dwell_tile = [0] * begun
     for index, members in enumerate(tiles):
         for dwell in members:
@@ -423,9 +460,12 @@
 
     for index, members in enumerate(tiles):
         accumulators = np.zeros((4, TILE_WORDS), dtype=np.int64)
+        # updates are never negative, so a word clipped once its unsaturated total passed ACC_MAX
+        exact = np.zeros((4, TILE_WORDS), dtype=np.int64)
         for dwell in members:
             if dwell < finished:
                 accumulators = np.minimum(accumulators + maps[dwell], ACC_MAX)
+                exact += maps[dwell]
         drainable = all(dwell < finished for dwell in members)
         if index == len(tiles) - 1 and not last_ended:
             drainable = False
@@ -433,6 +473,8 @@
             result.open_tile = beats(accumulators)
             break
         result.tiles.append(beats(accumulators))
+        result.saturated.append(bool((exact > ACC_MAX).any()))
 
-    result.events = dict(intake.events, dwell_done=finished, tile_done=len(result.tiles))
+    result.events = dict(intake.events, dwell_done=finished, tile_done=len(result.tiles),
+                         map_saturated=sum(result.saturated))
     return result
diff -ru a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -10,8 +10,8 @@
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
 from model.gmp_model import (  # noqa: E402
-    ACC_MAX, Config, Intake, Sample, angle, derotate, divide, fft_bins, fft_frame, monopulse,
-    pack, run, scatter, unpack,
+    ACC_MAX, Config, Intake, Sample, angle, clipped_updates, derotate, divide, fft_bins, fft_frame,
+    map_updates, monopulse, pack, run, scatter, unpack,
 )
 
 
@@ -255,6 +255,95 @@
     assert result.tiles[0][34] >> 96 == 2 * per_dwell
 
 
+# Map saturation flag
+
+def gate_values(values, points=8):
+    """Dwell whose gate g carries values[g] as Σ in every pulse, so only bin 0 of a gate has power."""
+    gates = 2048 // points
+    words = []
+    for _ in range(points):
+        for g in range(gates):
+            si, sq = values[g] if g < len(values) else (0, 0)
+            words.append(pack(si, sq, 0, 0))
+    return words
+
+
+# Σ of (-2048, -2048) gives bin 0 a power of 2 * 2047^2 in every gate, all on word 34 of bank 3
+FULL = gate_values([(-2048, -2048)] * 256)
+CORNER = Config(origin_x=5 * 16, origin_y=3 * 16, dwells_per_tile=3)
+
+# after two full dwells, these three gates take the word to exactly 2^32 - 1
+TOP_UP = [(1023, 1023), (1022, 971), (336, 0)]
+
+
+def corner_word(tile):
+    return tile[34] >> 96
+
+
+def test_two_full_dwells_stay_below_the_top():
+    stream = [s for _ in range(2) for s in dwell_samples(FULL, 8)]
+    result = run(stream, {0: Config(**{**CORNER.__dict__, "dwells_per_tile": 2})}, doppler_bins=8)
+    assert corner_word(result.tiles[0]) == 2 * 256 * 2 * 2047 ** 2
+    assert result.saturated == [False]
+
+
+def test_third_full_dwell_clips():
+    stream = [s for _ in range(3) for s in dwell_samples(FULL, 8)]
+    result = run(stream, {0: CORNER}, doppler_bins=8)
+    assert corner_word(result.tiles[0]) == ACC_MAX
+    assert result.saturated == [True] and result.events["map_saturated"] == 1
+
+    # the first cell of the third dwell is the first clip, and every later one clips again
+    updates = [map_updates(cells, CORNER, 8) for cells in result.cells]
+    clips = clipped_updates(updates)
+    assert clips[0] == (2, 0, 3, 34)
+    assert len(clips) == 256
+
+
+def test_word_at_all_ones_does_not_clip():
+    stream = [s for _ in range(2) for s in dwell_samples(FULL, 8)]
+    exact = stream + dwell_samples(gate_values(TOP_UP), 8)
+    result = run(exact, {0: CORNER}, doppler_bins=8)
+    assert corner_word(result.tiles[0]) == ACC_MAX
+    assert result.saturated == [False]
+    assert clipped_updates([map_updates(cells, CORNER, 8) for cells in result.cells]) == []
+
+    # one more unit of power in a later gate clips
+    over = stream + dwell_samples(gate_values(TOP_UP + [(1, 0)]), 8)
+    result = run(over, {0: CORNER}, doppler_bins=8)
+    assert result.saturated == [True]
+    assert clipped_updates([map_updates(cells, CORNER, 8) for cells in result.cells]) == [(2, 24, 3, 34)]
+
+
+def test_zero_update_on_a_full_word_does_not_clip():
+    assert clipped_updates([[(0, 1, 5, ACC_MAX), (4, 1, 5, 0)]]) == []
+    assert clipped_updates([[(0, 1, 5, ACC_MAX)], [(4, 1, 5, 1)]]) == [(1, 4, 1, 5)]
+    assert clipped_updates([[(0, 1, 5, ACC_MAX - 3), (1, 1, 5, 3), (3, 1, 6, 9)]]) == []
+
+
+def test_flag_covers_own_tile_only():
+    quiet = gate_values([(300, -200)] * 256)
+    stream = [s for _ in range(3) for s in dwell_samples(FULL, 8)] + dwell_samples(quiet, 8)
+    result = run(stream, {0: CORNER}, flush_after=[3, 3], doppler_bins=8)
+    assert result.dwell_tile == [0, 0, 0, 1]
+    assert result.saturated == [True, False, False]
+    assert result.events["map_saturated"] == 1
+
+
+def test_updates_come_in_read_order():
+    # one tone in bin 3 of gate 5, which leaves the filter at position bitrev(3) = 6
+    points = 8
+    words = [0] * 2048
+    for pulse in range(points):
+        z = 600 * cmath.exp(2j * math.pi * 3 * pulse / points)
+        words[pulse * 256 + 5] = pack(round(z.real), round(z.imag), 0, 0)
+    config = Config(threshold=1000, origin_x=5 * 16, origin_y=3 * 16)
+    result = run(dwell_samples(words, points), {0: config}, doppler_bins=points)
+    updates = map_updates(result.cells[0], config, points)
+    assert {cycle for cycle, _, _, _ in updates} == {5 * points + 6}
+    assert sorted(bank for _, bank, _, _ in updates) == [0, 1, 2, 3]
+
+
 def test_dwell_uses_set_at_its_first_sample():
     points = 16
     stream = [s for _ in range(3) for s in dwell_samples(tone_dwell(points, 0), points)]
