--- a/rtl/cfg.sv
+++ b/rtl/cfg.sv
@@ -149,9 +149,11 @@
 
   // The active ceiling loads on the free clock with an enable, because the
   // leaves of the active set's gated clock have no room for more flops.
+  // A metrology reset clears it, so that every output pixel is 0 until a
+  // complete stripe set becomes active.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      active_ceiling <= 8'd255;
+      active_ceiling <= 8'd0;
     end else if (swap) begin
       active_ceiling <= pending_ceiling;
     end
