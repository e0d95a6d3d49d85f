# Deliberate fault for the coded load check: the rounding term of (13f + 1) >>> 1 is left out,
# so every load with an odd f gets a theta one NCO unit low
--- a/rtl/mlse_coded_preamble.sv
+++ b/rtl/mlse_coded_preamble.sv
@@ -677,7 +677,7 @@
   assign minus_negative = 11'(coarse_re) - 11'(coarse_im) < 11'sd0;
   assign quarter_freq   = angle_final[11:2];
   assign alias_turn     = quarter_freq[9] ? minus_negative : plus_negative;
-  assign freq_half      = 12'((13'(freq) + {freq, 2'd0} + {freq[9:0], 3'd0} + 13'd1) >> 1);
+  assign freq_half      = 12'((13'(freq) + {freq, 2'd0} + {freq[9:0], 3'd0}) >> 1);
 
   always_ff @(posedge clk) begin
     if (feed_on && feed == 4'd9) begin
