// Soft demapper
//
// After each GFSK step the ACS array hands over the best metric of each
// group of the leading half, and one cycle here turns them into the soft
// value, the quantized code bit and, when a code step is due, its four code
// branch metrics. For the phase loop we prepare, in the cycle after the last
// step, the error term and the frame rotation of each of the eight leading
// states, tracing each back through the burst's decisions. The next cycle
// picks the leading half's best state, and theta and f follow one cycle later.

module mlse_soft_demap #(
  parameter int L = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,

  // Burst in c0
  input  logic              burst_start,
  input  logic [1:0]        burst_mode,
  input  logic              burst_staged,
  input  logic              burst_end_mark,
  input  logic [4:0]        ctx_q,

  input  logic [2:0]        soft2_shift,
  input  logic [2:0]        soft8_shift,
  input  logic [2:0]        kp_shift,
  input  logic [3:0]        ki_shift,
  input  logic [2:0]        kf_shift,

  // ACS array
  input  logic              group_valid,
  input  logic [1:0]        group_step,
  input  logic              group_lead_b,
  input  logic [17:0]       lead_max,
  input  logic [2:0]        lead_place,
  input  logic              lead_grown,
  input  logic              integral_grown,
  input  logic              gfsk_done,
  input  logic              dec_valid,
  input  logic              dec_code,
  input  logic [15:0]       dec_word,

  // Derotator
  input  logic              rotated_valid,
  input  logic [1:0]        rotated_symbol,
  input  logic [1:0]        rotated_group,
  input  logic [13*L-1:0]   rotated,
  input  logic [11:0]       loop_theta,
  input  logic [11:0]       loop_freq,

  // Code branch metrics, index 2*c0+c1, the latest set
  output logic [23:0]       code_bm,

  // Write-back values
  output logic [11:0]       new_theta,
  output logic [11:0]       new_freq,
  output logic [4:0]        new_q
);

  localparam int F       = 16 / L;
  localparam int Slots   = L / 2;
  localparam int PerHalf = L / 4;

  localparam logic [1:0] ModeS8 = 2'd1;
  localparam logic [1:0] ModeS2 = 2'd2;

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Burst values: head from c1, work from c4+F, just before the first soft_value value
  logic [7:0] start_pipe;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      start_pipe <= 8'd0;
    end else begin
      start_pipe <= {start_pipe[6:0], burst_start};
    end
  end

  logic [1:0] mode_c1;
  logic       staged_c1;
  logic       end_c1;

  always_ff @(posedge clk) begin
    if (burst_start) begin
      mode_c1   <= burst_mode;
      staged_c1 <= burst_staged;
      end_c1    <= burst_end_mark;
    end
  end

  logic [1:0]        head_mode;
  logic              head_staged;
  logic              head_end;
  logic signed [4:0] head_q;
  logic [2:0]        head_soft2;
  logic [2:0]        head_soft8;
  logic [2:0]        head_kp;
  logic [3:0]        head_ki;
  logic [2:0]        head_kf;

  always_ff @(posedge clk) begin
    if (start_pipe[0]) begin
      head_mode   <= mode_c1;
      head_staged <= staged_c1;
      head_end    <= end_c1;
      head_q      <= ctx_q;
      head_soft2  <= soft2_shift;
      head_soft8  <= soft8_shift;
      head_kp     <= kp_shift;
      head_ki     <= ki_shift;
      head_kf     <= kf_shift;
    end
  end

  logic [1:0]        work_mode;
  logic              work_staged;
  logic              work_end;
  logic signed [4:0] work_q;
  logic [2:0]        work_soft2;
  logic [2:0]        work_soft8;
  logic [2:0]        work_kp;
  logic [3:0]        work_ki;
  logic [2:0]        work_kf;

  always_ff @(posedge clk) begin
    if (start_pipe[3 + F]) begin
      work_mode   <= head_mode;
      work_staged <= head_staged;
      work_end    <= head_end;
      work_q      <= head_q;
      work_soft2  <= head_soft2;
      work_soft8  <= head_soft8;
      work_kp     <= head_kp;
      work_ki     <= head_ki;
      work_kf     <= head_kf;
    end
  end

  // Soft value of the step over the leading half
  logic signed [8:0] soft_value;

  assign soft_value = lead_max[17:9] - lead_max[8:0];

  function automatic logic signed [4:0] clip15(input logic signed [10:0] value);
    if (value > 11'sd15) begin
      return 5'sd15;
    end
    if (value < -11'sd15) begin
      return -5'sd15;
    end
    return value[4:0];
  endfunction

  function automatic logic [23:0] code_metrics(input logic signed [4:0] qa, input logic signed [4:0] qb);
    logic [23:0] result;
    for (int i = 0; i < 4; i++) begin
      result[6*i +: 6] = 6'(7'sd30 + ((i >> 1) != 0 ? 7'(qa) : -7'(qa)) + ((i & 1) != 0 ? 7'(qb) : -7'(qb)));
    end
    return result;
  endfunction

  // S = 2 bit and S = 8 despreading sum
  logic signed [4:0]  q2;
  logic signed [4:0]  q2_first;
  logic signed [10:0] spread_sum;
  logic signed [10:0] spread_total;
  logic signed [4:0]  q8;

  assign q2           = clip15(11'(soft_value) >>> work_soft2);
  assign spread_total = spread_sum - 11'(soft_value);
  assign q8           = clip15(spread_total >>> work_soft8);

  always_ff @(posedge clk) begin
    if (group_valid) begin
      if (!group_step[0]) begin
        q2_first <= q2;
      end
      case (group_step)
        2'd0:    spread_sum <= 11'(soft_value);
        2'd1:    spread_sum <= spread_sum + 11'(soft_value);
        default: spread_sum <= spread_sum - 11'(soft_value);
      endcase
    end
  end

  // Code branch metrics when a code step needs them
  logic        produce;
  logic [23:0] produced;
  logic [23:0] code_bm_held;

  always_comb begin
    produce  = 1'b0;
    produced = code_metrics(q2_first, q2);
    if (group_valid && work_mode == ModeS2 && group_step[0]) begin
      produce = 1'b1;
    end
    if (group_valid && work_mode == ModeS8 && group_step == 2'd3) begin
      produce  = work_staged | work_end;
      produced = work_staged ? code_metrics(work_q, q8) : code_metrics(q8, 5'sd0);
    end
  end

  always_ff @(posedge clk) begin
    if (produce) begin
      code_bm_held <= produced;
    end
  end

  assign code_bm = produce ? produced : code_bm_held;

  // Staged code bit for the context
  always_ff @(posedge clk) begin
    if (group_valid && group_step == 2'd3) begin
      new_q <= work_mode == ModeS8 ? q8 : work_q;
    end
  end

  // Rotated correlations of the last symbol
  logic signed [12:0] last_re [8];
  logic signed [12:0] last_im [8];

  logic last_clk;

  mlse_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (rotated_valid && rotated_symbol == 2'd3),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    for (int j = 0; j < Slots; j++) begin
      for (int g = 0; g < F; g++) begin
        if (rotated_group == 2'(g)) begin
          last_re[4*(j / PerHalf) + g*PerHalf + (j % PerHalf)] <= rotated[26*j +: 13];
          last_im[4*(j / PerHalf) + g*PerHalf + (j % PerHalf)] <= rotated[26*j + 13 +: 13];
        end
      end
    end
  end

  // Error candidates of the eight leading states (phi[1], y, x), then the pick
  logic signed [12:0] candidate [8];
  logic               pick;
  logic               update;
  logic signed [12:0] error;
  logic [11:0]        error_kp;
  logic signed [12:0] error_ki;
  logic signed [2:0]  rotation_net;
  logic signed [10:0] rotation_scaled;
  logic signed [10:0] pull;
  logic               trace_clk;

  mlse_clock_gate u_trace_gate (
    .clk         (clk),
    .enable      (gfsk_done),
    .test_enable (test_enable),
    .gated_clk   (trace_clk)
  );

  always_ff @(posedge trace_clk) begin
    for (int i = 0; i < 8; i++) begin
      int state;
      int phi;
      logic [2:0] pattern;
      int rotation;
      state    = 8 * (i >> 2) + 4 * int'(group_lead_b) + (i & 3);
      phi      = state >> 2;
      pattern  = dec_word[state] ? 3'(4 + (i & 3)) : 3'(i & 3);
      rotation = dec_word[state] ? (phi + 3) % 4 : (phi + 1) % 4;
      case (rotation)
        0:       candidate[i] <= last_im[pattern];
        1:       candidate[i] <= -last_re[pattern];
        2:       candidate[i] <= -last_im[pattern];
        default: candidate[i] <= last_re[pattern];
      endcase
    end
  end

  // Decisions of steps 1 and 2, for the trace back from step 3
  logic [15:0] dec_step2;
  logic [15:0] dec_step1;
  logic        step_clk;

  mlse_clock_gate u_step_gate (
    .clk         (clk),
    .enable      (dec_valid & ~dec_code),
    .test_enable (test_enable),
    .gated_clk   (step_clk)
  );

  always_ff @(posedge step_clk) begin
    dec_step2 <= dec_word;
    dec_step1 <= dec_step2;
  end

  function automatic logic [3:0] predecessor(input logic [1:0] phi, input logic y, input logic z);
    return {z ? phi - 2'd1 : phi + 2'd1, z, y};
  endfunction

  // The trace takes its own copy of the leading half, to keep load off
  // group_lead_b, which feeds the error candidates in the same cycle
  logic trace_lead_b;

  always_ff @(posedge clk) begin
    if (group_valid) begin
      trace_lead_b <= group_lead_b;
    end
  end

  // Older symbols s0[1] to s3[1] along the path into each leading state
  logic [2:0] path_ones [8];

  always_ff @(posedge trace_clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] s3;
      logic [3:0] s2;
      logic [3:0] s1;
      s3 = {1'(i >> 2), trace_lead_b, 2'(i & 3)};
      s2 = predecessor(s3[3:2], s3[1], dec_word[s3]);
      s1 = predecessor(s2[3:2], s2[1], dec_step2[s2]);
      path_ones[i] <= 3'(s3[1]) + 3'(s2[1]) + 3'(s1[1]) + 3'(dec_step1[s1]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      pick   <= 1'b0;
      update <= 1'b0;
    end else begin
      pick   <= gfsk_done;
      update <= pick;
    end
  end

  assign error = candidate[lead_place];

  // Frame rotation n = s0[1] + s1[1] + s2[1] + s3[1] - 2, in -2 to 2
  assign rotation_net    = signed'(path_ones[lead_place] - 3'd2);
  assign rotation_scaled = {rotation_net, 8'd0};

  // The shifts are applied here because the next burst may reload the work
  // values before the update
  always_ff @(posedge clk) begin
    if (pick) begin
      error_kp <= 12'(error >>> work_kp);
      error_ki <= error >>> work_ki;
      pull     <= work_mode == ModeS8 ? rotation_scaled >>> work_kf : 11'sd0;
    end
  end

  // theta + 4f + (e >>> kp) and sat(f + (e >>> ki) + t), with both terms of
  // f gated by the growth of the leading half, at 144 and 160
  logic signed [10:0] pull_gated;
  logic signed [12:0] error_gated;
  logic signed [13:0] freq_sum;

  assign pull_gated  = lead_grown ? pull : 11'sd0;
  assign error_gated = integral_grown ? error_ki : 13'sd0;
  assign freq_sum    = 14'(signed'(loop_freq)) + 14'(error_gated) + 14'(pull_gated);

  always_ff @(posedge clk) begin
    if (update) begin
      new_theta <= loop_theta + error_kp;
      if (freq_sum > 14'sd2047) begin
        new_freq <= 12'h7ff;
      end else if (freq_sum < -14'sd2048) begin
        new_freq <= 12'h800;
      end else begin
        new_freq <= freq_sum[11:0];
      end
    end
  end

endmodule
