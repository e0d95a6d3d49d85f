--- a/rtl/mlse_acs_array.sv
+++ b/rtl/mlse_acs_array.sv
@@ -40,6 +40,7 @@
   output logic [17:0]      lead_max,
   output logic [2:0]       lead_place,
   output logic             lead_grown,
+  output logic             integral_grown,
 
   // End of burst
   output logic             gfsk_done,
@@ -771,7 +772,8 @@
     end
   end
 
-  // Growth of the leading half, for the frequency term of the phase loop
+  // Growth of the leading half, for the frequency and integral terms of the
+  // phase loop
   logic [8:0] lead_end;
   logic [8:0] lead_growth;
 
@@ -780,7 +782,8 @@
 
   always_ff @(posedge clk) begin
     if (group_valid && group_step == 2'd3) begin
-      lead_grown <= lead_growth >= 9'd160;
+      lead_grown     <= lead_growth >= 9'd160;
+      integral_grown <= lead_growth >= 9'd144;
     end
   end
 
--- a/rtl/mlse_context.sv
+++ b/rtl/mlse_context.sv
@@ -39,6 +39,18 @@
   input  logic [11:0]    new_freq,
   input  logic [4:0]     new_q,
 
+  // Preamble estimator: write-back values in, and out in c1 the word's code
+  // field and pending bit
+  input  logic           est_pending,
+  input  logic           est_code_write,
+  input  logic [69:0]    est_code,
+  input  logic           est_load,
+  input  logic           est_polarity,
+  input  logic [11:0]    est_theta,
+  input  logic [11:0]    est_freq,
+  output logic [71:0]    ctx_code,
+  output logic           ctx_pending,
+
   output logic           wb_done
 );
 
@@ -114,14 +126,25 @@
     wb_code <= final_code;
   end
 
+  // Seed of a loaded preamble: states 2 and 3 (polarity A) or 0 and 1 (B)
+  // at 0, the others at 384, and G at 127
   logic [255:0] wb_word;
+  logic [143:0] seed_metrics;
+
+  always_comb begin
+    for (int s = 0; s < 16; s++) begin
+      seed_metrics[9*s +: 9] = (s >> 1) == int'(est_polarity) ? 9'd0 : 9'd384;
+    end
+  end
 
-  assign wb_word = {3'd0, final_gap, new_q, new_freq, new_theta, wb_code, wb_metrics};
+  assign wb_word = {2'd0, est_pending, est_load ? 8'd127 : final_gap, new_q,
+                    est_load ? est_freq : new_freq, est_load ? est_theta : new_theta,
+                    est_code_write ? {2'd0, est_code} : wb_code, est_load ? seed_metrics : wb_metrics};
 
   // Macros
   logic [7:0]   address;
 
-  // Bits 255:253 of the word are written as zero and never read
+  // Bits 255:254 of the word are written as zero and never read
   /* verilator lint_off UNUSEDSIGNAL */
   logic [255:0] read_word;
   /* verilator lint_on UNUSEDSIGNAL */
@@ -179,6 +202,10 @@
   assign ctx_freq  = word[239:228];
   assign ctx_q     = word[244:240];
 
+  // The pending bit is masked for a fresh stream like the rest of the word
+  assign ctx_code    = read_word[215:144];
+  assign ctx_pending = read_word[253] & ~fresh_c1;
+
   // Staging register for the ACS array
   logic stage_clk;
 
--- a/rtl/mlse_scheduler.sv
+++ b/rtl/mlse_scheduler.sv
@@ -48,6 +48,7 @@
   output logic [1:0]     burst_mode,
   output logic           burst_staged,
   output logic           burst_end_mark,
+  output logic           burst_le_mark,
 
   input  logic           wb_done,
   input  logic           dec_valid,
@@ -304,6 +305,7 @@
   logic [1:0] mode_c1;
   logic       staged_c1;
   logic       end_c1;
+  logic       le_mark_c1;
 
   always_ff @(posedge clk) begin
     if (!rst_q) begin
@@ -325,6 +327,7 @@
       mode_c1    <= desc_mode;
       staged_c1  <= staged_start;
       end_c1     <= end_mark;
+      le_mark_c1 <= desc_mode == ModeLe && desc_mark == MarkStart;
     end
     if (start_c1) begin
       burst_stream       <= stream_c1;
@@ -335,6 +338,7 @@
       burst_mode         <= mode_c1;
       burst_staged       <= staged_c1;
       burst_end_mark     <= end_c1;
+      burst_le_mark      <= le_mark_c1;
     end
   end
 
--- a/rtl/mlse_soft_demap.sv
+++ b/rtl/mlse_soft_demap.sv
@@ -34,6 +34,7 @@
   input  logic [17:0]       lead_max,
   input  logic [2:0]        lead_place,
   input  logic              lead_grown,
+  input  logic              integral_grown,
   input  logic              gfsk_done,
   input  logic              dec_valid,
   input  logic              dec_code,
@@ -336,13 +337,15 @@
     end
   end
 
-  // theta + 4f + (e >>> kp) and sat(f + (e >>> ki) + t), with t gated by
-  // the growth of the leading half
+  // theta + 4f + (e >>> kp) and sat(f + (e >>> ki) + t), with both terms of
+  // f gated by the growth of the leading half, at 144 and 160
   logic signed [10:0] pull_gated;
+  logic signed [12:0] error_gated;
   logic signed [13:0] freq_sum;
 
-  assign pull_gated = lead_grown ? pull : 11'sd0;
-  assign freq_sum   = 14'(signed'(loop_freq)) + 14'(error_ki) + 14'(pull_gated);
+  assign pull_gated  = lead_grown ? pull : 11'sd0;
+  assign error_gated = integral_grown ? error_ki : 13'sd0;
+  assign freq_sum    = 14'(signed'(loop_freq)) + 14'(error_gated) + 14'(pull_gated);
 
   always_ff @(posedge clk) begin
     if (update) begin
--- a/rtl/oahu_mlse.sv
+++ b/rtl/oahu_mlse.sv
@@ -219,6 +219,7 @@
   logic [1:0]      burst_mode;
   logic            burst_staged;
   logic            burst_end_mark;
+  logic            burst_le_mark;
   logic [11:0]     ctx_theta;
   logic [11:0]     ctx_freq;
   logic [4:0]      ctx_q;
@@ -244,6 +245,7 @@
   logic [17:0]     lead_max;
   logic [2:0]      lead_place;
   logic            lead_grown;
+  logic            integral_grown;
   logic            gfsk_done;
   logic [143:0]    final_metrics;
   logic            code_done;
@@ -255,6 +257,15 @@
   logic [11:0]     new_theta;
   logic [11:0]     new_freq;
   logic [4:0]      new_q;
+  logic [71:0]     ctx_code;
+  logic            ctx_pending;
+  logic            est_pending;
+  logic            est_code_write;
+  logic [69:0]     est_code;
+  logic            est_load;
+  logic            est_polarity;
+  logic [11:0]     est_theta;
+  logic [11:0]     est_freq;
 
   mlse_scheduler #(.L(L)) u_scheduler (
     .clk                (clk_core),
@@ -284,6 +295,7 @@
     .burst_mode         (burst_mode),
     .burst_staged       (burst_staged),
     .burst_end_mark     (burst_end_mark),
+    .burst_le_mark      (burst_le_mark),
     .wb_done            (wb_done),
     .dec_valid          (dec_valid),
     .dec_code           (dec_code),
@@ -335,6 +347,15 @@
     .new_theta        (new_theta),
     .new_freq         (new_freq),
     .new_q            (new_q),
+    .est_pending      (est_pending),
+    .est_code_write   (est_code_write),
+    .est_code         (est_code),
+    .est_load         (est_load),
+    .est_polarity     (est_polarity),
+    .est_theta        (est_theta),
+    .est_freq         (est_freq),
+    .ctx_code         (ctx_code),
+    .ctx_pending      (ctx_pending),
     .wb_done          (wb_done)
   );
 
@@ -389,6 +410,7 @@
     .lead_max      (lead_max),
     .lead_place    (lead_place),
     .lead_grown    (lead_grown),
+    .integral_grown(integral_grown),
     .gfsk_done     (gfsk_done),
     .final_metrics (final_metrics),
     .code_done     (code_done),
@@ -418,6 +440,7 @@
     .lead_max       (lead_max),
     .lead_place     (lead_place),
     .lead_grown     (lead_grown),
+    .integral_grown (integral_grown),
     .gfsk_done      (gfsk_done),
     .dec_valid      (dec_valid),
     .dec_code       (dec_code),
@@ -434,6 +457,24 @@
     .new_q          (new_q)
   );
 
+  mlse_preamble #(.L(L)) u_preamble (
+    .clk            (clk_core),
+    .rst_n          (core_rst_n_sync),
+    .burst_start    (burst_start),
+    .burst_mode     (burst_mode),
+    .burst_le_mark  (burst_le_mark),
+    .ctx_code       (ctx_code),
+    .ctx_pending    (ctx_pending),
+    .corr           (corr),
+    .est_pending    (est_pending),
+    .est_code_write (est_code_write),
+    .est_code       (est_code),
+    .est_load       (est_load),
+    .est_polarity   (est_polarity),
+    .est_theta      (est_theta),
+    .est_freq       (est_freq)
+  );
+
   // Survivors and traceback
   mlse_survivor u_survivor (
     .clk           (clk_core),
--- /dev/null
+++ b/rtl/mlse_preamble.sv
@@ -0,0 +1,487 @@
+// LE 1M preamble estimator
+//
+// The raw correlations of patterns 5 and 2 of every burst pass through here,
+// one symbol every four cycles. A marked LE 1M frame leaves its alternation
+// results, z(2), z(3) and its frequency terms for the context's code field,
+// and the stream's next frame completes the check, the phasor U and the sum S,
+// whose angles two CORDICs of one step a cycle find by c22. The results for
+// the context write-back change only in c10 to c22 of their burst, between the
+// previous burst's write-back (c8 at the latest) and their own (c23 at the
+// earliest).
+
+module mlse_preamble #(
+  parameter int L = 4
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+
+  // Burst from c0
+  input  logic             burst_start,
+  input  logic [1:0]       burst_mode,
+  input  logic             burst_le_mark,
+
+  // Context word in c1; bits 71:70 of the code field are zero in LE 1M
+  /* verilator lint_off UNUSEDSIGNAL */
+  input  logic [71:0]      ctx_code,
+  /* verilator lint_on UNUSEDSIGNAL */
+  input  logic             ctx_pending,
+
+  // Correlations, group k of the burst in c2+k
+  input  logic [13*L-1:0]  corr,
+
+  // Write-back values
+  output logic             est_pending,
+  output logic             est_code_write,
+  output logic [69:0]      est_code,
+  output logic             est_load,
+  output logic             est_polarity,
+  output logic [11:0]      est_theta,
+  output logic [11:0]      est_freq
+);
+
+  localparam logic [1:0] ModeLe = 2'd0;
+
+  // The cycle plan is that of four lanes: C5 of symbol m on slot 1 in
+  // c3+4m, C2 on slot 0 in c4+4m, and bursts at least 16 cycles apart
+  if (L != 4) begin : g_lanes
+    $error("mlse_preamble is planned for L = 4 only");
+  end
+
+  // round(atan(2^-i) * 65536 / 2pi)
+  function automatic logic [15:0] arc(input logic [2:0] step);
+    case (step)
+      3'd0:    return 16'd8192;
+      3'd1:    return 16'd4836;
+      3'd2:    return 16'd2555;
+      3'd3:    return 16'd1297;
+      3'd4:    return 16'd651;
+      3'd5:    return 16'd326;
+      3'd6:    return 16'd163;
+      default: return 16'd81;
+    endcase
+  endfunction
+
+  // A C13 part lies in -2048 to 2048, so the magnitude fits 12 bits
+  function automatic logic [11:0] magnitude(input logic [25:0] value);
+    logic signed [12:0] re;
+    logic signed [12:0] im;
+    logic [11:0]        a;
+    logic [11:0]        b;
+    re = value[12:0];
+    im = value[25:13];
+    a  = re[12] ? 12'(-re) : 12'(re);
+    b  = im[12] ? 12'(-im) : 12'(im);
+    return a > b ? a + (b >> 1) : b + (a >> 1);
+  endfunction
+
+  // Bits 12:3 of a C13 part, saturated to +-127
+  function automatic logic [7:0] reduce(input logic signed [9:0] scaled);
+    if (scaled > 10'sd127) begin
+      return 8'sd127;
+    end
+    if (scaled < -10'sd127) begin
+      return -8'sd127;
+    end
+    return scaled[7:0];
+  endfunction
+
+  logic rst_q;
+
+  always_ff @(posedge clk) begin
+    rst_q <= rst_n;
+  end
+
+  // Burst cycle, 1 to 15 from c1, then 0
+  logic [3:0] cycle;
+  logic       c5_now;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      cycle <= 4'd0;
+    end else if (burst_start) begin
+      cycle <= 4'd1;
+    end else if (cycle != 4'd0) begin
+      cycle <= cycle + 4'd1;
+    end
+  end
+
+  assign c5_now = cycle[1:0] == 2'd3;
+
+  // Burst flags
+  logic head_marked;
+  logic head_second;
+  logic init_a;
+  logic init_b;
+
+  always_ff @(posedge clk) begin
+    if (cycle == 4'd1) begin
+      head_marked <= burst_le_mark;
+      head_second <= burst_mode == ModeLe && !burst_le_mark && ctx_pending;
+      init_a      <= burst_le_mark | (ctx_pending & ctx_code[68]);
+      init_b      <= burst_le_mark | (ctx_pending & ctx_code[69]);
+    end
+  end
+
+  // Symbol stages: C5(m) in the sample register, C2(m) there, both
+  // magnitudes in their registers
+  logic [25:0] sample;
+  logic        at_c5;
+  logic        at_c2;
+  logic        at_test;
+  logic [1:0]  sym_c5;
+  logic [1:0]  sym_c2;
+  logic [1:0]  sym_test;
+
+  always_ff @(posedge clk) begin
+    sample <= c5_now ? corr[51:26] : corr[25:0];
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      at_c5   <= 1'b0;
+      at_c2   <= 1'b0;
+      at_test <= 1'b0;
+    end else begin
+      at_c5   <= c5_now;
+      at_c2   <= at_c5;
+      at_test <= at_c2;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    sym_c5   <= cycle[3:2];
+    sym_c2   <= sym_c5;
+    sym_test <= sym_c2;
+  end
+
+  // Alternation check
+  logic [11:0]        mag_now;
+  logic [11:0]        mag_prev;
+  logic signed [12:0] lean;
+  logic signed [12:0] lean_last;
+  logic signed [13:0] step;
+  logic signed [13:0] step_size;
+  logic signed [13:0] margin;
+  logic               beyond;
+  logic               rise;
+  logic               fall;
+  logic               fit_a;
+  logic               fit_b;
+
+  always_ff @(posedge clk) begin
+    mag_now  <= magnitude(sample);
+    mag_prev <= mag_now;
+  end
+
+  assign lean   = signed'({1'b0, mag_prev}) - signed'({1'b0, mag_now});
+  assign margin = 14'(({1'b0, mag_prev} + {1'b0, mag_now}) >> 4);
+  assign step   = 14'(lean) - 14'(lean_last);
+
+  // |step| > margin in one comparison, ~step being -step - 1
+  assign step_size = step[13] ? ~step : step;
+  assign beyond    = step[13] ? step_size >= margin : step_size > margin;
+  assign rise      = beyond & !step[13];
+  assign fall      = beyond & step[13];
+
+  // The fits are first written at symbol 1, so that a marked frame's
+  // results stand until the next burst's c10
+  always_ff @(posedge clk) begin
+    if (at_test) begin
+      lean_last <= lean;
+      if (sym_test != 2'd0) begin
+        fit_a <= (sym_test == 2'd1 ? init_a : fit_a) & (sym_test[0] ? fall : rise);
+        fit_b <= (sym_test == 2'd1 ? init_b : fit_b) & (sym_test[0] ? rise : fall);
+      end
+    end
+  end
+
+  // z(m) and the two before it, {Im, Re}, from the correlator in c3+4m.
+  // The code field's z(2) and z(3) go in ahead of the frame's symbol 0, so
+  // that they come out as z(m-2) and z(m-1) of symbol 4. The burst's own
+  // z(2) and z(3) are kept complemented, since the flops have only an
+  // inverted output, and that drives the context.
+  logic [15:0] z_in;
+  logic [15:0] z_new;
+  logic [15:0] z_mid;
+  logic [15:0] z_old;
+  logic [31:0] z_late_n;
+
+  assign z_in = {reduce(corr[51:42]), reduce(corr[38:29])};
+
+  always_ff @(posedge clk) begin
+    if (cycle == 4'd1) begin
+      z_mid <= ctx_code[15:0];
+      z_new <= ctx_code[31:16];
+    end else if (c5_now) begin
+      z_old <= z_mid;
+      z_mid <= z_new;
+      z_new <= z_in;
+    end
+    if (cycle == 4'd11) begin
+      z_late_n[15:0] <= ~z_in;
+    end
+    if (cycle == 4'd15) begin
+      z_late_n[31:16] <= ~z_in;
+    end
+  end
+
+  // z(m) * conj(z(m-2)): Re in c4+4m, Im in c5+4m. A marked frame sums its
+  // symbols 2 and 3 from zero, and the next frame its symbols 0 to 2 onto
+  // the sum of the code field, so that S is complete in c14.
+  logic               mac_on;
+  logic               mac_zero;
+  logic signed [7:0]  mul_a1;
+  logic signed [7:0]  mul_a2;
+  logic signed [15:0] product1;
+  logic signed [15:0] product2;
+  logic signed [18:0] mac_base;
+  logic signed [18:0] mac_sum;
+  logic signed [18:0] sum_re;
+  logic signed [18:0] sum_im;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      mac_on <= 1'b0;
+    end else if (c5_now) begin
+      mac_on <= head_marked ? cycle[3] : head_second && cycle[3:2] != 2'd3;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (c5_now) begin
+      mac_zero <= head_marked && cycle[3:2] == 2'd2;
+    end
+  end
+
+  // Re: a.re*b.re + a.im*b.im, Im: a.im*b.re - a.re*b.im
+  assign mul_a1   = at_c2 ? -signed'(z_old[15:8]) : signed'(z_old[7:0]);
+  assign mul_a2   = at_c2 ? signed'(z_old[7:0]) : signed'(z_old[15:8]);
+  assign product1 = mul_a1 * signed'(z_new[7:0]);
+  assign product2 = mul_a2 * signed'(z_new[15:8]);
+  assign mac_base = mac_zero ? 19'sd0 : at_c2 ? sum_im : sum_re;
+  assign mac_sum  = mac_base + 19'(product1) + 19'(product2);
+
+  always_ff @(posedge clk) begin
+    if (cycle == 4'd1) begin
+      sum_re <= 19'(signed'(ctx_code[49:32]));
+      sum_im <= 19'(signed'(ctx_code[67:50]));
+    end else if (mac_on && at_c5) begin
+      sum_re <= mac_sum;
+    end else if (mac_on && at_c2) begin
+      sum_im <= mac_sum;
+    end
+  end
+
+  // Tail flags, for the results after the next burst's c1
+  logic tail_marked;
+  logic tail_second;
+  logic tail_a;
+
+  always_ff @(posedge clk) begin
+    if (cycle == 4'd13) begin
+      tail_marked <= head_marked;
+      tail_second <= head_second;
+      tail_a      <= init_a;
+    end
+  end
+
+  // CORDIC steps. A vector with x < 0 is turned by half a turn in c14, and
+  // its angle starts at 32768 + 8 instead of 8, so that bits 15:4 are the
+  // rounded angle in NCO units. Steps 0 to 6 run in c15 to c21, and step 7,
+  // which only moves the angle, in c22.
+  logic       turn_now;
+  logic       run;
+  logic [2:0] step_count;
+  logic       done;
+
+  assign turn_now = cycle == 4'd14;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      run  <= 1'b0;
+      done <= 1'b0;
+    end else begin
+      if (turn_now) begin
+        run <= 1'b1;
+      end else if (step_count == 3'd6) begin
+        run <= 1'b0;
+      end
+      done <= run && step_count == 3'd6;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    step_count <= turn_now ? 3'd0 : step_count + 3'd1;
+  end
+
+  // U: j*z(0) + r(1) + j*z(2) for polarity A, -j*r(0) + z(1) - j*r(2) for
+  // B, with r(m) the reduced C2(m), summed in c5, c9 and c13. |U| stays
+  // under 539, so 11 bits hold its CORDIC.
+  logic [15:0]        u_source;
+  logic [7:0]         u_x;
+  logic [7:0]         u_y;
+  logic               u_add;
+  logic signed [10:0] u_x_a;
+  logic signed [10:0] u_y_a;
+  logic signed [10:0] u_x_b;
+  logic signed [10:0] u_y_b;
+  logic               u_x_sub;
+  logic               u_y_sub;
+  logic signed [10:0] u_x_next;
+  logic signed [10:0] u_y_next;
+  logic signed [10:0] ux;
+  logic signed [10:0] uy;
+  logic               u_sign;
+  logic [15:0]        u_angle;
+  logic [11:0]        u_turns;
+
+  assign u_source = init_a ^ sym_c2[0] ? z_new : {reduce(sample[25:16]), reduce(sample[12:3])};
+  assign u_x      = sym_c2[0] ? u_source[7:0] : u_source[15:8];
+  assign u_y      = sym_c2[0] ? u_source[15:8] : u_source[7:0];
+
+  // One adder a part makes the sums of symbols 1 and 2, the half turn and
+  // the steps. Symbol 0 is loaded past it, because the next burst's symbol
+  // 0 can come in c21 with the last step.
+  assign u_add = at_c2 && sym_c2 != 2'd0 && sym_c2 != 2'd3;
+
+  always_comb begin
+    if (u_add) begin
+      u_x_a   = ux;
+      u_y_a   = uy;
+      u_x_b   = 11'(signed'(u_x));
+      u_y_b   = 11'(signed'(u_y));
+      u_x_sub = !sym_c2[0] && init_a;
+      u_y_sub = !sym_c2[0] && !init_a;
+    end else if (turn_now) begin
+      u_x_a   = 11'sd0;
+      u_y_a   = 11'sd0;
+      u_x_b   = ux;
+      u_y_b   = uy;
+      u_x_sub = ux[10];
+      u_y_sub = ux[10];
+    end else begin
+      u_x_a   = ux;
+      u_y_a   = uy;
+      u_x_b   = uy >>> step_count;
+      u_y_b   = ux >>> step_count;
+      u_x_sub = uy[10];
+      u_y_sub = !uy[10];
+    end
+  end
+
+  assign u_x_next = u_x_sub ? u_x_a - u_x_b : u_x_a + u_x_b;
+  assign u_y_next = u_y_sub ? u_y_a - u_y_b : u_y_a + u_y_b;
+
+  always_ff @(posedge clk) begin
+    if (at_c2 && sym_c2 == 2'd0) begin
+      ux <= init_a ? -11'(signed'(u_x)) : 11'(signed'(u_x));
+      uy <= init_a ? 11'(signed'(u_y)) : -11'(signed'(u_y));
+    end else if (u_add || turn_now || run) begin
+      ux <= u_x_next;
+      uy <= u_y_next;
+    end
+  end
+
+  // Step 7 takes the sign of step 6 from a flop of its own, since the next
+  // burst may load the registers in c21
+  always_ff @(posedge clk) begin
+    u_sign <= u_y_next[10];
+  end
+
+  always_ff @(posedge clk) begin
+    if (turn_now) begin
+      u_angle <= ux[10] ? 16'd32776 : 16'd8;
+    end else begin
+      u_angle <= uy[10] ? u_angle - arc(step_count) : u_angle + arc(step_count);
+    end
+  end
+
+  assign u_turns = 12'((u_sign ? u_angle - arc(3'd7) : u_angle + arc(3'd7)) >> 4);
+
+  // S >>> 3. The same registers hold a marked frame's own sum from c17,
+  // which fits 17 bits a part, and theta and f from c23.
+  logic signed [15:0] s_x;
+  logic signed [15:0] s_y;
+  logic               s_run;
+  logic signed [16:0] s_x_a;
+  logic signed [16:0] s_y_a;
+  logic signed [16:0] s_x_b;
+  logic signed [16:0] s_y_b;
+  logic               s_x_sub;
+  logic               s_y_sub;
+  logic signed [16:0] s_x_next;
+  logic signed [16:0] s_y_next;
+  logic signed [16:0] sx;
+  logic signed [16:0] sy;
+  logic [15:0]        s_angle;
+  logic [11:0]        freq;
+  logic [11:0]        theta;
+
+  assign s_x = 16'(sum_re >>> 3);
+  assign s_y = 16'(sum_im >>> 3);
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      s_run <= 1'b0;
+    end else if (turn_now) begin
+      s_run <= head_second;
+    end else if (step_count == 3'd6) begin
+      s_run <= 1'b0;
+    end
+  end
+
+  always_comb begin
+    if (turn_now) begin
+      s_x_a   = 17'sd0;
+      s_y_a   = 17'sd0;
+      s_x_b   = 17'(s_x);
+      s_y_b   = 17'(s_y);
+      s_x_sub = s_x[15];
+      s_y_sub = s_x[15];
+    end else begin
+      s_x_a   = sx;
+      s_y_a   = sy;
+      s_x_b   = sy >>> step_count;
+      s_y_b   = sx >>> step_count;
+      s_x_sub = sy[16];
+      s_y_sub = !sy[16];
+    end
+  end
+
+  assign s_x_next = s_x_sub ? s_x_a - s_x_b : s_x_a + s_x_b;
+  assign s_y_next = s_y_sub ? s_y_a - s_y_b : s_y_a + s_y_b;
+
+  assign freq  = 12'(signed'(sy[16] ? s_angle - arc(3'd7) : s_angle + arc(3'd7)) >>> 5);
+  assign theta = {u_turns[11:10] + {tail_a, 1'b1}, u_turns[9:0]} + freq + {freq[10:0], 1'b0};
+
+  always_ff @(posedge clk) begin
+    if (turn_now || s_run) begin
+      sx <= s_x_next;
+      sy <= s_y_next;
+    end else if (mac_on && at_c2 && sym_c2 == 2'd3) begin
+      sx <= sum_re[16:0];
+      sy <= mac_sum[16:0];
+    end else if (done && tail_second) begin
+      sx <= 17'(theta);
+      sy <= 17'(freq);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (turn_now) begin
+      s_angle <= s_x[15] ? 16'd32776 : 16'd8;
+    end else begin
+      s_angle <= sy[16] ? s_angle - arc(step_count) : s_angle + arc(step_count);
+    end
+  end
+
+  // Results
+  assign est_pending    = tail_marked;
+  assign est_code_write = tail_marked;
+  assign est_load       = tail_second & (fit_a | fit_b);
+  assign est_polarity   = fit_a;
+  assign est_code       = {fit_b, fit_a, sy[16], sy, sx[16], sx, ~z_late_n};
+  assign est_theta      = sx[11:0];
+  assign est_freq       = sy[11:0];
+
+endmodule
