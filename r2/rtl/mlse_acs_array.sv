// ACS array
//
// L lanes run the 16-state GFSK trellis, F = 16/L cycles a step, and then the
// 8-state code trellis on the same lanes. The lanes read the metric bank
// through fixed taps, and the bank is rotated between the cycles of a step so
// that the next predecessors stand in front of the taps. Every bank register
// takes a lane result or a register value through one and-or level whose
// selects are flops. A snapshot taken after each step feeds the group maxima,
// best states and the half gap, all off the loop.

module mlse_acs_array #(
  parameter int L = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,

  // Burst in c0 and its code steps
  input  logic             burst_start,
  input  logic             burst_code_a,
  input  logic             burst_code_b,

  // Context values, held from c2 to c4
  input  logic [143:0]     init_metrics,
  input  logic [71:0]      init_code,
  input  logic [7:0]       init_gap,

  // Branch metrics for the next cycle
  input  logic [12*L-1:0]  group_bm,
  input  logic [23:0]      code_bm,

  // Decisions of a step
  output logic             dec_valid,
  output logic             dec_code,
  output logic [15:0]      dec_word,

  // Group maxima of the leading half after a step
  output logic             group_valid,
  output logic [1:0]       group_step,
  output logic             group_lead_b,
  output logic [17:0]      lead_max,
  output logic [2:0]       lead_place,
  output logic             lead_grown,
  output logic             integral_grown,

  // End of burst
  output logic             gfsk_done,
  output logic [143:0]     final_metrics,
  output logic             code_done,
  output logic [71:0]      final_code,
  output logic             burst_done,
  output logic [7:0]       final_gap,
  output logic [3:0]       best_state,
  output logic [2:0]       code_best
);

  localparam int F          = 16 / L;
  localparam int CodeCycles = (L == 4) ? 2 : 1;
  localparam int GfskCycles = 4 * F;
  localparam int Lanes      = L;

  // At L = 4 and 8 front position k holds code state PositionCode[k], so
  // that the GFSK taps of lane phi read code states 2*phi and 2*phi+1
  localparam logic [2:0] PositionCode [8] = '{3'd6, 3'd0, 3'd2, 3'd4, 3'd3, 3'd5, 3'd7, 3'd1};

  // Modulo comparison, true when a is strictly the larger
  function automatic logic greater(input logic [8:0] a, input logic [8:0] b);
    logic [8:0] difference;
    difference = a - b;
    return ~difference[8] & (difference != 9'd0);
  endfunction

  // Best of four in index order, ties to the lower index: the better of 0
  // and 1 against the better of 2 and 3. The last comparison is chosen from
  // the four cross comparisons, made beside the first two, so that only one
  // comparison is on the path. Returns the place (2 bits) and the value.
  function automatic logic [10:0] best_of_four(input logic [8:0] m0, input logic [8:0] m1,
                                               input logic [8:0] m2, input logic [8:0] m3);
    logic       low_place;
    logic       high_place;
    logic       high_wins;
    logic [1:0] place;
    logic [8:0] value;
    low_place  = greater(m1, m0);
    high_place = greater(m3, m2);
    case ({high_place, low_place})
      2'b11:   high_wins = greater(m3, m1);
      2'b10:   high_wins = greater(m3, m0);
      2'b01:   high_wins = greater(m2, m1);
      default: high_wins = greater(m2, m0);
    endcase
    place = {high_wins, high_wins ? high_place : low_place};
    case (place)
      2'd0:    value = m0;
      2'd1:    value = m1;
      2'd2:    value = m2;
      default: value = m3;
    endcase
    return {place, value};
  endfunction

  // Code branch metric index of tap w = 0 for new code state t
  function automatic logic [1:0] code_index(input int t);
    int x;
    int y;
    int z;
    x = (t >> 2) & 1;
    y = (t >> 1) & 1;
    z = t & 1;
    return 2'(2 * (x ^ y ^ z) + (x ^ z));
  endfunction

  logic rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Start pipe, c0 to c3
  logic [2:0] start_pipe;
  logic [2:0] code_a_pipe;
  logic [2:0] code_b_pipe;
  logic       load;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      start_pipe <= 3'd0;
    end else begin
      start_pipe <= {start_pipe[1:0], burst_start};
    end
  end

  always_ff @(posedge clk) begin
    code_a_pipe <= {code_a_pipe[1:0], burst_code_a};
    code_b_pipe <= {code_b_pipe[1:0], burst_code_b};
  end

  assign load = start_pipe[2];

  // Lane cycle counter
  logic       run;
  logic [4:0] cycle;
  logic       plan_a;
  logic       plan_b;
  logic       run_next;
  logic [4:0] cycle_next;
  logic       plan_a_next;
  logic       plan_b_next;
  logic [4:0] final_cycle;

  function automatic logic [4:0] final_cycle_of(input logic a, input logic b);
    if (b) begin
      return 5'(GfskCycles + 2 + CodeCycles - 1);
    end
    if (a) begin
      return 5'(GfskCycles + CodeCycles - 1);
    end
    return 5'(GfskCycles - 1);
  endfunction

  assign final_cycle = final_cycle_of(plan_a, plan_b);

  always_comb begin
    run_next    = run;
    cycle_next  = cycle;
    plan_a_next = plan_a;
    plan_b_next = plan_b;
    if (load) begin
      run_next    = 1'b1;
      cycle_next  = 5'd0;
      plan_a_next = code_a_pipe[2];
      plan_b_next = code_b_pipe[2];
    end else if (run && cycle == final_cycle) begin
      run_next = 1'b0;
    end else if (run) begin
      cycle_next = cycle + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      run <= 1'b0;
    end else begin
      run <= run_next;
    end
  end

  always_ff @(posedge clk) begin
    cycle  <= cycle_next;
    plan_a <= plan_a_next;
    plan_b <= plan_b_next;
  end

  // Decode of the next cycle
  logic       next_load;
  logic       next_gfsk;
  logic [1:0] next_phase;
  logic [1:0] next_step;
  logic       next_step_end;
  logic       next_code_a;
  logic       next_code_b;
  logic       next_code;
  logic       next_code_phase;
  logic       next_code_end;
  logic       next_code_load;
  logic       next_store_init;
  logic       next_last;

  assign next_load       = start_pipe[1];
  assign next_gfsk       = run_next && cycle_next < 5'(GfskCycles);
  assign next_phase      = 2'(cycle_next % 5'(F));
  assign next_step       = 2'(cycle_next / 5'(F));
  assign next_step_end   = next_gfsk && next_phase == 2'(F - 1);
  assign next_code_a     = run_next && plan_a_next && cycle_next >= 5'(GfskCycles)
                           && cycle_next < 5'(GfskCycles + CodeCycles);
  assign next_code_b     = run_next && plan_b_next && cycle_next >= 5'(GfskCycles + 2)
                           && cycle_next < 5'(GfskCycles + 2 + CodeCycles);
  assign next_code       = next_code_a | next_code_b;
  assign next_code_phase = (CodeCycles == 2) && cycle_next[0];
  assign next_code_end   = next_code && next_code_phase == 1'(CodeCycles - 1);
  assign next_code_load  = run_next && (plan_a_next ? cycle_next == 5'(GfskCycles - 1)
                                                    : plan_b_next && cycle_next == 5'(GfskCycles + 1));
  assign next_store_init = run_next && cycle_next == 5'd0;
  assign next_last       = run_next && cycle_next == final_cycle_of(plan_a_next, plan_b_next);

  // Cycle controls
  logic       step_end;
  logic [1:0] step;
  logic       code_end;
  logic       store_init;
  logic       last;
  logic       step3_end;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      step_end   <= 1'b0;
      code_end   <= 1'b0;
      store_init <= 1'b0;
      last       <= 1'b0;
    end else begin
      step_end   <= next_step_end;
      code_end   <= next_code_end;
      store_init <= next_store_init;
      last       <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    step <= next_step;
  end

  assign step3_end = step_end && step == 2'd3;

  // Burst values, head for the steps and tail for the end of the burst
  logic [7:0] head_gap;
  logic [8:0] head_start_diff;
  logic [8:0] head_lead_start;
  logic [7:0] tail_gap;
  logic [8:0] tail_start_diff;
  logic [8:0] tail_lead_start;
  logic [8:0] start_diff;
  logic [8:0] lead_start;

  always_ff @(posedge clk) begin
    if (load) begin
      head_gap        <= init_gap;
      head_start_diff <= start_diff;
      head_lead_start <= lead_start;
    end
    if (step3_end) begin
      tail_gap        <= head_gap;
      tail_start_diff <= head_start_diff;
      tail_lead_start <= head_lead_start;
    end
  end

  // Lanes
  logic [8:0] lane_metric0 [Lanes];
  logic [8:0] lane_metric1 [Lanes];
  logic [5:0] lane_branch0 [Lanes];
  logic [5:0] lane_branch1 [Lanes];
  logic [8:0] lane_out [Lanes];
  logic [Lanes-1:0] lane_decision;

  for (genvar i = 0; i < Lanes; i++) begin : g_lane
    mlse_acs_lane u_lane (
      .metric0    (lane_metric0[i]),
      .metric1    (lane_metric1[i]),
      .branch0    (lane_branch0[i]),
      .branch1    (lane_branch1[i]),
      .metric_out (lane_out[i]),
      .decision   (lane_decision[i])
    );
  end

  // Branch-metric fields
  logic [5:0] group_field [L/2][4];
  logic [5:0] code_field [4];

  for (genvar j = 0; j < L / 2; j++) begin : g_group_field
    for (genvar r = 0; r < 4; r++) begin : g_rotation
      assign group_field[j][r] = group_bm[6*(4*j+r) +: 6];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_code_field
    assign code_field[k] = code_bm[6*k +: 6];
  end

  // Snapshot after each step, code store, decisions
  logic [8:0]  snap [16];
  logic [8:0]  snap_next [16];
  logic [8:0]  code_store [8];
  logic [8:0]  code_result [8];
  logic [15:0] dec_next;
  logic [8:0]  metric_init [16];
  logic [8:0]  code_init [8];

  for (genvar s = 0; s < 16; s++) begin : g_metric_init
    assign metric_init[s] = init_metrics[9*s +: 9];
  end

  for (genvar t = 0; t < 8; t++) begin : g_code_init
    assign code_init[t] = init_code[9*t +: 9];
  end

  if (L == 16) begin : g_bank16

    // Bank indexed by state; code state t sits at Position[t], computed by lane Lane[t]
    localparam logic [3:0] Position [8] = '{4'd4, 4'd14, 4'd8, 4'd2, 4'd12, 4'd6, 4'd0, 4'd10};
    localparam logic [3:0] Lane [8]     = '{4'd0, 4'd4, 4'd8, 4'd12, 4'd1, 4'd5, 4'd9, 4'd13};

    logic [8:0] bank [16];
    logic       select_load;
    logic       select_code_load;
    logic       select_gfsk;
    logic       select_code;
    logic       select_hold;

    always_ff @(posedge clk) begin
      select_load      <= next_load;
      select_code_load <= next_code_load & ~next_load;
      select_gfsk      <= next_gfsk & ~next_code_load & ~next_load;
      select_code      <= next_code & ~next_load;
      select_hold      <= ~(next_load | next_code_load | next_gfsk | next_code);
    end

    for (genvar s = 0; s < 16; s++) begin : g_state
      localparam int Phi = s >> 2;
      localparam int Y   = (s >> 1) & 1;
      localparam int Pred0 = 4 * ((Phi + 1) % 4) + Y;
      localparam int Pred1 = 4 * ((Phi + 3) % 4) + 2 + Y;

      assign lane_metric0[s] = bank[Pred0];
      assign lane_metric1[s] = bank[Pred1];
      assign snap_next[s]    = lane_out[s];

      // Code legs exist only at code positions
      logic [8:0] code_leg;
      logic [8:0] code_load_leg;

      always_comb begin
        code_leg      = 9'd0;
        code_load_leg = 9'd0;
        for (int t = 0; t < 8; t++) begin
          if (Position[t] == 4'(s)) begin
            code_leg      = lane_out[Lane[t]];
            code_load_leg = code_store[t];
          end
        end
      end

      always_ff @(posedge clk) begin
        bank[s] <= ({9{select_gfsk}} & lane_out[s])
                 | ({9{select_code}} & code_leg)
                 | ({9{select_load}} & metric_init[s])
                 | ({9{select_code_load}} & code_load_leg)
                 | ({9{select_hold}} & bank[s]);
      end
    end

    // Lane branch metrics; lanes with y = 1 carry no code state
    always_ff @(posedge clk) begin
      for (int s = 0; s < 16; s++) begin
        lane_branch0[s] <= group_field[s & 3][((s >> 2) + 1) % 4];
        lane_branch1[s] <= group_field[4 + (s & 3)][((s >> 2) + 3) % 4];
      end
      if (next_code) begin
        for (int t = 0; t < 8; t++) begin
          lane_branch0[Lane[t]] <= code_field[code_index(t)];
          lane_branch1[Lane[t]] <= code_field[3 - code_index(t)];
        end
      end
    end

    always_comb begin
      for (int t = 0; t < 8; t++) begin
        code_result[t] = lane_out[Lane[t]];
      end
    end

    always_comb begin
      dec_next = lane_decision;
      if (code_end) begin
        dec_next = 16'd0;
        for (int t = 0; t < 8; t++) begin
          dec_next[t] = lane_decision[Lane[t]];
        end
      end
    end

  end else if (L == 8) begin : g_bank8

    // Front bank F[4z+phi] and back bank B[4z+phi] hold the states (phi, z, 0) and (phi, z, 1)
    logic [8:0] front [8];
    logic [8:0] back [8];
    logic       select_load;
    logic       select_code_load;
    logic       select_phase0;
    logic       select_phase1;
    logic       select_gfsk;
    logic       select_code;
    logic       select_front_hold;
    logic       select_back_hold;

    always_ff @(posedge clk) begin
      select_load       <= next_load;
      select_code_load  <= next_code_load & ~next_load;
      select_phase0     <= next_gfsk & next_phase == 2'd0 & ~next_load;
      select_phase1     <= next_gfsk & next_phase == 2'd1 & ~next_code_load & ~next_load;
      select_gfsk       <= next_gfsk & ~next_code_load & ~next_load;
      select_code       <= next_code & ~next_load;
      select_front_hold <= ~(next_load | next_code_load | next_gfsk | next_code);
      select_back_hold  <= ~(next_load | next_gfsk);
    end

    for (genvar i = 0; i < 8; i++) begin : g_lane_taps
      localparam int Phi = i & 3;
      assign lane_metric0[i] = front[(Phi + 1) % 4];
      assign lane_metric1[i] = front[4 + (Phi + 3) % 4];
    end

    for (genvar j = 0; j < 4; j++) begin : g_position
      always_ff @(posedge clk) begin
        front[j] <= ({9{select_gfsk}} & back[j])
                  | ({9{select_code}} & lane_out[PositionCode[j]])
                  | ({9{select_load}} & metric_init[4*j])
                  | ({9{select_code_load}} & code_store[PositionCode[j]])
                  | ({9{select_front_hold}} & front[j]);
        front[4+j] <= ({9{select_phase0}} & back[4+j])
                    | ({9{select_phase1}} & lane_out[j])
                    | ({9{select_code}} & lane_out[PositionCode[4+j]])
                    | ({9{select_load}} & metric_init[4*j+2])
                    | ({9{select_code_load}} & code_store[PositionCode[4+j]])
                    | ({9{select_front_hold}} & front[4+j]);
        back[j] <= ({9{select_phase0}} & lane_out[j])
                 | ({9{select_phase1}} & back[4+j])
                 | ({9{select_load}} & metric_init[4*j+1])
                 | ({9{select_back_hold}} & back[j]);
        back[4+j] <= ({9{select_gfsk}} & lane_out[4+j])
                   | ({9{select_load}} & metric_init[4*j+3])
                   | ({9{select_back_hold}} & back[4+j]);
      end

      assign snap_next[4*j]   = back[j];
      assign snap_next[4*j+1] = back[4+j];
      assign snap_next[4*j+2] = lane_out[j];
      assign snap_next[4*j+3] = lane_out[4+j];
    end

    // Lane 4x+phi computes state (phi, c, x) in cycle c, or code state 4x+phi
    always_ff @(posedge clk) begin
      for (int i = 0; i < 8; i++) begin
        if (next_code) begin
          lane_branch0[i] <= code_field[code_index(i)];
          lane_branch1[i] <= code_field[3 - code_index(i)];
        end else begin
          lane_branch0[i] <= group_field[i >> 2][((i & 3) + 1) % 4];
          lane_branch1[i] <= group_field[2 + (i >> 2)][((i & 3) + 3) % 4];
        end
      end
    end

    always_comb begin
      for (int t = 0; t < 8; t++) begin
        code_result[t] = lane_out[t];
      end
    end

    // Decisions of cycle 0 wait in a register for the step's end
    logic [15:0] dec_partial;

    always_ff @(posedge clk) begin
      for (int i = 0; i < 8; i++) begin
        dec_partial[4*(i & 3) + (i >> 2)] <= lane_decision[i];
      end
    end

    always_comb begin
      dec_next = dec_partial;
      for (int i = 0; i < 8; i++) begin
        dec_next[4*(i & 3) + 2 + (i >> 2)] = lane_decision[i];
      end
      if (code_end) begin
        dec_next = {8'd0, lane_decision};
      end
    end

  end else begin : g_bank4

    // As at L = 8, plus X, which keeps the results of cycles 0 and 1
    // while the front bank is still read
    logic [8:0] front [8];
    logic [8:0] back [8];
    logic [8:0] extra [4];
    logic       select_load;
    logic       select_code_load;
    logic       select_odd;
    logic       select_code;
    logic       select_front_hold;
    logic       select_back_move;
    logic       select_back_hold;
    logic       select_high_lane;
    logic       select_high_hold;
    logic       select_extra_hold;

    always_ff @(posedge clk) begin
      select_load       <= next_load;
      select_code_load  <= next_code_load & ~next_load;
      select_odd        <= next_gfsk & next_phase[0] & ~next_code_load & ~next_load;
      select_code       <= next_code & next_code_phase & ~next_load;
      select_front_hold <= ~(next_load | next_code_load | (next_gfsk & next_phase[0])
                             | (next_code & next_code_phase));
      select_back_move  <= next_gfsk & next_phase[0] & ~next_load;
      select_back_hold  <= ~(next_load | (next_gfsk & next_phase[0]));
      select_high_lane  <= next_gfsk & next_phase != 2'd0 & ~next_load;
      select_high_hold  <= ~(next_load | (next_gfsk & next_phase != 2'd0));
      select_extra_hold <= next_gfsk & next_phase == 2'd2;
    end

    for (genvar i = 0; i < 4; i++) begin : g_lane_taps
      assign lane_metric0[i] = front[(i + 1) % 4];
      assign lane_metric1[i] = front[4 + (i + 3) % 4];
    end

    // Code results: states 0 to 3 from X, 4 to 7 from the lanes
    always_comb begin
      for (int t = 0; t < 4; t++) begin
        code_result[t]     = extra[t];
        code_result[4 + t] = lane_out[t];
      end
    end

    for (genvar k = 0; k < 8; k++) begin : g_front
      always_ff @(posedge clk) begin
        front[k] <= ({9{select_odd}} & back[k])
                  | ({9{select_code}} & code_result[PositionCode[k]])
                  | ({9{select_load}} & metric_init[4*(k & 3) + 2*(k >> 2)])
                  | ({9{select_code_load}} & code_store[PositionCode[k]])
                  | ({9{select_front_hold}} & front[k]);
      end
    end

    for (genvar j = 0; j < 4; j++) begin : g_position
      always_ff @(posedge clk) begin
        back[j] <= ({9{select_back_move}} & extra[j])
                 | ({9{select_load}} & metric_init[4*j+1])
                 | ({9{select_back_hold}} & back[j]);
        back[4+j] <= ({9{select_high_lane}} & lane_out[j])
                   | ({9{select_load}} & metric_init[4*j+3])
                   | ({9{select_high_hold}} & back[4+j]);
        extra[j] <= select_extra_hold ? extra[j] : lane_out[j];
      end

      assign snap_next[4*j]   = back[j];
      assign snap_next[4*j+1] = extra[j];
      assign snap_next[4*j+2] = back[4+j];
      assign snap_next[4*j+3] = lane_out[j];
    end

    // Lane phi computes state (phi, c) in cycle c, or code state 4*cycle+phi
    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (next_code) begin
          lane_branch0[i] <= code_field[code_index(4 * int'(next_code_phase) + i)];
          lane_branch1[i] <= code_field[~code_index(4 * int'(next_code_phase) + i)];
        end else begin
          lane_branch0[i] <= group_field[0][(i + 1) % 4];
          lane_branch1[i] <= group_field[1][(i + 3) % 4];
        end
      end
    end

    // Decisions of the earlier cycles of a step, or of code cycle 0, wait here
    logic [1:0]  phase;
    logic        code_phase_zero;
    logic [15:0] dec_partial;

    always_ff @(posedge clk) begin
      phase           <= next_phase;
      code_phase_zero <= next_code & ~next_code_phase;
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (code_phase_zero) begin
          dec_partial[i] <= lane_decision[i];
        end else begin
          dec_partial[4*i + int'(phase)] <= lane_decision[i];
        end
      end
    end

    always_comb begin
      dec_next = dec_partial;
      for (int i = 0; i < 4; i++) begin
        dec_next[4*i + 3] = lane_decision[i];
      end
      if (code_end) begin
        dec_next = {8'd0, lane_decision, dec_partial[3:0]};
      end
    end

  end

  // Code store: context values at the first lane cycle, results after each code step
  logic store_clk;

  mlse_clock_gate u_store_gate (
    .clk         (clk),
    .enable      (store_init | code_end),
    .test_enable (test_enable),
    .gated_clk   (store_clk)
  );

  always_ff @(posedge store_clk) begin
    for (int t = 0; t < 8; t++) begin
      if (store_init) begin
        code_store[t] <= code_init[t];
      end else begin
        code_store[t] <= code_result[t];
      end
    end
  end

  // Decision word
  always_ff @(posedge clk) begin
    if (!rst_q) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= step_end | code_end;
    end
  end

  always_ff @(posedge clk) begin
    if (step_end | code_end) begin
      dec_word <= dec_next;
      dec_code <= code_end;
    end
  end

  // Snapshot
  logic       snap_fresh;
  logic [1:0] snap_step;
  logic       snap_lead_b;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      snap_fresh <= 1'b0;
    end else begin
      snap_fresh <= step_end;
    end
  end

  logic snap_clk;

  mlse_clock_gate u_snap_gate (
    .clk         (clk),
    .enable      (step_end),
    .test_enable (test_enable),
    .gated_clk   (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    for (int s = 0; s < 16; s++) begin
      snap[s] <= snap_next[s];
    end
    snap_step   <= step;
    snap_lead_b <= head_gap[7];
  end

  for (genvar s = 0; s < 16; s++) begin : g_final
    assign final_metrics[9*s +: 9] = snap[s];
  end

  for (genvar t = 0; t < 8; t++) begin : g_final_code
    assign final_code[9*t +: 9] = code_store[t];
  end

  // Group maxima: group 2q+b holds the states of phase parity q and bit 1 = b,
  // taken pairwise in index order
  logic [8:0]  group_value [4];
  logic [1:0]  group_place [4];
  logic [35:0] group_max;
  logic        lead_parity;
  logic [3:0]  lead_index;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      int base;
      base = 4 * (g >> 1) + 2 * (g & 1);
      {group_place[g], group_value[g]} = best_of_four(snap[base], snap[base + 1], snap[base + 8], snap[base + 9]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= snap_fresh;
    end
  end

  // The groups of the leading half are picked here, so that the soft values
  // and the best state start from flops. After step m half A has phase
  // parity (m+1) mod 2.
  logic snap_parity;

  assign snap_parity = ~snap_step[0] ^ snap_lead_b;

  logic group_clk;

  mlse_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (snap_fresh),
    .test_enable (test_enable),
    .gated_clk   (group_clk)
  );

  always_ff @(posedge group_clk) begin
    for (int g = 0; g < 4; g++) begin
      group_max[9*g +: 9] <= group_value[g];
    end
    group_step   <= snap_step;
    group_lead_b <= snap_lead_b;
    lead_parity  <= snap_parity;
    lead_max     <= {group_value[2*int'(snap_parity) + 1], group_value[2*int'(snap_parity)]};
    lead_index   <= {group_place[2*int'(snap_parity) + 1], group_place[2*int'(snap_parity)]};
  end

  // Best state of the leading half
  logic [8:0] lead_value0;
  logic [8:0] lead_value1;
  logic [3:0] lead_state0;
  logic [3:0] lead_state1;
  logic [3:0] lead_best;

  assign lead_value0 = lead_max[8:0];
  assign lead_value1 = lead_max[17:9];
  assign lead_state0 = {lead_index[1], lead_parity, 1'b0, lead_index[0]};
  assign lead_state1 = {lead_index[3], lead_parity, 1'b1, lead_index[2]};

  always_comb begin
    if (greater(lead_value1, lead_value0)
        || (lead_value1 == lead_value0 && lead_state1 < lead_state0)) begin
      lead_best = lead_state1;
    end else begin
      lead_best = lead_state0;
    end
  end

  // The parity of the leading best state is known, so only phi[1], y and x leave
  assign lead_place = {lead_best[3], lead_best[1:0]};

  // Half gap
  logic [8:0] best_a;
  logic [8:0] best_b;
  logic [8:0] end_diff;
  logic       end_fresh;

  assign best_a = greater(group_max[17:9], group_max[8:0]) ? group_max[17:9] : group_max[8:0];
  assign best_b = greater(group_max[35:27], group_max[26:18]) ? group_max[35:27] : group_max[26:18];

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      end_fresh <= 1'b0;
    end else begin
      end_fresh <= group_valid && group_step == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && group_step == 2'd3) begin
      best_state <= lead_best;
      end_diff   <= best_a - best_b;
    end
  end

  // Growth of the leading half, for the frequency and integral terms of the
  // phase loop
  logic [8:0] lead_end;
  logic [8:0] lead_growth;

  assign lead_end    = tail_gap[7] ? best_b : best_a;
  assign lead_growth = lead_end - tail_lead_start;

  always_ff @(posedge clk) begin
    if (group_valid && group_step == 2'd3) begin
      lead_grown     <= lead_growth >= 9'd160;
      integral_grown <= lead_growth >= 9'd144;
    end
  end

  // G + ((gA - gB) >>> 2), saturated; gA - gB is exact in 9 bits
  logic signed [8:0] growth_diff;
  logic signed [9:0] gap_sum;

  assign growth_diff = end_diff - tail_start_diff;
  assign gap_sum     = 10'(signed'(tail_gap)) + 10'(growth_diff >>> 2);

  always_ff @(posedge clk) begin
    if (end_fresh) begin
      if (gap_sum > 10'sd127) begin
        final_gap <= 8'h7f;
      end else if (gap_sum < -10'sd128) begin
        final_gap <= 8'h80;
      end else begin
        final_gap <= gap_sum[7:0];
      end
    end
  end

  // Best of each half at the start of the burst
  logic [8:0] quad_max [4];

  always_ff @(posedge clk) begin
    for (int g = 0; g < 4; g++) begin
      quad_max[g] <= 9'(best_of_four(metric_init[4*g], metric_init[4*g + 1], metric_init[4*g + 2], metric_init[4*g + 3]));
    end
  end

  logic [8:0] start_a;
  logic [8:0] start_b;

  assign start_a    = greater(quad_max[2], quad_max[0]) ? quad_max[2] : quad_max[0];
  assign start_b    = greater(quad_max[3], quad_max[1]) ? quad_max[3] : quad_max[1];
  assign start_diff = start_a - start_b;
  assign lead_start = init_gap[7] ? start_b : start_a;

  // End-of-burst strobes
  logic       end_strobe;
  logic       end_coded;
  logic [2:0] tail_pipe;
  logic [2:0] tail_coded;

  always_ff @(posedge clk) begin
    if (!rst_q) begin
      end_strobe <= 1'b0;
      gfsk_done  <= 1'b0;
      tail_pipe  <= 3'd0;
    end else begin
      end_strobe <= last;
      gfsk_done  <= step3_end;
      tail_pipe  <= {tail_pipe[1:0], end_strobe};
    end
  end

  always_ff @(posedge clk) begin
    if (last) begin
      end_coded <= plan_a | plan_b;
    end
    tail_coded <= {tail_coded[1:0], end_coded};
  end

  assign code_done  = end_strobe;
  assign burst_done = (tail_pipe[1] & tail_coded[1]) | (tail_pipe[2] & ~tail_coded[2]);

  // Best code state, read from the code store in the cycle after the burst
  logic [8:0] code_quad_value [2];
  logic [2:0] code_quad_state [2];

  always_ff @(posedge clk) begin
    if (end_strobe) begin
      for (int h = 0; h < 2; h++) begin
        logic [10:0] best;
        best = best_of_four(code_store[4*h], code_store[4*h + 1], code_store[4*h + 2], code_store[4*h + 3]);
        code_quad_value[h] <= best[8:0];
        code_quad_state[h] <= {1'(h), best[10:9]};
      end
    end
    if (tail_pipe[0]) begin
      code_best <= greater(code_quad_value[1], code_quad_value[0]) ? code_quad_state[1] : code_quad_state[0];
    end
  end

endmodule
