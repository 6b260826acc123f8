--- a/rtl/mrl_spine_result.sv
+++ b/rtl/mrl_spine_result.sv
@@ -133,18 +133,19 @@
     in_port_10_q <= station_in_port;
   end
 
-  // RPF compare on every candidate entry
+  // RPF compare on every candidate entry. An entry with rpf_any set passes
+  // from every ingress port.
   logic [7:0]       port_match;
   logic [7:0][15:0] candidate_group;
 
   for (genvar e = 0; e < 8; e++) begin : g_candidate
     logic [31:0] entry;
-    logic [7:0]  entry_unused;
+    logic [6:0]  entry_unused;
 
     assign entry = route_rdata[e / 2][32 * (e % 2) +: 32];
-    assign port_match[e] = entry[7:0] == in_port_10_q;
+    assign port_match[e] = entry[24] || entry[7:0] == in_port_10_q;
     assign candidate_group[e] = entry[23:8];
-    assign entry_unused = entry[31:24];
+    assign entry_unused = entry[31:25];
   end
 
   // Entry select
