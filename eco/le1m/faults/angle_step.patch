# Deliberate fault for the preamble load check: the select of step 4 in the arc table of s_angle
# sees step_count[0] inverted, so step 4 turns the angle by the default arc (81) instead of 651
--- a/rtl/mlse_preamble.sv
+++ b/rtl/mlse_preamble.sv
@@ -467,11 +467,15 @@
     end
   end
 
+  logic [2:0] s_step;
+
+  assign s_step = step_count == 3'd4 ? 3'd7 : step_count;
+
   always_ff @(posedge clk) begin
     if (turn_now) begin
       s_angle <= s_x[15] ? 16'd32776 : 16'd8;
     end else begin
-      s_angle <= sy[16] ? s_angle - arc(step_count) : s_angle + arc(step_count);
+      s_angle <= sy[16] ? s_angle - arc(s_step) : s_angle + arc(s_step);
     end
   end
 
