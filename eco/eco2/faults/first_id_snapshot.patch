deliberate test bug: both checkers keep the first ID's snapshot when the ID of a
stalled response changes, so the bench must fail on a false or missed R_EARLY or B_EARLY.

--- a/build/eco2/src/rtl/atg_bcheck.sv
+++ b/build/eco2/src/rtl/atg_bcheck.sv
@@ -108,7 +108,7 @@
     end else begin
       in_valid_q <= m_axi_bvalid;
       in_handshake_q <= m_axi_bvalid && bready;
-      in_first_q <= m_axi_bvalid && (!stalled || m_axi_bid != in_id_q);
+      in_first_q <= m_axi_bvalid && !stalled;
       violation_q <= stalled && changed && !reported_q;
       if (!stalled)
         reported_q <= 1'b0;
--- a/build/eco2/src/rtl/atg_rcheck.sv
+++ b/build/eco2/src/rtl/atg_rcheck.sv
@@ -115,7 +115,7 @@
     end else begin
       in_valid_q <= m_axi_rvalid;
       in_handshake_q <= m_axi_rvalid && rready;
-      in_first_q <= m_axi_rvalid && (!stalled || m_axi_rid != in_id_q);
+      in_first_q <= m_axi_rvalid && !stalled;
       violation_q <= stalled && changed && !reported_q;
       if (!stalled)
         reported_q <= 1'b0;
