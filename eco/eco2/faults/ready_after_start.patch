deliberate test bug: m_axi_rready rises in the first cycle of a run that follows
another, so the bench must fail on the ready check at the ports.

--- a/build/eco2/src/rtl/atg_control.sv
+++ b/build/eco2/src/rtl/atg_control.sv
@@ -159,7 +159,7 @@
     end else begin
       // busy keeps both low in the cycle after start, while throttling_q still
       // holds the last run's value
-      rready_q <= busy && busy_next && throttling_q && !seed_load_q &&
+      rready_q <= busy_next && throttling_q && !seed_load_q &&
                   !(throttle_next[7:0] < config_q.rready_low_weight);
       bready_q <= busy && busy_next && throttling_q && !seed_load_q &&
                   !(throttle_next[15:8] < config_q.bready_low_weight);
