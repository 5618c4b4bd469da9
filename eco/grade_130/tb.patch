--- a/tb/seaboard_gmp_tb.sv
+++ b/tb/seaboard_gmp_tb.sv
@@ -1585,11 +1585,16 @@
     task automatic reset_after_zero(input int after_ns, input bit lost_expected);
         logic [15:0] count;
         realtime     fall;
+        realtime     after;
         settle_saturation("before proc_rst_n");
         reset_events_clear(count);
-        while ($realtime < zero_read_time + after_ns - 100.0)
+
+        // The case gives the time at 8.695 ns. The window is 4,148 proc_clk cycles from the close,
+        // so the time is scaled with the period to keep both points on the same side of the drain.
+        after = after_ns * period_ns / 8.695;
+        while ($realtime < zero_read_time + after - 100.0)
             poll_status(2);
-        #(zero_read_time + after_ns - $realtime);
+        #(zero_read_time + after - $realtime);
         @(posedge proc_clk);
         #(period_ns * 0.4);
         proc_rst_n = 1'b0;
