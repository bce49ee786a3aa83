diff -ruN a/rtl/atg_bcheck.sv b/rtl/atg_bcheck.sv
--- a/rtl/atg_bcheck.sv
+++ b/rtl/atg_bcheck.sv
@@ -108,7 +108,7 @@
     end else begin
       in_valid_q <= m_axi_bvalid;
       in_handshake_q <= m_axi_bvalid && bready;
-      in_first_q <= m_axi_bvalid && !stalled;
+      in_first_q <= m_axi_bvalid && (!stalled || m_axi_bid != in_id_q);
       violation_q <= stalled && changed && !reported_q;
       if (!stalled)
         reported_q <= 1'b0;
@@ -125,7 +125,8 @@
   assign response_event = in_handshake_q && busy;
   assign response_event_id = in_id_q;
 
-  // first-valid snapshot
+  // First-valid snapshot, held while the response is stalled. A new BID under a stall
+  // is a new response, so it takes a snapshot of its own.
   logic [5:0] aw_snapshot;
   logic [5:0] last_snapshot;
   logic [5:0] held_aw_q;
diff -ruN a/rtl/atg_control.sv b/rtl/atg_control.sv
--- a/rtl/atg_control.sv
+++ b/rtl/atg_control.sv
@@ -17,6 +17,7 @@
 
   input  logic preload_allocated,
   input  logic preload_in_flight,
+  input  logic write_head_preload,
   input  logic read_exhausted,
   input  logic write_exhausted,
   input  logic [15:0] removed,
@@ -43,6 +44,7 @@
   logic drained_q;
   logic [1:0] state_next;
   logic finished;
+  logic preload_discarded;
   logic stop;
 
   assign pool = config_q.id_pool & ~removed;
@@ -50,8 +52,12 @@
   assign issuing = state_q == STATE_PRELOAD || state_q == STATE_RUNNING;
   assign start = state_q == STATE_IDLE && requests_enabled && run_request && armed_q && !locked_q;
 
-  // a run ends by itself when neither direction has requests left, or no ID
-  assign finished = pool == 16'd0 ||
+  // A run ends by itself when neither direction has requests left, or no ID. It
+  // also ends when a time-out has made the gate discard a preload write, because
+  // the preload can then never complete. No state term is needed: the preload
+  // stays allocated through RUNNING, and IDLE and DRAINING ignore the end.
+  assign preload_discarded = locked_q && !preload_allocated && !write_head_preload;
+  assign finished = pool == 16'd0 || preload_discarded ||
                     (state_q == STATE_RUNNING &&
                      (config_q.read_cap == 5'd0 || read_exhausted) &&
                      (config_q.write_cap == 5'd0 || write_exhausted));
@@ -151,9 +157,11 @@
       rready_q <= 1'b0;
       bready_q <= 1'b0;
     end else begin
-      rready_q <= busy_next && throttling_q && !seed_load_q &&
+      // busy keeps both low in the cycle after start, while throttling_q still
+      // holds the last run's value
+      rready_q <= busy && busy_next && throttling_q && !seed_load_q &&
                   !(throttle_next[7:0] < config_q.rready_low_weight);
-      bready_q <= busy_next && throttling_q && !seed_load_q &&
+      bready_q <= busy && busy_next && throttling_q && !seed_load_q &&
                   !(throttle_next[15:8] < config_q.bready_low_weight);
     end
   end
diff -ruN a/rtl/atg_rcheck.sv b/rtl/atg_rcheck.sv
--- a/rtl/atg_rcheck.sv
+++ b/rtl/atg_rcheck.sv
@@ -115,7 +115,7 @@
     end else begin
       in_valid_q <= m_axi_rvalid;
       in_handshake_q <= m_axi_rvalid && rready;
-      in_first_q <= m_axi_rvalid && !stalled;
+      in_first_q <= m_axi_rvalid && (!stalled || m_axi_rid != in_id_q);
       violation_q <= stalled && changed && !reported_q;
       if (!stalled)
         reported_q <= 1'b0;
@@ -144,7 +144,8 @@
   assign beat_event = in_handshake_q && busy;
   assign beat_event_id = in_id_q;
 
-  // first-valid snapshot, held while the beat is stalled
+  // First-valid snapshot, held while the beat is stalled. A new RID under a stall is
+  // a new beat, so it takes a snapshot of its own.
   logic [5:0] snapshot;
   logic [5:0] held_snapshot_q;
   logic [3:0] held_id_q;
diff -ruN a/rtl/hummock_atg.sv b/rtl/hummock_atg.sv
--- a/rtl/hummock_atg.sv
+++ b/rtl/hummock_atg.sv
@@ -115,6 +115,7 @@
   logic issuing;
   logic preload_allocated;
   logic preload_in_flight;
+  logic write_head_preload;
   logic read_exhausted;
   logic write_exhausted;
   logic [15:0] removed;
@@ -136,6 +137,7 @@
     .run_config(run_config),
     .preload_allocated(preload_allocated),
     .preload_in_flight(preload_in_flight),
+    .write_head_preload(write_head_preload),
     .read_exhausted(read_exhausted),
     .write_exhausted(write_exhausted),
     .removed(removed),
@@ -164,6 +166,8 @@
   logic [1:0][3:0] read_id;
   logic [1:0] read_take;
 
+  assign write_head_preload = write_request[0].preload;
+
   atg_stim u_stim (
     .clk(aclk),
     .reset_n(engine_reset_n),
