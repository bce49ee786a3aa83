deliberate test bug: m_axi_awaddr[7] is no longer gated by m_axi_awvalid, so the
bench must fail on the AW payload while awvalid is low.

--- a/build/eco2/src/rtl/hummock_atg.sv
+++ b/build/eco2/src/rtl/hummock_atg.sv
@@ -372,7 +372,7 @@
   assign m_axi_arqos = arqos_q & {4{m_axi_arvalid}};
 
   assign m_axi_awid = awid_q & {4{m_axi_awvalid}};
-  assign m_axi_awaddr = awaddr_q & {40{m_axi_awvalid}};
+  assign m_axi_awaddr = awaddr_q & {{32{m_axi_awvalid}}, 1'b1, {7{m_axi_awvalid}}};
   assign m_axi_awlen = {4'd0, awlen_q[3:0] & {4{m_axi_awvalid}}};
   assign m_axi_awsize = awsize_q & {3{m_axi_awvalid}};
   assign m_axi_awburst = awburst_q & {2{m_axi_awvalid}};
