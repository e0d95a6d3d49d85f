// LE 1M preamble estimator
//
// The raw correlations of patterns 5 and 2 of every burst pass through here,
// one symbol every four cycles. A marked LE 1M frame leaves its alternation
// results, z(2), z(3) and its frequency terms for the context's code field,
// and the stream's next frame completes the check, the phasor U and the sum S,
// whose angles two CORDICs of one step a cycle find by c22. The results for
// the context write-back change only in c10 to c22 of their burst, between the
// previous burst's write-back (c8 at the latest) and their own (c23 at the
// earliest). A coded burst lends the sample register, the magnitude and both
// CORDICs to the coded estimator, which picks the slot and finds the angles of
// the coded field's S4 and U from c9.

module mlse_preamble #(
  parameter int L = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Burst from c0
  input  logic             burst_start,
  input  logic [1:0]       burst_mode,
  input  logic             burst_le_mark,

  // Context word in c1; bits 71:70 of the code field are zero in LE 1M
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0]      ctx_code,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic             ctx_pending,

  // Correlations, group k of the burst in c2+k
  input  logic [13*L-1:0]  corr,

  // Write-back values
  output logic             est_pending,
  output logic             est_code_write,
  output logic [69:0]      est_code,
  output logic             est_load,
  output logic             est_polarity,
  output logic [11:0]      est_theta,
  output logic [11:0]      est_freq,

  // Lent to the coded estimator in coded bursts
  input  logic             share_flip,
  input  logic [15:0]      share_phasor,
  output logic [15:0]      share_sample,
  output logic [11:0]      share_mag,
  output logic [9:0]       share_freq,
  output logic [11:0]      share_phase
);

  localparam logic [1:0] ModeLe = 2'd0;

  // The cycle plan is that of four lanes: C5 of symbol m on slot 1 in
  // c3+4m, C2 on slot 0 in c4+4m, and bursts at least 16 cycles apart
  if (L != 4) begin : g_lanes
    $error("mlse_preamble is planned for L = 4 only");
  end

  // round(atan(2^-i) * 65536 / 2pi)
  function automatic logic [15:0] arc(input logic [2:0] step);
    case (step)
      3'd0:    return 16'd8192;
      3'd1:    return 16'd4836;
      3'd2:    return 16'd2555;
      3'd3:    return 16'd1297;
      3'd4:    return 16'd651;
      3'd5:    return 16'd326;
      3'd6:    return 16'd163;
      default: return 16'd81;
    endcase
  endfunction

  // A C13 part lies in -2048 to 2048, so the magnitude fits 12 bits
  function automatic logic [11:0] magnitude(input logic [25:0] value);
    logic signed [12:0] re;
    logic signed [12:0] im;
    logic [11:0]        a;
    logic [11:0]        b;
    re = value[12:0];
    im = value[25:13];
    a  = re[12] ? 12'(-re) : 12'(re);
    b  = im[12] ? 12'(-im) : 12'(im);
    return a > b ? a + (b >> 1) : b + (a >> 1);
  endfunction

  // Bits 12:3 of a C13 part, saturated to +-127
  function automatic logic [7:0] reduce(input logic signed [9:0] scaled);
    if (scaled > 10'sd127) begin
      return 8'sd127;
    end
    if (scaled < -10'sd127) begin
      return -8'sd127;
    end
    return scaled[7:0];
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Burst cycle, 1 to 15 from c1, then 0
  logic [3:0] cycle;
  logic       c5_now;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      cycle <= 4'd0;
    end else if (burst_start) begin
      cycle <= 4'd1;
    end else if (cycle != 4'd0) begin
      cycle <= cycle + 4'd1;
    end
  end

  assign c5_now = cycle[1:0] == 2'd3;

  // Burst flags
  logic head_marked;
  logic head_second;
  logic head_coded;
  logic init_a;
  logic init_b;

  always_ff @(posedge clk) begin
    if (cycle == 4'd1) begin
      head_marked <= burst_le_mark;
      head_second <= burst_mode == ModeLe && !burst_le_mark && ctx_pending;
      head_coded  <= burst_mode != ModeLe;
      init_a      <= burst_le_mark | (ctx_pending & ctx_code[68]);
      init_b      <= burst_le_mark | (ctx_pending & ctx_code[69]);
    end
  end

  // Symbol stages: C5(m) in the sample register, C2(m) there, both
  // magnitudes in their registers
  logic [25:0] sample;
  logic        at_c5;
  logic        at_c2;
  logic        at_test;
  logic [1:0]  sym_c5;
  logic [1:0]  sym_c2;
  logic [1:0]  sym_test;

  always_ff @(posedge clk) begin
    sample <= c5_now ^ share_flip ? corr[51:26] : corr[25:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      at_c5   <= 1'b0;
      at_c2   <= 1'b0;
      at_test <= 1'b0;
    end else begin
      at_c5   <= c5_now;
      at_c2   <= at_c5;
      at_test <= at_c2;
    end
  end

  always_ff @(posedge clk) begin
    sym_c5   <= cycle[3:2];
    sym_c2   <= sym_c5;
    sym_test <= sym_c2;
  end

  // Alternation check
  logic [11:0]        mag_now;
  logic [11:0]        mag_prev;
  logic signed [12:0] lean;
  logic signed [12:0] lean_last;
  logic signed [13:0] step;
  logic signed [13:0] step_size;
  logic signed [13:0] margin;
  logic               beyond;
  logic               rise;
  logic               fall;
  logic               fit_a;
  logic               fit_b;

  always_ff @(posedge clk) begin
    mag_now  <= magnitude(sample);
    mag_prev <= mag_now;
  end

  assign lean   = signed'({1'b0, mag_prev}) - signed'({1'b0, mag_now});
  assign margin = 14'(({1'b0, mag_prev} + {1'b0, mag_now}) >> 4);
  assign step   = 14'(lean) - 14'(lean_last);

  // |step| > margin in one comparison, ~step being -step - 1
  assign step_size = step[13] ? ~step : step;
  assign beyond    = step[13] ? step_size >= margin : step_size > margin;
  assign rise      = beyond & !step[13];
  assign fall      = beyond & step[13];

  // The fits are first written at symbol 1, so that a marked frame's
  // results stand until the next burst's c10
  always_ff @(posedge clk) begin
    if (at_test) begin
      lean_last <= lean;
      if (sym_test != 2'd0) begin
        fit_a <= (sym_test == 2'd1 ? init_a : fit_a) & (sym_test[0] ? fall : rise);
        fit_b <= (sym_test == 2'd1 ? init_b : fit_b) & (sym_test[0] ? rise : fall);
      end
    end
  end

  // z(m) and the two before it, {Im, Re}, from the correlator in c3+4m.
  // The code field's z(2) and z(3) go in ahead of the frame's symbol 0, so
  // that they come out as z(m-2) and z(m-1) of symbol 4. The burst's own
  // z(2) and z(3) are kept complemented, since the flops have only an
  // inverted output, and that drives the context.
  logic [15:0] z_in;
  logic [15:0] z_new;
  logic [15:0] z_mid;
  logic [15:0] z_old;
  logic [31:0] z_late_n;

  logic z_clk;
  logic late_clk;

  assign z_in = {reduce(corr[51:42]), reduce(corr[38:29])};

  mlse_clock_gate u_z_gate (
    .clk         (clk),
    .enable      (cycle == 4'd1 || c5_now),
    .test_enable (test_enable),
    .gated_clk   (z_clk)
  );

  mlse_clock_gate u_late_gate (
    .clk         (clk),
    .enable      (cycle == 4'd11 || cycle == 4'd15),
    .test_enable (test_enable),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge z_clk) begin
    if (cycle == 4'd1) begin
      z_mid <= ctx_code[15:0];
      z_new <= ctx_code[31:16];
    end else begin
      z_old <= z_mid;
      z_mid <= z_new;
      z_new <= z_in;
    end
  end

  always_ff @(posedge late_clk) begin
    if (cycle == 4'd11) begin
      z_late_n[15:0] <= ~z_in;
    end else begin
      z_late_n[31:16] <= ~z_in;
    end
  end

  // z(m) * conj(z(m-2)): Re in c4+4m, Im in c5+4m. A marked frame sums its
  // symbols 2 and 3 from zero, and the next frame its symbols 0 to 2 onto
  // the sum of the code field, so that S is complete in c14.
  logic               mac_on;
  logic               mac_zero;
  logic signed [7:0]  mul_a1;
  logic signed [7:0]  mul_a2;
  logic signed [15:0] product1;
  logic signed [15:0] product2;
  logic signed [18:0] mac_base;
  logic signed [18:0] mac_sum;
  logic signed [18:0] sum_re;
  logic signed [18:0] sum_im;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      mac_on <= 1'b0;
    end else if (c5_now) begin
      mac_on <= head_marked ? cycle[3] : head_second && cycle[3:2] != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (c5_now) begin
      mac_zero <= head_marked && cycle[3:2] == 2'd2;
    end
  end

  // Re: a.re*b.re + a.im*b.im, Im: a.im*b.re - a.re*b.im
  assign mul_a1   = at_c2 ? -signed'(z_old[15:8]) : signed'(z_old[7:0]);
  assign mul_a2   = at_c2 ? signed'(z_old[7:0]) : signed'(z_old[15:8]);
  assign product1 = mul_a1 * signed'(z_new[7:0]);
  assign product2 = mul_a2 * signed'(z_new[15:8]);
  assign mac_base = mac_zero ? 19'sd0 : at_c2 ? sum_im : sum_re;
  assign mac_sum  = mac_base + 19'(product1) + 19'(product2);

  // A coded burst loads S4 << 7, so that the CORDIC turns S4 << 4
  logic sum_clk;

  mlse_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (cycle == 4'd1 || (mac_on && (at_c5 || at_c2))),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (cycle == 4'd1 && burst_mode != ModeLe) begin
      sum_re <= 19'(signed'({ctx_code[39:29], 7'd0}));
      sum_im <= 19'(signed'({ctx_code[50:40], 7'd0}));
    end else if (cycle == 4'd1) begin
      sum_re <= 19'(signed'(ctx_code[49:32]));
      sum_im <= 19'(signed'(ctx_code[67:50]));
    end else if (at_c5) begin
      sum_re <= mac_sum;
    end else begin
      sum_im <= mac_sum;
    end
  end

  // Tail flags, for the results after the next burst's c1
  logic tail_marked;
  logic tail_second;
  logic tail_a;

  always_ff @(posedge clk) begin
    if (cycle == 4'd13) begin
      tail_marked <= head_marked;
      tail_second <= head_second;
      tail_a      <= init_a;
    end
  end

  // CORDIC steps. A vector with x < 0 is turned by half a turn in c14, and
  // its angle starts at 32768 + 8 instead of 8, so that bits 15:4 are the
  // rounded angle in NCO units. Steps 0 to 6 run in c15 to c21, and step 7,
  // which only moves the angle, in c22.
  logic        turn_now;
  logic        run;
  logic [2:0]  step_count;
  logic [2:0]  step_next;
  logic [13:0] step_arc;
  logic        done;

  // A coded burst turns in c9, after the previous burst's write-back
  assign turn_now = head_coded ? cycle == 4'd9 : cycle == 4'd14;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      run  <= 1'b0;
      done <= 1'b0;
    end else begin
      if (turn_now) begin
        run <= 1'b1;
      end else if (step_count == 3'd6) begin
        run <= 1'b0;
      end
      done <= run && step_count == 3'd6;
    end
  end

  // The step's arc constant is decoded a cycle ahead into its own register,
  // which keeps the decode and its fan-out off the angle adders.
  assign step_next = turn_now ? 3'd0 : step_count + 3'd1;

  always_ff @(posedge clk) begin
    step_count <= step_next;
    step_arc   <= 14'(arc(step_next));
  end

  // U: j*z(0) + r(1) + j*z(2) for polarity A, -j*r(0) + z(1) - j*r(2) for
  // B, with r(m) the reduced C2(m), summed in c5, c9 and c13. |U| stays
  // under 539, so 11 bits hold its CORDIC.
  logic [15:0]        u_source;
  logic [7:0]         u_x;
  logic [7:0]         u_y;
  logic               u_add;
  logic signed [10:0] u_x_a;
  logic signed [10:0] u_y_a;
  logic signed [10:0] u_x_b;
  logic signed [10:0] u_y_b;
  logic               u_x_sub;
  logic               u_y_sub;
  logic signed [10:0] u_x_next;
  logic signed [10:0] u_y_next;
  logic signed [10:0] ux;
  logic signed [10:0] uy;
  logic               u_sign;
  logic [15:0]        u_angle;
  logic [11:0]        u_turns;

  assign u_source = init_a ^ sym_c2[0] ? z_new : {reduce(sample[25:16]), reduce(sample[12:3])};
  assign u_x      = sym_c2[0] ? u_source[7:0] : u_source[15:8];
  assign u_y      = sym_c2[0] ? u_source[15:8] : u_source[7:0];

  // One adder a part makes the sums of symbols 1 and 2, the half turn and
  // the steps. Symbol 0 is loaded past it, because the next burst's symbol
  // 0 can come in c21 with the last step. A coded burst loads U << 1 there
  // and adds nothing.
  assign u_add = at_c2 && sym_c2 != 2'd0 && sym_c2 != 2'd3 && !head_coded;

  always_comb begin
    if (u_add) begin
      u_x_a   = ux;
      u_y_a   = uy;
      u_x_b   = 11'(signed'(u_x));
      u_y_b   = 11'(signed'(u_y));
      u_x_sub = !sym_c2[0] && init_a;
      u_y_sub = !sym_c2[0] && !init_a;
    end else if (turn_now) begin
      u_x_a   = 11'sd0;
      u_y_a   = 11'sd0;
      u_x_b   = ux;
      u_y_b   = uy;
      u_x_sub = ux[10];
      u_y_sub = ux[10];
    end else begin
      u_x_a   = ux;
      u_y_a   = uy;
      u_x_b   = uy >>> step_count;
      u_y_b   = ux >>> step_count;
      u_x_sub = uy[10];
      u_y_sub = !uy[10];
    end
  end

  assign u_x_next = u_x_sub ? u_x_a - u_x_b : u_x_a + u_x_b;
  assign u_y_next = u_y_sub ? u_y_a - u_y_b : u_y_a + u_y_b;

  always_ff @(posedge clk) begin
    if (at_c2 && sym_c2 == 2'd0 && head_coded) begin
      ux <= 11'(signed'({share_phasor[7:0], 1'b0}));
      uy <= 11'(signed'({share_phasor[15:8], 1'b0}));
    end else if (at_c2 && sym_c2 == 2'd0) begin
      ux <= init_a ? -11'(signed'(u_x)) : 11'(signed'(u_x));
      uy <= init_a ? 11'(signed'(u_y)) : -11'(signed'(u_y));
    end else if (u_add || turn_now || run) begin
      ux <= u_x_next;
      uy <= u_y_next;
    end
  end

  // Step 7 takes the sign of step 6 from a flop of its own, since the next
  // burst may load the registers in c21
  always_ff @(posedge clk) begin
    u_sign <= u_y_next[10];
  end

  always_ff @(posedge clk) begin
    if (turn_now) begin
      u_angle <= ux[10] ? 16'd32776 : 16'd8;
    end else begin
      u_angle <= uy[10] ? u_angle - 16'(step_arc) : u_angle + 16'(step_arc);
    end
  end

  assign u_turns = 12'((u_sign ? u_angle - arc(3'd7) : u_angle + arc(3'd7)) >> 4);

  // S >>> 3. The same registers hold a marked frame's own sum from c17,
  // which fits 17 bits a part, and theta and f from c23.
  logic signed [15:0] s_x;
  logic signed [15:0] s_y;
  logic               s_run;
  logic signed [16:0] s_x_a;
  logic signed [16:0] s_y_a;
  logic signed [16:0] s_x_b;
  logic signed [16:0] s_y_b;
  logic               s_x_sub;
  logic               s_y_sub;
  logic signed [16:0] s_x_next;
  logic signed [16:0] s_y_next;
  logic signed [16:0] sx;
  logic signed [16:0] sy;
  logic [15:0]        s_angle;
  logic [11:0]        freq;
  logic [11:0]        theta;

  assign s_x = 16'(sum_re >>> 3);
  assign s_y = 16'(sum_im >>> 3);

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      s_run <= 1'b0;
    end else if (turn_now) begin
      s_run <= head_second | head_coded;
    end else if (step_count == 3'd6) begin
      s_run <= 1'b0;
    end
  end

  always_comb begin
    if (turn_now) begin
      s_x_a   = 17'sd0;
      s_y_a   = 17'sd0;
      s_x_b   = 17'(s_x);
      s_y_b   = 17'(s_y);
      s_x_sub = s_x[15];
      s_y_sub = s_x[15];
    end else begin
      s_x_a   = sx;
      s_y_a   = sy;
      s_x_b   = sy >>> step_count;
      s_y_b   = sx >>> step_count;
      s_x_sub = sy[16];
      s_y_sub = !sy[16];
    end
  end

  assign s_x_next = s_x_sub ? s_x_a - s_x_b : s_x_a + s_x_b;
  assign s_y_next = s_y_sub ? s_y_a - s_y_b : s_y_a + s_y_b;

  assign freq  = 12'(signed'(sy[16] ? s_angle - arc(3'd7) : s_angle + arc(3'd7)) >>> 5);
  assign theta = {u_turns[11:10] + {tail_a, 1'b1}, u_turns[9:0]} + freq + {freq[10:0], 1'b0};

  always_ff @(posedge clk) begin
    if (turn_now || s_run) begin
      sx <= s_x_next;
      sy <= s_y_next;
    end else if (mac_on && at_c2 && sym_c2 == 2'd3) begin
      sx <= sum_re[16:0];
      sy <= mac_sum[16:0];
    end else if (done && tail_second) begin
      sx <= 17'(theta);
      sy <= 17'(freq);
    end
  end

  always_ff @(posedge clk) begin
    if (turn_now) begin
      s_angle <= s_x[15] ? 16'd32776 : 16'd8;
    end else begin
      s_angle <= sy[16] ? s_angle - 16'(step_arc) : s_angle + 16'(step_arc);
    end
  end

  // Results
  assign est_pending    = tail_marked;
  assign est_code_write = tail_marked;
  assign est_load       = tail_second & (fit_a | fit_b);
  assign est_polarity   = fit_a;
  assign est_code       = {fit_b, fit_a, sy[16], sy, sx[16], sx, ~z_late_n};
  assign est_theta      = sx[11:0];
  assign est_freq       = sy[11:0];

  assign share_sample = {reduce(sample[25:16]), reduce(sample[12:3])};
  assign share_mag    = mag_now;
  assign share_freq   = s_angle[15:6];
  assign share_phase  = u_angle[15:4];

endmodule
