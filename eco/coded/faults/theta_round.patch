# Deliberate fault for the coded load check: the rounding term of (13f + 1) >>> 1 is left out,
# so every load with an odd f gets a theta one NCO unit low
--- a/rtl/mlse_coded_preamble.sv
+++ b/rtl/mlse_coded_preamble.sv
@@ -627,7 +627,7 @@
       freq  <= {share_freq[9] ^ !(share_freq[9] ? tail_minus : tail_plus), share_freq};
       theta <= {~share_phase[11], share_phase[10:0]};
     end else if (late == 4'd9 || late == 4'd10 || late == 4'd11) begin
-      theta <= theta + theta_step + 12'(late == 4'd11 && freq[0]);
+      theta <= theta + theta_step;
     end
   end
 
