// Coded preamble estimator
//
// Between packets a coded stream's code field holds this estimator's run of
// alternating 0011 and 1100 frames and its leaky sums, and every S = 8 frame
// there extends or restarts the run. A start mark after a long, coherent run
// loads f, theta, the GFSK seed and G through the LE 1M estimator's load
// path. A coded burst has no use for the LE 1M estimator, so we borrow its
// sample register, magnitude and CORDICs, and keep only the products, the
// normalizer and the sums here. Every result for the write-back changes only
// in c10 to c22 of its burst.

module mlse_coded_preamble #(
  parameter int L = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // Burst from c0
  input  logic             burst_start,
  input  logic [1:0]       burst_mode,
  input  logic             burst_fresh,
  input  logic             burst_coded_mark,
  input  logic             burst_end_mark,
  input  logic             burst_code_restart,

  // Context: the coded state in c1, the staged code field from c2 to the
  // next burst's c1
  input  logic [1:0]       ctx_block,
  input  logic [71:0]      stage_code,

  // The LE 1M estimator's sample of the slot we ask for, reduced, a cycle
  // after its group, its magnitude a cycle later, and its angles of S4 << 4
  // and U << 1 in c18
  output logic             share_flip,
  input  logic [15:0]      share_sample,
  input  logic [11:0]      share_mag,
  input  logic [9:0]       share_freq,
  input  logic [11:0]      share_phase,

  // LE 1M estimator and soft demapper results
  input  logic             le_code_write,
  input  logic [69:0]      le_code,
  input  logic             le_load,
  input  logic             le_polarity,
  input  logic [11:0]      le_theta,
  input  logic [11:0]      le_freq,
  input  logic [4:0]       new_q,

  // Write-back values
  output logic             est_code_write,
  output logic [71:0]      est_code,
  output logic             est_load,
  output logic [15:0]      est_seed,
  output logic [11:0]      est_theta,
  output logic [11:0]      est_freq,
  output logic [4:0]       est_q,
  output logic [1:0]       est_block,

  // Code trellis stopped, from c14 to the next burst's c13
  output logic             burst_idle
);

  localparam logic [1:0] ModeLe = 2'd0;
  localparam logic [1:0] ModeS8 = 2'd1;

  // Code restart: state 0 at 0, the others at 384
  localparam logic [71:0] CodeRestart = {{7{9'd384}}, 9'd0};

  // GFSK states seeded with metric 0 at a load, the others get 384. A
  // coded load cannot tell a marked frame of 0011 from one of 1100, so it
  // seeds phi = 0 after a 1 (states 2, 3) and phi = 2 after a 0 (8, 9).
  localparam logic [15:0] SeedLeA   = 16'h000c;
  localparam logic [15:0] SeedLeB   = 16'h0003;
  localparam logic [15:0] SeedCoded = 16'h030c;

  // Leak of each sum, frame test margin and the check
  localparam int         LeakCoarse = 2;
  localparam int         LeakSize   = 2;
  localparam int         LeakFine   = 2;
  localparam int         FitShift   = 4;
  localparam logic [2:0] RunLimit   = 3'd7;
  localparam logic [8:0] SizeMin    = 9'd64;

  if (L != 4) begin : g_lanes
    $error("mlse_coded_preamble is planned for L = 4 only");
  end

  // Magnitude of a coarse term or of S2, parts in -256 to 255
  function automatic logic [8:0] magnitude(input logic [19:0] value);
    logic signed [9:0] re;
    logic signed [9:0] im;
    logic [8:0]        a;
    logic [8:0]        b;
    re = value[9:0];
    im = value[19:10];
    a  = re[9] ? 9'(-re) : 9'(re);
    b  = im[9] ? 9'(-im) : 9'(im);
    return a > b ? a + (b >> 1) : b + (a >> 1);
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Burst timing: c1, the correlator's groups c2 to c17 and the late
  // count, 1 to 12 in c11 to c22. The next burst reloads the group count
  // at its c1, which is this burst's c17 at the earliest.
  logic       in_c1;
  logic       feed_on;
  logic [3:0] feed;
  logic [3:0] late;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      in_c1   <= 1'b0;
      feed_on <= 1'b0;
      late    <= 4'd0;
    end else begin
      in_c1 <= burst_start;
      if (in_c1) begin
        feed_on <= 1'b1;
      end else if (feed == 4'd15) begin
        feed_on <= 1'b0;
      end
      if (feed_on && feed == 4'd8) begin
        late <= 4'd1;
      end else if (late == 4'd12) begin
        late <= 4'd0;
      end else if (late != 4'd0) begin
        late <= late + 4'd1;
      end
    end
  end

  logic [3:0] feed_next;

  assign feed_next = in_c1 ? 4'd0 : feed + 4'd1;

  always_ff @(posedge clk) begin
    feed <= feed_next;
  end

  // Burst flags, from c2 to the next burst's c1
  logic       head_coded;
  logic       head_s8;
  logic       head_start;
  logic       head_end;
  logic       head_restart;
  logic [1:0] head_state;

  always_ff @(posedge clk) begin
    if (in_c1) begin
      head_coded   <= burst_mode != ModeLe;
      head_s8      <= burst_mode == ModeS8;
      head_start   <= burst_coded_mark;
      head_end     <= burst_end_mark;
      head_restart <= burst_code_restart;
      head_state   <= burst_fresh ? 2'd0 : ctx_block;
    end
  end

  // Estimator's fields of the staged code field. A restarted field holds
  // the code restart, which stands for no run here: a fresh stream, an
  // S = 8 and S = 2 change or an end-of-block flush leaves none.
  logic signed [9:0]  coarse_re;
  logic signed [9:0]  coarse_im;
  logic [8:0]         size;
  logic signed [10:0] fine_re;
  logic signed [10:0] fine_im;
  logic signed [7:0]  phasor_re;
  logic signed [7:0]  phasor_im;
  logic [2:0]         run;
  logic               kind;
  logic               miss;

  assign coarse_re = stage_code[9:0];
  assign coarse_im = stage_code[19:10];
  assign size      = stage_code[28:20];
  assign fine_re   = stage_code[39:29];
  assign fine_im   = stage_code[50:40];
  assign phasor_re = stage_code[58:51];
  assign phasor_im = stage_code[66:59];
  assign run       = head_restart ? 3'd0 : stage_code[69:67];
  assign kind      = !head_restart && stage_code[70];
  assign miss      = !head_restart && stage_code[71];

  // Frame test. Each symbol's 0011 and 1100 patterns come in groups 0 and
  // 3 (symbol 1 in groups 1 and 2), the 0011 one on slot 0 except in symbol
  // 3. The LE 1M estimator's sample register takes slot 1 in groups 1, 5, 9
  // and 13, so we flip its choice where ours differs, a cycle ahead. Its
  // sample gives z(m) a cycle after the group, and its magnitude, once
  // registered here, is summed into the frame's lean and size two cycles
  // later. Both follow the group count up to c17 and the late count after
  // it, since the next burst may reload the group count from c17 on. The
  // last magnitude is summed in c20, and the fits are taken in c21.
  logic        next_flip;

  always_comb begin
    case (feed_next)
      4'd3, 4'd5, 4'd6, 4'd8, 4'd15: next_flip = 1'b1;
      default:                       next_flip = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    share_flip <= next_flip & feed_on & head_coded;
  end

  logic               add_use;
  logic               add_kind;
  logic [11:0]        mag;
  logic signed [14:0] lean;
  logic [14:0]        size_sum;

  always_comb begin
    add_use  = feed_on;
    add_kind = 1'b0;
    case (feed)
      4'd3, 4'd8, 4'd14: begin
      end
      4'd6, 4'd9, 4'd11, 4'd15: begin
        add_kind = 1'b1;
      end
      default: begin
        add_use = late == 4'd10;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    mag <= share_mag;
  end

  always_ff @(posedge clk) begin
    if (feed_on && feed == 4'd3) begin
      lean     <= 15'(mag);
      size_sum <= 15'(mag);
    end else if (add_use) begin
      lean     <= add_kind ? lean - 15'(mag) : lean + 15'(mag);
      size_sum <= size_sum + 15'(mag);
    end
  end

  logic [14:0] margin;
  logic        fit_zero;
  logic        fit_one;

  assign margin = size_sum >> FitShift;

  always_ff @(posedge clk) begin
    if (late == 4'd11) begin
      fit_zero <= lean > signed'(margin);
      fit_one  <= lean + signed'(margin) < 15'sd0;
    end
  end

  // z(0) and z(1), {Im, Re}, from the expected kind's pattern, written a
  // cycle after their group. z(2) and z(3) are taken as they come in, see
  // the late stages below.
  logic        expected;
  logic        take_use;
  logic        take_kind;
  logic        take_symbol;
  logic [15:0] z_in;
  logic [15:0] z [3];

  assign expected = ~kind;
  assign z_in     = share_sample;

  always_comb begin
    take_use    = feed_on;
    take_kind   = 1'b0;
    take_symbol = 1'b0;
    case (feed)
      4'd1: begin
      end
      4'd4: begin
        take_kind = 1'b1;
      end
      4'd6: begin
        take_symbol = 1'b1;
      end
      4'd7: begin
        take_kind   = 1'b1;
        take_symbol = 1'b1;
      end
      default: begin
        take_use = 1'b0;
      end
    endcase
  end

  // Tail flags, for c14 to the next burst's c13
  logic [1:0] next_state;
  logic       tail_write;
  logic       tail_restart;
  logic       tail_clear;
  logic       tail_load;
  logic [1:0] tail_state;
  logic       tail_expected;
  logic       tail_miss;
  logic       tail_run_on;
  logic [2:0] tail_run_next;
  logic       tail_plus;
  logic       tail_minus;
  logic       check;

  always_comb begin
    if (head_start) begin
      next_state = 2'd1;
    end else if (head_end) begin
      next_state = head_state == 2'd1 ? 2'd2 : 2'd0;
    end else begin
      next_state = head_state;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      burst_idle <= 1'b0;
    end else if (feed_on && feed == 4'd11) begin
      burst_idle <= head_coded && head_state == 2'd0 && !head_start;
    end
  end

  // The expected kind sets the late stages from c12
  always_ff @(posedge clk) begin
    if (feed_on && feed == 4'd7) begin
      tail_expected <= expected;
    end
  end

  always_ff @(posedge clk) begin
    if (feed_on && feed == 4'd11) begin
      tail_write    <= head_coded && next_state == 2'd0;
      tail_restart  <= head_s8 && head_start && !head_restart;
      tail_clear    <= !head_s8 || head_end;
      tail_load     <= head_s8 && head_start && head_state == 2'd0 && check;
      tail_state    <= head_coded ? next_state : 2'd0;
      tail_miss     <= miss;
      tail_run_on   <= run != 3'd0;
      tail_run_next <= run == RunLimit ? RunLimit : run + 3'd1;
    end
  end

  // Late stages: two multipliers make the real part of a product in one
  // cycle and the imaginary part in the next, and one normalizer serves
  // the phasor and the three products from the product registers. The
  // stages start as z(2) comes in, in c11 for 1100 and in c14 for 0011,
  // and end with coarse 2 summed. The first factor of each product waits
  // in its own register, which takes z(2) at stage 0, the new phasor at
  // stage 2 and z(3) at stage 4, and turns by a quarter for the imaginary
  // part. The second factor is z[0], which takes U at stage 2, or z[1].
  // The new phasor goes to z[2] for the write-back. z(3) stays out of z[0],
  // because the next burst may write its own z(0) there from c19 on.
  //   0  phasor summed
  //   1  coarse 1 Re, phasor normalized
  //   2  coarse 1 Im
  //   3  fine Re, coarse 1 normalized
  //   4  fine Im, coarse 1 summed
  //   5  coarse 2 Re, fine normalized
  //   6  coarse 2 Im, fine summed
  //   7  coarse 2 normalized
  //   8  coarse 2 summed
  logic [3:0]         stage;
  logic               product_second_0;
  logic               product_second_1;
  logic               product_second_2;
  logic               product_second_3;
  logic [15:0]        norm;
  logic [15:0]        factor;
  logic [15:0]        mul_b;
  logic signed [15:0] product1;
  logic signed [15:0] product2;
  logic signed [16:0] product_sum;
  logic signed [16:0] product_re;
  logic signed [16:0] product_im;

  assign stage = late - (tail_expected ? 4'd1 : 4'd4);

  // Selects for the next cycle, in four copies to split the fan-out
  always_ff @(posedge clk) begin
    product_second_0 <= stage == 4'd4 || stage == 4'd5;
    product_second_1 <= stage == 4'd4 || stage == 4'd5;
    product_second_2 <= stage == 4'd4 || stage == 4'd5;
    product_second_3 <= stage == 4'd4 || stage == 4'd5;
  end

  always_ff @(posedge clk) begin
    if (stage == 4'd0 || stage == 4'd4) begin
      factor <= z_in;
    end else if (stage == 4'd2) begin
      factor <= norm;
    end else if (stage == 4'd1 || stage == 4'd3 || stage == 4'd5) begin
      factor <= {8'(-signed'(factor[7:0])), factor[15:8]};
    end
  end

  assign mul_b = {product_second_3 ? z[1][15:12] : z[0][15:12], product_second_2 ? z[1][11:8] : z[0][11:8], product_second_1 ? z[1][7:4] : z[0][7:4], product_second_0 ? z[1][3:0] : z[0][3:0]};

  // Re: a.re*b.re + a.im*b.im, and Im: a.im*b.re - a.re*b.im from the
  // factor with its parts swapped and the real one negated. Parts lie in
  // -127 to 127.
  assign product1    = signed'(factor[7:0]) * signed'(mul_b[7:0]);
  assign product2    = signed'(factor[15:8]) * signed'(mul_b[15:8]);
  assign product_sum = 17'(product1) + 17'(product2);

  // Phasor of symbols 1 and 2 against the next frame's base phase: z(1)
  // turned back by 1 (0011) or 3 (1100) quarter turns, plus z(2) as it
  // comes in
  logic signed [8:0] phasor_sum_re;
  logic signed [8:0] phasor_sum_im;

  always_comb begin
    if (tail_expected) begin
      phasor_sum_re = 9'(signed'(z_in[7:0])) - 9'(signed'(z[1][15:8]));
      phasor_sum_im = 9'(signed'(z_in[15:8])) + 9'(signed'(z[1][7:0]));
    end else begin
      phasor_sum_re = 9'(signed'(z_in[7:0])) + 9'(signed'(z[1][15:8]));
      phasor_sum_im = 9'(signed'(z_in[15:8])) - 9'(signed'(z[1][7:0]));
    end
  end

  // The imaginary part and the normalized term are taken in every cycle,
  // because the stages read them only where they are due
  always_ff @(posedge clk) begin
    if (stage == 4'd0) begin
      product_re <= 17'(phasor_sum_re);
    end else if (stage == 4'd1 || stage == 4'd3 || stage == 4'd5) begin
      product_re <= product_sum;
    end
    product_im <= stage == 4'd0 ? 17'(phasor_sum_im) : product_sum;
  end

  // nrm_n(v) = (v << 7) >>> (bits(v) + 7 - n), n = 7 for the phasor and
  // the fine term, 5 for the coarse terms. nrm_5(v) is exactly nrm_7(v)
  // >>> 2, so every term is normalized to 7 bits, and the coarse sums take
  // it shifted.
  logic signed [16:0] norm_in_re;
  logic signed [16:0] norm_in_im;
  logic [15:0]        norm_re_abs;
  logic [15:0]        norm_im_abs;
  logic [15:0]        norm_either;
  logic [4:0]         norm_bits;
  logic signed [7:0]  norm_re_out;
  logic signed [7:0]  norm_im_out;
  logic [15:0]        norm_out;

  assign norm_in_re  = product_re;
  assign norm_in_im  = product_im;
  assign norm_re_abs = norm_in_re[16] ? 16'(-norm_in_re) : 16'(norm_in_re);
  assign norm_im_abs = norm_in_im[16] ? 16'(-norm_in_im) : 16'(norm_in_im);
  assign norm_either = norm_re_abs | norm_im_abs;

  always_comb begin
    norm_bits = 5'd0;
    for (int b = 0; b < 16; b++) begin
      if (norm_either[b]) begin
        norm_bits = 5'(b + 1);
      end
    end
  end

  assign norm_re_out = 8'(signed'({norm_in_re, 7'd0}) >>> norm_bits);
  assign norm_im_out = 8'(signed'({norm_in_im, 7'd0}) >>> norm_bits);
  assign norm_out    = {norm_im_out, norm_re_out};

  always_ff @(posedge clk) begin
    norm <= norm_out;
  end

  always_ff @(posedge clk) begin
    if (stage == 4'd2) begin
      z[0] <= {phasor_im, phasor_re};
    end else if (take_use && take_kind == expected && !take_symbol) begin
      z[0] <= z_in;
    end
    if (take_use && take_kind == expected && take_symbol) begin
      z[1] <= z_in;
    end
    if (stage == 4'd2) begin
      z[2] <= norm;
    end
  end

  // Code field of the write-back: the sums leaked first, the terms added as
  // they come, and the run rule in c22, which clears them on the way out
  logic signed [9:0]  out_coarse_re;
  logic signed [9:0]  out_coarse_im;
  logic [8:0]         out_size;
  logic signed [10:0] out_fine_re;
  logic signed [10:0] out_fine_im;
  logic [2:0]         out_run;
  logic               out_kind;
  logic               out_miss;
  logic               out_keep;
  logic signed [7:0]  norm_re;
  logic signed [7:0]  norm_im;
  logic               fit_expected;
  logic               fit_other;
  logic               keep;
  logic [2:0]         run_rule;
  logic               kind_rule;
  logic               miss_rule;

  assign norm_re = norm[7:0];
  assign norm_im = norm[15:8];

  // Run rule. A frame of the expected kind extends the run and keeps its
  // terms, and so does the first frame of neither kind, which sets the miss
  // flag. A second miss in a row ends the run, a frame of the other kind
  // restarts it at 1, and an S = 2 frame or an end-of-block mark clears it.
  assign fit_expected = tail_expected ? fit_one : fit_zero;
  assign fit_other    = tail_expected ? fit_zero : fit_one;

  always_comb begin
    keep      = 1'b0;
    miss_rule = 1'b0;
    if (tail_clear) begin
      run_rule  = 3'd0;
      kind_rule = 1'b0;
    end else if (fit_expected || (!fit_other && !tail_miss)) begin
      keep      = 1'b1;
      miss_rule = !fit_expected;
      run_rule  = tail_run_next;
      kind_rule = tail_expected;
    end else if (fit_other) begin
      run_rule  = 3'd1;
      kind_rule = !tail_expected;
    end else begin
      run_rule  = 3'd0;
      kind_rule = tail_expected;
    end
  end

  // The sums are loaded in c10 and leaked by the adders that later take
  // the terms, M in c11 and the others in c12
  logic               leak_size;
  logic               leak_now;
  logic signed [9:0]  coarse_re_step;
  logic signed [9:0]  coarse_im_step;
  logic [8:0]         size_step;
  logic [19:0]        term;
  logic [8:0]         term_size;
  logic [8:0]         size_next;
  logic signed [10:0] fine_re_step;
  logic signed [10:0] fine_im_step;

  always_ff @(posedge clk) begin
    leak_size <= feed_on && feed == 4'd8;
    leak_now  <= leak_size;
  end

  assign coarse_re_step = leak_now ? out_coarse_re >>> LeakCoarse : 10'(norm_re >>> 2);
  assign coarse_im_step = leak_now ? out_coarse_im >>> LeakCoarse : 10'(norm_im >>> 2);
  assign term           = leak_now ? {out_coarse_im, out_coarse_re} : {10'(norm_im >>> 2), 10'(norm_re >>> 2)};
  assign term_size      = magnitude(term);
  assign size_step      = leak_size ? ~(out_size >> LeakSize) : term_size;
  assign size_next      = out_size + size_step + 9'(leak_size);
  assign fine_re_step   = leak_now ? out_fine_re >>> LeakFine : 11'(norm_re);
  assign fine_im_step   = leak_now ? out_fine_im >>> LeakFine : 11'(norm_im);

  always_ff @(posedge clk) begin
    if (feed_on && feed == 4'd8) begin
      out_coarse_re <= run != 3'd0 ? coarse_re : 10'sd0;
      out_coarse_im <= run != 3'd0 ? coarse_im : 10'sd0;
      out_size      <= run != 3'd0 ? size : 9'd0;
      out_fine_re   <= run != 3'd0 ? fine_re : 11'sd0;
      out_fine_im   <= run != 3'd0 ? fine_im : 11'sd0;
    end
    if (leak_now || stage == 4'd4 || stage == 4'd8) begin
      out_coarse_re <= out_coarse_re - coarse_re_step;
      out_coarse_im <= out_coarse_im - coarse_im_step;
    end
    if (leak_size || stage == 4'd4 || stage == 4'd8) begin
      out_size <= size_next;
    end
    if (leak_now || (stage == 4'd6 && tail_run_on)) begin
      out_fine_re <= out_fine_re - fine_re_step;
      out_fine_im <= out_fine_im - fine_im_step;
    end
    if (late == 4'd12) begin
      out_run  <= run_rule;
      out_kind <= kind_rule;
      out_miss <= miss_rule;
      out_keep <= keep;
    end
  end

  // Check: a full run ending in 1100, M of at least 64, and the coarse
  // terms coherent, mag(S2) >= M - (M >> 2). It is taken in c12, when M is
  // leaked to the floor and S2 is not leaked yet, by the magnitude unit of
  // the coarse terms. The half planes of S2 that tell f from its alias are
  // taken there too.
  logic coherent;

  always_ff @(posedge clk) begin
    if (leak_now) begin
      coherent   <= term_size >= out_size;
      tail_plus  <= 11'(out_coarse_re) + 11'(out_coarse_im) >= 11'sd0;
      tail_minus <= 11'(out_coarse_re) - 11'(out_coarse_im) >= 11'sd0;
    end
  end

  assign check = run == RunLimit && kind && size >= SizeMin && coherent;

  // f from the angle of S4 << 4 in c18, moved by 1024 when S2 lies off
  // the half plane of its sign. theta = angle(U << 1) + 2048 + ((13f + 1)
  // >>> 1) is summed in its own register as 4f, 2f and (f + 1) >>> 1 in
  // c19 to c21, since 13f + 1 is 12f plus f + 1 and 12f is even.
  logic signed [10:0] freq;
  logic [11:0]        theta;
  logic [11:0]        theta_step;

  always_comb begin
    case (late)
      4'd9:    theta_step = {freq[9:0], 2'd0};
      4'd10:   theta_step = {freq, 1'b0};
      default: theta_step = 12'(freq >>> 1);
    endcase
  end

  always_ff @(posedge clk) begin
    if (late == 4'd8) begin
      freq  <= {share_freq[9] ^ !(share_freq[9] ? tail_minus : tail_plus), share_freq};
      theta <= {~share_phase[11], share_phase[10:0]};
    end else if (late == 4'd9 || late == 4'd10 || late == 4'd11) begin
      theta <= theta + theta_step + 12'(late == 4'd11 && freq[0]);
    end
  end

  // Write-back values. The tail flags change in c13 and the rest in c10 to
  // c21, and each holds past the burst's write-back, until the next burst
  // changes it.
  logic [66:0] sums;

  assign sums = out_keep ? {z[2], out_fine_im, out_fine_re, out_size, out_coarse_im, out_coarse_re} : 67'd0;

  assign est_code_write = le_code_write | tail_write | tail_restart;
  assign est_code       = tail_write ? {out_miss, out_kind, out_run, sums}
                        : tail_restart ? CodeRestart : {2'd0, le_code};
  assign est_load       = le_load | tail_load;
  assign est_seed       = tail_load ? SeedCoded : le_polarity ? SeedLeA : SeedLeB;
  assign est_theta      = tail_load ? theta : le_theta;
  assign est_freq       = tail_load ? 12'(freq) : le_freq;
  assign est_q          = tail_load | tail_write ? 5'd0 : new_q;
  assign est_block      = tail_state;

endmodule
