--- a/rtl/coef_out.sv
+++ b/rtl/coef_out.sv
@@ -23,7 +23,9 @@
             coef_skew <= 128'd0;
             coef_load <= 1'b0;
         end else begin
-            coef_load <= copy;
+            // Held through phases 1 and 2, so that a half-rate sampler of either phase sees it once.
+            // A plain expression, not a conditional assignment, keeps release 1.0's plain flip-flop.
+            coef_load <= copy || (coef_load && phase == 2'd1);
             if (copy) begin
                 coef_gain <= gain;
                 coef_skew <= skew;
