--- a/rtl/mlse_context.sv
+++ b/rtl/mlse_context.sv
@@ -39,17 +39,19 @@
   input  logic [11:0]    new_freq,
   input  logic [4:0]     new_q,
 
-  // Preamble estimator: write-back values in, and out in c1 the word's code
-  // field and pending bit
+  // Preamble estimators: write-back values in, and out in c1 the word's
+  // code field, pending bit and coded state
   input  logic           est_pending,
   input  logic           est_code_write,
-  input  logic [69:0]    est_code,
+  input  logic [71:0]    est_code,
   input  logic           est_load,
-  input  logic           est_polarity,
+  input  logic [15:0]    est_seed,
   input  logic [11:0]    est_theta,
   input  logic [11:0]    est_freq,
+  input  logic [1:0]     est_block,
   output logic [71:0]    ctx_code,
   output logic           ctx_pending,
+  output logic [1:0]     ctx_block,
 
   output logic           wb_done
 );
@@ -126,28 +128,25 @@
     wb_code <= final_code;
   end
 
-  // Seed of a loaded preamble: states 2 and 3 (polarity A) or 0 and 1 (B)
-  // at 0, the others at 384, and G at 127
+  // Seed of a loaded preamble: the seeded states at 0, the others at 384,
+  // and G at 127
   logic [255:0] wb_word;
   logic [143:0] seed_metrics;
 
   always_comb begin
     for (int s = 0; s < 16; s++) begin
-      seed_metrics[9*s +: 9] = (s >> 1) == int'(est_polarity) ? 9'd0 : 9'd384;
+      seed_metrics[9*s +: 9] = est_seed[s] ? 9'd0 : 9'd384;
     end
   end
 
-  assign wb_word = {2'd0, est_pending, est_load ? 8'd127 : final_gap, new_q,
+  assign wb_word = {est_block, est_pending, est_load ? 8'd127 : final_gap, new_q,
                     est_load ? est_freq : new_freq, est_load ? est_theta : new_theta,
-                    est_code_write ? {2'd0, est_code} : wb_code, est_load ? seed_metrics : wb_metrics};
+                    est_code_write ? est_code : wb_code, est_load ? seed_metrics : wb_metrics};
 
   // Macros
   logic [7:0]   address;
 
-  // Bits 255:254 of the word are written as zero and never read
-  /* verilator lint_off UNUSEDSIGNAL */
   logic [255:0] read_word;
-  /* verilator lint_on UNUSEDSIGNAL */
 
   assign address = write ? order[order_out] : ctx_stream;
 
@@ -205,6 +204,7 @@
   // The pending bit is masked for a fresh stream like the rest of the word
   assign ctx_code    = read_word[215:144];
   assign ctx_pending = read_word[253] & ~fresh_c1;
+  assign ctx_block   = read_word[255:254];
 
   // Staging register for the ACS array
   logic stage_clk;
--- a/rtl/mlse_scheduler.sv
+++ b/rtl/mlse_scheduler.sv
@@ -49,6 +49,8 @@
   output logic           burst_staged,
   output logic           burst_end_mark,
   output logic           burst_le_mark,
+  output logic           burst_coded_mark,
+  input  logic           burst_idle,
 
   input  logic           wb_done,
   input  logic           dec_valid,
@@ -182,6 +184,7 @@
   // Burst plan of the head
   logic       fresh;
   logic       code_restart;
+  logic       field_restart;
   logic [5:0] pos_start;
   logic       window_start;
   logic       staged_start;
@@ -204,6 +207,10 @@
   assign first_start  = code_restart | head_first;
   assign end_mark     = head_coded && desc_mark[1];
 
+  // An S = 8 start mark runs no code step, so the context passes its code
+  // field on to the coded estimator, and the write-back restarts it
+  assign field_restart = fresh | small_change | (desc_mode == ModeS2 && desc_mark == MarkStart) | head_restart;
+
   always_comb begin
     plan_a      = 1'b0;
     plan_b      = 1'b0;
@@ -306,6 +313,7 @@
   logic       staged_c1;
   logic       end_c1;
   logic       le_mark_c1;
+  logic       coded_mark_c1;
 
   always_ff @(posedge clk) begin
     if (!rst_q) begin
@@ -319,15 +327,16 @@
 
   always_ff @(posedge clk) begin
     if (issue) begin
-      stream_c1  <= desc_stream;
-      fresh_c1   <= fresh;
-      restart_c1 <= code_restart;
-      code_a_c1  <= plan_a;
-      code_b_c1  <= plan_b;
-      mode_c1    <= desc_mode;
-      staged_c1  <= staged_start;
-      end_c1     <= end_mark;
-      le_mark_c1 <= desc_mode == ModeLe && desc_mark == MarkStart;
+      stream_c1     <= desc_stream;
+      fresh_c1      <= fresh;
+      restart_c1    <= field_restart;
+      code_a_c1     <= plan_a;
+      code_b_c1     <= plan_b;
+      mode_c1       <= desc_mode;
+      staged_c1     <= staged_start;
+      end_c1        <= end_mark;
+      le_mark_c1    <= desc_mode == ModeLe && desc_mark == MarkStart;
+      coded_mark_c1 <= head_coded && desc_mark == MarkStart;
     end
     if (start_c1) begin
       burst_stream       <= stream_c1;
@@ -339,6 +348,7 @@
       burst_staged       <= staged_c1;
       burst_end_mark     <= end_c1;
       burst_le_mark      <= le_mark_c1;
+      burst_coded_mark   <= coded_mark_c1;
     end
   end
 
@@ -375,7 +385,7 @@
 
   assign dec_last   = dec_valid && (entry_coded[dec_ptr] ? dec_count == 3'd3 + 3'(entry_steps[dec_ptr])
                                                          : dec_count == 3'd3);
-  assign merge_push = dec_last && (!entry_coded[dec_ptr] || entry_steps[dec_ptr] != 2'd0);
+  assign merge_push = dec_last && (!entry_coded[dec_ptr] || entry_steps[dec_ptr] != 2'd0) && !burst_idle;
 
   always_ff @(posedge clk) begin
     if (!rst_q) begin
@@ -630,6 +640,7 @@
   logic       job_ready;
   logic [6:0] held;
   logic [6:0] count;
+  logic       job_idle;
 
   always_comb begin
     job_mode = 2'd0;
@@ -651,10 +662,13 @@
 
   assign offer  = ~tb_valid & candidate_valid & job_ready;
   assign accept = tb_valid & tb_ready;
-  assign held   = job_mode == ModeLe ? 7'd32 : 7'd64;
+  assign held     = job_mode == ModeLe ? 7'd32 : 7'd64;
+  assign job_idle = job_mode != ModeLe && job_best[3];
 
   always_comb begin
-    if (!job_window) begin
+    if (job_idle) begin
+      count = 7'd0;
+    end else if (!job_window) begin
       count = {1'b0, job_pos};
     end else if (job_periodic) begin
       count = held;
@@ -682,7 +696,7 @@
       tb_mode   <= job_mode;
       tb_code   <= job_mode != ModeLe;
       tb_pos    <= job_pos;
-      tb_first  <= job_first;
+      tb_first  <= job_first | job_idle;
       if (candidate_flush) begin
         tb_state <= job_end | job_zero ? 4'd0 : job_best;
         tb_walk  <= count;
@@ -690,8 +704,8 @@
         tb_last  <= job_end;
       end else begin
         tb_state <= job_best;
-        tb_walk  <= held;
-        tb_emit  <= held >> 1;
+        tb_walk  <= job_idle ? 7'd0 : held;
+        tb_emit  <= job_idle ? 7'd0 : held >> 1;
         tb_last  <= 1'b0;
       end
     end
@@ -710,12 +724,18 @@
   logic [7:0] retire_stream;
   logic [7:0] done_stream;
   logic       done_coded;
-  logic       done_code_steps;
 
-  assign retire_stream   = entry_stream[retire_ptr];
-  assign done_stream     = entry_stream[done_ptr];
-  assign done_coded      = entry_coded[done_ptr];
-  assign done_code_steps = entry_steps[done_ptr] != 2'd0;
+  assign retire_stream = entry_stream[retire_ptr];
+  assign done_stream   = entry_stream[done_ptr];
+  assign done_coded    = entry_coded[done_ptr];
+
+  // Every burst writes its best state. A coded burst between packets sets
+  // bit 3, which no code state has, so that the jobs of its stream emit
+  // nothing but the one beat of an end-of-block flush. A coded burst
+  // without code steps finds the best of the metrics it kept.
+  logic [3:0] best_done;
+
+  assign best_done = done_coded ? {burst_idle, code_best} : best_state;
 
   always_ff @(posedge clk) begin
     for (int s = 0; s < Streams; s++) begin
@@ -804,8 +824,8 @@
         first[s] <= 1'b0;
       end
 
-      if (done_here && (!done_coded || done_code_steps)) begin
-        best[s] <= done_coded ? {1'b0, code_best} : best_state;
+      if (done_here) begin
+        best[s] <= best_done;
       end
     end
   end
--- a/rtl/mlse_traceback.sv
+++ b/rtl/mlse_traceback.sv
@@ -238,7 +238,7 @@
       case (phase)
         Idle:    if (start_job) phase <= Read;
         Read:    if (sv_read_valid && return_word == 2'd3) phase <= Prepare;
-        Prepare: phase <= remaining == 7'd0 ? Emit : Walk;
+        Prepare: phase <= remaining != 7'd0 ? Walk : job_emit != 7'd0 || job_last ? Emit : Idle;
         Walk:    if (remaining == 7'd1) phase <= Emit;
         Emit:    if (beat == last_beat) phase <= Idle;
         default: phase <= Idle;
--- a/rtl/oahu_mlse.sv
+++ b/rtl/oahu_mlse.sv
@@ -220,6 +220,8 @@
   logic            burst_staged;
   logic            burst_end_mark;
   logic            burst_le_mark;
+  logic            burst_coded_mark;
+  logic            burst_idle;
   logic [11:0]     ctx_theta;
   logic [11:0]     ctx_freq;
   logic [4:0]      ctx_q;
@@ -260,12 +262,21 @@
   logic [71:0]     ctx_code;
   logic            ctx_pending;
   logic            est_pending;
+  logic            le_code_write;
+  logic [69:0]     le_code;
+  logic            le_load;
+  logic            le_polarity;
+  logic [11:0]     le_theta;
+  logic [11:0]     le_freq;
+  logic [1:0]      ctx_block;
   logic            est_code_write;
-  logic [69:0]     est_code;
+  logic [71:0]     est_code;
   logic            est_load;
-  logic            est_polarity;
+  logic [15:0]     est_seed;
   logic [11:0]     est_theta;
   logic [11:0]     est_freq;
+  logic [4:0]      est_q;
+  logic [1:0]      est_block;
 
   mlse_scheduler #(.L(L)) u_scheduler (
     .clk                (clk_core),
@@ -296,6 +307,8 @@
     .burst_staged       (burst_staged),
     .burst_end_mark     (burst_end_mark),
     .burst_le_mark      (burst_le_mark),
+    .burst_coded_mark   (burst_coded_mark),
+    .burst_idle         (burst_idle),
     .wb_done            (wb_done),
     .dec_valid          (dec_valid),
     .dec_code           (dec_code),
@@ -346,16 +359,18 @@
     .final_gap        (final_gap),
     .new_theta        (new_theta),
     .new_freq         (new_freq),
-    .new_q            (new_q),
+    .new_q            (est_q),
     .est_pending      (est_pending),
     .est_code_write   (est_code_write),
     .est_code         (est_code),
     .est_load         (est_load),
-    .est_polarity     (est_polarity),
+    .est_seed         (est_seed),
     .est_theta        (est_theta),
     .est_freq         (est_freq),
+    .est_block        (est_block),
     .ctx_code         (ctx_code),
     .ctx_pending      (ctx_pending),
+    .ctx_block        (ctx_block),
     .wb_done          (wb_done)
   );
 
@@ -467,12 +482,42 @@
     .ctx_pending    (ctx_pending),
     .corr           (corr),
     .est_pending    (est_pending),
-    .est_code_write (est_code_write),
-    .est_code       (est_code),
-    .est_load       (est_load),
-    .est_polarity   (est_polarity),
-    .est_theta      (est_theta),
-    .est_freq       (est_freq)
+    .est_code_write (le_code_write),
+    .est_code       (le_code),
+    .est_load       (le_load),
+    .est_polarity   (le_polarity),
+    .est_theta      (le_theta),
+    .est_freq       (le_freq)
+  );
+
+  mlse_coded_preamble #(.L(L)) u_coded_preamble (
+    .clk                (clk_core),
+    .rst_n              (core_rst_n_sync),
+    .burst_start        (burst_start),
+    .burst_mode         (burst_mode),
+    .burst_fresh        (burst_fresh),
+    .burst_coded_mark   (burst_coded_mark),
+    .burst_end_mark     (burst_end_mark),
+    .burst_code_restart (burst_code_restart),
+    .ctx_block          (ctx_block),
+    .stage_code         (stage_code),
+    .corr               (corr),
+    .le_code_write      (le_code_write),
+    .le_code            (le_code),
+    .le_load            (le_load),
+    .le_polarity        (le_polarity),
+    .le_theta           (le_theta),
+    .le_freq            (le_freq),
+    .new_q              (new_q),
+    .est_code_write     (est_code_write),
+    .est_code           (est_code),
+    .est_load           (est_load),
+    .est_seed           (est_seed),
+    .est_theta          (est_theta),
+    .est_freq           (est_freq),
+    .est_q              (est_q),
+    .est_block          (est_block),
+    .burst_idle         (burst_idle)
   );
 
   // Survivors and traceback
--- /dev/null
+++ b/rtl/mlse_coded_preamble.sv
@@ -0,0 +1,744 @@
+// Coded preamble estimator
+//
+// Between packets a coded stream's code field holds this estimator's run of
+// alternating 0011 and 1100 frames and its leaky sums, and every S = 8 frame
+// there extends or restarts the run from its raw correlations. A start mark
+// after a long, coherent run loads f, theta, the GFSK seed and G through the
+// LE 1M estimator's load path, both angles taken in turn on one CORDIC from
+// the staged code field. An S = 8 start mark brings its field unrestarted,
+// so its write-back gets the code restart from here, and every result for
+// the write-back changes only in c10 to c22 of its burst.
+
+module mlse_coded_preamble #(
+  parameter int L = 4
+) (
+  input  logic             clk,
+  input  logic             rst_n,
+
+  // Burst from c0
+  input  logic             burst_start,
+  input  logic [1:0]       burst_mode,
+  input  logic             burst_fresh,
+  input  logic             burst_coded_mark,
+  input  logic             burst_end_mark,
+  input  logic             burst_code_restart,
+
+  // Context: the coded state in c1, the staged code field from c2 to the
+  // next burst's c1
+  input  logic [1:0]       ctx_block,
+  input  logic [71:0]      stage_code,
+
+  // Correlations, group k of the burst in c2+k
+  input  logic [13*L-1:0]  corr,
+
+  // LE 1M estimator and soft demapper results
+  input  logic             le_code_write,
+  input  logic [69:0]      le_code,
+  input  logic             le_load,
+  input  logic             le_polarity,
+  input  logic [11:0]      le_theta,
+  input  logic [11:0]      le_freq,
+  input  logic [4:0]       new_q,
+
+  // Write-back values
+  output logic             est_code_write,
+  output logic [71:0]      est_code,
+  output logic             est_load,
+  output logic [15:0]      est_seed,
+  output logic [11:0]      est_theta,
+  output logic [11:0]      est_freq,
+  output logic [4:0]       est_q,
+  output logic [1:0]       est_block,
+
+  // Code trellis stopped, from c14 to the next burst's c13
+  output logic             burst_idle
+);
+
+  localparam logic [1:0] ModeLe = 2'd0;
+  localparam logic [1:0] ModeS8 = 2'd1;
+
+  // Code restart: state 0 at 0, the others at 384
+  localparam logic [71:0] CodeRestart = {{7{9'd384}}, 9'd0};
+
+  // GFSK states seeded with metric 0 at a load, the others get 384. A
+  // coded load cannot tell a marked frame of 0011 from one of 1100, so it
+  // seeds phi = 0 after a 1 (states 2, 3) and phi = 2 after a 0 (8, 9).
+  localparam logic [15:0] SeedLeA   = 16'h000c;
+  localparam logic [15:0] SeedLeB   = 16'h0003;
+  localparam logic [15:0] SeedCoded = 16'h030c;
+
+  // Leak of each sum, frame test margin and the check
+  localparam int         LeakCoarse = 2;
+  localparam int         LeakSize   = 2;
+  localparam int         LeakFine   = 2;
+  localparam int         FitShift   = 4;
+  localparam logic [2:0] RunLimit   = 3'd7;
+  localparam logic [8:0] SizeMin    = 9'd64;
+
+  if (L != 4) begin : g_lanes
+    $error("mlse_coded_preamble is planned for L = 4 only");
+  end
+
+  // round(atan(2^-i) * 65536 / 2pi), step 7 aside
+  function automatic logic [13:0] arc(input logic [2:0] step);
+    case (step)
+      3'd0:    return 14'd8192;
+      3'd1:    return 14'd4836;
+      3'd2:    return 14'd2555;
+      3'd3:    return 14'd1297;
+      3'd4:    return 14'd651;
+      3'd5:    return 14'd326;
+      default: return 14'd163;
+    endcase
+  endfunction
+
+  localparam logic [15:0] ArcLast = 16'd81;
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
+  // Magnitude of a normalized coarse term, parts in -32 to 31
+  function automatic logic [5:0] small_magnitude(input logic [15:0] value);
+    logic signed [7:0] re;
+    logic signed [7:0] im;
+    logic [5:0]        a;
+    logic [5:0]        b;
+    re = value[7:0];
+    im = value[15:8];
+    a  = re[7] ? 6'(-re) : 6'(re);
+    b  = im[7] ? 6'(-im) : 6'(im);
+    return a > b ? a + (b >> 1) : b + (a >> 1);
+  endfunction
+
+  logic rst_q;
+
+  always_ff @(posedge clk) begin
+    rst_q <= rst_n;
+  end
+
+  // Burst timing: c1, the correlator's groups c2 to c17 and the late
+  // stages c14 to c22. The next burst reloads the group count at its c1,
+  // which is this burst's c17 at the earliest.
+  logic       in_c1;
+  logic       feed_on;
+  logic [3:0] feed;
+  logic [3:0] late;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      in_c1   <= 1'b0;
+      feed_on <= 1'b0;
+      late    <= 4'd0;
+    end else begin
+      in_c1 <= burst_start;
+      if (in_c1) begin
+        feed_on <= 1'b1;
+      end else if (feed == 4'd15) begin
+        feed_on <= 1'b0;
+      end
+      if (feed_on && feed == 4'd11) begin
+        late <= 4'd1;
+      end else if (late == 4'd9) begin
+        late <= 4'd0;
+      end else if (late != 4'd0) begin
+        late <= late + 4'd1;
+      end
+    end
+  end
+
+  logic [3:0] feed_next;
+
+  assign feed_next = in_c1 ? 4'd0 : feed + 4'd1;
+
+  always_ff @(posedge clk) begin
+    feed <= feed_next;
+  end
+
+  // Burst flags, from c2 to the next burst's c1
+  logic       head_coded;
+  logic       head_s8;
+  logic       head_start;
+  logic       head_end;
+  logic       head_restart;
+  logic [1:0] head_state;
+
+  always_ff @(posedge clk) begin
+    if (in_c1) begin
+      head_coded   <= burst_mode != ModeLe;
+      head_s8      <= burst_mode == ModeS8;
+      head_start   <= burst_coded_mark;
+      head_end     <= burst_end_mark;
+      head_restart <= burst_code_restart;
+      head_state   <= burst_fresh ? 2'd0 : ctx_block;
+    end
+  end
+
+  // Estimator's fields of the staged code field. A restarted field holds
+  // the code restart, which stands for no run here: a fresh stream, an
+  // S = 8 and S = 2 change or an end-of-block flush leaves none.
+  logic signed [9:0]  coarse_re;
+  logic signed [9:0]  coarse_im;
+  logic [8:0]         size;
+  logic signed [10:0] fine_re;
+  logic signed [10:0] fine_im;
+  logic signed [7:0]  phasor_re;
+  logic signed [7:0]  phasor_im;
+  logic [2:0]         run;
+  logic               kind;
+  logic               miss;
+
+  assign coarse_re = stage_code[9:0];
+  assign coarse_im = stage_code[19:10];
+  assign size      = stage_code[28:20];
+  assign fine_re   = stage_code[39:29];
+  assign fine_im   = stage_code[50:40];
+  assign phasor_re = stage_code[58:51];
+  assign phasor_im = stage_code[66:59];
+  assign run       = head_restart ? 3'd0 : stage_code[69:67];
+  assign kind      = !head_restart && stage_code[70];
+  assign miss      = !head_restart && stage_code[71];
+
+  // Frame test. Each symbol's 0011 and 1100 patterns come in groups 0 and
+  // 3 (symbol 1 in groups 1 and 2), the 0011 one on slot 0 except in symbol
+  // 3. The selects are decoded a cycle ahead. The frame's lean and size
+  // are summed from the magnitudes, and the fits are taken in c20. In c9
+  // the magnitude unit takes S2 for the check instead.
+  logic        next_use;
+  logic        next_kind;
+  logic        pick_use;
+  logic        pick_kind;
+  logic        pick_slot;
+  logic [25:0] pick;
+
+  always_comb begin
+    next_use  = 1'b0;
+    next_kind = 1'b0;
+    case (feed_next)
+      4'd0, 4'd5, 4'd11, 4'd15: begin
+        next_use  = 1'b1;
+        next_kind = 1'b0;
+      end
+      4'd3, 4'd6, 4'd8, 4'd12: begin
+        next_use  = 1'b1;
+        next_kind = 1'b1;
+      end
+      default: begin
+      end
+    endcase
+  end
+
+  always_ff @(posedge clk) begin
+    pick_use  <= next_use;
+    pick_kind <= next_kind;
+    pick_slot <= next_kind ^ (feed_next[3:2] == 2'd3);
+  end
+
+  assign pick = pick_slot ? corr[51:26] : corr[25:0];
+
+  logic [25:0] sample;
+  logic        sample_use;
+  logic        sample_kind;
+  logic        sample_first;
+  logic        sample_last;
+  logic [11:0] mag;
+  logic        mag_use;
+  logic        mag_kind;
+  logic        mag_first;
+  logic        mag_last;
+  logic        sums_done;
+  logic signed [14:0] lean;
+  logic [14:0]        size_sum;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      sample_use <= 1'b0;
+      mag_use    <= 1'b0;
+      sums_done  <= 1'b0;
+    end else begin
+      sample_use <= feed_on & pick_use;
+      mag_use    <= sample_use;
+      sums_done  <= mag_use & mag_last;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (feed == 4'd7) begin
+      sample <= {{3{coarse_im[9]}}, coarse_im, {3{coarse_re[9]}}, coarse_re};
+    end else begin
+      sample <= pick;
+    end
+    sample_kind  <= pick_kind;
+    sample_first <= feed == 4'd0;
+    sample_last  <= feed == 4'd15;
+    mag          <= magnitude(sample);
+    mag_kind     <= sample_kind;
+    mag_first    <= sample_first;
+    mag_last     <= sample_last;
+  end
+
+  always_ff @(posedge clk) begin
+    if (mag_use && mag_first) begin
+      lean     <= 15'(mag);
+      size_sum <= 15'(mag);
+    end else if (mag_use) begin
+      lean     <= mag_kind ? lean - 15'(mag) : lean + 15'(mag);
+      size_sum <= size_sum + 15'(mag);
+    end
+  end
+
+  logic [14:0] margin;
+  logic        fit_zero;
+  logic        fit_one;
+
+  assign margin = size_sum >> FitShift;
+
+  always_ff @(posedge clk) begin
+    if (sums_done) begin
+      fit_zero <= lean > signed'(margin);
+      fit_one  <= lean + signed'(margin) < 15'sd0;
+    end
+  end
+
+  // z(m), {Im, Re}, from the expected kind's pattern of symbol m
+  logic        expected;
+  logic [15:0] z_in;
+  logic [15:0] z [4];
+
+  assign expected = ~kind;
+  assign z_in     = {reduce(pick[25:16]), reduce(pick[12:3])};
+
+
+  // Tail flags, for c14 to the next burst's c13
+  logic [1:0] next_state;
+  logic       tail_write;
+  logic       tail_restart;
+  logic       tail_clear;
+  logic       tail_load;
+  logic [1:0] tail_state;
+  logic       tail_expected;
+  logic       tail_miss;
+  logic       tail_run_on;
+  logic [2:0] tail_run_next;
+  logic       check;
+
+  always_comb begin
+    if (head_start) begin
+      next_state = 2'd1;
+    end else if (head_end) begin
+      next_state = head_state == 2'd1 ? 2'd2 : 2'd0;
+    end else begin
+      next_state = head_state;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      burst_idle <= 1'b0;
+    end else if (feed_on && feed == 4'd11) begin
+      burst_idle <= head_coded && head_state == 2'd0 && !head_start;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (feed_on && feed == 4'd11) begin
+      tail_write    <= head_coded && next_state == 2'd0;
+      tail_restart  <= head_s8 && head_start && !head_restart;
+      tail_clear    <= !head_s8 || head_end;
+      tail_load     <= head_s8 && head_start && head_state == 2'd0 && check;
+      tail_state    <= head_coded ? next_state : 2'd0;
+      tail_expected <= expected;
+      tail_miss     <= miss;
+      tail_run_on   <= run != 3'd0;
+      tail_run_next <= run == RunLimit ? RunLimit : run + 3'd1;
+    end
+  end
+
+  // Check: a full run ending in 1100, M of at least 64, and the coarse
+  // terms coherent, with mag(S2) from the magnitude unit in c11. The floor M - (M >> 2) waits
+  // in the theta register from c10, which takes its own value in c13.
+  logic [8:0]  size_floor;
+  logic        coherent;
+  logic [11:0] theta;
+
+  assign size_floor = size - (size >> 2);
+
+  always_ff @(posedge clk) begin
+    if (feed_on && feed == 4'd9) begin
+      coherent <= mag >= theta;
+    end
+  end
+
+  assign check = run == RunLimit && kind && size >= SizeMin && coherent;
+
+  // Late stages: two multipliers make the real part of a product in one
+  // cycle and the imaginary part in the next, and one normalizer serves
+  // the phasor and the three products. Once coarse 1 is made, z(0) takes
+  // U and z(2) the new phasor, so that the multipliers read two places.
+  //   c14  coarse 1 Re
+  //   c15  coarse 1 Im, phasor summed and normalized
+  //   c16  fine Re, coarse 1 normalized, sums leaked
+  //   c17  fine Im, coarse 1 summed
+  //   c18  coarse 2 Re, fine normalized
+  //   c19  coarse 2 Im, fine summed
+  //   c20  coarse 2 normalized
+  //   c21  coarse 2 summed
+  //   c22  run rule
+  logic               product_imag;
+  logic               product_imag_b;
+  logic               product_second;
+  logic               product_second_b;
+  logic [15:0]        mul_a;
+  logic [15:0]        mul_b;
+  logic signed [7:0]  mul_a1;
+  logic signed [7:0]  mul_a2;
+  logic signed [15:0] product1;
+  logic signed [15:0] product2;
+  logic signed [16:0] product_sum;
+  logic signed [16:0] product_re;
+  logic signed [16:0] product_im;
+
+  // Selects for the next cycle
+  always_ff @(posedge clk) begin
+    product_imag <= late[0];
+    product_imag_b   <= late[0];
+    product_second   <= late == 4'd4 || late == 4'd5;
+    product_second_b <= late == 4'd4 || late == 4'd5;
+  end
+
+  assign mul_a = product_second ? z[3] : z[2];
+  assign mul_b = product_second_b ? z[1] : z[0];
+
+  // Re: a.re*b.re + a.im*b.im, Im: a.im*b.re - a.re*b.im
+  assign mul_a1      = product_imag ? mul_a[15:8] : mul_a[7:0];
+  assign mul_a2      = product_imag_b ? mul_a[7:0] : mul_a[15:8];
+  assign product1    = mul_a1 * signed'(mul_b[7:0]);
+  assign product2    = mul_a2 * signed'(mul_b[15:8]);
+  assign product_sum = product_imag ? 17'(product1) - 17'(product2) : 17'(product1) + 17'(product2);
+
+  always_ff @(posedge clk) begin
+    if (late == 4'd1 || late == 4'd3 || late == 4'd5) begin
+      product_re <= product_sum;
+    end
+    if (late == 4'd2 || late == 4'd4 || late == 4'd6) begin
+      product_im <= product_sum;
+    end
+  end
+
+  // Phasor of symbols 1 and 2 against the next frame's base phase: z(1)
+  // turned back by 1 (0011) or 3 (1100) quarter turns, plus z(2)
+  logic signed [8:0] phasor_sum_re;
+  logic signed [8:0] phasor_sum_im;
+
+  always_comb begin
+    if (tail_expected) begin
+      phasor_sum_re = 9'(signed'(z[2][7:0])) - 9'(signed'(z[1][15:8]));
+      phasor_sum_im = 9'(signed'(z[2][15:8])) + 9'(signed'(z[1][7:0]));
+    end else begin
+      phasor_sum_re = 9'(signed'(z[2][7:0])) + 9'(signed'(z[1][15:8]));
+      phasor_sum_im = 9'(signed'(z[2][15:8])) - 9'(signed'(z[1][7:0]));
+    end
+  end
+
+  // nrm_n(v) = (v << 7) >>> (bits(v) + 7 - n), n = 7 for the phasor and
+  // the fine term, 5 for the coarse terms. nrm_5(v) is exactly nrm_7(v)
+  // >>> 2, so the shift amount needs no adder.
+  logic signed [16:0] norm_in_re;
+  logic signed [16:0] norm_in_im;
+  logic               norm_phasor;
+  logic               norm_wide;
+  logic [15:0]        norm_re_abs;
+  logic [15:0]        norm_im_abs;
+  logic [15:0]        norm_either;
+  logic [4:0]         norm_bits;
+  logic signed [7:0]  norm_re_out;
+  logic signed [7:0]  norm_im_out;
+  logic [15:0]        norm_out;
+  logic [15:0]        norm;
+
+  always_ff @(posedge clk) begin
+    norm_phasor <= late == 4'd1;
+    norm_wide   <= late == 4'd1 || late == 4'd4;
+  end
+
+  assign norm_in_re  = norm_phasor ? 17'(phasor_sum_re) : product_re;
+  assign norm_in_im  = norm_phasor ? 17'(phasor_sum_im) : product_im;
+  assign norm_re_abs = norm_in_re[16] ? 16'(-norm_in_re) : 16'(norm_in_re);
+  assign norm_im_abs = norm_in_im[16] ? 16'(-norm_in_im) : 16'(norm_in_im);
+  assign norm_either = norm_re_abs | norm_im_abs;
+
+  always_comb begin
+    norm_bits = 5'd0;
+    for (int b = 0; b < 16; b++) begin
+      if (norm_either[b]) begin
+        norm_bits = 5'(b + 1);
+      end
+    end
+  end
+
+  assign norm_re_out = 8'(signed'({norm_in_re, 7'd0}) >>> norm_bits);
+  assign norm_im_out = 8'(signed'({norm_in_im, 7'd0}) >>> norm_bits);
+  assign norm_out    = norm_wide ? {norm_im_out, norm_re_out} : {norm_im_out >>> 2, norm_re_out >>> 2};
+
+  always_ff @(posedge clk) begin
+    if (late == 4'd3 || late == 4'd5 || late == 4'd7) begin
+      norm <= norm_out;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (late == 4'd2) begin
+      z[0] <= {phasor_im, phasor_re};
+      z[2] <= norm_out;
+    end else if (feed_on && pick_use && pick_kind == expected) begin
+      z[feed[3:2]] <= z_in;
+    end
+  end
+
+  // Code field of the write-back: the sums leaked in c16, the terms added
+  // as they come, and the run rule in c22, which clears them on the way out
+  logic signed [9:0]  out_coarse_re;
+  logic signed [9:0]  out_coarse_im;
+  logic [8:0]         out_size;
+  logic signed [10:0] out_fine_re;
+  logic signed [10:0] out_fine_im;
+  logic [2:0]         out_run;
+  logic               out_kind;
+  logic               out_miss;
+  logic               out_keep;
+  logic signed [7:0]  norm_re;
+  logic signed [7:0]  norm_im;
+  logic               fit_expected;
+  logic               fit_other;
+  logic               keep;
+  logic [2:0]         run_rule;
+  logic               kind_rule;
+  logic               miss_rule;
+
+  assign norm_re = norm[7:0];
+  assign norm_im = norm[15:8];
+
+  // Run rule. A frame of the expected kind extends the run and keeps its
+  // terms, and so does the first frame of neither kind, which sets the miss
+  // flag. A second miss in a row ends the run, a frame of the other kind
+  // restarts it at 1, and an S = 2 frame or an end-of-block mark clears it.
+  assign fit_expected = tail_expected ? fit_one : fit_zero;
+  assign fit_other    = tail_expected ? fit_zero : fit_one;
+
+  always_comb begin
+    keep      = 1'b0;
+    miss_rule = 1'b0;
+    if (tail_clear) begin
+      run_rule  = 3'd0;
+      kind_rule = 1'b0;
+    end else if (fit_expected || (!fit_other && !tail_miss)) begin
+      keep      = 1'b1;
+      miss_rule = !fit_expected;
+      run_rule  = tail_run_next;
+      kind_rule = tail_expected;
+    end else if (fit_other) begin
+      run_rule  = 3'd1;
+      kind_rule = !tail_expected;
+    end else begin
+      run_rule  = 3'd0;
+      kind_rule = tail_expected;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    case (late)
+      4'd3: begin
+        out_coarse_re <= run != 3'd0 ? coarse_re - (coarse_re >>> LeakCoarse) : 10'sd0;
+        out_coarse_im <= run != 3'd0 ? coarse_im - (coarse_im >>> LeakCoarse) : 10'sd0;
+        out_size      <= run != 3'd0 ? size - (size >> LeakSize) : 9'd0;
+        out_fine_re   <= run != 3'd0 ? fine_re - (fine_re >>> LeakFine) : 11'sd0;
+        out_fine_im   <= run != 3'd0 ? fine_im - (fine_im >>> LeakFine) : 11'sd0;
+      end
+      4'd4, 4'd8: begin
+        out_coarse_re <= out_coarse_re - 10'(norm_re);
+        out_coarse_im <= out_coarse_im - 10'(norm_im);
+        out_size      <= out_size + 9'(small_magnitude(norm));
+      end
+      4'd6: begin
+        if (tail_run_on) begin
+          out_fine_re <= out_fine_re - 11'(norm_re);
+          out_fine_im <= out_fine_im - 11'(norm_im);
+        end
+      end
+      4'd9: begin
+        out_run  <= run_rule;
+        out_kind <= kind_rule;
+        out_miss <= miss_rule;
+        out_keep <= keep;
+      end
+      default: begin
+      end
+    endcase
+  end
+
+  // CORDIC, 16 bits, for S4 << 4 from c3 and then U << 1 from c11. The
+  // registers load every cycle: a vector with x < 0 is turned by half a
+  // turn in c3 and c11, with its angle at 32768 + 8 so that bits 15:4 come
+  // out rounded, steps 0 to 6 follow in c4 to c10 and c12 to c18, and step
+  // 7 only moves the angle as it is read in c11 and c19. The sign of the
+  // half turn and the arc are registered a cycle ahead.
+  logic [2:0]         phase;
+  logic               turn;
+  logic               turn_phasor;
+  logic               turn_negative;
+  logic signed [15:0] turn_x;
+  logic signed [15:0] turn_y;
+  logic signed [15:0] cordic_x;
+  logic signed [15:0] cordic_y;
+  logic signed [15:0] x_a;
+  logic signed [15:0] y_a;
+  logic signed [15:0] x_b;
+  logic signed [15:0] y_b;
+  logic               x_sub;
+  logic               y_sub;
+  logic signed [15:0] cordic_x_next;
+  logic signed [15:0] cordic_y_next;
+  logic [15:0]        angle;
+  logic [13:0]        arc_next;
+  logic [2:0]         shift;
+  logic               last_sign;
+
+  always_ff @(posedge clk) begin
+    phase         <= feed_on && feed == 4'd0 ? 3'd0 : phase + 3'd1;
+    arc_next      <= arc(phase);
+    shift         <= phase;
+    turn_phasor   <= feed[3];
+    turn_negative <= feed[3] ? phasor_re[7] : fine_re[10];
+  end
+
+  assign turn   = phase == 3'd0;
+  assign turn_x = turn_phasor ? 16'(signed'({phasor_re, 1'b0})) : 16'(signed'({fine_re, 4'd0}));
+  assign turn_y = turn_phasor ? 16'(signed'({phasor_im, 1'b0})) : 16'(signed'({fine_im, 4'd0}));
+
+  // The half turn is made by the step adders from zero
+  always_comb begin
+    if (turn) begin
+      x_a   = 16'sd0;
+      y_a   = 16'sd0;
+      x_b   = turn_x;
+      y_b   = turn_y;
+      x_sub = turn_negative;
+      y_sub = turn_negative;
+    end else begin
+      x_a   = cordic_x;
+      y_a   = cordic_y;
+      x_b   = cordic_y >>> shift;
+      y_b   = cordic_x >>> shift;
+      x_sub = cordic_y[15];
+      y_sub = !cordic_y[15];
+    end
+  end
+
+  assign cordic_x_next = x_sub ? x_a - x_b : x_a + x_b;
+  assign cordic_y_next = y_sub ? y_a - y_b : y_a + y_b;
+
+  always_ff @(posedge clk) begin
+    cordic_x  <= cordic_x_next;
+    cordic_y  <= cordic_y_next;
+    last_sign <= cordic_y_next[15];
+    if (turn) begin
+      angle <= turn_negative ? 16'd32776 : 16'd8;
+    end else begin
+      angle <= cordic_y[15] ? angle - 16'(arc_next) : angle + 16'(arc_next);
+    end
+  end
+
+  // Step 7 moves the angle by 81 either way. The theta sum takes it
+  // apart: (angle +- 81) >> 4 is angle[15:4] plus 5 or 0xffa, and the
+  // carry out of the low four bits.
+  logic [11:0] last_arc;
+  logic        last_carry;
+
+  assign last_arc   = {{9{last_sign}}, ~last_sign, last_sign, ~last_sign};
+  assign last_carry = last_sign ? angle[3:0] != 4'd0 : angle[3:0] == 4'hf;
+
+  // f from angle(S4 << 4) >>> 2 in c11, moved by 1024 when S2 lies off the
+  // half plane of its sign. theta = angle(U << 1) + ((13f + 1) >>> 1) +
+  // 2048 is made in its own register: the offset in c12, the angle added
+  // in c19.
+  logic               alias_turn;
+  logic               plus_negative;
+  logic               minus_negative;
+  logic [9:0]         quarter_freq;
+  logic signed [10:0] freq;
+  logic [11:0]        freq_half;
+
+  assign plus_negative  = 11'(coarse_re) + 11'(coarse_im) < 11'sd0;
+  assign minus_negative = 11'(coarse_re) - 11'(coarse_im) < 11'sd0;
+  assign quarter_freq   = 10'((last_sign ? angle - ArcLast : angle + ArcLast) >> 6);
+  assign alias_turn     = quarter_freq[9] ? minus_negative : plus_negative;
+  assign freq_half      = 12'((13'(freq) + {freq, 2'd0} + {freq[9:0], 3'd0} + 13'd1) >> 1);
+
+  always_ff @(posedge clk) begin
+    if (feed_on && feed == 4'd9) begin
+      freq <= {quarter_freq[9] ^ alias_turn, quarter_freq};
+    end
+    if (feed_on && feed == 4'd7) begin
+      theta <= 12'(size_floor);
+    end else if (feed_on && feed == 4'd10) begin
+      theta <= {~freq_half[11], freq_half[10:0]};
+    end else if (late == 4'd6) begin
+      theta <= theta + angle[15:4] + last_arc + 12'(last_carry);
+    end
+  end
+
+  // Write-back values, from c23 to the next burst's c22
+  logic       coded_write;
+  logic       coded_restart;
+  logic       coded_load;
+  logic [1:0] block;
+
+  always_ff @(posedge clk) begin
+    if (!rst_q) begin
+      coded_write   <= 1'b0;
+      coded_restart <= 1'b0;
+      coded_load    <= 1'b0;
+      block         <= 2'd0;
+    end else if (late == 4'd9) begin
+      coded_write   <= tail_write;
+      coded_restart <= tail_restart;
+      coded_load    <= tail_load;
+      block         <= tail_state;
+    end
+  end
+
+  logic [66:0] sums;
+
+  assign sums = out_keep ? {z[2], out_fine_im, out_fine_re, out_size, out_coarse_im, out_coarse_re} : 67'd0;
+
+  assign est_code_write = le_code_write | coded_write | coded_restart;
+  assign est_code       = coded_write ? {out_miss, out_kind, out_run, sums}
+                        : coded_restart ? CodeRestart : {2'd0, le_code};
+  assign est_load       = le_load | coded_load;
+  assign est_seed       = coded_load ? SeedCoded : le_polarity ? SeedLeA : SeedLeB;
+  assign est_theta      = coded_load ? theta : le_theta;
+  assign est_freq       = coded_load ? 12'(freq) : le_freq;
+  assign est_q          = coded_load | coded_write ? 5'd0 : new_q;
+  assign est_block      = block;
+
+endmodule
