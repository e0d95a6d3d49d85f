# The surviving mutant of the estimator: the unmarked arm of mac_on held at 1
--- a/rtl/mlse_preamble.sv
+++ b/rtl/mlse_preamble.sv
@@ -243,7 +243,7 @@
     if (!rst_q) begin
       mac_on <= 1'b0;
     end else if (c5_now) begin
-      mac_on <= head_marked ? cycle[3] : head_second && cycle[3:2] != 2'd3;
+      mac_on <= head_marked ? cycle[3] : 1'b1;
     end
   end
 
