diff -ru a/rtl/gmp_cdc.v b/rtl/gmp_cdc.v
--- a/rtl/gmp_cdc.v	2026-12-23 04:11:40.479425577 +0000
+++ b/rtl/gmp_cdc.v	2026-12-23 04:11:40.483542589 +0000
@@ -1,10 +1,11 @@
 // Crossings between hclk and proc_clk.
 // The committed set and the flush go to proc_clk under four-phase request and acknowledge
 // handshakes, and events and NCO_CURRENT come back to hclk as toggles. Whether closed tiles wait or
-// drain comes back as a level. Each side's handshake flops are reset by its own reset and, through a
-// reset synchronizer, by the other domain's, so either reset clears both halves. A copy is held for
-// a few cycles before it reaches the pending set and is dropped if hresetn arrives meanwhile, so an
-// hclk reset cannot leave a torn set.
+// drain comes back as a level. Each side's flops are cleared asynchronously by its own reset alone,
+// and the other domain's reset, once synchronized into this side, clears them synchronously, so a
+// reset of one domain never changes a flop of the other in mid-cycle. A copy is held for a few
+// cycles before it reaches the pending set and is dropped if hresetn arrives meanwhile, so an hclk
+// reset cannot leave a torn set.
 module gmp_cdc (
     input  wire         hclk,
     input  wire         hresetn,
@@ -23,8 +24,9 @@
     input  wire         proc_rst_n,
     input  wire         rst_n,
     input  wire         test_mode,
-    input  wire         dwell_begin,
-    input  wire [23:0]  nco_word,
+    input  wire         start_pending,
+    input  wire         nco_update,
+    input  wire [23:0]  nco_shown,
     input  wire         dwell_end,
     input  wire         tile_done,
     input  wire         tile_saturated,
@@ -58,57 +60,103 @@
         .rst_out_n (proc_reset_hclk_n)
     );
 
-    wire link_proc_rst_n = rst_n && hreset_proc_n;
-    wire link_hclk_rst_n = hresetn && proc_reset_hclk_n;
+
+    // hresetn seen from proc_clk
+    wire hreset_clear;
+
+    gmp_sync u_sync_hreset_clear (
+        .clk   (proc_clk),
+        .rst_n (rst_n),
+        .d     (hreset_proc_n),
+        .q     (hreset_clear)
+    );
+
+    // Requests from before a processing reset
+    // A short proc_rst_n can end before hclk has seen it and dropped its requests, so the
+    // processing side takes none for 15 cycles after its release.
+    reg  [3:0] proc_settle;
+    wire       request_open = hreset_clear && (proc_settle == 4'd15);
+
+    always @(posedge proc_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            proc_settle <= 4'd0;
+        end else if (proc_settle != 4'd15) begin
+            proc_settle <= proc_settle + 4'd1;
+        end
+    end
+
+    // proc_clk reset seen from hclk
+    // The reset synchronizer's output falls asynchronously, so it passes two more flops before
+    // hclk logic uses it as data.
+    wire proc_down;
+    reg  proc_down_seen;
+
+    gmp_sync u_sync_proc_down (
+        .clk   (hclk),
+        .rst_n (hresetn),
+        .d     (!proc_reset_hclk_n),
+        .q     (proc_down)
+    );
+
+    // Acknowledges from before hresetn
+    // The processing side drops its acknowledges a few proc_clk cycles after hresetn falls, so
+    // hclk ignores them for two cycles after the release.
+    reg [1:0] hclk_settle;
+    wire      ack_open = hclk_settle[1] && !proc_down;
+
+    always @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
+            hclk_settle <= 2'd0;
+        end else if (!hclk_settle[1]) begin
+            hclk_settle <= hclk_settle + 2'd1;
+        end
+    end
 
     // Configuration request, hclk side
     reg  commit_request;
     reg  commit_ack;
     wire commit_ack_hclk;
 
-    always @(posedge hclk or negedge link_hclk_rst_n) begin
-        if (!link_hclk_rst_n) begin
+    wire commit_ack_seen = commit_ack_hclk && ack_open;
+
+    always @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
+            commit_request <= 1'b0;
+        end else if (proc_down) begin
             commit_request <= 1'b0;
         end else if (copy_start) begin
             commit_request <= 1'b1;
-        end else if (commit_ack_hclk) begin
+        end else if (commit_ack_seen) begin
             commit_request <= 1'b0;
         end
     end
 
     gmp_sync u_sync_commit_ack (
         .clk   (hclk),
-        .rst_n (link_hclk_rst_n),
+        .rst_n (hresetn),
         .d     (commit_ack),
         .q     (commit_ack_hclk)
     );
 
-    assign commit_busy = commit_request || commit_ack_hclk;
+    assign commit_busy = commit_request || commit_ack_seen;
 
     // Configuration copy, proc_clk side
     // hresetn clears the committed set asynchronously, so a copy taken near its arrival can be torn.
     // The copy therefore waits three cycles in copy_stage, which only proc_clk's own reset clears,
     // and reaches the pending set only if hresetn, seen through two flops, stayed high meanwhile.
     wire          commit_request_proc;
-    wire          hreset_clear;
     reg  [2:0]    copy_stage;
     reg  [161:0]  copy_hold;
 
     gmp_sync u_sync_commit_request (
         .clk   (proc_clk),
-        .rst_n (link_proc_rst_n),
+        .rst_n (rst_n),
         .d     (commit_request),
         .q     (commit_request_proc)
     );
 
-    gmp_sync u_sync_hreset_clear (
-        .clk   (proc_clk),
-        .rst_n (rst_n),
-        .d     (hreset_proc_n),
-        .q     (hreset_clear)
-    );
-
-    wire copy_take = commit_request_proc && !commit_ack && (copy_stage == 3'd0);
+    wire commit_request_seen = commit_request_proc && request_open;
+    wire copy_take           = commit_request_seen && !commit_ack && (copy_stage == 3'd0);
     wire copy_land = copy_stage[2] && hreset_clear;
 
     always @(posedge proc_clk) begin
@@ -125,12 +173,12 @@
         end
     end
 
-    always @(posedge proc_clk or negedge link_proc_rst_n) begin
-        if (!link_proc_rst_n) begin
+    always @(posedge proc_clk or negedge rst_n) begin
+        if (!rst_n) begin
             commit_ack <= 1'b0;
         end else if (copy_land) begin
             commit_ack <= 1'b1;
-        end else if (!commit_request_proc) begin
+        end else if (!commit_request_seen) begin
             commit_ack <= 1'b0;
         end
     end
@@ -153,7 +201,7 @@
 
     gmp_sync u_sync_set_wanted (
         .clk   (hclk),
-        .rst_n (link_hclk_rst_n),
+        .rst_n (hresetn),
         .d     (set_wanted),
         .q     (set_wanted_hclk)
     );
@@ -164,32 +212,40 @@
     wire flush_ack_hclk;
     wire flush_request_proc;
 
-    always @(posedge hclk or negedge link_hclk_rst_n) begin
-        if (!link_hclk_rst_n) begin
+    wire flush_ack_seen = flush_ack_hclk && ack_open;
+
+    always @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
+            flush_request <= 1'b0;
+        end else if (proc_down) begin
             flush_request <= 1'b0;
         end else if (flush_start) begin
             flush_request <= 1'b1;
-        end else if (flush_ack_hclk) begin
+        end else if (flush_ack_seen) begin
             flush_request <= 1'b0;
         end
     end
 
     gmp_sync u_sync_flush_request (
         .clk   (proc_clk),
-        .rst_n (link_proc_rst_n),
+        .rst_n (rst_n),
         .d     (flush_request),
         .q     (flush_request_proc)
     );
 
-    always @(posedge proc_clk or negedge link_proc_rst_n) begin
-        if (!link_proc_rst_n) begin
+    wire flush_request_seen = flush_request_proc && request_open;
+    wire flush_taken        = flush_room && !start_pending;
+
+    // A flush waits here, acknowledge withheld, while the tile control has no room, and while a
+    // held dwell marker waits to begin, so that the flush ends the tile after that dwell.
+    always @(posedge proc_clk or negedge rst_n) begin
+        if (!rst_n) begin
             flush_ack <= 1'b0;
             flush_req <= 1'b0;
         end else begin
-            // A flush waits here, acknowledge withheld, while the tile control has no room
-            flush_req <= flush_request_proc && !flush_ack && flush_room;
-            if (flush_request_proc) begin
-                if (flush_room)
+            flush_req <= flush_request_seen && !flush_ack && flush_taken;
+            if (flush_request_seen) begin
+                if (flush_taken)
                     flush_ack <= 1'b1;
             end else begin
                 flush_ack <= 1'b0;
@@ -199,19 +255,22 @@
 
     gmp_sync u_sync_flush_ack (
         .clk   (hclk),
-        .rst_n (link_hclk_rst_n),
+        .rst_n (hresetn),
         .d     (flush_ack),
         .q     (flush_ack_hclk)
     );
 
-    assign flush_busy = flush_request || flush_ack_hclk;
+    assign flush_busy = flush_request || flush_ack_seen;
 
     // Event toggles, proc_clk side
+    // The toggles are cleared by hresetn alone, as the hclk half is, so a processing reset never
+    // moves them and an event made before it still reaches EVENTS. Their only loads are
+    // themselves and the synchronizer, so a reset edge near a clock edge takes or drops one event.
     wire [5:0] event_pulse = {err_long_dwell, err_short_dwell, err_long_pulse, err_short_pulse, tile_done, dwell_end};
     reg  [5:0] event_toggle;
 
-    always @(posedge proc_clk or negedge link_proc_rst_n) begin
-        if (!link_proc_rst_n) begin
+    always @(posedge proc_clk or negedge hreset_proc_n) begin
+        if (!hreset_proc_n) begin
             event_toggle <= 6'd0;
         end else if (event_pulse != 6'd0) begin
             event_toggle <= event_toggle ^ event_pulse;
@@ -226,34 +285,27 @@
         .WIDTH (6)
     ) u_sync_events (
         .clk   (hclk),
-        .rst_n (link_hclk_rst_n),
+        .rst_n (hresetn),
         .d     (event_toggle),
         .q     (event_toggle_hclk)
     );
 
-    always @(posedge hclk or negedge link_hclk_rst_n) begin
-        if (!link_hclk_rst_n) begin
+    always @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
             event_seen <= 6'd0;
         end else begin
             event_seen <= event_toggle_hclk;
         end
     end
 
-    // proc_clk reset seen from hclk
-    // The reset synchronizer's output falls asynchronously, so it passes two more flops before
-    // hclk logic uses it as data.
-    wire proc_down;
-    reg  proc_down_seen;
+    // A processing reset clears the NCO toggle, and that change can pass its synchronizer a cycle
+    // before proc_down does, so arrivals are masked from proc_down until a cycle after it.
+    wire proc_mask = proc_down || proc_down_seen;
+
+    // drain level and reset history
     wire drain_busy_hclk;
     reg  [1:0] drain_busy_history;
 
-    gmp_sync u_sync_proc_down (
-        .clk   (hclk),
-        .rst_n (hresetn),
-        .d     (!proc_reset_hclk_n),
-        .q     (proc_down)
-    );
-
     gmp_sync u_sync_drain_busy (
         .clk   (hclk),
         .rst_n (hresetn),
@@ -308,67 +360,83 @@
     assign drain_pending = !drain_idle_seen;
 
     // NCO word, proc_clk side
-    // W changes at the edge that ends dwell_begin and is taken into the holding register once the
-    // previous value has been acknowledged. Both resets mark the value as unsent.
+    // The shown word changes at the edge that raises nco_update and is taken into the holding
+    // register once the previous value has been acknowledged. The load is decided a cycle ahead,
+    // so that a reset in mid-cycle never changes the holding register while its toggle crosses.
+    // Both resets mark the value as unsent.
     reg         nco_dirty;
+    reg         nco_load;
     reg         nco_toggle;
     reg  [23:0] nco_hold;
     wire        nco_ack_proc;
-    wire        nco_idle = (nco_ack_proc == nco_toggle);
-    wire        nco_send = nco_dirty && nco_idle && !dwell_begin;
+    wire        nco_ack_seen = nco_ack_proc && hreset_clear;
+    wire        nco_idle     = (nco_ack_seen == nco_toggle);
 
-    always @(posedge proc_clk or negedge link_proc_rst_n) begin
-        if (!link_proc_rst_n) begin
+    always @(posedge proc_clk or negedge rst_n) begin
+        if (!rst_n) begin
+            nco_dirty  <= 1'b1;
+            nco_load   <= 1'b0;
+            nco_toggle <= 1'b0;
+        end else if (!hreset_clear) begin
             nco_dirty  <= 1'b1;
+            nco_load   <= 1'b0;
             nco_toggle <= 1'b0;
         end else begin
-            if (dwell_begin) begin
+            nco_load <= nco_dirty && nco_idle && !nco_load && !nco_update;
+            if (nco_update) begin
                 nco_dirty <= 1'b1;
-            end else if (nco_send) begin
+            end else if (nco_load) begin
                 nco_dirty <= 1'b0;
             end
-            if (nco_send) begin
+            if (nco_load) begin
                 nco_toggle <= !nco_toggle;
             end
         end
     end
 
     always @(posedge proc_clk) begin
-        if (nco_send) begin
-            nco_hold <= nco_word;
+        if (nco_load) begin
+            nco_hold <= nco_shown;
         end
     end
 
     // NCO word, hclk side
+    // A processing reset shows as 0 from proc_down on, and its own toggle change arrives masked,
+    // as for the events.
     wire nco_toggle_hclk;
+    reg  nco_toggle_late;
     reg  nco_seen;
 
     gmp_sync u_sync_nco_toggle (
         .clk   (hclk),
-        .rst_n (link_hclk_rst_n),
+        .rst_n (hresetn),
         .d     (nco_toggle),
         .q     (nco_toggle_hclk)
     );
 
-    always @(posedge hclk or negedge link_hclk_rst_n) begin
-        if (!link_hclk_rst_n) begin
-            nco_seen <= 1'b0;
+    always @(posedge hclk or negedge hresetn) begin
+        if (!hresetn) begin
+            nco_toggle_late <= 1'b0;
+            nco_seen        <= 1'b0;
         end else begin
-            nco_seen <= nco_toggle_hclk;
+            nco_toggle_late <= nco_toggle_hclk;
+            nco_seen        <= nco_toggle_late;
         end
     end
 
     always @(posedge hclk or negedge hresetn) begin
         if (!hresetn) begin
             nco_current <= 24'd0;
-        end else if (nco_toggle_hclk != nco_seen) begin
+        end else if (proc_down) begin
+            nco_current <= 24'd0;
+        end else if ((nco_toggle_late != nco_seen) && !proc_mask && hclk_settle[1]) begin
             nco_current <= nco_hold;
         end
     end
 
     gmp_sync u_sync_nco_ack (
         .clk   (proc_clk),
-        .rst_n (link_proc_rst_n),
+        .rst_n (rst_n),
         .d     (nco_seen),
         .q     (nco_ack_proc)
     );
diff -ru a/rtl/gmp_clutter_lock.v b/rtl/gmp_clutter_lock.v
--- a/rtl/gmp_clutter_lock.v	2026-12-23 04:11:40.478369315 +0000
+++ b/rtl/gmp_clutter_lock.v	2026-12-23 04:11:40.482230238 +0000
@@ -2,7 +2,9 @@
 // Every cell's sigma power is summed over the dwell into the total and the positive and negative
 // Doppler halves, and at the dwell's end a sequential decision compares |pos - neg| * 256 with
 // LOCK_FRACTION * total. The step is stored under the dwell's tag and added to W at the next dwell
-// begin with the same tag, three dwells later, unless a set with LOAD_NCO has begun since.
+// begin with the same tag, three dwells later, unless a set with LOAD_NCO has begun since. The word
+// shown to the host is that of the newest dwell announced, which for a held dwell marker is worked
+// out ahead of its begin, once the step it will apply has been decided.
 module gmp_clutter_lock #(
     parameter DOPPLER_BINS = 16
 ) (
@@ -14,6 +16,8 @@
     input  wire [1:0]                      dwell_begin_tag,
     input  wire                            begin_load_nco,
     input  wire [23:0]                     begin_nco_word,
+    input  wire                            begin_held,
+    input  wire [1:0]                      held_tag,
 
     input  wire                            lock_valid,
     input  wire [23:0]                     lock_power,
@@ -26,7 +30,9 @@
     input  wire [15:0]                     lock_step,
     input  wire [7:0]                      lock_fraction,
 
-    output reg  [23:0]                     nco_word
+    output reg  [23:0]                     nco_word,
+    output reg  [23:0]                     nco_shown,
+    output reg                             nco_update
 );
 
     localparam LOG2N = $clog2(DOPPLER_BINS);
@@ -36,7 +42,9 @@
     reg  cell_valid;
     reg  cell_eod;
     reg  [3:0] phase;
-    wire unit_active = lock_valid || lock_eod || cell_valid || cell_eod || (phase != 4'd0) || dwell_begin;
+    reg  announce_wanted;
+    wire unit_active = lock_valid || lock_eod || cell_valid || cell_eod || (phase != 4'd0) || dwell_begin ||
+                       begin_held || announce_wanted || nco_update;
     wire gclk;
 
     gmp_clock_gate u_clock_gate (
@@ -240,15 +248,38 @@
                                (dwell_begin_tag == 2'd2) ? step_slot2 : step_slot0;
     wire [16:0] applied_step = ((store_select & begin_select) != 3'd0) ? stored_step : slot_step;
 
+    wire [23:0] begun_word = begin_load_nco ? begin_nco_word : nco_word + {{7{applied_step[16]}}, applied_step};
+
     always @(posedge gclk or negedge rst_n) begin
         if (!rst_n) begin
             nco_word <= 24'd0;
         end else if (dwell_begin) begin
-            if (begin_load_nco) begin
-                nco_word <= begin_nco_word;
-            end else begin
-                nco_word <= nco_word + {{7{applied_step[16]}}, applied_step};
-            end
+            nco_word <= begun_word;
+        end
+    end
+
+    // Word of a held dwell
+    // No dwell begins between the marker and the held dwell's begin, so W and the held tag's slot
+    // only wait for the decision of the dwell three back, if that is still running.
+    wire [16:0] held_step        = (held_tag == 2'd1) ? step_slot1 :
+                                   (held_tag == 2'd2) ? step_slot2 : step_slot0;
+    wire        held_outstanding = (held_tag == 2'd1) ? step_outstanding[1] :
+                                   (held_tag == 2'd2) ? step_outstanding[2] : step_outstanding[0];
+    wire        announce         = (begin_held || announce_wanted) && !held_outstanding && !dwell_begin;
+    wire [23:0] held_word        = begin_load_nco ? begin_nco_word : nco_word + {{7{held_step[16]}}, held_step};
+
+    always @(posedge gclk or negedge rst_n) begin
+        if (!rst_n) begin
+            announce_wanted <= 1'b0;
+            nco_shown       <= 24'd0;
+            nco_update      <= 1'b0;
+        end else begin
+            announce_wanted <= (begin_held || announce_wanted) && !announce && !dwell_begin;
+            nco_update      <= dwell_begin || announce;
+            if (dwell_begin)
+                nco_shown <= begun_word;
+            else if (announce)
+                nco_shown <= held_word;
         end
     end
 
diff -ru a/rtl/gmp_config_sets.v b/rtl/gmp_config_sets.v
--- a/rtl/gmp_config_sets.v	2026-12-23 04:11:40.478423627 +0000
+++ b/rtl/gmp_config_sets.v	2026-12-23 04:11:40.482332530 +0000
@@ -1,9 +1,13 @@
-// Three live configuration sets, written at dwell begin and read by dwell tag
+// Three live configuration sets, written at dwell begin and read by dwell tag. A dwell whose
+// marker was held keeps the pending set as it stood when the marker was taken.
 module gmp_config_sets (
     input  wire         clk,
     input  wire         rst_n,
+    input  wire         test_en,
 
     input  wire [161:0] pending_set,
+    input  wire         begin_held,
+    input  wire         begin_waiting,
     input  wire         dwell_begin,
     input  wire [1:0]   dwell_begin_tag,
 
@@ -30,10 +34,27 @@
     output wire         pending_load_nco
 );
 
+    // Set of a held dwell
+    wire        held_clk;
+    reg [161:0] held_set;
+
+    gmp_clock_gate u_held_gate (
+        .clk     (clk),
+        .enable  (begin_held),
+        .test_en (test_en),
+        .gclk    (held_clk)
+    );
+
+    always @(posedge held_clk) begin
+        held_set <= pending_set;
+    end
+
+    wire [161:0] begin_set = begin_waiting ? held_set : pending_set;
+
     // Fields taken at dwell begin
-    assign pending_nco_word = pending_set[23:0];
-    assign pending_load_nco = pending_set[24];
-    assign dwells_per_tile  = pending_set[161:154];
+    assign pending_nco_word = begin_set[23:0];
+    assign pending_load_nco = begin_set[24];
+    assign dwells_per_tile  = begin_set[161:154];
 
     // Live sets
     // Each live set keeps bits 153:25 of the packed set, LOCK_EN up to ORIGIN_Y.
@@ -45,7 +66,7 @@
         if (!rst_n) begin
             live_set0 <= 129'd0;
         end else if (dwell_begin && dwell_begin_tag == 2'd0) begin
-            live_set0 <= pending_set[153:25];
+            live_set0 <= begin_set[153:25];
         end
     end
 
@@ -53,7 +74,7 @@
         if (!rst_n) begin
             live_set1 <= 129'd0;
         end else if (dwell_begin && dwell_begin_tag == 2'd1) begin
-            live_set1 <= pending_set[153:25];
+            live_set1 <= begin_set[153:25];
         end
     end
 
@@ -61,7 +82,7 @@
         if (!rst_n) begin
             live_set2 <= 129'd0;
         end else if (dwell_begin && dwell_begin_tag == 2'd2) begin
-            live_set2 <= pending_set[153:25];
+            live_set2 <= begin_set[153:25];
         end
     end
 
diff -ru a/rtl/gmp_intake.v b/rtl/gmp_intake.v
--- a/rtl/gmp_intake.v	2026-12-23 04:11:40.478709563 +0000
+++ b/rtl/gmp_intake.v	2026-12-23 04:11:40.482607525 +0000
@@ -2,7 +2,9 @@
 // time to the NCO. Pulse and gate counters check the markers: short pulses and dwells are filled
 // with zeros, overlong ones are dropped, and each fault raises its error pulse. A sample is taken
 // into the dwell in the cycle it is accepted, so pc_ready is computed one cycle ahead from the
-// dwell buffer's look-ahead of its reader and queues.
+// dwell buffer's look-ahead of its reader and queues. A dwell marker that cuts the previous dwell
+// short is taken at once and held while that dwell is filled, so the dwell is announced at the edge
+// that takes it (begin_held) and begun inside the block only when the marker leaves the capture.
 module gmp_intake #(
     parameter DOPPLER_BINS = 16
 ) (
@@ -35,6 +37,10 @@
     // dwell events
     output reg         dwell_begin,
     output wire [1:0]  dwell_begin_tag,
+    output wire [1:0]  dwell_next_tag,
+    output reg         begin_held,
+    output reg         begin_waiting,
+    output wire        start_pending,
     output reg         dwell_complete,
     output reg         err_short_pulse,
     output reg         err_long_pulse,
@@ -82,6 +88,7 @@
     wire last_pulse  = &position[10:LOG2G];
     wire dwell_end   = &position;
     wire dwell_first = (position == 11'd0);
+    wire hold_marker = (state == S_RUN) && accept && pc_dwell_start;
 
     always @(*) begin
         state_next       = state;
@@ -185,6 +192,7 @@
 
     assign last_taken      = take & dwell_end;
     assign dwell_begin_tag = tag;
+    assign dwell_next_tag  = (!synced || tag == 2'd2) ? 2'd0 : tag + 2'd1;
 
     // port and start look-ahead
     wire start_allowed_next = !read_pending_next && !tile_hold;
@@ -235,6 +243,25 @@
         end
     end
 
+    // held dwell marker
+    // The dwell is announced in the cycle after the edge that takes its marker, as dwell_begin is
+    // for a dwell begun at once, and stays waiting until its own dwell_begin. start_pending covers
+    // the taking edge as well, so that nothing crosses in ahead of the dwell.
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            begin_held    <= 1'b0;
+            begin_waiting <= 1'b0;
+        end else begin
+            begin_held <= hold_marker;
+            if (begin_held)
+                begin_waiting <= 1'b1;
+            else if (dwell_begin)
+                begin_waiting <= 1'b0;
+        end
+    end
+
+    assign start_pending = hold_marker || begin_held || begin_waiting;
+
     // Held marker samples stay in the capture register, because pc_ready is low until they are taken.
     always @(posedge clk) begin
         if (accept && keep_sample)
diff -ru a/rtl/gmp_tile_drain.v b/rtl/gmp_tile_drain.v
--- a/rtl/gmp_tile_drain.v	2026-12-23 04:11:40.478769055 +0000
+++ b/rtl/gmp_tile_drain.v	2026-12-23 04:11:40.482664332 +0000
@@ -4,7 +4,8 @@
 // through a skid buffer. The intake and the dwell reader are held so that no update of the
 // next tile reaches a word before it has been drained. The same interlock keeps each tile's
 // clip record apart from the next tile's. One more flop tells the host side when no closed tile
-// is left.
+// is left, and counts a tile as closed from the edge that takes the marker of a held dwell that
+// will close it.
 module gmp_tile_drain #(
     parameter DOPPLER_BINS = 16
 ) (
@@ -13,6 +14,7 @@
     input  wire         test_en,
     input  wire         dwell_begin,
     input  wire [1:0]   dwell_begin_tag,
+    input  wire         begin_held,
     input  wire [7:0]   dwells_per_tile,
     input  wire         dwell_complete,
     input  wire         dwell_end,
@@ -365,12 +367,26 @@
         end
     end
 
+    // Held dwell that closes its tile
+    // The count and the set cannot change between the marker and the dwell's begin, because no
+    // other dwell begins and the crossing holds a flush back meanwhile.
+    reg close_waiting;
+
+    always @(posedge clk or negedge rst_n) begin
+        if (!rst_n)
+            close_waiting <= 1'b0;
+        else if (begin_held)
+            close_waiting <= count_incremented >= {1'b0, dwells_per_tile};
+        else if (dwell_begin)
+            close_waiting <= 1'b0;
+    end
+
     // No closed tile waits or drains
     // The queue fills from slot 0, and tile_done keeps the flop low for one more edge after the last
     // beat, so that it rises after the tile-done toggle has flipped. It has no reset, because a flop
     // with a reset would clear to busy. rst_n clears every input, so the first edge in reset sets it.
     always @(posedge clk) begin
-        drain_idle <= ~(slot_valid[0] | drain_busy | tile_done);
+        drain_idle <= ~(slot_valid[0] | drain_busy | tile_done | close_waiting);
     end
 
     // Held beside tile_done until the next tile is done, at least 512 cycles later, and read
diff -ru a/rtl/seaboard_gmp.v b/rtl/seaboard_gmp.v
--- a/rtl/seaboard_gmp.v	2026-12-23 04:11:40.478926630 +0000
+++ b/rtl/seaboard_gmp.v	2026-12-23 04:11:40.482826136 +0000
@@ -101,6 +101,10 @@
     // dwell events
     wire       dwell_begin;
     wire [1:0] dwell_begin_tag;
+    wire [1:0] dwell_next_tag;
+    wire       begin_held;
+    wire       begin_waiting;
+    wire       start_pending;
     wire       dwell_complete;
     wire       dwell_end;
     wire [1:0] dwell_end_tag;
@@ -114,6 +118,8 @@
     wire       drain_idle;
     wire       flush_room;
     wire [23:0] nco_word;
+    wire [23:0] nco_shown;
+    wire        nco_update;
 
     gmp_cdc u_cdc (
         .hclk            (hclk),
@@ -132,8 +138,9 @@
         .proc_rst_n      (proc_rst_n),
         .rst_n           (rst_n),
         .test_mode       (test_mode),
-        .dwell_begin     (dwell_begin),
-        .nco_word        (nco_word),
+        .start_pending   (start_pending),
+        .nco_update      (nco_update),
+        .nco_shown       (nco_shown),
         .dwell_end       (dwell_end),
         .tile_done       (tile_done),
         .tile_saturated  (tile_saturated),
@@ -171,7 +178,10 @@
     gmp_config_sets u_config_sets (
         .clk              (proc_clk),
         .rst_n            (rst_n),
+        .test_en          (scan_en),
         .pending_set      (pending_set),
+        .begin_held       (begin_held),
+        .begin_waiting    (begin_waiting),
         .dwell_begin      (dwell_begin),
         .dwell_begin_tag  (dwell_begin_tag),
         .threshold_tag    (threshold_tag),
@@ -227,6 +237,10 @@
         .fe_pulse_start    (fe_pulse_start),
         .dwell_begin       (dwell_begin),
         .dwell_begin_tag   (dwell_begin_tag),
+        .dwell_next_tag    (dwell_next_tag),
+        .begin_held        (begin_held),
+        .begin_waiting     (begin_waiting),
+        .start_pending     (start_pending),
         .dwell_complete    (dwell_complete),
         .err_short_pulse   (err_short_pulse),
         .err_long_pulse    (err_long_pulse),
@@ -421,6 +435,8 @@
         .dwell_begin_tag (dwell_begin_tag),
         .begin_load_nco  (pending_load_nco),
         .begin_nco_word  (pending_nco_word),
+        .begin_held      (begin_held),
+        .held_tag        (dwell_next_tag),
         .lock_valid      (lock_valid),
         .lock_power      (lock_power),
         .lock_bin        (lock_bin),
@@ -430,7 +446,9 @@
         .lock_enable     (lock_enable),
         .lock_step       (lock_step),
         .lock_fraction   (lock_fraction),
-        .nco_word        (nco_word)
+        .nco_word        (nco_word),
+        .nco_shown       (nco_shown),
+        .nco_update      (nco_update)
     );
 
     // ratio and angle
@@ -618,6 +636,7 @@
         .test_en         (scan_en),
         .dwell_begin     (dwell_begin),
         .dwell_begin_tag (dwell_begin_tag),
+        .begin_held      (begin_held),
         .dwells_per_tile (dwells_per_tile),
         .dwell_complete  (dwell_complete),
         .dwell_end       (dwell_end),
