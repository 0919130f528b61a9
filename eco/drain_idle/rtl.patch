Drain idle ECO, RTL: the ingress is busy while syn_ready is high, so a
first beat taken on the first edge of drain input completes its round
before the drain goes on.

--- a/rtl/wsl_ingress.sv
+++ b/rtl/wsl_ingress.sv
@@ -183,7 +183,10 @@
     end
   end
 
-  assign idle = ~in_round & ~captured & distributor_idle;
+  // syn_ready was registered from the step before, so a first beat can still
+  // be taken in the cycle after the run ends. The ingress counts as busy
+  // while syn_ready is high, so that the drain waits for that round.
+  assign idle = ~in_round & ~captured & ~syn_ready & distributor_idle;
 
   // ==========================================================================
   // Framing error
