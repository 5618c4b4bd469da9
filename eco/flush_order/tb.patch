--- a/tb/README.rst
+++ b/tb/README.rst
@@ -258,6 +258,15 @@
        dwell after it. ``md_ready`` rises 2,000 cycles after the marker, and every tile then drains
        against the model. The same again with the third tile's dwell complete, so that the next
        first sample must wait until ``md_ready`` rises.
+   * - ``queue_flush_order``
+     - The queue above, with the third tile's dwell cut short after 1,500 samples. A set with tiles
+       of three is committed during that dwell for the next one, and a FLUSH is then written,
+       which waits behind the three tiles. The dwell already ends its tile, so the FLUSH has no
+       effect, and when ``md_ready`` rises about 35 us after the next marker, that dwell and the
+       two after it make a tile. The same again with the FLUSH written after the marker that took
+       the fourth place, which ends the tile after that marker's dwell. The generator checks that
+       a FLUSH after the marker's dwell changes a tile in the first queue, and that one after the
+       dwell before it does in the second.
 
 Sign-off takes at most twelve runs of a bench from the design file, and release 1.0 has eleven.
 The design file of release 1.1 therefore lists those eleven and ``saturation``, which covers the
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -1847,6 +1847,69 @@
     return case
 
 
+def queue_flush_order(points):
+    case = Case("queue_flush_order", points, 2323)
+    case.ready = (READY_LOW, 0)
+    blocks = []
+    for _ in range(3):
+        sigma, delta = spectral_scene(case.rng, points, case.gates, 150)
+        blocks.append(case.store(dwell_samples(sigma, delta)))
+    first = case.segment.first
+    release = QUEUE_FOURTH | 4025   # md_ready rises about 35 us after the marker that takes the fourth place
+
+    def flush_changes(flushes, what):
+        """Generator check that the tiles change where the model is given these FLUSHes instead"""
+        segment = case.segment
+
+        def check():
+            if run(segment.stream, segment.configs, flushes(segment.flushes), case.points).tiles == segment.result.tiles:
+                raise ValueError(f"{case.name}: {what} changes no tile")
+        case.checks.append(check)
+
+    # md_ready is low from the start, so A's drain stops at its first beat, two FLUSH writes close
+    # two empty tiles behind it, and X1's first sample closes a third. During X1 a set with tiles of
+    # three is committed for X2, and then a FLUSH is written, which waits behind the three tiles.
+    # X1 already ends its tile and is still live, so that FLUSH has no effect and is not passed on
+    # to the model. X2's marker cuts X1 short and takes the fourth place, and when md_ready rises
+    # X2, X3 and X4 make a tile. A FLUSH that waited until X2 had begun would end a tile after X2.
+    case.config(geometry(points, dwells_per_tile=1, threshold=3000))
+    drained = case.dwell(blocks[0])
+    case.action(WAIT_DWELLS, drained + 1)
+    case.flush()
+    case.flush()
+    filling = case.dwell(short_block(blocks[1], 1500))
+    case.queue_full(filling)
+    case.config(geometry(points, dwells_per_tile=3, threshold=100, origin_x=560, origin_y=40))
+    case.action(FLUSH_NOWAIT, 0, first[filling] + 700)
+    fourth = case.dwell(blocks[2])
+    case.action(QUEUE_RELEASE, release, first[fourth] + 1)
+    for k in range(3):
+        last = case.dwell(blocks[k])
+    case.config(geometry(points, dwells_per_tile=1, boresight=300), start=first[last] + 10)
+    case.flush(start=first[last] + 100)
+    flush_changes(lambda flushes, d=fourth: sorted(flushes + [d]), f"a FLUSH after dwell {fourth}")
+
+    # The same queue again, with the FLUSH written after Y2's marker has taken the fourth place. That
+    # FLUSH waits until Y2 has begun and ends the tile after Y2, and Y3, Y4 and Y5 make the next.
+    case.action(WAIT_TILES, 6, first[last] + 110)
+    case.action(SET_READY, READY_LOW, first[last] + 110)
+    drained = case.dwell(blocks[1])
+    case.action(WAIT_DWELLS, drained + 1)
+    case.flush()
+    case.flush()
+    filling = case.dwell(short_block(blocks[2], 1300))
+    case.queue_full(filling)
+    case.config(geometry(points, dwells_per_tile=3, boresight=600, origin_x=520))
+    fourth = case.dwell(blocks[0])
+    case.flush(start=first[fourth] + 1, op=FLUSH_NOWAIT)
+    case.action(QUEUE_RELEASE, release, first[fourth] + 1)
+    for block in (blocks[1], blocks[2], blocks[0]):
+        case.dwell(block)
+    flush_changes(lambda flushes, d=fourth, e=filling: [e if f == d else f for f in flushes],
+                  f"the FLUSH after dwell {fourth}, given to dwell {filling}")
+    return case
+
+
 def trim(case, lost):
     """Cut the newest samples, so that the segment ends in the middle of its newest dwell."""
     case.length -= lost
@@ -1863,7 +1926,8 @@
 
 SCENARIOS = [workload, partial, idle, resets, markers, hazards, fullscale, commit, drain, ahb, lock,
              saturation, unsaturated, saturation_edges, saturation_resets, drain_busy, drain_busy_stall,
-             drain_busy_flush, drain_busy_resets, short_dwell_order, short_dwell_status, queue_full_intake]
+             drain_busy_flush, drain_busy_resets, short_dwell_order, short_dwell_status, queue_full_intake,
+             queue_flush_order]
 
 
 def main():
