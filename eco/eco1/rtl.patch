# ------------------------------------------------------------------
# rtl.patch   Slip threshold of 112 in the unwrap stage
# ------------------------------------------------------------------
--- a/rtl/fafnir_unwrap.sv
+++ b/rtl/fafnir_unwrap.sv
@@ -48,7 +48,7 @@
     end
   end
 
-  assign slip_next = (step >= 8'sd96) || (step <= -8'sd96);
+  assign slip_next = (step >= 8'sd112) || (step <= -8'sd112);
 
   always_ff @(posedge stage_clk[17]) begin
     delta <= delta_next;
