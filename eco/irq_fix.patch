--- a/rtl/kpd_apb_regs.sv
+++ b/rtl/kpd_apb_regs.sv
@@ -79,6 +79,10 @@
   logic [31:0] snap_frames;
   logic [31:0] snap_keypoints;
   logic [2:0]  snap_flags;
+  logic        commit_wait;
+  logic        snapshot_wait;
+  logic        commit_ready;
+  logic        snapshot_ready;
 
   // decode
   // The decision cycle is the setup cycle in normal use. Keying it on apb_pready instead of
@@ -158,6 +162,23 @@
     end
   end
 
+  // done, once busy reads 0 (release 2.1)
+  // A completed handshake waits until its busy bit falls, so that COMMIT_DONE, SNAP_DONE and
+  // irq come in the first cycle in which the next request would be accepted. The wait clears
+  // with presetn, which gives no done, as before.
+  assign commit_ready = commit_wait & ~commit_busy;
+  assign snapshot_ready = snapshot_wait & ~snapshot_busy;
+
+  always_ff @(posedge pclk or negedge presetn) begin
+    if (!presetn) begin
+      commit_wait <= 1'b0;
+      snapshot_wait <= 1'b0;
+    end else begin
+      commit_wait <= commit_done | (commit_wait & commit_busy);
+      snapshot_wait <= snapshot_load | (snapshot_wait & snapshot_busy);
+    end
+  end
+
   // interrupt
   // An event sets its bit even when a write clears it in the same cycle.
   always_comb begin
@@ -169,7 +190,7 @@
     if (access && write && is_irq_enable) begin
       irq_enable_next = apb_pwdata[1:0];
     end
-    irq_status_next = irq_status_next | {snapshot_load, commit_done};
+    irq_status_next = irq_status_next | {snapshot_ready, commit_ready};
   end
 
   always_ff @(posedge pclk or negedge presetn) begin
