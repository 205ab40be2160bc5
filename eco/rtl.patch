diff --git a/rtl/fmon_decision.sv b/rtl/fmon_decision.sv
index 703c98d..7a24429 100644
--- a/rtl/fmon_decision.sv
+++ b/rtl/fmon_decision.sv
@@ -100,7 +100,7 @@ module fmon_decision
       decision_copy <= 1'b0;
       decision_tcp <= 1'b0;
     end else if (packet) begin
-      decision_forward <= ~behind & ~ahead;
+      decision_forward <= ~ahead;
       decision_copy <= copy;
       decision_tcp <= tcp;
     end
