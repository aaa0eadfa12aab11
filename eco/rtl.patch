--- a/rtl/top/fjf_compactor.sv
+++ b/rtl/top/fjf_compactor.sv
@@ -62,6 +62,7 @@
 
   logic                         ring_pending;     // ring row on the SRAM outputs
   logic [COUNT_BITS-1:0]        jet_count;
+  logic                         saturated_seen;   // a jet of this event has a saturated sum
 
   // DRAIN
   logic [ITEMS-1:0] pick;
@@ -89,8 +90,14 @@
     end
   end
 
+  // Release 1.7: trailer bit 62 flags an event with a saturated seed or ring
+  // sum in any of its jet words (interface, Jet word).
+  logic jet_saturated;
+
+  assign jet_saturated = count_jet & (seed_sum[RING_BITS-1] | ring_sum[RING_BITS-1]);
+
   assign fifo_write_data = pick[OCTANTS]
-    ? {1'b1, 8'd0, drain_event, 1'b0, 3'd0, 7'd0, 14'd0, 1'b0, 2'd0, jet_count}
+    ? {1'b1, saturated_seen, 7'd0, drain_event, 1'b0, 3'd0, 7'd0, 14'd0, 1'b0, 2'd0, jet_count}
     : {1'b0, 8'd0, drain_event, drain_side, octant, drain_seed, seed_sum, ring_sum};
 
   // INTAKE
@@ -140,6 +147,7 @@
       drain_items <= '0;
       drain_count <= '0;
       jet_count <= '0;
+      saturated_seen <= 1'b0;
     end else begin
       stall <= stall_next;
       ring_pending <= ring_read;
@@ -161,6 +169,10 @@
         jet_count <= '0;
       else if (count_jet)
         jet_count <= jet_count + COUNT_BITS'(1);
+      if (count_event)
+        saturated_seen <= 1'b0;
+      else if (jet_saturated)
+        saturated_seen <= 1'b1;
     end
   end
 
