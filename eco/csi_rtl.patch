Release 1.1: a carrier whose equalized I or Q value saturates leaves with a CSI of zero.

The CSI register takes the condition from the carrier overflow register's input, which the routed
netlist already holds, so that the change can be made on spare cells in the metal and via layers.

--- a/rtl/equalizer.sv
+++ b/rtl/equalizer.sv
@@ -344,10 +344,16 @@
     clip_q = rounded_q[28:15] != {14{rounded_q[28]}};
   end
 
+  // A saturated carrier leaves with a CSI of zero, as an erasure. The condition is the carrier
+  // overflow event's own, so that a metal-only change can take it from that register's input.
+  logic carrier_clip;
+
+  assign carrier_clip = body_stage_valid[BODY_STAGES-1] && (clip_i || clip_q);
+
   always_ff @(posedge gated_clk) begin
     carrier_i <= clip_i ? {rounded_i[28], {15{!rounded_i[28]}}} : rounded_i[15:0];
     carrier_q <= clip_q ? {rounded_q[28], {15{!rounded_q[28]}}} : rounded_q[15:0];
-    carrier_csi <= csi_delay[3];
+    carrier_csi <= carrier_clip ? 8'd0 : csi_delay[3];
   end
 
   always_ff @(posedge gated_clk or negedge rst_n) begin
@@ -358,7 +364,7 @@
     end else begin
       carrier_valid <= body_stage_valid[BODY_STAGES-1];
       carrier_last <= body_stage_valid[BODY_STAGES-1] && last_delay[6];
-      carrier_overflow <= body_stage_valid[BODY_STAGES-1] && (clip_i || clip_q);
+      carrier_overflow <= carrier_clip;
     end
   end
 
