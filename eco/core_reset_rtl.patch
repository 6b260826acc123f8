--- a/rtl/mrl_control.sv
+++ b/rtl/mrl_control.sv
@@ -47,9 +47,10 @@
     .rst_sync_n (ring_rst_sync_n)
   );
 
-  // The core shows itself in reset for 16 more cycles after its reset ends.
-  // That is longer than three ring periods, so the ring side sees even the
-  // shortest core reset.
+  // The core shows itself in reset for 16 more cycles after its reset ends,
+  // so the level lasts at least 20 core cycles. That is longer than three
+  // ring periods at either grade, so the ring side sees even the shortest
+  // core reset.
   logic       core_reset_level_q;
   logic [3:0] core_hold_count_q;
 
@@ -64,7 +65,7 @@
   end
 
   // Reset levels into the other domain. Each side takes the other as in
-  // reset while its own reset lasts.
+  // reset while it sees the other's level.
   logic core_in_reset_ring;
   logic ring_out_of_reset_core;
 
@@ -125,10 +126,13 @@
   logic        bist_fail;
   logic [31:0] bist_result;
 
+  // The core's handshakes also stay idle while its own level is high. The
+  // ring side drops a transfer that it started before it saw the core's
+  // reset, and it must not find that transfer taken and answered later.
   mrl_ctrl_regs u_regs (
     .clk            (clk),
     .rst_n          (core_rst_n),
-    .ring_in_reset  (!ring_out_of_reset_core),
+    .ring_in_reset  (!ring_out_of_reset_core || core_reset_level_q),
     .xfer_req       (xfer_req),
     .xfer_data      (xfer_data),
     .xfer_ack       (xfer_ack),
