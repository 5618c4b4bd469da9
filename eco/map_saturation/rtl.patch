diff -ru a/rtl/gmp_cdc.v b/rtl/gmp_cdc.v
--- a/rtl/gmp_cdc.v
+++ b/rtl/gmp_cdc.v
@@ -14,7 +14,7 @@
     output wire         flush_busy,
     output wire         proc_in_reset,
     output wire         set_wanted_hclk,
-    output wire [7:0]   event_set,
+    output wire [8:0]   event_set,
     output reg  [23:0]  nco_current,
 
     input  wire         proc_clk,
@@ -25,6 +25,7 @@
     input  wire [23:0]  nco_word,
     input  wire         dwell_end,
     input  wire         tile_done,
+    input  wire         tile_saturated,
     input  wire         err_short_pulse,
     input  wire         err_long_pulse,
     input  wire         err_short_dwell,
@@ -272,7 +273,12 @@
     wire tile_lost = proc_down && !proc_down_seen && (drain_busy_hclk || (drain_busy_history != 2'd0));
 
     assign proc_in_reset = proc_down;
-    assign event_set     = {tile_lost, proc_down, event_toggle_hclk ^ event_seen};
+    // The tile's clip flag is held from its tile-done pulse to the next one, so it is stable
+    // whenever the tile-done toggle arrives.
+    wire [5:0] event_arrived = event_toggle_hclk ^ event_seen;
+    wire       tile_clipped  = event_arrived[1] && tile_saturated;
+
+    assign event_set     = {tile_clipped, tile_lost, proc_down, event_arrived};
 
     // NCO word, proc_clk side
     // W changes at the edge that ends dwell_begin and is taken into the holding register once the
diff -ru a/rtl/gmp_map_bank.v b/rtl/gmp_map_bank.v
--- a/rtl/gmp_map_bank.v
+++ b/rtl/gmp_map_bank.v
@@ -2,7 +2,8 @@
 // An update reads on port A at edge t, the word is captured at t+1, the sum is registered at
 // t+2 and written on port B at t+3. An update to a word that is still in flight takes the
 // youngest of the three sums not yet readable from the macro. A drain read passes down the
-// same pipeline and writes zero, and after reset the bank clears all 512 words itself.
+// same pipeline and writes zero, and after reset the bank clears all 512 words itself. A write
+// whose sum clipped is marked in the cycle it is written.
 module gmp_map_bank (
     input  wire        clk,
     input  wire        rst_n,
@@ -16,6 +17,7 @@
     input  wire [8:0]  drain_addr,
     output wire [31:0] drain_data,
     output wire        clear_busy,
+    output reg         clipped,
     output reg         dwell_end,
     output reg  [1:0]  dwell_end_tag
 );
@@ -175,9 +177,11 @@
         if (!rst_n) begin
             p3_write <= 1'b0;
             p3_eod   <= 1'b0;
+            clipped  <= 1'b0;
         end else begin
             p3_write <= clearing | p2_update | p2_drain;
             p3_eod   <= p2_eod;
+            clipped  <= p2_update & ~clearing & total[32];
         end
     end
 
diff -ru a/rtl/gmp_regs.v b/rtl/gmp_regs.v
--- a/rtl/gmp_regs.v
+++ b/rtl/gmp_regs.v
@@ -28,7 +28,7 @@
     input  wire         flush_busy,
     input  wire         proc_in_reset,
     input  wire         set_wanted,
-    input  wire [7:0]   event_set,
+    input  wire [8:0]   event_set,
     input  wire [23:0]  nco_current
 );
 
@@ -198,30 +198,30 @@
     end
 
     // Events, interrupt enable and counters
-    reg  [7:0]  events;
-    reg  [7:0]  irq_enable;
+    reg  [8:0]  events;
+    reg  [8:0]  irq_enable;
     reg  [15:0] dwell_count;
     reg  [15:0] tile_count;
 
     // A new event wins over a clear written in the same cycle.
-    wire [7:0]  events_next     = (events & ~(write_events ? wdata[7:0] : 8'h00)) | event_set;
-    wire [7:0]  irq_enable_next = write_irq_enable ? wdata[7:0] : irq_enable;
+    wire [8:0]  events_next     = (events & ~(write_events ? wdata[8:0] : 9'h000)) | event_set;
+    wire [8:0]  irq_enable_next = write_irq_enable ? wdata[8:0] : irq_enable;
     wire [15:0] dwell_count_next = dwell_count + {15'd0, event_set[0]};
     wire [15:0] tile_count_next  = tile_count + {15'd0, event_set[1]};
 
     always @(posedge hclk or negedge hresetn) begin
         if (!hresetn) begin
-            events <= 8'd0;
-        end else if (write_events || (event_set != 8'd0)) begin
+            events <= 9'd0;
+        end else if (write_events || (event_set != 9'd0)) begin
             events <= events_next;
         end
     end
 
     always @(posedge hclk or negedge hresetn) begin
         if (!hresetn) begin
-            irq_enable <= 8'd0;
+            irq_enable <= 9'd0;
         end else if (write_irq_enable) begin
-            irq_enable <= wdata[7:0];
+            irq_enable <= wdata[8:0];
         end
     end
 
@@ -269,8 +269,8 @@
             REG_TILE:        read_value = write_tile ? {24'd0, wdata[7:0]} : {24'd0, dwells_per_tile};
             REG_COMMAND:     read_value = 32'd0;
             REG_STATUS:      read_value = {29'd0, flush_busy || flush_start, proc_in_reset, commit_busy || copy_start};
-            REG_EVENTS:      read_value = {24'd0, events_next};
-            REG_IRQ_ENABLE:  read_value = {24'd0, irq_enable_next};
+            REG_EVENTS:      read_value = {23'd0, events_next};
+            REG_IRQ_ENABLE:  read_value = {23'd0, irq_enable_next};
             REG_NCO_CURRENT: read_value = {8'd0, nco_current};
             REG_DWELL_COUNT: read_value = {16'd0, dwell_count_next};
             REG_TILE_COUNT:  read_value = {16'd0, tile_count_next};
diff -ru a/rtl/gmp_tile_drain.v b/rtl/gmp_tile_drain.v
--- a/rtl/gmp_tile_drain.v
+++ b/rtl/gmp_tile_drain.v
@@ -2,7 +2,8 @@
 // closes the open tile early. A closed tile waits until the map end of its last dwell, then
 // its 512 words are read from the four banks, cleared behind the read and sent north
 // through a skid buffer. The intake and the dwell reader are held so that no update of the
-// next tile reaches a word before it has been drained.
+// next tile reaches a word before it has been drained. The same interlock keeps each tile's
+// clip record apart from the next tile's.
 module gmp_tile_drain #(
     parameter DOPPLER_BINS = 16
 ) (
@@ -17,6 +18,7 @@
     input  wire [1:0]   dwell_end_tag,
     input  wire         flush_req,
     input  wire         clear_busy,
+    input  wire         map_clipped,
     output reg          drain_read,
     output reg  [8:0]   drain_addr,
     input  wire [127:0] drain_data,
@@ -28,6 +30,7 @@
     output wire         flush_room,
     output wire         read_hold,
     output reg          tile_done,
+    output reg          tile_saturated,
     output reg          drain_busy
 );
 
@@ -344,4 +347,28 @@
             tile_done <= pop & md_last;
     end
 
+    // clip record of the tile in the map, handed to the drain at its start
+    reg clip_record;
+    reg drain_saturated;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            clip_record     <= 1'b0;
+            drain_saturated <= 1'b0;
+        end else if (start) begin
+            clip_record     <= 1'b0;
+            drain_saturated <= clip_record | map_clipped;
+        end else if (map_clipped) begin
+            clip_record     <= 1'b1;
+        end
+    end
+
+    // Held beside tile_done until the next tile is done, at least 512 cycles later, and read
+    // by hclk when the tile-done toggle arrives. It has no reset, so that a reset between the
+    // pulse and the toggle's arrival cannot part the two.
+    always @(posedge clk) begin
+        if (pop & md_last)
+            tile_saturated <= drain_saturated;
+    end
+
 endmodule
diff -ru a/rtl/seaboard_gmp.v b/rtl/seaboard_gmp.v
--- a/rtl/seaboard_gmp.v
+++ b/rtl/seaboard_gmp.v
@@ -63,7 +63,7 @@
     wire         flush_busy;
     wire         proc_in_reset;
     wire         set_wanted;
-    wire [7:0]   event_set;
+    wire [8:0]   event_set;
     wire [23:0]  nco_current;
     wire [161:0] pending_set;
     wire         cfg_ready;
@@ -107,6 +107,7 @@
     wire       err_short_dwell;
     wire       err_long_dwell;
     wire       tile_done;
+    wire       tile_saturated;
     wire       drain_busy;
     wire       flush_room;
     wire [23:0] nco_word;
@@ -131,6 +132,7 @@
         .nco_word        (nco_word),
         .dwell_end       (dwell_end),
         .tile_done       (tile_done),
+        .tile_saturated  (tile_saturated),
         .err_short_pulse (err_short_pulse),
         .err_long_pulse  (err_long_pulse),
         .err_short_dwell (err_short_dwell),
@@ -523,6 +525,7 @@
     wire [8:0]   drain_addr;
     wire [127:0] drain_data;
     wire [3:0]   clear_busy;
+    wire [3:0]   bank_clipped;
     wire [3:0]   bank_dwell_end;
     wire [7:0]   bank_dwell_end_tag;
 
@@ -539,6 +542,7 @@
         .drain_addr    (drain_addr),
         .drain_data    (drain_data[31:0]),
         .clear_busy    (clear_busy[0]),
+        .clipped       (bank_clipped[0]),
         .dwell_end     (bank_dwell_end[0]),
         .dwell_end_tag (bank_dwell_end_tag[1:0])
     );
@@ -556,6 +560,7 @@
         .drain_addr    (drain_addr),
         .drain_data    (drain_data[63:32]),
         .clear_busy    (clear_busy[1]),
+        .clipped       (bank_clipped[1]),
         .dwell_end     (bank_dwell_end[1]),
         .dwell_end_tag (bank_dwell_end_tag[3:2])
     );
@@ -573,6 +578,7 @@
         .drain_addr    (drain_addr),
         .drain_data    (drain_data[95:64]),
         .clear_busy    (clear_busy[2]),
+        .clipped       (bank_clipped[2]),
         .dwell_end     (bank_dwell_end[2]),
         .dwell_end_tag (bank_dwell_end_tag[5:4])
     );
@@ -590,6 +596,7 @@
         .drain_addr    (drain_addr),
         .drain_data    (drain_data[127:96]),
         .clear_busy    (clear_busy[3]),
+        .clipped       (bank_clipped[3]),
         .dwell_end     (bank_dwell_end[3]),
         .dwell_end_tag (bank_dwell_end_tag[7:6])
     );
@@ -612,6 +619,7 @@
         .dwell_end_tag   (dwell_end_tag),
         .flush_req       (flush_req),
         .clear_busy      (clear_busy[0]),
+        .map_clipped     (|bank_clipped),
         .drain_read      (drain_read),
         .drain_addr      (drain_addr),
         .drain_data      (drain_data),
@@ -623,6 +631,7 @@
         .flush_room      (flush_room),
         .read_hold       (read_hold),
         .tile_done       (tile_done),
+        .tile_saturated  (tile_saturated),
         .drain_busy      (drain_busy)
     );
 
