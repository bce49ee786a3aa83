deliberate test bug: a discarded preload write no longer ends the run, so the run
stays in PRELOAD and the bench must fail on the hang case.

--- a/build/eco2/src/rtl/atg_control.sv
+++ b/build/eco2/src/rtl/atg_control.sv
@@ -57,7 +57,7 @@
   // the preload can then never complete. No state term is needed: the preload
   // stays allocated through RUNNING, and IDLE and DRAINING ignore the end.
   assign preload_discarded = locked_q && !preload_allocated && !write_head_preload;
-  assign finished = pool == 16'd0 || preload_discarded ||
+  assign finished = pool == 16'd0 ||
                     (state_q == STATE_RUNNING &&
                      (config_q.read_cap == 5'd0 || read_exhausted) &&
                      (config_q.write_cap == 5'd0 || write_exhausted));
