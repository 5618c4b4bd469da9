--- a/rtl/gmp_cdc.v
+++ b/rtl/gmp_cdc.v
@@ -233,17 +233,23 @@
         .q     (flush_request_proc)
     );
 
+    // A flush waits here, acknowledge withheld, while the tile control has no room. It also waits
+    // while a held dwell marker waits to begin, so that it ends the tile after that dwell, unless
+    // this side saw it before the edge that took the marker (flush_ahead): such a flush keeps its
+    // place ahead of the held dwell.
+    reg  flush_ahead;
+
     wire flush_request_seen = flush_request_proc && request_open;
-    wire flush_taken        = flush_room && !start_pending;
+    wire flush_taken        = flush_room && (!start_pending || flush_ahead);
 
-    // A flush waits here, acknowledge withheld, while the tile control has no room, and while a
-    // held dwell marker waits to begin, so that the flush ends the tile after that dwell.
     always @(posedge proc_clk or negedge rst_n) begin
         if (!rst_n) begin
-            flush_ack <= 1'b0;
-            flush_req <= 1'b0;
+            flush_ahead <= 1'b0;
+            flush_ack   <= 1'b0;
+            flush_req   <= 1'b0;
         end else begin
-            flush_req <= flush_request_seen && !flush_ack && flush_taken;
+            flush_ahead <= flush_request_seen && !flush_ack && !flush_taken && (flush_ahead || !start_pending);
+            flush_req   <= flush_request_seen && !flush_ack && flush_taken;
             if (flush_request_seen) begin
                 if (flush_taken)
                     flush_ack <= 1'b1;
--- a/rtl/gmp_tile_drain.v
+++ b/rtl/gmp_tile_drain.v
@@ -368,17 +368,19 @@
     end
 
     // Held dwell that closes its tile
-    // The count and the set cannot change between the marker and the dwell's begin, because no
-    // other dwell begins and the crossing holds a flush back meanwhile.
-    reg close_waiting;
+    // No other dwell begins between the marker and the held dwell's begin, and the set stays the
+    // one held at the marker. A flush that the crossing saw before the marker may still end the
+    // open tile meanwhile, so the close is judged on the count as it stands in each cycle.
+    reg  held_open;
+    wire close_waiting = held_open & (count_incremented >= {1'b0, dwells_per_tile});
 
     always @(posedge clk or negedge rst_n) begin
         if (!rst_n)
-            close_waiting <= 1'b0;
+            held_open <= 1'b0;
         else if (begin_held)
-            close_waiting <= count_incremented >= {1'b0, dwells_per_tile};
+            held_open <= 1'b1;
         else if (dwell_begin)
-            close_waiting <= 1'b0;
+            held_open <= 1'b0;
     end
 
     // No closed tile waits or drains
