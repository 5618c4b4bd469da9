diff -ru a/rtl/gmp_cdc.v b/rtl/gmp_cdc.v
--- a/rtl/gmp_cdc.v
+++ b/rtl/gmp_cdc.v
@@ -1,9 +1,10 @@
 // Crossings between hclk and proc_clk.
 // The committed set and the flush go to proc_clk under four-phase request and acknowledge
-// handshakes, and events and NCO_CURRENT come back to hclk as toggles. Each side's handshake flops are
-// reset by its own reset and, through a reset synchronizer, by the other domain's, so either reset
-// clears both halves. A copy is held for a few cycles before it reaches the pending set and is dropped
-// if hresetn arrives meanwhile, so an hclk reset cannot leave a torn set.
+// handshakes, and events and NCO_CURRENT come back to hclk as toggles. Whether closed tiles wait or
+// drain comes back as a level. Each side's handshake flops are reset by its own reset and, through a
+// reset synchronizer, by the other domain's, so either reset clears both halves. A copy is held for
+// a few cycles before it reaches the pending set and is dropped if hresetn arrives meanwhile, so an
+// hclk reset cannot leave a torn set.
 module gmp_cdc (
     input  wire         hclk,
     input  wire         hresetn,
@@ -16,6 +17,7 @@
     output wire         set_wanted_hclk,
     output wire [8:0]   event_set,
     output reg  [23:0]  nco_current,
+    output wire         drain_pending,
 
     input  wire         proc_clk,
     input  wire         proc_rst_n,
@@ -31,6 +33,7 @@
     input  wire         err_short_dwell,
     input  wire         err_long_dwell,
     input  wire         drain_busy,
+    input  wire         drain_idle,
     input  wire         flush_room,
     output reg  [161:0] pending_set,
     output reg          cfg_ready,
@@ -280,6 +283,30 @@
 
     assign event_set     = {tile_clipped, tile_lost, proc_down, event_arrived};
 
+    // Closed tiles seen from hclk
+    // The level crosses as idle, so that hresetn, which clears the three stages, reads as busy
+    // until the true value has passed them. No proc_clk reset reaches the stages, so a processing
+    // reset shows here only after PROC_IN_RESET does.
+    wire drain_idle_hclk;
+    reg  drain_idle_seen;
+
+    gmp_sync u_sync_drain_idle (
+        .clk   (hclk),
+        .rst_n (hresetn),
+        .d     (drain_idle),
+        .q     (drain_idle_hclk)
+    );
+
+    always @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
+            drain_idle_seen <= 1'b0;
+        end else begin
+            drain_idle_seen <= drain_idle_hclk;
+        end
+    end
+
+    assign drain_pending = !drain_idle_seen;
+
     // NCO word, proc_clk side
     // W changes at the edge that ends dwell_begin and is taken into the holding register once the
     // previous value has been acknowledged. Both resets mark the value as unsent.
diff -ru a/rtl/gmp_regs.v b/rtl/gmp_regs.v
--- a/rtl/gmp_regs.v
+++ b/rtl/gmp_regs.v
@@ -29,7 +29,8 @@
     input  wire         proc_in_reset,
     input  wire         set_wanted,
     input  wire [8:0]   event_set,
-    input  wire [23:0]  nco_current
+    input  wire [23:0]  nco_current,
+    input  wire         drain_pending
 );
 
     localparam [3:0] REG_ID          = 4'd0;
@@ -252,6 +253,9 @@
     // Read data
     // Reads see the state after the edge that ends their address phase, so a read right behind a
     // write returns the written value.
+    // DRAIN_BUSY also covers a FLUSH from the edge that completes its write, since the flushed
+    // tile reaches the drain level only after the processing side has taken the flush.
+    wire       flush_status = flush_busy || flush_start;
     reg [31:0] read_value;
 
     always @(*) begin
@@ -268,7 +272,8 @@
             REG_ORIGIN:      read_value = write_origin ? wdata : {origin_y, origin_x};
             REG_TILE:        read_value = write_tile ? {24'd0, wdata[7:0]} : {24'd0, dwells_per_tile};
             REG_COMMAND:     read_value = 32'd0;
-            REG_STATUS:      read_value = {29'd0, flush_busy || flush_start, proc_in_reset, commit_busy || copy_start};
+            REG_STATUS:      read_value = {28'd0, drain_pending || flush_status, flush_status, proc_in_reset,
+                                           commit_busy || copy_start};
             REG_EVENTS:      read_value = {23'd0, events_next};
             REG_IRQ_ENABLE:  read_value = {23'd0, irq_enable_next};
             REG_NCO_CURRENT: read_value = {8'd0, nco_current};
diff -ru a/rtl/gmp_tile_drain.v b/rtl/gmp_tile_drain.v
--- a/rtl/gmp_tile_drain.v
+++ b/rtl/gmp_tile_drain.v
@@ -3,7 +3,8 @@
 // its 512 words are read from the four banks, cleared behind the read and sent north
 // through a skid buffer. The intake and the dwell reader are held so that no update of the
 // next tile reaches a word before it has been drained. The same interlock keeps each tile's
-// clip record apart from the next tile's.
+// clip record apart from the next tile's. One more flop tells the host side when no closed tile
+// is left.
 module gmp_tile_drain #(
     parameter DOPPLER_BINS = 16
 ) (
@@ -31,7 +32,8 @@
     output wire         read_hold,
     output reg          tile_done,
     output reg          tile_saturated,
-    output reg          drain_busy
+    output reg          drain_busy,
+    output reg          drain_idle
 );
 
     // Back-end latency from a dwell's last read to its last update leaving the scatter
@@ -363,6 +365,14 @@
         end
     end
 
+    // No closed tile waits or drains
+    // The queue fills from slot 0, and tile_done keeps the flop low for one more edge after the last
+    // beat, so that it rises after the tile-done toggle has flipped. It has no reset, because a flop
+    // with a reset would clear to busy. rst_n clears every input, so the first edge in reset sets it.
+    always @(posedge clk) begin
+        drain_idle <= ~(slot_valid[0] | drain_busy | tile_done);
+    end
+
     // Held beside tile_done until the next tile is done, at least 512 cycles later, and read
     // by hclk when the tile-done toggle arrives. It has no reset, so that a reset between the
     // pulse and the toggle's arrival cannot part the two.
diff -ru a/rtl/seaboard_gmp.v b/rtl/seaboard_gmp.v
--- a/rtl/seaboard_gmp.v
+++ b/rtl/seaboard_gmp.v
@@ -65,6 +65,7 @@
     wire         set_wanted;
     wire [8:0]   event_set;
     wire [23:0]  nco_current;
+    wire         drain_pending;
     wire [161:0] pending_set;
     wire         cfg_ready;
     wire         flush_req;
@@ -93,7 +94,8 @@
         .proc_in_reset (proc_in_reset),
         .set_wanted    (set_wanted),
         .event_set     (event_set),
-        .nco_current   (nco_current)
+        .nco_current   (nco_current),
+        .drain_pending (drain_pending)
     );
 
     // dwell events
@@ -109,6 +111,7 @@
     wire       tile_done;
     wire       tile_saturated;
     wire       drain_busy;
+    wire       drain_idle;
     wire       flush_room;
     wire [23:0] nco_word;
 
@@ -124,6 +127,7 @@
         .set_wanted_hclk (set_wanted),
         .event_set       (event_set),
         .nco_current     (nco_current),
+        .drain_pending   (drain_pending),
         .proc_clk        (proc_clk),
         .proc_rst_n      (proc_rst_n),
         .rst_n           (rst_n),
@@ -138,6 +142,7 @@
         .err_short_dwell (err_short_dwell),
         .err_long_dwell  (err_long_dwell),
         .drain_busy      (drain_busy),
+        .drain_idle      (drain_idle),
         .flush_room      (flush_room),
         .pending_set     (pending_set),
         .cfg_ready       (cfg_ready),
@@ -632,7 +637,8 @@
         .read_hold       (read_hold),
         .tile_done       (tile_done),
         .tile_saturated  (tile_saturated),
-        .drain_busy      (drain_busy)
+        .drain_busy      (drain_busy),
+        .drain_idle      (drain_idle)
     );
 
 endmodule
